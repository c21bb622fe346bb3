Keatite-SCU verification
========================

The unit is verified at its ports by one self-checking testbench
(``tb/keatite_scu_tb.sv`` with its runs in ``tb/keatite_scu_tests.svh``)
against a cycle-level reference model (``model/scu_model.sv``). The model is
written from the specification (*Keatite-SCU specification*) and the interface
description (*Keatite-SCU interface*) alone. The bench drives every input, steps
the model once per ``clk`` edge and compares ``capture_data``,
``capture_fail`` and ``capture_valid`` with it in every cycle after reset, and
it checks every APB answer against the model's registers. The same bench tests
the lane where it stands (``dut.u_lane0`` to ``u_lane3``).

Running it
----------

The bench is built by Verilator (``--binary --timing``) from the files named
under ``bench`` in ``design.json``, with ``tb`` on the include path. Each run
is one plusargs entry, started from the project root with
``+period_ns=7.5`` added last:

.. code-block:: sh

   signoff run signoff/scu.toml --only design,bench

A run passes when its last line is ``BENCH PASS``. Every error prints a line
starting with ``ERROR`` that gives the time, the cycle counted from the last
core reset, and what was seen against what the model holds. A run stops after
20 errors, and a watchdog ends a run that does not finish in 600 us of
simulated time. Add ``+debug`` to print the fail flags, the ``SLIP_STATUS``
of every round of short runs in ``slip`` and, in test mode, the outputs of
every cycle.

The bench uses its own random generator, seeded by ``+seed=N`` (default 1), so
a run repeats exactly whatever the simulator does to ``$urandom``. Every run
starts with both resets asserted (``reset_both`` starts from random inputs
instead) and judges no output before the reset has acted.

Clocks
~~~~~~

``clk`` runs at ``+period_ns``. ``pclk`` runs at 20 ns with a 3.3 ns offset,
and at 20.1 ns and 19.9 ns in ``reset_apb`` and ``reset_both`` so that the
two clocks slide past each other. ``scan_clk`` is driven at 40 ns in the scan
run only. Inputs change on falling edges, away from the rising edges that
sample them.

How the comparison copes with open timing
-----------------------------------------

The specification leaves some latencies open. The bench never guesses them
silently.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Open point
     - How the bench handles it
   * - APB wait states and the cycle at which the core samples a register
     - A read is accepted when it equals a value the register held in some
       cycle while the transfer was in flight.
   * - The cycle at which a write takes effect
     - The bench writes registers that steer the data path only while the
       inputs they act on are quiet (constant samples, no strobe transitions,
       the integrator at zero), so the result does not depend on that cycle.
       Loop trace entries of those cycles are not compared.
   * - The search load, up to 40 cycles after the total is reached
     - Searches run with quiet data pins or with a result that keeps the
       integer phase, and the status, phase and loop trace are not judged in
       that window.
   * - Trigger-to-freeze delay, slip event delay, and the cycle a rearm acts
     - The model keeps one hypothesis per delay (freeze delay 0 to 15 cycles
       beyond the event, slip event -4 to +4 cycles from the model's own) and
       forks on a rearm. Every read of ``TRACE_STATUS``, ``TRACE_POINTER`` or
       a trace entry drops the hypotheses that disagree, and the run fails
       when none is left. The progress lines show which delays remain.
   * - How the branch gates close when ``test_mode`` rises
     - For a few cycles the bench accepts any set of branches stepping and
       prints which ones did.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it checks
     - Specification
   * - ``workload``
     - 3,000 cycles in which every sample of every pin and of the strobe
       toggles each cycle, with expected data valid and tracking on. No fail
       flag may rise. Prints ``FIGURE capture_gbps`` (valid captured bits per
       ns after reset, at least 17.0). This run gives the activity for power.
     - Capture path, Capture valid
   * - ``search``
     - Searches with quiet runs of three (the lowest start wins), a run across
       bins 15 and 0 with a tie between two phases, a run of six ending in bin
       3, centre 0 from phase 31 (loads 28), a restart while busy, no quiet
       bin (failed, not done, result and phase kept), every bin quiet, a
       count of 0, bins and total. Then tracking on with data
       running: a search loads 15 from nominal 16, and a repeated search with
       transitions jittered into bins 2 and 6 loads the same phase, after
       which the captured bits still match the expected bits fixed before it.
     - Strobe window search
   * - ``track``
     - Phase latency: one strobe word with two transitions at r = 0 and
       ``KP`` = 7 moves the phase by one sample. The bench finds the first
       cycle whose ``capture_data`` differs from a prediction with the old
       phase and prints ``FIGURE phase_latency_cycles`` (edges from the
       stage 1 edge to the select edge; fails above 8). Every offset is
       written to ``W-1-q`` (local pin ``q``) first, so the sweeps that follow
       select base indices up to ``W+30``. Then the strobe drifts
       one sample every 16 cycles up through 23/24 to saturation at 31 and
       down through 8/7 to 0, with the range event, its W1C clear, the
       integrator saturating at +2047 and -2048, and tracking off.
     - Phase path, Proportional-integral filter
   * - ``deskew``
     - Per-lane thresholds 16, 1, 0 and 127. Pins whose data drifts later and
       earlier drive their offsets to ``W-1`` and 0 and set ``OFFSET_LIMIT``;
       the limit bits are cleared by W1C. Offset writes, clamped to ``W-1``.
       Threshold 127 against three votes a cycle (the sum passes 127 at 129).
       Tracking off holds the offsets.
     - Deskew tracking
   * - ``slip``
     - Pin 5 one bit late, pin 12 one bit early, the rest aligned, with
       expect-valid gaps: ``SLIP_STATUS`` bits and directions per pin, the
       freeze on a slip, W1C of the seen bits keeping the direction, a change
       of direction, detection off, injected fails and ``FAIL_STATUS``.
       Then each lane takes its own ``SLIP_RUN`` (2, 3, 5 and 6, then 7, 2,
       3 and 5) for 12 rounds in which every pin sees a run one word shorter
       than, equal to and one word longer than the run length, a single
       word, and two runs split by one or two aligned words, in both
       directions. ``SLIP_STATUS`` is read and cleared after each round.
       Last, the core is reset while every pin has a run of about six words
       open, and a run of five words after the reset must not declare a slip.
     - Slip detection, Expected data and fail flags
   * - ``trace``
     - Six freezes on fails and slips with triggers in both cycle parities and
       post-trigger counts 0, 6, 7, 13 and 20. After each, ``TRACE_STATUS`` and
       every lane's ``TRACE_POINTER`` must show the same pointer and frozen,
       and the newest entries of all eight lane traces and both loop traces
       must hold the same cycles as the model. Rearm and resume, and a freeze
       during a lane trace read.
     - Traces and freeze
   * - ``reset_core``
     - ``rst_n`` alone for exactly 32 cycles in mid-traffic, with ``ID`` and a
       core read inside it; the first access once the core is ready; reset
       values after it; ``capture_valid`` from the cycle after edge 8. Core
       accesses during a longer reset end in PSLVERR within two wait states
       and change nothing. A core reset in each cycle of a lane access.
     - Resets, Register access path
   * - ``reset_apb``
     - ``presetn`` alone for exactly 8 ``pclk`` cycles, asserted in each cycle
       of a transfer in turn (lane trace read, lane register, top register,
       write), with an access started in the first cycle after it rises that
       must not return the old access's data. ``pready``, ``pslverr`` and
       ``prdata`` stay 0 while ``presetn`` is low. Capture is compared all the
       way through.
     - Resets
   * - ``reset_both``
     - Random inputs and bus activity before any reset, then both resets
       together, overlapped in both orders, and together in each cycle of a
       transfer, all at minimum length. Also ``presetn`` first and released
       while ``rst_n`` stays low for 100 cycles: the ``ID`` read started in
       the first cycle after ``presetn`` rises must show the core not ready
       (bit 0 is 0), and a core register answers with PSLVERR.
     - Resets
   * - ``apb``
     - Reset values of every register, read-write fields with reserved bits,
       read-only and write-only registers, W1C, unmapped and misaligned
       addresses with PSLVERR and no effect, the one wait state of ``ID``, and
       back-to-back transfers.
     - Interface: APB3 behaviour, Address map
   * - ``scan``
     - With ``test_mode`` high and the controller idle the outputs hold and
       match the model. Then two scan sequences (four and three ``scan_clk``
       edges, ``scan_en`` lowered 11 ns after the last edge, then capture),
       through which the outputs are not compared with the model: a lane's
       ``capture_data`` and ``capture_fail`` bits and the top's
       ``capture_valid`` may change only at an edge that the controller's
       model pulses for their branch (a+2 to a+6, or f+9 and f+10), and some
       output must change at the capture edges. ``scan_out`` is never X or Z.
       Then the recovery the specification asks for: ``test_mode`` low, 8
       ``pclk`` cycles with ``psel`` low, both resets at minimum length. The
       first APB access (``ID``), the reset value of every register, capture
       against the model, a write and read, traffic and a core reset follow.
       On a stitched netlist the capture loads chain data, so the check that
       some output changes at the capture edges rests on that data differing
       from the outputs' own, which is likely but not certain.
     - Clocks, resets and modes: State after a scan sequence
   * - ``random``
     - Twelve rounds of traffic with offset, threshold, gain and phase
       writes, lane control changes, register reads, injected fails and
       searches, from a seed.
     - All of the above

Figures
-------

=========================  ========  ==================================
Figure                     Run       Bar
=========================  ========  ==================================
``capture_gbps``           workload  at least 17.0 (128 bits in 7.5 ns)
``phase_latency_cycles``   track     at most 8; the model expects 7
=========================  ========  ==================================

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes the reading below.
A design that takes another one fails the run named.

* The deskew accumulator is compared before it is stored, so with a
  threshold of 127 a sum of 126 plus three early votes (129) steps the offset
  up (``deskew``).
* ``capture_data`` is compared from the cycle after edge 7 on, when the first
  selection made after reset reaches the port. Its value in earlier cycles is
  not specified. ``capture_valid`` and ``capture_fail`` are compared in every
  cycle.
* Slip scoring counts every word whose expected data is valid. The bench keeps
  ``expect_valid`` low in the first cycles after a reset, whose captured bits
  are not specified.
* The lanes recorded at the trigger are those that raised ``evt_slip`` and
  ``evt_fail`` in the trigger cycle, whichever events are selected. After a
  rearm they are not judged until the next trigger.
* An access that starts within a few cycles of the core becoming ready, or of
  ``presetn`` rising, may end in PSLVERR instead of data. ``ID`` may take more
  than one wait state right after ``presetn`` rises.
* The internal scan enable falls at the first edge at which the synchronized
  ``scan_en`` is low and no sequence runs, waits or is detected, in that cycle
  and the one before. The ``scan`` run takes the capture edges ``f+9`` and
  ``f+10`` from this reading.
* The ready status is reset by ``presetn``, so an ``ID`` read right after
  ``presetn`` may show a ready core as not ready, but never a core in reset as
  ready.

Checks moved to the scan shift simulation
-----------------------------------------

After a scan sequence every scanned register holds chain data, so on a
stitched netlist the outputs show chain data and not the function. What the
``scan`` run checked on the RTL through the functional outputs can only be
seen through the chains, and is held to the scan shift simulation instead
(``make scan-shift``). It must show, on the stitched netlists of both levels:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What the scan shift simulation must show
   * - Shift order per branch
     - Each rising edge of the synchronized ``scan_clk`` in ``test_mode``
       pulses lane 3 at edge ``a+2``, lane 2 at ``a+3``, the top at ``a+4``,
       lane 1 at ``a+5`` and lane 0 at ``a+6``, one pulse each, so every
       segment shifts exactly one bit per ``scan_clk`` edge and takes its
       upstream neighbour's last bit before that neighbour shifts.
   * - Waiting edge
     - A ``scan_clk`` edge detected while a sequence runs starts its own
       sequence when that one ends, so no shift is lost.
   * - Last shift before ``scan_en`` falls
     - With ``scan_en`` lowered 10 ns or more after the last rising edge of
       ``scan_clk``, that edge still completes as a shift.
   * - Two capture pulses
     - After the internal scan enable falls at edge ``f``, every branch takes
       exactly two pulses, at edges ``f+9`` and ``f+10``, and none until the
       next shift, so the unload after capture shows the state captured by
       exactly two functional edges.

The scan shift testbench already watches the branch pulses of every cycle (one
branch a cycle in sequence order in shift, all five together in capture).
Whether it covers each item above was not reviewed in full here.

What the bench cannot see
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Where it is covered
   * - Scan chains, lockup latches and ``scan_out``
     - Not in the RTL, which drives ``scan_out`` 0. Once stitched,
       ``scan_out`` shows the lockup latch at the end of each chain in every
       mode, so the bench compares no value on it in any run and only flags X
       or Z, which a two-state run can't show (see X propagation). Shift
       order, shift completion and the two capture pulses are held to the
       scan shift simulation (see above). The ``scan`` run itself holds on
       the RTL and on every netlist: on the closed lane's final netlist
       (the layout that run 011 signed off) all 24 gate-level runs pass,
       ``scan`` included, from three random starts and from all ones.
   * - Branch skew, branch windows and the 7.5 ns spacing in time
     - The branch window script at both corners (open).
   * - The order of a trace read against a write of the same address in the
       same pair
     - Free by the specification; the bench reads traces after the freeze.
   * - Lane bus timing (the answer within 8 cycles)
     - Seen only as APB wait states.
   * - The exact trigger-to-freeze delay, search load cycle and bridge wait
       states
     - Not specified; bounded by the hypotheses above.
   * - Whether a write that overlaps a reset took effect
     - Free by the interface description; the bench avoids relying on it.
   * - X propagation
     - Verilator is two-state; gate-level runs start from random states and
       from all ones.
   * - Lane word addresses that no register names (for example ``0x205``)
     - The top answers them with PSLVERR and never puts them on the lane
       bus (proved, see Surviving mutants), so the lane's decode of them
       can't be reached from the ports.
   * - The reset of the lane's registered request address
     - Every use of the address follows a request that loads it (proved,
       see Surviving mutants).

Release 1.1: the fail mask
--------------------------

The fail mask of release 1.1 is verified on the patched copy that
``make eco-source`` writes (``eco/README.md``), with the same bench and model
carrying the mask. The number of runs stays at 12: the ``apb`` run goes on,
after its released checks, with the fail mask sequence. It reads the mask's
reset value and read-back at every lane's address, and shows that masked pins
give no ``capture_fail`` bit, no ``FAIL_STATUS`` bit and no trigger or lane
count with ``CTRL.freeze_fail`` set, while an unmasked pin of the same lane
still reports. It checks the switch word for setting and clearing a bit
(one switch, before ``pready`` rises), a fail in the word before the switch
and one in the switch word, a W1C clear on a masked pin, a mask written during
the post-trigger count, a masked pin that slips, and ``presetn`` and ``rst_n``
alone. The released ``apb`` run listed 0x801C and 0xA01C as unmapped, and the
patched one no longer does.

The bench sees only the unit's ports, so it cannot see the lane bus edge at
which the lane takes the write. A lane copy whose mask loads one edge late
passes it. The lane-level bench ``tb/lane_mask_tb.sv``, the lane's extra bench
in ``signoff/lane_eco.toml``, drives ``scu_lane`` alone and holds the edges
that the interface gives: the response at ``E+1``, a fail in the word of
``E+1`` reported and one in the word of ``E+2`` masked (and the mirror when a
bit is cleared), ``FAIL_STATUS`` and ``evt_fail`` one edge later, and the
reset. It fails on the late copy (``capture_fail 04, expected 00 under mask
04``). Sign-off runs an extra bench in its coverage and mutants checks, not in
the bench check, and not at a release, so the lane bus edges rest on this
bench outside the release sign-off.

The mutant proofs hold on the patched copy with lane word 0x007 named and the
mask compared (``make eco-mutant-proofs``, all 7 pass), and
``make eco-mutant-proofs-selftest`` shows ``lane16`` failing on a mask that
resets to 1 in bit 0 (``tests/cases/mutant_lane16_mask_reset.sv``).

Release 1.2: mutant draws with other seeds
------------------------------------------

A lane draw of the patched design with seed 2 caught 25 of 30 mutants
(83.3%), under the 85% bar. Each survivor now has a stronger run, and the
same draw catches 30 of 30 and 20 of 20 in control logic. The RTL did not
change.

=====================================  ======================================  ====================================
Survivor (seed 2, patched lane)        Run that now catches it                 Failing line in the repeat
=====================================  ======================================  ====================================
``scu_reset_mux`` pin reset stuck at   ``scan``: a core reset held in test     ``capture_fail`` ffffffff, model
1 (test-mode bypass)                   mode with the controller idle, after    00000000
                                       fails on every pin
``slip_detect`` bit 6 of the run       ``slip``: runs one word short of and    ``SLIP_STATUS`` 0xfbfb, model 0xffff
counter stuck at 0                     one past run lengths 200, 255, 130
                                       and 66, in both directions
``lane_regs`` write flag stuck at 0    the lane bench: writes to trace words   write to trace word 434 answers
in the trace read start                that hold ones answer 0                 ffffffff, expected 0
``deskew_tracker`` limit clear stuck   ``deskew``: every pin pushed to a       ``OFFSET_LIMIT`` 0xfc, model 0xf8
at 0 (pin 2)                           window end, each limit bit cleared
                                       alone
``lane_regs`` threshold bit stuck at   ``deskew``: thresholds 2, 4, 8, 32 and  ``capture_data differs``
0 in the zero test                     64 on random samples
``deskew_tracker`` vote gate enable    ``deskew``: votes held with the pins    ``PIN_OFFSET`` 0x18, model 0x19
inverted (pins 6 and 0)                quiet, then the threshold lowered to 1
``deskew_tracker`` bit 3 of the        ``deskew``: offsets above the window    ``PIN_OFFSET[7]`` 0x27, model 0x2f
clamp constant (pin 7)                 read back as W-1 on every pin
=====================================  ======================================  ====================================

The trace write survivor cannot be seen at the unit's ports, because the
APB side answers 0 on every write, so only the lane bench catches it. The
lane bench runs for the patched design alone and does not count at a release.
Runs for survivors of seeds 3 to 5 were added as well, and the proof
``lane92`` shows that ``request_valid`` without a reset cannot be seen, given
that the lane bus master is reset with the lane. The bench still has 12 runs,
of about 6 to 8 s together.

Draws with seeds 1 and 4 to 5 at both levels, and 2 and 3 on the patched lane,
on the bench of commit 6b09803 (caught of 30, and of 20 in control logic):

=====  ========  ====  =========  =========  ==================================================
Level  Design    Seed  All        Control    Survivors
=====  ========  ====  =========  =========  ==================================================
lane   released  1     28         20         ``request_addr[9]`` in the limit decode
                                             (proof ``lane16``), ``request_addr`` never reset
                                             (``lane33``)
lane   released  4     29         18         reset mux select stuck at 0 in test mode;
                                             ``request_valid`` never reset (``lane92``);
                                             ``!rst_n`` stuck at 1 in ``request_update``
lane   released  5     30         18         ``request_update`` stuck at 1; ``rst_n``
                                             inverted in ``request_update``
lane   patched   1     29         20         ``request_addr[9]`` in the limit decode (``lane16``)
lane   patched   2     30         20         none
lane   patched   3     30         20         none
lane   patched   4     29         19         reset mux select stuck at 0; ``request_valid``
                                             never reset (``lane92``)
lane   patched   5     30         20         none
top    released  1     27         20         the three proved survivors (``scu12``, ``scu23``,
                                             ``scu31``)
top    released  4     27         17         clock switch sync stage inverted; loop trace
                                             ``read_pending`` never reset; loop SRAM write
                                             stuck; ``!requesting`` stuck at 1 in the APB
                                             slave; ``corridor_reset`` never reset (two draws)
top    released  5     28         17         clock switch sync stage inverted; strobe
                                             ``previous_last`` never reset; lane 2
                                             ``!odd`` stuck at 1 in ``read_issue``;
                                             ``settle_count == 8`` stuck at 0; case ``QUIET``
                                             stuck at 0 in the window search
top    patched   1     28         20         ``scu12``, ``scu23``
top    patched   4     27         17         as released, seed 4
top    patched   5     28         17         as released, seed 5
=====  ========  ====  =========  =========  ==================================================

Every draw passes both bars (26 of 30 and 14 of 20). On the patched lane the
figures include the lane bench. By the unit's bench alone, which is what
counts at a release, the patched lane catches 29, 29, 30, 29 and 30 of 30 with
seeds 1 to 5, and 20, 20, 20, 18 and 18 of 20. Open:

* The reset mux select stuck at 0 (seed 4) differs only at the first lane
  clock pulse after a reset released in test mode, which comes during a scan
  sequence where nothing is compared. No run or proof covers it.
* The ``request_update`` mutants of the released lane (seeds 4 and 5) and the
  trace write mutant are caught only by the lane bench, which the released
  lane does not have. At the unit's ports they show at most as extra APB wait
  states, which the interface leaves open.
* Nine kinds of top survivors of seeds 4 and 5 were not analysed.
* The held-votes run sets its stream lengths from the model and prints how many
  of the 32 accumulators reach their target (32 of 32 on this design). It
  would pass with a weaker test if that count fell.

Surviving mutants
-----------------

Sign-off's mutants check leaves a few mutants that the runs do not catch. Each
one gets a stronger run or a proof that it changes nothing at the ports of the
blocks it lives in, for every legal sequence of inputs. The proofs are SBY
runs (``verif/mutants``, ``make mutant-proofs``), each a k-induction with
lemmas, so they are unbounded. A mutant's proof puts the blocks as designed
and with the mutant side by side on the same inputs and asserts that every
output is the same in every solver step. The rest of the unit is the same in
both designs and sees the same outputs, so the unit's ports are the same too.
Two more proofs (``bus`` and ``lane_bus``) show properties of the design that
the mutant proofs take as given, and each has a cover task that shows its
requests are reached. The mutated copy is made from the RTL by
``verif/mutants/mutate.py``, which stops if its edit no longer matches the
RTL. ``make mutant-proofs-selftest`` shows that a proof fails on an
observable mutant (``tests/cases/mutant_strobe_never_reset.sv``).

Sign-off's mutants configuration has no key for one proved mutant: its
``mutants.keep`` takes whole modules out of the draw, which would also hide
every other mutant of those modules, so it is not used, and the proved
mutants still count as survivors in sign-off's score.

With the bench of commit 97f9411, sign-off's mutants check catches 27 of 30
drawn mutants at the top level (90%, from 26 before the two stronger runs) and
20 of 20 in control logic, and 28 of 30 (93.3%) and 20 of 20 at the lane
level. The remaining survivors are the five proved below.

Every proof runs with ``multiclock on``: ``clk`` toggles each step, the clock
gates are modelled as latches, and the inputs change only after a rising edge
of ``clk`` (a free APB clock where the APB side is in the proof). ``rst_n`` is
low in the first step, is asserted and released at any falling edge and,
once asserted, is held through at least two rising edges (ten for the bridge
proof), well inside the specification's 32 cycles. ``scan_en`` and
``test_mode`` are low, since after any scan sequence the specification asks
for both resets before function resumes. Registers without a reset power up
with the same values in both copies. The SRAM macros return the same free
data in both copies, and the proofs assert that both copies make the same
SRAM accesses. The ``scu12`` proof takes as given that a lane's reset is
asserted with the core's, as the specification's resets are asserted
asynchronously, which no proof here shows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Mutant
     - Test or proof
   * - ``u_apb_bridge.u_sync_ready.q`` never reset (``scu_sync2``)
     - Killed by ``reset_both``: with ``presetn`` released while the core
       stays in reset, the first ``ID`` read showed the core ready.
   * - ``scan_clocking`` ``idle`` stuck at 0 (no capture pulses), which
       survived once the ``scan`` run stopped comparing the function
       through the shift
     - Killed by ``scan``: no output changes at the capture edges.
   * - ``u_strobe_capture.transitions`` never reset
     - Proof ``scu23``: strobe capture, phase detector and window search, as
       designed and with the mutant. The register's input is 0 while
       ``rst_n`` is low, so it agrees from the first edge of any reset, and
       its readers are held in reset until then.
   * - ``late_votes`` of one pin's ``edge_detect`` never reset
     - Proof ``scu31``: sample select, edge detection and deskew tracker of
       one pin, as designed and with the mutant, with the lane's window of
       48 samples. The reasoning is that of ``scu23``.
   * - ``lane_regs.request_addr`` never reset
     - Proof ``lane33``: lane register block and lane traces, as designed
       and with the mutant. The address differs only until the first request
       after a reset, which loads it, and until then nothing reads it.
   * - ``lane_regs`` ``request_addr[9]`` stuck at 0 in the ``OFFSET_LIMIT``
       decode
     - Proof ``lane16``: the lane register block with the mutant answers as
       designed to every request for a word that the register map names.
       Proof ``bus``: APB slave, bridge, top registers and lane bus master,
       with any APB clock and inputs, put only such words on the lane bus
       (a cover task shows a lane request is reached).
   * - ``apb_bridge`` ``!acknowledge`` stuck at 1 in the answer gate's enable
     - Proof ``scu12``: APB slave, top registers, loop trace and lane bus
       master with the bridge as designed and with the mutant. One access at
       a time is in flight, so no answer arrives while the bridge holds an
       acknowledged one, and the extra gate opening never happens. The lanes
       are taken as the interface description has them (one answer to each
       request, at most 8 cycles later, a pending request dropped by the
       reset), which proof ``lane_bus`` shows for the lane register block
       and traces (at most 5 cycles).

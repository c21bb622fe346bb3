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
   * - PSLVERR near a change of the core's readiness, and right after
       ``presetn``
     - PSLVERR on a core register is noted, not failed, when the model's
       ready flag changes between 16 ``clk`` cycles before the access starts
       and its end, or when the access starts in the cycle in which
       ``presetn`` rises. ``ID`` [0] is not judged for 16 ``clk`` cycles
       after ``presetn`` rises. See Release 1.2.1, First access after
       ``presetn``.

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
       write). The next access starts as ``presetn`` rises or one to three
       cycles later, in turn. It must not return the old access's data, and
       with the core ready it must not end with PSLVERR unless it started as
       ``presetn`` rose. ``pready``, ``pslverr`` and ``prdata`` stay 0 while
       ``presetn`` is low. Capture is compared all the way through.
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

Release 1.2.1: release 1.2's open mutant gaps
---------------------------------------------

Release 1.2.1 closes the two mutant gaps that release 1.2 left open, the
lane's reset mux select stuck at 0 (seed 4) and the nine kinds of top
survivors of seeds 4 and 5. Four of the ten kinds are now caught by a run,
three are proved unobservable and three are left with a written reason. The
RTL is not changed for any of them.

The bench changes are the patch ``eco/metal/gaps_bench.patch``. Three
sequences live in a file of their own (``tb/keatite_scu_reset_checks.svh``)
and run inside existing runs, so the bench still has 12 runs. The proofs are
the patch ``eco/metal/verif.patch``, which adds three proofs to
``verif/mutants`` and to the list that ``verif/mutants/run_proofs.sh`` runs.
The benches of releases 1.0.1 and 1.1 do not change, so their own draws still
leave these mutants alive.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Sequence
     - Run
     - What it checks
   * - Core reset early in a cycle
     - ``reset_core``
     - With every pin failing, ``rst_n`` falls 1 ns after a rising edge of
       ``clk``. ``capture_fail`` must read 0 at the falling edge that
       follows, before any clock edge, since every internal reset is
       asserted asynchronously.
   * - Capture after a reset in test mode
     - ``scan``
     - After the core reset in ``test_mode``, five capture sequences with no
       ``scan_clk`` edge (``scan_en`` raised and lowered alone). A second
       model, whose internal resets follow the pin, steps each branch at the
       pulses that the controller gives after the reset and at both capture
       pulses. Every output must equal the model's after each capture pulse.
   * - Lane trace reads at spread starts
     - ``trace``
     - After a freeze, two words of each of the six newest entries of every
       lane are read, with 0 to 5 idle ``pclk`` cycles before each read, so
       that the lane requests land in both pair parities.

Back-to-back reads keep one distance in ``clk`` cycles (eight ``clk`` cycles
are three ``pclk`` cycles), so the released ``trace`` run sent every lane 2
request in the same pair parity. The capture check takes the pulses after a
reset in ``test_mode`` from the controller's reset values. Every gate opens in
reset, as in func, and the gates close in sequence order after the release, so
lanes 3 and 2 take one pulse, the top two, lane 1 three and lane 0 four. The
specification does not state these pulses, and a design that closes its gates
otherwise fails ``scan``.

.. list-table::
   :header-rows: 1
   :widths: 26 12 40 22

   * - Survivor
     - Kind
     - What now covers it
     - Run or command that showed it
   * - Lane ``scu_reset_mux`` select stuck at 0 (seed 4, both designs)
     - run
     - The ``scan`` run. The first pulse after the reset in test mode only
       loads the lane's reset input register, so the lanes lag the model by
       one pulse. At capture pulse 2 lanes 0 and 1 show 0 where the model
       holds ``0c880c80``.
     - lane draw, seed 4, caught by ``test=scan``
   * - Clock switch ``apb_enable_seen_stage1`` inverted (seeds 4 and 5)
     - reason
     - Equivalent in func. Its only reader is the core side's enable,
       ``select_core && !apb_enable_seen``, and ``select_core`` is
       ``test_mode``, which is 0 in func. In test mode the mutant keeps the
       top branch from the APB side. That branch pulses only in shift and
       capture, after which the APB side holds chain data until ``presetn``
       and no transfer may start, so the ports can't show the missing pulses
       on the RTL. On the netlists the scan shift simulation holds the APB
       side on the top branch through shift and capture.
     - top draws, seeds 4 and 5, survivor
   * - Loop trace ``read_pending`` never reset (seed 4)
     - reason
     - Not observable with the specified clock and reset length. A read
       left pending by the reset is issued again when the writers' parity
       first turns odd, and its answer comes in the cycle after edge 6
       (edges as in the specification's Resets). The bridge takes an answer
       only while it is busy. A new request needs the ready status, which
       rises after edge 4, through the ``pclk`` synchronizer and then its
       own request through the ``clk`` one, so the bridge is busy from edge
       7 at the earliest. A transfer in flight when the reset came has
       already ended with PSLVERR, since a 20 ns ``pclk`` sees a reset of
       32 cycles. This is not proved, because the proofs give the APB side a
       clock of any speed.
     - top draw, seed 4, survivor
   * - Even loop trace SRAM ``~write`` stuck at 1 (seed 4)
     - reason
     - Equivalent. Each write also reads the written word through, which
       changes only ``A_DOUT``. The output is taken only with
       ``trace_valid``, in the cycle after a read of that SRAM, and each
       SRAM is read only in the other's write cycle, so no write comes
       between a read and its use.
     - top draw, seed 4, survivor
   * - APB slave ``!requesting`` stuck at 1 in ``local_answer`` (seed 4)
     - proof
     - Proof ``slave_requesting``. A core request is in flight only within
       the transfer that started it, for a core address and before
       ``pready``. The extra answer then needs a core in reset seen idle,
       where the request aborts with the same answer. The proof takes APB
       transfers as the protocol has them (``psel``, address, direction and
       data held until ``pready``).
     - ``verif/mutants/run_proofs.sh OUT slave_requesting``, PASS
   * - Phase fan-out ``corridor_reset`` never reset (seed 4, two draws)
     - run
     - The ``reset_core`` run. The lanes enter reset one edge late and keep
       their fail flags until the next rising edge, ``capture_fail``
       ``ff000000`` and ``00ff0000`` in the two draws where the model
       holds 0.
     - top draw, seed 4, caught by ``test=reset_core``
   * - Strobe ``previous_last`` never reset (seed 5)
     - proof
     - Proof ``strobe_previous_last``. The register loads the last sample
       of the reset strobe word, 0, at the first edge of any reset, and its
       only reader is held in reset until then.
     - ``verif/mutants/run_proofs.sh OUT strobe_previous_last``, PASS
   * - Lane 2 trace ``!odd`` stuck at 1 in ``read_issue`` (seed 5)
     - run
     - The ``trace`` run. A request in an odd cycle first reads the word at
       the write pointer, and the read of ``0xD0D8`` returns ``40299dbc``
       where the model holds ``4f82393b``.
     - top draw, seed 5, caught by ``test=trace``
   * - Scan controller ``settle_count == 8`` stuck at 0 (seed 5)
     - run
     - The ``scan`` run. Each capture gives one pulse instead of two, so
       every branch lags the model from capture pulse 2 on.
     - top draw, seed 5, caught by ``test=scan``
   * - Window search case ``QUIET`` stuck at 0 for ``best_start`` (seed 5)
     - proof
     - Proof ``search_best_start``. ``best_length`` is still cleared, so the
       first run counted in the scan always writes ``best_start``. Until then
       only ``load_phase`` follows it, which the loop filter takes only with
       ``load``. The proof compares ``load_phase`` whenever ``load`` is 1.
     - ``verif/mutants/run_proofs.sh OUT search_best_start``, PASS

Each draw was run with ``signoff run CONFIG --only mutants --seed N``, its
own ``--out``, and ``-D eco_src`` pointing at a copy made by
``flow/eco_source.py`` from ``eco/*.patch``, once alone and once with the
bench changes of ``eco/metal/gaps_bench.patch`` and the proofs of
``eco/metal/verif.patch`` on top (caught of 30, and of 20 in control logic).
The patch itself is written against ``eco/metal/bench.patch``, which it
follows in name order, so it no longer applies to release 1.1 alone.

=====  ====  ===========  ===========  ===========  ===========  ==========================================
Level  Seed  All before   All after    Control      Control      Survivors after
                                       before       after
=====  ====  ===========  ===========  ===========  ===========  ==========================================
lane   4     29           30           19           19           ``request_valid`` never reset (``lane92``)
top    4     27           27           17           19           clock switch, ``read_pending``, SRAM
                                                                 ``~write`` (reasons), ``!requesting``
                                                                 (``slave_requesting``)
top    5     28           28           17           19           clock switch (reason), ``previous_last``
                                                                 and ``best_start`` (proofs)
=====  ====  ===========  ===========  ===========  ===========  ==========================================

The lane figures include the lane bench. By the unit's bench alone the lane
catches 30 of 30 and 18 of 20 with seed 4, where it caught 29 and 18 before.
Top seed 5 counts one more mutant as proved equivalent by sign-off in both
runs. The draw without a seed is unchanged with the new sequences, top 28 of
30 and 20 of 20, lane 29 of 30 and 20 of 20. With the new sequences
``signoff run signoff/scu_eco.toml --only design,bench,coverage`` passes on
the copy, with all 12 runs, 100% of lines and branches, 17.067 Gb/s and a
phase latency of 7 cycles.

``flow/eco_source.py`` applies ``eco/*.patch`` and every patch in
``eco/metal`` in name order (bench, gaps_bench, lane_bench, rtl, verif)
without offset or fuzz. All 11 proofs pass on that copy, and the three new
ones also pass on the RTL of release 1.0.1. Each new proof was run once with
an observable mutant given as ``MUTANT_FILE`` and failed. The three mutants
load strobe bit 14 into ``previous_last``, keep ``best_length`` as well as
``best_start``, and give a local answer for a ready core. On that copy ``scan``, ``reset_core`` and
``trace`` pass with the new sequences. Only ``search`` fails there, on the
abandoned search check of ``eco/metal/bench.patch`` (``APB read 0020
returns 00001080, the model holds 00000f80``), which the new sequences do
not touch.

Sign-off's gate-level check later ran these sequences on the netlists of
release 1.2.1 (runs 032 and 033). Every run of the unit's bench passed on
the synthesized and the stitched final netlist of each level, ``scan``
included.

Still open:

* The clock switch, ``read_pending`` and SRAM ``~write`` survivors rest on
  the reasons above, not on a run or a proof.
* No draw could run on the release 1.2.1 design itself. Its ``search`` run
  fails with no mutant on, so sign-off's mutants check stops before the
  draw. The draws ran on release 1.1 with the new sequences.
* The failing proof inputs were run from a working folder and are not in
  ``tests/cases``, so ``make eco-mutant-proofs-selftest`` does not repeat them.

Release 1.2.1: slip mask, restart flag and revision
---------------------------------------------------

Release 1.2.1 makes the fail mask leave out the slips of a masked pin, adds
the restart flag ``SEARCH_STATUS`` [3] and gives ``ID`` [11:8] the revision 1
(*Keatite-SCU interface*, Slip mask, Search restart flag and Revision). The
model carries all three changes. The bench and the lane bench test them on the
copy that the patches of release 1.1 and of ``eco/metal`` give, in name order
(``flow/eco_source.py``). The changes to the model and the bench are
``eco/metal/bench.patch``, and those to the lane bench
``eco/metal/lane_bench.patch``. ``eco/metal/gaps_bench.patch`` follows the
bench patch unchanged in content, with its line numbers moved to match.

The bench keeps its 12 runs. The slip mask sequence ends the ``slip`` run and
the restart flag sequence ends the ``search`` run. Every ``ID`` read in every
run is compared with 0x4B530101, or with 0x4B530100 while the core is in
reset. The lane bench runs its slip mask sequence and then its trace freeze
sequence (see Trace freeze at the lane bus) after the fail mask sequence, in
its one run (``+test=fail_mask``). Neither has a test name of its own, so the
lane configuration needs no more plusargs for them.

How the model follows the changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A slip is declared with the mask that the lane's ``capture_fail`` shows at
  that edge. At a mask write the model switches the slip mask at the first
  word whose fail flags show the new mask, so a slipping pin that fails in
  every word also holds the slip mask to the fail mask's edge at the unit's
  ports. The trace hypotheses are not stepped again at that edge, so the runs
  keep ``CTRL.freeze_slip`` off while a slip meets a mask switch.
* The ports don't show the cycle of a search's load. A start near the load
  may find the search busy, in its last cycle or finished, so the model keeps
  all three cases. A start in the last cycle of a search that found a window
  leaves the status as a start while busy does (flag 1, ``done`` and
  ``failed`` 0, result fields kept), and loads ``PHASE`` with that window's
  phase as the finished search would. The model drops the cases that a read
  disagrees with. ``SEARCH_STATUS`` tells a finished search from the other
  two by its flag, and ``PHASE`` tells the last cycle from an earlier start.
  Tracking is off and the data pins are quiet while more than one case is
  open.
* The flag keeps its value until the next start or core reset, also after the
  restarted search finishes or fails.

Slip mask
~~~~~~~~~

The lane bench now also models slip scoring. It captures the same word in
every cycle (samples ff00 on every pin, tracking off, so every pin captures
two ones beside two zeros) and shifts the expected word of a pin by one bit
for each word of a run. It compares ``evt_slip`` in every cycle and
``SLIP_STATUS`` at every read with its own reference.

==========================================  ===========================================  ============================================
Case (interface, Slip mask)                 Lane bench                                   Bench run ``slip`` (unit ports)
==========================================  ===========================================  ============================================
Mask write, slip reported at ``E+1``        pins 2, 7 and 0: reported, ``evt_slip``      not seen at the ports
                                            after ``E+1`` alone, direction written
Mask write, slip reported at ``E+2``        pins 2, 7 and 0: masked, no ``evt_slip``,    not seen at the ports
                                            direction kept
Write that clears a mask bit                04 to 00 and ff to fe: masked at ``E+1``,    lane 3 pins 0 to 3 unmasked while they
                                            reported at ``E+2``                          slip in every word report again
Masked and unmasked pins at one edge        pins 5 and 6: only pin 6's bits, and         lanes 1 and 2 with ``freeze_slip``:
                                            ``evt_slip``                                 ``SLIP_STATUS`` 0x0FF0 and 0xFF00,
                                                                                         ``TRACE_STATUS`` [19:16] 0010
Mask write while ``SLIP_STATUS`` is set     pins 3 and 4 keep their bits                 lane 3 pins 0 to 3 keep seen and
                                                                                         direction, W1C clears them
W1C on a masked pin slipping in that cycle  W1C of pins 3 and 4 at the edge of their     W1C while lane 3 pins 0 to 4 slip in
                                            slips: masked pin 3 cleared, pin 4 kept      every word: 0x10 after it
Masked pin unmasked during a run            pin 1, ``SLIP_RUN`` 4: unmasked in word 2,   lane 2 pin 0, ``SLIP_RUN`` 40, unmasked
                                            reports at the run's end. Unmasked at its    in word 14 of 45: reported. Pin 1,
                                            masked slip, reports 4 words later           ``SLIP_RUN`` 30, unmasked in word 43 of
                                                                                         59, after its masked slip: not reported
``freeze_slip`` with only masked slips      \-                                           lanes 1 and 2 masked: not triggered
Mask written after a slip has triggered     \-                                           lane 1 pin 0, ``POST_TRIGGER`` 150:
                                                                                         frozen with lane bits 0010
``LANE_CTRL.slip`` at 0                     no ``evt_slip`` and no status bit, pins      lane 0 with pins 0 to 3 masked: no slip
                                            0 to 3 masked
==========================================  ===========================================  ============================================

The fail mask sequence of the ``apb`` run now expects no ``SLIP_STATUS`` bit
from lane 2 pin 3, which it masks and slips. The edges ``E+1`` and ``E+2``
rest on the lane bench, which sign-off leaves out at a release: the bench
passes a lane whose slip mask acts one edge late (see below).

Search restart flag
~~~~~~~~~~~~~~~~~~~

=========================================  ==============================================================
Case (interface, Search restart flag)      What the ``search`` run checks
=========================================  ==============================================================
Start while ``busy`` is 1                  flag 1 with ``busy``, after the released restart case and in
                                           a sequence of its own, then ``done`` or ``failed`` with the
                                           flag still 1
Start while ``busy`` is 0                  flag 0 after a finished and after a failed search
Start in the last cycle of a search        a start moved one ``clk`` edge at a time against the end of a
                                           search (16 transitions, ``SEARCH_COUNT`` 16), first in steps
                                           of 8, then of 1, until the latest start that abandons it.
                                           There ``busy`` is 1, ``done`` and ``failed`` are 0, the result
                                           fields are unchanged, the flag is 1 and ``PHASE`` holds the
                                           phase of the window that the search found. One edge earlier
                                           the flag is 1 and ``PHASE`` is unchanged. One edge later the
                                           result is loaded and the flag is 0
``SEARCH_CTRL`` write with bit 0 at 0      0xFFFFFFFE and 0 with the flag at 0 and at 1, busy and idle.
                                           The flag and ``SEARCH_TOTAL`` stay
Read while a search runs                   the flag of the start that began it, busy
Core reset                                 ``SEARCH_STATUS`` 0 after ``rst_n`` with a restarted search
                                           running. ``presetn`` alone keeps the flag at 1
=========================================  ==============================================================

Besides the model's comparison, the sweep checks on its own that only the
start in the last cycle loads ``PHASE``, and that it does. In the ``search``
run of ``signoff run signoff/scu_metal.toml -D eco_src=COPY --only bench``
these starts give:

=====  ==========================  ===========================================
Lead   ``SEARCH_STATUS``           Outcome
=====  ==========================  ===========================================
29     0x00030F31                  the search finished first, flag 0, phase
                                   15 loaded
30     0x00030F39                  abandoned in its last cycle, flag 1,
                                   ``PHASE`` loaded from 0x0F80 to 0x1080
31     0x00030F39                  abandoned one edge earlier, flag 1,
                                   ``PHASE`` unchanged
=====  ==========================  ===========================================

The bench before the correction of the interface's table expected no load at
lead 30, and its ``search`` run failed there on the same RTL with ``APB read
0020 returns 00001080, the model holds 00000f80``.

Revision
~~~~~~~~

The bench compares bits 31:1 of every ``ID`` read with 0x4B530100. The
``apb`` run reads 0x4B530101 as the reset value and after a write. The
``reset_core`` run reads 0x4B530100 with ``rst_n`` held low and 0x4B530101
after it. The ``reset_both`` and ``scan`` runs read ``ID`` after both resets.

Failures on bad designs
~~~~~~~~~~~~~~~~~~~~~~~

Each bad design is a scratch copy of the patched sources with one edit of the
RTL, and none of them is committed. The first seven rows ran with the bench
before the correction of the last-cycle case, which each of them also failed
in ``search`` at lead 30, so those rows give the runs that fail besides it.
They have not been run again with the corrected bench. The last two rows ran
with the bench of this release, and each fails only the run named.

===========================================  ==================================  ======================================================
Bad design                                   Bench that fails, and runs          First error
===========================================  ==================================  ======================================================
Slip mask one edge late (the mask            lane bench                          ``evt_slip 1, expected 0`` at the ``E+2`` edge of pin 2
registered again in ``slip_detect``)
Slip mask one edge late                      bench: none                         the unit's ports don't show the edge
Slip mask missing (slips declared as in      bench: ``slip``, ``apb``            lane 1 ``SLIP_STATUS`` 0x000000FF, model
release 1.1)                                                                     0x00000FF0
``SEARCH_STATUS`` [3] stuck at 0             bench: ``search``                   ``SEARCH_STATUS`` 0x00061C01 after a restart,
                                                                                 model 0x00061C09
``SEARCH_STATUS`` [3] reads 1                bench: ``search``, ``reset_core``,  ``SEARCH_STATUS`` 0x00000009 after a start while
                                             ``apb``, ``scan``, ``random``       idle, model 0x00000001
``ID`` revision 0                            bench: ``reset_core``,              ``ID reads 4b530000, core ready 0``
                                             ``reset_both``, ``apb``, ``scan``
RTL of release 1.1, with this bench          bench: ``search``, ``slip``,        ``ID reads 4b530000, core ready 0``; the lane bench
                                             ``reset_core``, ``reset_both``,     fails with ``evt_slip 1, expected 0``
                                             ``apb``, ``scan``; lane bench
No phase load in the cycle of a start        bench: ``search``                   ``lead 30: the start in the last cycle``
(``load`` of the window search held off                                          ``left PHASE unloaded``. The model alone accepts
by ``start``)                                                                    it, as a start while busy
Tracker votes kept while tracking is off,    bench: ``deskew``                   ``APB read 8040 returns 00000019,``
cleared only by a step                                                           ``the model holds 00000018``
===========================================  ==================================  ======================================================

First access after ``presetn``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This check and its sequence came after the tag ``release-1.2.1``, so the
bench of the release lacks them.

The interface allows PSLVERR only for an unmapped address and for a core
register while the core is in reset, and it holds the first access after
``presetn`` with wait states until the core side of the bridge is seen idle
(*Keatite-SCU interface*, APB3 behaviour). ``presetn`` resets the APB side
alone, its copy of the ready status included, and the core keeps running
(*Keatite-SCU specification*, Resets). With the core ready, an access to a
core register after ``presetn`` therefore waits and then ends without
PSLVERR.

Two windows stay open. The interface lets the first access start in the
cycle after ``presetn`` rises, so an access that starts in the cycle of the
rise itself has no specified outcome. A change of the core's readiness
reaches the APB side through a two-flop synchronizer on ``pclk``, which is
asynchronous to ``clk`` (*Keatite-SCU specification*, Clocks and Resets), so
an access near it may end either way (*Keatite-SCU interface*, Where
requests meet).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access to a core register
     - What the bench does with PSLVERR
   * - Core ready, started in the cycle after ``presetn`` rises or later
     - fails the run
   * - Started in the cycle in which ``presetn`` rises
     - notes it
   * - Readiness changed between 16 ``clk`` cycles before the start and the
       end
     - notes it, as before
   * - Core in reset
     - expects it, with ``prdata`` 0, as before

Before this check the bench took any PSLVERR within 16 ``clk`` cycles after
a ``presetn`` rise as a readiness change and only noted it. ``ID`` is
answered on the APB side and shows the ready status in bit 0. The interface
gives no value for that status between ``presetn`` and the next time the
core's flag is taken, so bit 0 is still not judged for 16 ``clk`` cycles
after the rise.

``reset_apb`` used to start every access after ``presetn`` as it rose. It
now starts it as ``presetn`` rises or one, two or three ``pclk`` cycles
later, in turn over its 36 cases (nine cycles of the old transfer, four
kinds). The check and the starts are in ``eco/metal/gaps_bench.patch``.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Design
     - ``reset_apb``
     - First error
   * - Release 1.2.1 RTL
     - passes, no PSLVERR after ``presetn``
     - \-
   * - Bridge ``u_sync_busy`` stage 1 stuck at 0 (mutant 23 of the top's
       seed-6 draw)
     - fails, stopped after 20 errors
     - ``APB read 000c answered with pslverr after presetn, with the core
       ready`` at 3047.8 ns

With the mutant, every one of the first 26 cases ended with PSLVERR before
the run stopped. The 20 errors are the cases that started one to three
cycles after the rise, and the six that started as ``presetn`` rose were
noted.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Every figure here comes from a copy that ``flow/eco_source.py`` made from
``eco/*.patch`` and ``eco/metal/*.patch``, given as ``-D eco_src=COPY``, with
its own ``--out`` for each run. On that copy ``signoff run
signoff/scu_metal.toml --only design,bench,coverage`` passes with all 12 runs,
17.067 Gb/s and a phase latency of 7 cycles, and ``signoff run
signoff/lane_metal.toml --only bench,coverage`` passes with the lane bench's
run. The mutant draws ran with ``--only mutants``, once without ``--seed`` for
sign-off's own draw and once with ``--seed 6``, at both levels. The lane's
figures include the lane bench. After the draws four comments of the runs
were reworded and one line was wrapped, and ``--only design,bench`` at the
top and ``--only bench`` at the lane level were run again on the final copy
and pass.

=====  ==================  =======================  ========================
Level  Coverage            Lines                    Branches
=====  ==================  =======================  ========================
lane   bench and lane      100% (266 of 266)        100% (119 of 119)
       bench
top    bench               100% (747 of 747)        100% (294 of 294)
=====  ==================  =======================  ========================

Four sequences were added to the bench for the survivors of the first draws,
inside existing runs, so it still has 12 runs.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Sequence
     - Run
     - What it checks
   * - Pins 0 and 4 drift to the top end
     - ``deskew``
     - Pin 4 of every lane drifts with pin 0 from the centre to the top of
       the window, so its offset steps through 43 to 47. Lane 0 pin 4 must
       reach at least ``W`` - 3, as pin 0 must.
   * - Window ends and held votes
     - ``deskew``
     - With tracking off, random samples are captured for 100 cycles with
       every offset at ``W`` - 1 and ``PHASE`` 31, with every offset at 0
       and ``PHASE`` 0, and with pin q at offset q and ``PHASE`` 6, so that
       the spans reach both ends of the window and the oldest word. Then
       every accumulator holds votes under a threshold of 127 as tracking
       is turned off and on again with quiet pins, and the threshold falls
       to 1. No offset may step, since turning tracking off clears the
       votes.
   * - Wide run met first in the second lap
     - ``search``
     - Strobe word 0x0A08 leaves a quiet run of 6 across bins 13 to 2 and a
       run of 4 at bins 5 to 8. The second lap of the scan meets the wider
       run before the narrower one, which must not replace it. Centre 15,
       run length 6.
   * - Rearm against a single fail
     - ``trace``
     - Lane 0 triggers and is rearmed, then a rearm is written while armed
       with one fail of lane 3 one edge later each time. Each fail must show
       lane 3 in ``TRACE_STATUS`` [23:20], except one that meets the rearm
       and is lost, which leaves lane 0 and ``triggered`` at 0. In the run
       this is lead 1.

The scores before are from the bench with only the last-cycle correction,
and those after from the bench with the four sequences. Both are sign-off's,
caught of 30 and of 20 in control logic.

=====  ====  ===========  ===========  ===========  ===========
Level  Seed  All before   All after    Control      Control
                                       before       after
=====  ====  ===========  ===========  ===========  ===========
lane   own   29           29           20           20
lane   6     27           29           19           19
top    own   28           28           20           20
top    6     23           26           17           18
=====  ====  ===========  ===========  ===========  ===========

By the unit's bench alone the lane catches 29 of 30 and 20 of 20 with
sign-off's draw, and 28 of 30 and 19 of 20 with seed 6 (26 and 19 before).
No mutant of the three changes survives.

The check of the first access after ``presetn`` came after these draws. With
it, each draw ran again with ``signoff run CONFIG --only mutants -j 2``, once
without ``--seed`` and once with ``--seed 6``, on a fresh ``make
metal-source`` copy in ``build/metal/src``. The lane's figures include the
lane bench, as above.

=====  ====  ===========  ===========  =======
Level  Seed  All          Control      Time
=====  ====  ===========  ===========  =======
lane   own   29           20           171 s
lane   6     29           19           151 s
top    own   28           20           220 s
top    6     27           18           312 s
=====  ====  ===========  ===========  =======

Every draw passes the bars of 85% and 70%, the top's seed 6 with 27 of 30
(90%). The lane's scores are unchanged, also by the unit's bench alone. The
top's seed-6 draw with the bench before the check gave 26 and 18 on the
same RTL, and of its mutants only number 23 went from survivor to caught,
by ``reset_apb``. On the new copy ``signoff run signoff/scu_metal.toml
--only bench,coverage`` passes with all 12 runs and 100% of lines (747 of
747) and branches (294 of 294), and ``signoff run signoff/lane_metal.toml
--only bench`` passes. The survivors and what covers each:

.. list-table::
   :header-rows: 1
   :widths: 28 12 10 50

   * - Survivor
     - Draw
     - Kind
     - What covers it
   * - Lane ``request_addr[9]`` stuck at 0 in the ``OFFSET_LIMIT`` decode
     - lane, own
     - proof
     - Proof ``lane16``, as in Surviving mutants.
   * - Bridge ``!acknowledge`` stuck at 1 at the answer gate, and strobe
       ``transitions`` never reset
     - top, own
     - proof
     - Proofs ``scu12`` and ``scu23``, as in Surviving mutants.
   * - Tracker ``at_limit`` with offset bit 2 stuck at 1 (pin 4)
     - lane, 6
     - run
     - ``deskew``. Pin 4 stops at 43 as it drifts up and sets its limit bit,
       and its captured bits differ from the model's (``pin4 9/5``).
   * - Select stage 0 input 90 inverted (pin 5)
     - lane, 6
     - run
     - ``deskew``. Input 90 reaches the span only at base 78, offset 47 at
       ``PHASE`` 31, where it is captured bit 3 of the pin (``pin5 7/f``).
   * - Lane trace ``frozen`` loaded in odd cycles too
     - lane, 6
     - run
     - The lane bench's trace freeze sequence, in its ``fail_mask`` run (see
       Trace freeze at the lane bus). ``frozen`` changes one cycle early at
       a freeze or a rearm sampled in an odd cycle, and only a
       ``TRACE_POINTER`` read in that even cycle shows it. On a scratch copy
       with the ``if (!odd)`` guard removed, 10 of the sequence's 118 reads
       fail, each in such a cycle (``TRACE_POINTER in the even cycle after
       edge 822 (R 820, F 821) reads 000000c5, frozen 0 pointer 197,
       expected frozen 1 pointer 197``). The unit's ports still don't show
       it, and sign-off leaves the lane bench out at a release.
   * - Lane trace ``freeze_seen`` never reset (control)
     - lane, 6
     - proof
     - Proof ``trace_freeze_seen``. It loads ``trace_freeze`` at every edge,
       which is 0 through a reset, since it comes from the top's corridor
       register that the core reset clears. The proof takes the lane's reset
       as asserted with the core's, as ``scu12`` does.
   * - Clock switch ``apb_enable_seen`` inverted
     - top, 6
     - proof
     - Proof ``switch_enable_seen``. Its only reader is the core side's
       enable, ``select_core && !apb_enable_seen``, and ``select_core`` is
       ``test_mode``, so the core enable stays 0 in func and the switch's
       clock is the same. The proof holds ``test_mode`` at 0. In test mode
       the mutant only keeps the top branch from the APB side, which then
       holds chain data until ``presetn``, and that part still rests on this
       reason.
   * - ``!rearm`` stuck at 0 in the trigger
     - top, 6
     - run
     - ``trace``. The fail that meets the rearm triggers, so no lead keeps
       lane 0 in ``TRACE_STATUS`` [23:20] (``no lead lost the fail to the
       rearm``).
   * - Lane 1 pin 0 window ``history[14]`` stuck at 1
     - top, 6
     - run
     - ``deskew``. At offset 0 and ``PHASE`` 6 the pin captures window bit
       14 as bit 2 (``pin8 e/a``).
   * - Bridge ``request_address`` never reset
     - top, 6
     - proof
     - Proof ``bridge_request_address``. The address is loaded at every
       accept, at the same edge as ``request_valid``, and from a core reset
       to the first accept no request is in flight. The top registers and
       the lane bus master take it only with ``request_valid``, and the loop
       trace only with its read request or a read pending. The proof puts
       the APB slave, top registers, loop trace and lane bus master around
       each bridge and compares all their outputs and SRAM accesses.
   * - Scan enable stuck at 1 at the bridge's hold gate
     - top, 6
     - proof
     - Proof ``bridge_hold_gate``, under the APB protocol. The held request
       then loads ``paddr``, ``pwdata`` and ``pwrite`` at every ``pclk``
       edge, but the bus holds them from the setup phase until the master
       sees ``pready``, and the core side takes them while it still sees the
       request. ``presetn`` closes the clock switch's APB gate at once, so a
       transfer that it cuts off leaves the held values as they were until
       the switch opens again. The proof has the APB reset synchronizer and
       the clock switch of the top in front of the slave and bridge.
   * - Bridge ``u_sync_busy`` stage 1 stuck at 0
     - top, 6
     - run
     - ``reset_apb``. The busy flag also keeps the slave from answering a
       core register locally while the ready status still has its reset
       value 0. With the mutant the flag reads idle from the first APB edge
       after ``presetn``, one edge before the ready status is seen, so an
       access that is waiting then is answered at once with PSLVERR although
       the core is ready. The reads of ``NOMINAL_PHASE`` that start one to
       three cycles after ``presetn`` rises end so, and the run fails with
       ``APB read 000c answered with pslverr after presetn, with the core
       ready``. See First access after ``presetn``.
   * - Tracker votes kept with ``LANE_CTRL.track`` 0 (lane 1 pin 4)
     - top, 6
     - run
     - ``deskew``. The votes held as tracking is turned off survive it, and
       lane 1 pin 4 steps to 0x19 as the threshold falls to 1, where the
       model holds 0x18.
   * - Window search ``length_now == best_length`` inverted (control)
     - top, 6
     - run
     - ``search``. The narrower run at bins 5 to 8 replaces the wider one in
       the second lap, centre 6 and run length 4 against 15 and 6.
   * - Scan controller ``settle_count`` never reset (control)
     - top, 6
     - proof
     - Proof ``scan_settle_count``. In reset the count runs on to 9 and
       stops at 0, so a reset of ten rising edges clears it. The proof holds
       the reset for ten edges, and ``test_mode`` and ``scan_en`` are free.
   * - Scan controller ``scan_clock_previous`` never reset (control)
     - top, 6
     - proof
     - Proof ``scan_clock_previous``. It loads the synchronizer's output,
       which is 0 in reset, at every edge. ``test_mode`` and ``scan_en`` are
       free.

The proofs ``scan_clock_previous``, ``scan_settle_count`` and
``trace_freeze_seen`` are new in ``eco/metal/verif.patch`` and in the list of
``verif/mutants/run_proofs.sh``. Each was run once with an observable mutant
given as ``MUTANT_FILE`` and failed: ``scan_clock_previous`` loaded with 0,
the settle count reset to 8, and ``freeze_seen`` reset to 1. Those mutants
were made in a working folder and are not in ``tests/cases``.

The proofs ``switch_enable_seen``, ``bridge_request_address`` and
``bridge_hold_gate`` follow in the same patch and list, after the tag
``release-1.2.1``. Their mutants in
``verif/mutants/mutate.py`` are made as the seed-6 draw makes them. The reader
of ``apb_enable_seen`` is inverted, ``request_address`` moves to a register
of its own on the capture clock without a reset, and the hold gate's test
enable is tied to 1. On the copy, ``verif/mutants/run_proofs.sh OUT`` passes
all 17 proofs in about 20 seconds.

Each new proof was also run once with an observable mutant given as
``MUTANT_FILE``, made in a working folder and not committed, and its base
case failed. A copy of each proof without its lemmas, run as a bounded check
on the same mutant, shows the claim itself failing.

======================  =====  =========  ==================================  ===========================
Proof                   Depth  Time       Observable mutant                   Base case on it
======================  =====  =========  ==================================  ===========================
switch_enable_seen      16     under 1 s  ``select_core`` inverted at the     fails at step 9, claim
                                          core side's enable                  alone at step 12
bridge_request_address  12     3 s        ``request_address`` never reset,    fails at step 9, claim
                                          bit 0 loaded as 0                   alone at step 9
bridge_hold_gate        20     2 s        hold gate enable tied to 0          fails at step 18, claim
                                                                              alone at step 23
======================  =====  =========  ==================================  ===========================

The new proofs take these inputs beyond those that every proof takes (see
Surviving mutants). Each stands for what the top gives the blocks in func.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Proof
     - Assumption
     - Reason
   * - ``switch_enable_seen``
     - ``select_core`` (``test_mode``) is 0. ``pclk``, the top branch clock
       and the APB reset have any timing, and every clock is low in the
       first step.
     - ``test_mode`` is static and 0 in func, and you must reset both sides
       after a scan sequence (*Keatite-SCU specification*, Modes and State
       after a scan sequence). ``scan_en`` does not reach the switch. The
       solver's ``clk`` also starts low, and a gate latch that starts closed
       would hold a power-up value of its own in each copy.
   * - ``bridge_request_address``
     - Lanes answer each request once, at most 8 cycles later, and reset
       with the core, as in ``scu12``. The ready flag, the APB clock and the
       APB reset have any timing, the APB inputs change at APB edges, and
       the trace writers' reset is released no earlier than the core's. The
       scan enable is 0.
     - The lane bus as the interface describes it (*Keatite-SCU
       interface*, Lane bus). The top takes the writers' reset and the
       ready flag from its reset pipeline, which leaves reset after the
       core, and the internal scan enable is 0 in func.
   * - ``bridge_hold_gate``
     - A transfer holds ``psel``, ``paddr``, ``pwrite`` and ``pwdata`` from
       its setup phase until the master sees ``pready``, and anything may
       change while ``presetn`` is low. ``test_mode`` is 0, both resets are
       low in the first step, the core side answers and reports ready at
       any time, and ``pclk`` and ``presetn`` have any timing.
     - The port follows APB3 (*Keatite-SCU interface*, APB3 behaviour), and
       a master is reset with ``presetn``. The APB side has no defined state
       before its first reset, as the core has none before ``rst_n``.
       ``pclk`` changes only between solver steps, so its period is at
       least one ``clk`` period. That matters where the free ready flag ends
       a transfer with PSLVERR while the core side still takes it. The core
       side takes the request within two ``clk`` edges, and the held values
       stay until the second APB edge after the transfer ends. The
       specification's ``pclk`` is 20 ns against 7.5 ns (*Keatite-SCU
       specification*, Clocks).

Trace freeze at the lane bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This sequence came after the tag ``release-1.2.1``, so the lane bench of the
release lacks it.

The lane bench models the trace writer as the specification gives it
(*Keatite-SCU specification*, sections Resets and Traces and freeze). The
lane leaves reset after the first edge that samples ``rst_n`` high, and the
cycle after that edge is the even half of pair 0. The writer registers
``trace_freeze`` and decides each pair by the request it sees in the pair's
even cycle, and ``TRACE_POINTER`` [8] shows that decision from the pair's
odd cycle on. A ``TRACE_POINTER`` read sampled at edge ``k`` answers at
``k+1`` with the value of the cycle after ``k``. With ``R`` the first edge
that samples the request high and ``F`` the first that samples it low, the
timing is:

=========================  ==========================  ===========================
Edge and the cycle after   ``TRACE_POINTER`` [8] new   Pointer
it                         from the cycle after
=========================  ==========================  ===========================
``R``, even cycle          ``R+1``                     last step at ``R``
``R``, odd cycle           ``R+2``                     last step at ``R+1``
``F``, even cycle          ``F+1``                     first step at ``F+2``
``F``, odd cycle           ``F+2``                     first step at ``F+3``
=========================  ==========================  ===========================

A request of one cycle sampled at an ``R`` that starts an odd cycle freezes
no pair, and [8] stays 0. The survivor ``frozen`` loaded in odd cycles shows
the new [8] one cycle early in the odd rows, from the cycle after ``R+1`` or
``F+1``. That cycle is even, has no write slot, and the pointer is the same.

The sequence ends the ``fail_mask`` run, after the slip mask. It raises the
request for 1, 2, 3, 4 and 9 cycles, from an ``R`` that starts an even and
an odd cycle, and reads ``TRACE_POINTER`` in every second cycle from
``R-3`` to ``F+4``, once starting at ``R-3`` and once at ``R-2``, so that
each cycle around each change is read. Each of its 118 reads in 20 cases
compares all 32 bits of the word with the model. Each case prints the cycles that were frozen and
the pointer, and a mismatch prints the cycle, its parity, ``R``, ``F``, and
the value read and expected.

=====================================  ==========================================================
Lane bench run ``+test=fail_mask``     Result
=====================================  ==========================================================
release 1.2.1 copy                     ``BENCH PASS``, every read as in the table above
scratch copy without ``if (!odd)``     ``BENCH FAIL with 10 errors``, one in the even cycle after
                                       each ``R`` and each ``F`` in an odd cycle
=====================================  ==========================================================

Built with sign-off's Verilator options, the lane bench takes about 15 s to
build and under 0.1 s to simulate its 8.7 us. ``signoff
run signoff/lane_metal.toml --only bench,coverage`` passes on the copy,
with the unit's 12 runs unchanged and the lane bench's run at
``BENCH PASS``, lines and branches at 100% (266 and 119), in about 2
minutes. The coverage check runs the lane bench, and you can repeat its run
with the ``.log.cmd`` file beside the run's log.

``signoff run signoff/lane_metal.toml --only mutants --seed 6`` on the copy
draws this survivor as ``u_trace.odd`` stuck at 0 as the condition of
``frozen <= freeze_seen``, and the lane bench's run now catches it. The draw
catches 30 of 30, and 19 of 20 in control logic, where ``freeze_seen`` never
reset survives as before and has its proof. By the unit's bench alone it
still catches 28 and 19. The draw took about 3 minutes on two cores.

Still open:

* The bench does not judge PSLVERR on an access that starts in the cycle
  in which ``presetn`` rises, nor ``ID`` [0] for 16 ``clk`` cycles after the
  rise, since the interface leaves both open.
* The clock switch survivor is proved in func only. In test mode it rests on
  the reason above.
* Sign-off still counts every proved survivor as a survivor, so its scores
  are those in the table.
* The slip mask's edges at the lane bus and the cycle of
  ``TRACE_POINTER`` [8] at a freeze or a rearm, like the fail mask's edges,
  rest on the lane bench, which does not count at a release (``signoff run
  --release``).
* The lane bench's sequences have not run on a netlist, since sign-off's
  gate-level check runs the unit's bench alone.

The unit bench's sequences of release 1.2.1 passed on the synthesized and
final netlists in sign-off's gate-level check (runs 032 and 033), and the
check of the first access after ``presetn`` passed there after the tag
(run 034).

Release 1.2.2: a read cut by the core reset
-------------------------------------------

Release 1.2.2 keeps the bridge's answer through ``rst_n``, so a read whose
answer reaches the APB side no later than the reset ends without error and
returns that answer (*Keatite-SCU interface*, Where requests meet). Its bench
changes are in ``eco/answer/bench.patch``.

``reset_core`` sweeps ``rst_n`` across a read of ``NOMINAL_PHASE`` and of
lane 1's ``DESKEW_THRESHOLD``. It first times an undisturbed read, then
lowers ``rst_n`` every 2 ns from the setup edge to the end of the access,
with every read started in the same phase of ``clk``. Each register holds a
value that is neither 0 nor its reset value (0x0B and 0x6D, both reset to
0x10), so every read must end with PSLVERR and 0, or without error and the
written value. After each reset the sweep waits for the core, reads the
reset value and writes the value again. The data pins are quiet during the
sweep, because a threshold write could otherwise meet a tracking step at an
edge that the model does not know.

The checked transfer also judges every other read that spans a core reset
and ends without error: it must return a value that the model held before
the reset, or, when the access was held until the core ran again, the value
after it. Before, such a read returned before its data was compared. A
write that spans a core reset is still only noted, since the interface
leaves open whether it took effect.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Design
     - ``reset_core``
   * - Release 1.2.1 RTL with the new bench
     - fails, stopped after 20 errors. The first is ``APB read 8004 spanned
       a core reset and returned 00000000 without error, the model holds
       00000010 before the reset`` in the loop of lane accesses, and the
       next 19 are sweep points of ``NOMINAL_PHASE`` from 50 ns on
   * - Release 1.2.2 RTL
     - passes. ``NOMINAL_PHASE``: 56 points, 25 with PSLVERR, 31 answered
       (50 to 110 ns). ``DESKEW_THRESHOLD``: 66 points, 35 with PSLVERR, 31
       answered (70 to 130 ns)

The run takes about 3 s instead of 0.5 s, well inside sign-off's limit.
Sign-off's gate-level check runs it on the synthesized and final netlists of
the fixed top (run 035).

The bridge proofs ``scu12``, ``bridge_request_address`` and
``bridge_hold_gate`` compare two copies of the bridge, and the unreset
answer could start apart in them. Each now assumes both copies start with
the same answer, as it already did for the held request, which has no reset
either. ``scu12``'s mutant follows the new enable. All 17 proofs pass on the
sources of release 1.2.2, and ``scu12`` does not pass with an enable that
leaves out ``response_valid``.

Still open:

* Reads are swept from one of the three phases of ``clk`` against ``pclk``.
* A read that a reset clears to 0 while the register held 0 is not caught
  by the general judgement. The sweep writes values other than 0 to avoid
  that.
* During the sweep the data pins are quiet, so tracking does not run beside
  the resets.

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

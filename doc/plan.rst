Keatite-SCU specification
=========================

Keatite-SCU captures the 32 data pins of a tester channel against one recovered
strobe phase. Every 7.5 ns cycle it takes a 16-sample word for each data pin and
for the strobe from the deserializer row, picks four bits per pin from that pin's
window of past samples, compares them with the expected data of the pattern
sequencer, and sends 128 captured bits and 32 fail flags north with one valid.
It never stalls, so the output rate is 128 bits a cycle, 17.07 Gb/s at
133.33 MHz.

This document is the specification that the RTL, the reference model and the
testbench are written from. Ports and registers are in the interface
description (*Keatite-SCU interface*). Every number that verification needs is
given here once.

Levels and names
----------------

The design is hardened in two levels in IHP SG13G2.

=========  ================  ================================================
Level      Module            Contents
=========  ================  ================================================
``lane``   ``scu_lane``      eight pins: sample windows, selects, edge
                             detectors, deskew trackers, slip detection, lane
                             trace, lane registers
``scu``    ``keatite_scu``   strobe search and tracking loop, APB3 port, scan
                             clock controller, loop trace, distribution of
                             phase, reset and freeze, four ``scu_lane``
                             instances ``u_lane0`` to ``u_lane3``
=========  ================  ================================================

Lane ``n`` serves pins ``8n`` to ``8n+7``. Pin ``p`` owns
``sample_word[16p+15:16p]``, ``expect_data[4p+3:4p]``,
``capture_data[4p+3:4p]`` and ``capture_fail[p]``. Inside a lane, local pin
``q`` (0 to 7) is pin ``8n+q``.

The parameter ``DESKEW_WINDOW`` (W below) is the deskew range in samples. The
accepted range is 24 to 48. It is set to 48 in the lane RTL, from the first
synthesis (see `Size`_), and it is never overridden at an instance.

Cycles, samples and bits
------------------------

All core logic runs on ``clk`` (7.5 ns). Cycle ``t`` is the clock period that
ends with rising edge ``t``. A value "presented in cycle ``t``" at an input is
sampled by edge ``t``. A register "loaded at edge ``t``" shows its new value in
cycle ``t+1``.

Bit ``j`` of a pin's 16-sample word (``sample_word[16p+j]``) is sample ``j`` of
that cycle in time order: sample 0 is the earliest. The same holds for
``strobe_word[j]``. A bit lasts four samples (4x oversampling). Of the four
captured and expected bits of a pin, bit ``k`` (``capture_data[4p+k]``) is the
``k``-th in time order.

Capture path
------------

Sample window
~~~~~~~~~~~~~

Each pin keeps a window of ``W + 44`` samples. The window is aligned to words:
index 0 is sample 0 of the oldest word held, and index ``i`` is sample
``i mod 16`` of word ``floor(i/16)`` counted from that oldest word. With
``N = ceil((W + 44) / 16)`` words (6 for W = 48), the window used in cycle
``t`` holds the words presented in cycles ``t-N`` to ``t-1``. Samples of
index ``W + 44`` and above are not stored. Words before the lane leaves reset
read as zero.

Select
~~~~~~

With the lane phase ``phase`` (0 to 31) and the pin's offset ``offset``
(0 to W-1), the pin's base index is ``b = phase + offset`` (0 to W+30).
Captured bit ``k`` is window sample ``b + 4k``, so the largest index used is
``W + 42``. The selection of the samples ``b`` to ``b + 12`` is registered
(the select register); the same span feeds the edge detector.

Capture latency
~~~~~~~~~~~~~~~

The capture path has the same four register stages on every pin:

=====  =====================================  ==================
Stage  Register                               Place in the lane
=====  =====================================  ==================
L1     sample word input register             logic band
L2     select register (13-sample span)       logic band
L3     captured bits, second copy             logic band
L4     ``capture_data`` and ``capture_fail``  logic band
=====  =====================================  ==================

``capture_data`` in cycle ``c`` holds the bits selected in cycle ``c-3``, so
it comes from the window of the words presented in cycles ``c-3-N`` to
``c-4``. For W = 48, window index ``i`` of ``capture_data`` in cycle ``c`` is
sample ``i mod 16`` of the word presented in cycle ``c - 9 + floor(i/16)``.
The phase and offsets used are those in force in cycle ``c-3``.

Expected data and fail flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``expect_data`` and ``expect_valid`` presented in cycle ``c-3`` belong to the
``capture_data`` of cycle ``c``. The expected data is registered at the lane's
north edge and the valid at the top, and both are delayed to meet L3.

``capture_fail[p]`` in cycle ``c`` is 1 when the matching ``expect_valid`` was
1 and any of the four captured bits of pin ``p`` differs from its expected bit.
It is 0 whenever the matching ``expect_valid`` was 0 or ``capture_valid`` is 0.
From release 1.1 it is also 0 while the pin's bit of its lane's ``FAIL_MASK``
is 1, with the timing given in the interface (*Keatite-SCU interface*, Fail
mask).

Capture valid
~~~~~~~~~~~~~

``capture_valid`` is 1 in every cycle once the pipeline has filled after reset,
and stays 1 until the next core reset. Its first cycle is given under `Resets`_.
There is no stall and no other condition.

Edge detection
~~~~~~~~~~~~~~

The edge detector looks at the three bit boundaries inside the selected span,
between bits 0 and 1, 1 and 2, and 2 and 3. For the boundary ahead of bit
``k`` (``k`` = 1 to 3), let ``s = b + 4k`` be bit ``k``'s sample point and
``x[m] = window[s - 4 + m]`` for ``m`` = 0 to 4. There is a data transition at
that boundary when ``x[0] != x[4]``. Its position ``e`` (1 to 4) is the
smallest ``m`` with ``x[m] != x[m-1]``.

=========  ===================================  ======
``e``      Meaning                              Vote
=========  ===================================  ======
1          edge right after the previous        late
           sample point: sample is too late
2, 3       centred                              none
4          edge right before the sample point:  early
           sample is too early
=========  ===================================  ======

Each cycle a pin has 0 to 3 early votes and 0 to 3 late votes. The 4-bit edge
field of a pin, stored in the edge trace, is:

=====  ===================================================
Bits   Content
=====  ===================================================
3      at least one transition in this cycle
2      more than one transition in this cycle
1:0    ``e - 1`` of the first boundary (lowest ``k``) with
       a transition, 0 when there is none
=====  ===================================================

The votes and edge fields are registered one cycle after the select register
(they belong to the same cycle as L3).

Deskew tracking
~~~~~~~~~~~~~~~

Each pin has an offset (0 to W-1, reset value ``W/2``) and a signed vote
accumulator (8 bits, reset 0). While tracking is enabled (``LANE_CTRL.track``)
the accumulator adds ``early - late`` every cycle. When it reaches
``+DESKEW_THRESHOLD`` or more, the offset is incremented and the accumulator
cleared; when it reaches ``-DESKEW_THRESHOLD`` or less, the offset is
decremented and the accumulator cleared. The threshold is 1 to 127 (0 is taken
as 1). At ``W-1`` an increment, and at 0 a decrement, leaves the offset where
it is, clears the accumulator and sets the pin's sticky bit in
``OFFSET_LIMIT``. The votes registered at edge ``v`` update the accumulator
and the offset at edge ``v+1``, and the select register loaded at edge ``v+2``
uses the new offset. A write to ``PIN_OFFSET[q]`` loads the offset (values
above ``W-1`` are taken as ``W-1``) and clears the accumulator. While tracking
is disabled the accumulator holds 0.

Slip detection
~~~~~~~~~~~~~~

Slip detection runs per pin. Let ``E`` be the stream of the pin's expected
bits in time order and ``C`` the stream of its captured bits (bit ``k`` of
word ``n`` is element ``4n+k``). For a word ``n`` whose expected data is
valid in words ``n-1``, ``n`` and ``n+1``, the score at shift
``d`` (-1, 0, +1) is the number of ``k`` (0 to 3) with
``C[4n+k] != E[4n+k+d]``. The extra bit at shift -1 is bit 3 of word ``n-1``
and at shift +1 bit 0 of word ``n+1``, both of the same pin, so a shift never
mixes pins. Shift +1 means the pin captures one bit later in the stream than
expected.

A pin keeps two run counters (8 bits each). For each scored word, the +1
counter counts up when ``score(+1) < score(0)`` and clears otherwise, and the
-1 counter likewise. Words that can't be scored leave both counters as they
are. When a counter reaches ``SLIP_RUN`` (1 to 255, 0 is taken as 1) a slip is
declared for that pin (if both reach it on the same word, the direction is
+1): its ``SLIP_STATUS`` bit is set, its direction bit is
written (1 for +1), both counters clear, and the lane raises ``evt_slip`` for
one cycle. A slip declared on word ``n`` sets its ``SLIP_STATUS`` bit at the
edge that ends the cycle in which ``capture_data`` shows word ``n``, and
``evt_slip`` is high in the next cycle. Slip detection is enabled by
``LANE_CTRL.slip``; while it is disabled both counters hold 0. A slip is
reported only; the design does not move the capture.

``evt_fail`` is 1 in each cycle in which any ``capture_fail`` bit of the lane
is 1, one cycle later than the flags. Scoring, ``evt_slip`` and ``evt_fail``
are registered.

Strobe search and tracking loop
-------------------------------

Phase
~~~~~

The phase is a 13-bit unsigned accumulator: 5 integer bits and 8 fraction
bits, in samples. Its integer part is the phase sent to the lanes: an
unwrapped value from 0 to 31. A strobe that drifts past a word boundary
therefore moves the sample point by one sample, never by a whole word.

Phase path
~~~~~~~~~~

The integer phase reaches every lane through the same number of registers, so
every pin in every lane uses the same phase in the same cycle, and all pins
have the same capture latency. Every register of the path resets to 16, the
reset value of ``NOMINAL_PHASE``.

=====  =====  ==================================================
Stage  Level  Register
=====  =====  ==================================================
1      top    strobe word input register
2      top    strobe transition positions
3      top    phase error, and the error scaled by each gain
4      top    integrator and phase accumulator, one launch copy
              per lane
5      top    corridor register beside each lane
6      lane   phase input register at the lane's south edge
7      lane   fan-out register beside each pair of pins
=====  =====  ==================================================

A strobe word presented in cycle ``t`` is loaded into stage 1 at edge ``t``
and changes the phase accumulator at edge ``t+3``. The new integer phase is in
the stage 7 registers after edge ``t+6``, and the select register loads a span
chosen with it at edge ``t+7``, within the limit of 8 cycles. At the ports the
first ``capture_data`` chosen with it is the one in cycle ``t+10``.

The launch copies belong beside the loop filter, so that the long route to
each lane is taken between a launch copy and its corridor register, in a cycle
without logic. A launch copy is not loaded from the accumulator's sum. It adds
the integer parts of the proportional term and the integrator to its own five
bits, once for each fraction carry (0, 1 and 2), saturates each result to 0 to
31, and the accumulator's fraction carry selects one. It therefore holds the
accumulator's integer bits in every cycle after reset. A scan shift can set the
copies apart from the accumulator, and they stay apart until a reset or a load
of the phase, so you must reset the core after scan testing.

Transitions and phase error
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage 2 holds ``trans[j] = strobe[j] xor strobe[j-1]`` for ``j`` = 0 to 15,
where ``strobe[-1]`` is sample 15 of the previous word (0 after reset).
A transition at ``j`` is an edge between samples ``j-1`` and ``j``.

The phase detector compares each transition with the present integer phase
``P`` (stage 4), by ``r = (j - P) mod 4``:

=====  ====================================  =====
``r``  Meaning                               Error
=====  ====================================  =====
0      edge just before the sample point     +1
1      edge just after the sample point      -1
2, 3   edge between bits, centred            0
=====  ====================================  =====

The phase error of a cycle is the sum over its transitions, -4 to +4, held in
stage 3 as a 4-bit signed value.

Proportional-integral filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage 4 holds the integrator (12-bit signed, in units of 1/256 sample) and the
phase accumulator. While tracking is enabled (``CTRL.track``) each cycle
computes, from the stage 3 error ``err``:

* ``integ_next = sat12(integ + err * 2^KI)``
* ``acc_next = acc + err * 2^KP + integ``

where ``KP`` and ``KI`` (0 to 7) come from ``LOOP_GAIN``, ``sat12`` limits to
-2048 to +2047, and ``integ`` is the value before the update. Both
recurrences close in one cycle. If ``acc_next`` is below 0 the accumulator
becomes 0, and if it is above 8191 it becomes 8191; either sets the sticky
range event (``LOOP_STATUS.range``). While tracking is disabled the
integrator and accumulator hold.

The two terms ``err * 2^KP`` and ``err * 2^KI`` are formed as the error is
registered in stage 3, so that stage 4 holds only adders and saturation. A new
``LOOP_GAIN`` therefore acts from the second edge after the register loads.
The testbench does not check the edge at which a new gain takes effect.

A write to ``PHASE`` sets the accumulator to ``{wdata[4:0], 8'h80}`` and
clears the integrator. The reset value of the accumulator is
``{NOMINAL_PHASE, 8'h80}`` with ``NOMINAL_PHASE`` at its reset value 16, and
of the integrator 0. Changing ``NOMINAL_PHASE`` does not move the
accumulator.

Strobe window search
~~~~~~~~~~~~~~~~~~~~

A search is started by writing 1 to ``SEARCH_CTRL.start``. It uses the
stage 2 transitions. At the edge at which the start acts, which also clears
``done`` and ``failed``, it clears 16 bin counters (16 bits each, saturating)
and a total counter (17 bits). Each cycle from the one that ends with that
edge adds ``trans[j]`` to bin ``j`` and the number of transitions to the
total, so the transitions of the start's own cycle count. This goes on
until the total reaches ``SEARCH_COUNT`` (1 to 65535; 0 is taken as 1), and
the cycle in which it is reached still counts. The search keeps the
``SEARCH_COUNT`` of its start, so a later write acts from the next start.

A bin is quiet when its count is at most ``SEARCH_QUIET``, read two cycles
after the cycle in which the total is reached, which is the first cycle in
which ``SEARCH_TOTAL`` shows the final total. The bins are then searched
circularly, bin 15 next to bin 0, for the widest run of quiet bins.
A run starts at a quiet bin ``s`` whose neighbour ``s-1`` (mod 16) is not
quiet; its length ``L`` counts consecutive quiet bins from ``s``. The widest
run wins; of equal runs, the one with the smallest ``s``. The eye centre is
``c = (s + floor((L-1)/2)) mod 16``. If every bin is quiet, ``s`` is 0 and
``L`` is 16. If none is, the search fails: ``SEARCH_STATUS.failed`` is set,
``done`` stays 0, the other result fields keep the previous result, and the
phase is not changed.

The search loads the phase that equals the centre modulo 4 and is nearest a
reference phase: of the values ``v`` in 0 to 31 with ``v mod 4 = c mod 4``,
the one with the smallest ``|v - R|``, the lower one on a tie. The reference
``R`` is the present integer phase if a search or a write to ``PHASE`` has
loaded the phase since reset, and ``NOMINAL_PHASE`` otherwise. A bit is four
samples, so a repeated search can't move the capture by whole bits, which slip
detection could not see. The load sets the accumulator to ``{v, 8'h80}`` and
clears the integrator. The load happens at most 40 cycles after the total was
reached, and the status then shows done, the centre, the run and the loaded
phase. Tracking continues during a search. A start while a search runs
restarts it.

Bins, totals and the result are readable. The search does not use the
phase error and is not part of the loop's latency.

Traces and freeze
-----------------

The design has ten trace SRAMs of 256 words, each written every second cycle,
so the other cycle is a free read slot for the APB even while tracing.

==========  ============  ======================================  =========
Level       SRAM          Word                                    Write
==========  ============  ======================================  =========
each lane   capture       ``capture_data`` of the lane, even      odd cycle
            (256 x 64)    cycle in bits 31:0, odd in 63:32
each lane   edge          edge fields of the eight pins (pin q    odd cycle
            (256 x 64)    in bits 4q+3:4q), even cycle in 31:0,
                          odd in 63:32
top         loop even     loop word of the even cycle             even cycle
            (256 x 32)
top         loop odd      loop word of the odd cycle              odd cycle
            (256 x 32)
==========  ============  ======================================  =========

The loop word holds the phase accumulator in bits 12:0, the stage 3 error in
16:13 and the integrator in 28:17; bits 31:29 are 0. Note that the edge fields
traced in cycle ``t`` belong to the captured bits that ``capture_data`` shows
in cycle ``t+1``, because the edge register sits one stage ahead of L4. Each trace stores the
values that its registers show in the cycle being traced, so entry ``a`` of
every trace names the same two cycles.

Cycles are paired from reset. All ten trace writers leave reset on the same
cycle (the cycle after edge 4, see `Resets`_), and that cycle is the even half
of pair 0. The write pointer (8 bits)
starts at 0 and advances after each written pair, so after pair 255 it wraps
and the oldest pair is overwritten. The lanes' and the top's pointers are
always equal.

Freeze
~~~~~~

A lane raises ``evt_slip`` and ``evt_fail`` as described above. At the top,
``CTRL.freeze_slip`` and ``CTRL.freeze_fail`` select which events trigger.
The first selected event while the trace is armed is the trigger: it sets
``TRACE_STATUS.triggered`` and records which lanes raised which events. After
``POST_TRIGGER`` further cycles (0 to 65535) the top raises the freeze
request, which reaches every lane's ``trace_freeze`` and the loop trace through
the same number of registers.

An event that a lane raises in cycle ``t`` triggers with ``CTRL`` and
``TRACE_CTRL.rearm`` as they are in cycle ``t+1``, and ``triggered`` sets at
edge ``t+1``. ``POST_TRIGGER`` is taken at that edge, so a later write does
not change a running count. The freeze request rises at edge
``t+1+POST_TRIGGER``, and the freeze input register of every trace writer
loads it three edges later.

A pair is written only if the freeze request seen by the trace writer is 0 in
the even cycle of the pair. A started pair is always completed, so all ten
SRAMs stop after the same complete pair, whatever the parity of the cycle in
which the post-trigger count ends. ``TRACE_STATUS`` then shows frozen and the
pointer, and the newest entry is at address ``pointer - 1``.

Writing 1 to ``TRACE_CTRL.rearm`` clears triggered and the freeze request.
A rearm during the post-trigger count cancels the freeze. Writing resumes
with the first pair whose even cycle sees the request low, at the same pointer
in all ten traces.

Reading
~~~~~~~

A trace read by the APB uses the free slot of its SRAM: the even cycle for the
lane SRAMs and the loop odd SRAM, and the odd cycle for the loop even SRAM.
A read while tracing returns the word at that address as it is in the read
slot; the order against the write of the same address in the same pair is
free, so software reads traces after the freeze. Freeze during a read changes
nothing in the read.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

============  ==========  ==================================================
Input         Period      Use
============  ==========  ==================================================
``clk``       7.5 ns      every flip-flop in every mode, through the five
                          branch gates
``pclk``      20 ns       APB side of the top in func, asynchronous to
                          ``clk``
``scan_clk``  40 ns       shift pacing from a test pad, taken through a
                          two-flop synchronizer on ``clk``; it is data, not a
                          clock
============  ==========  ==================================================

The five branch gates (``u_gate_lane0``, ``u_gate_lane1``, ``u_gate_top``,
``u_gate_lane2``, ``u_gate_lane3`` in ``u_scan_clocking``) are clock gates on
``clk`` at the top centre. Each feeds the clock of its region. No clock mux
sits in the core clock path. ``clk`` must run in every mode.

The scan clock controller, the branch gate enables and the core side of the APB
clock switch run on ``clk`` ahead of the gates, so they keep running while the
branches are closed. They are not in a scan chain.

Modes
~~~~~

===========  =============  ===========  ==================================
Mode         ``test_mode``  ``scan_en``  Flip-flops are clocked by
===========  =============  ===========  ==================================
``func``     0              0            ``clk`` (all gates open), ``pclk``
                                         on the APB side
``shift``    1              1            ``clk``, one gate open at a time
``capture``  1              0            ``clk``, all gates open for exactly
                                         two pulses
===========  =============  ===========  ==================================

``test_mode`` is static. It may change only while no APB transfer is in
progress (``psel`` low), and ``pclk`` must keep running for at least 8 of its
cycles after each change, with ``psel`` low, so that the APB clock switch can
complete its handshake. The first APB access after a return to func must wait
those 8 cycles.

Shift
~~~~~

``scan_en`` and ``scan_clk`` are each taken through a two-flop synchronizer.
In ``test_mode``, each rising edge of the synchronized ``scan_clk`` starts one
shift sequence, which opens the gates of lane 3, lane 2, the top, lane 1 and
lane 0 for one ``clk`` pulse each, on successive cycles. A sequence lasts five
cycles. An edge that is detected while a sequence runs waits for it to end.
The branch edges are therefore exactly one period (7.5 ns) apart, and the
sequence runs against the chain: every segment takes its upstream
neighbour's last bit before that neighbour shifts.

If edge ``a`` is the first ``clk`` edge at which the synchronizer's first
stage holds ``scan_clk`` high, lane 3 is pulsed at edge ``a+2``, lane 2 at
``a+3``, the top at ``a+4``, lane 1 at ``a+5`` and lane 0 at ``a+6``. With
rising edge ``n`` of ``scan_clk`` at time ``T``, lane 0 samples ``scan_in``
45 to 53 ns after ``T``, and ``scan_out`` changes 15 to 25 ns after ``T``.
You therefore drive ``scan_in`` for shift ``n`` at the falling edge of
``scan_clk`` that follows rising edge ``n`` and hold it to the next falling
edge, and you strobe ``scan_out`` at rising edge ``n+1``, where it shows the
chain after shift ``n``.

The internal scan enable (to every scan flip-flop and every clock gate's test
enable) is a register of the controller, not the pin. It rises one cycle after
the synchronized ``scan_en`` rises in ``test_mode``. It falls only when the
synchronized ``scan_en`` is low, no sequence is running or waiting, and one
further cycle has passed with no new edge detected, so a shift edge that is
still in the synchronizer when you lower ``scan_en`` always completes as a
shift. You must keep at least 10 ns between the last rising edge of
``scan_clk`` and the fall of ``scan_en``.

Capture
~~~~~~~

After the internal scan enable falls, the controller waits 8 cycles for the
scan enable tree to settle and then opens all five gates for exactly two
``clk`` pulses (launch and capture), then closes them until the next shift.
If the internal scan enable falls at edge ``f``, the pulses are at edges
``f+9`` and ``f+10``.
You must leave at least 32 ``clk`` cycles (240 ns) between the fall of
``scan_en`` and its next rise.

In ``test_mode`` with the controller idle, all five gates are closed. Let
edge ``k`` be the first ``clk`` edge that samples ``test_mode`` high. Every
branch still pulses at edge ``k``, the top at ``k+1``, lane 1 at ``k+1`` and
``k+2``, and lane 0 at ``k+1`` to ``k+3``. From edge ``k+4`` every gate stays
closed until a shift. Every clock gate's test enable is high during shift, so
registers behind the functional clock gates load at every shift pulse: their
contents (configuration, trackers, run counters) are undefined after a shift
and must be written again before functional use.

Chains
~~~~~~

Each lane has eight scan chains and the top eight. Unit chain ``c`` runs
``scan_in[c]``, lane 0, lane 1, top, lane 2, lane 3, ``scan_out[c]``. Every
segment ends in a lockup latch (transparent while its branch clock is low), so
every crossing between branches has one. The chains are stitched in the
layout; the RTL declares ``scan_in``, ``scan_out``, ``scan_en`` and
``test_mode`` at both levels, with ``scan_out`` driven 0 until stitching.
After stitching, ``scan_out[c]`` shows the lockup latch at the end of chain
``c`` in every mode, so its value in func is not specified.
Sign-off times shift at the 7.5 ns clock with every gate assumed open, which is
harder than the real sequence in both setup and hold.

Registers outside the chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Thirty registers of the top are not scanned. They run ahead of the branch
gates on the free ``clk``, or on ``pclk``, so they keep working while the
branches are closed, and the controller that paces the shift can't itself
sit on the chains it shifts. They are plain flip-flops without a scan input
in the layout.

=============================================  =====  ==========  ================================
Registers                                      Count  Clock       Reason
=============================================  =====  ==========  ================================
scan clock controller (``u_scan_clocking``     14     ``clk``     opens and closes the branch
state, ``scan_enable``)                                           gates and drives the internal
                                                                  scan enable
``scan_clk`` and ``scan_en`` synchronizers     4      ``clk``     feed the controller
core reset synchronizer (``u_sync_rst``)       2      ``clk``     releases the core reset in func
APB reset synchronizer (``u_sync_presetn``)    2      ``pclk``    releases the APB reset in func
clock switch, core side                        4      ``clk``     must switch while the top branch
                                                                  is closed
clock switch, APB side                         4      ``pclk``    runs on ``pclk``, which the
                                                                  chains never pulse
=============================================  =====  ==========  ================================

None of these registers can be loaded or read through the chains, and no
capture tests the logic in front of them. The scan shift simulation tests
them by their effect: the branch pulses of every shift and capture sequence,
and the clock switch, which must hold the APB side on the top branch through
shift and capture.

APB clock switch
~~~~~~~~~~~~~~~~

The APB side is clocked through a glitch-free switch (two clock gates with a
handshake). With ``test_mode`` low it passes ``pclk``; with ``test_mode`` high
it passes the top branch, so the APB flip-flops shift with the top's chains
and run at 7.5 ns in capture. In capture the tester holds ``psel`` low.

State after a scan sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scan sequence runs from the first rise of ``scan_en`` in ``test_mode`` to the
fall of ``test_mode``. After it, every flip-flop in a scan chain holds chain
data, either shifted in or loaded by a capture pulse from chain data, so its
content is undefined for function. This covers every register behind the five
branch gates, including the APB side, which shifts with the top's chains, and
the registers behind the functional clock gates. The trace SRAMs are not in a
chain, but their enables, addresses and data come from chain flip-flops during
shift, so their contents are undefined too. The flip-flops on ``clk`` ahead of
the branch gates and on ``pclk`` ahead of the APB clock switch are not in a
chain and keep their function.

Before function resumes you must:

1. Lower ``test_mode`` with ``psel`` low and keep ``pclk`` running for at
   least 8 of its cycles with ``psel`` low, as for every change of
   ``test_mode`` (see Modes).
2. Then assert ``rst_n`` for at least 32 ``clk`` cycles and ``presetn`` for at
   least 8 ``pclk`` cycles (see Resets). Both resets are needed, because
   ``rst_n`` alone leaves the APB side with chain data. They may overlap and
   come in either order.
3. Start the first APB access once the core is ready, as after any core reset.

Until both resets have acted, the values of ``capture_data``, ``capture_fail``,
``capture_valid``, ``prdata``, ``pready`` and ``pslverr`` are not specified and
no APB transfer may start. After them every register holds its reset value,
so the configuration must be written again, and ``capture_valid`` follows the
core reset as described under Resets. Trace entries written before the reset
are undefined.

Resets
~~~~~~

``rst_n`` (core) and ``presetn`` (APB) are asserted asynchronously and
released through two-flop synchronizers.

Core reset. Let edge 0 be the first rising ``clk`` edge at which ``rst_n`` is
sampled high. The synchronizer output rises after edge 1, and the top's core
logic (loop, search, registers, bridge core side, lane bus master) runs from
edge 2. The reset goes to each lane through the same registers as the phase
(a launch register and a corridor register at the top, the lane's input
register), so every lane and the top's trace writers leave reset together
after edge 4 and run from edge 5. The L1 registers first load at edge 5,
and ``capture_valid`` is 1 from the cycle after edge 8 on. The core is
"ready" for APB accesses from the cycle after edge 4.

In ``test_mode`` every internal reset (the synchronizer outputs, the reset
pipeline and each lane's ``rst_n``) is taken straight from its pin by a mux
after the last register, so shifting a chain never resets anything.

Both resets (``rst_n`` and ``presetn``) must stay high (inactive) from the rise
of ``test_mode`` until ``test_mode`` has fallen. In test mode the resets
bypass their synchronizers, and the reset of the scan clock controller opens
every branch gate, so a release in test mode is not timed against the branch
pulses.

APB reset. ``presetn`` resets the APB side only: the slave state, the
request of the bridge and the ready status. The core side of the bridge, the
lane bus and every core register keep running. An access that was in flight
on the core side finishes there and its answer is discarded. After
``presetn`` the APB side starts no new request until the core side is seen
idle (its busy flag, synchronized into ``pclk``, reads as busy out of reset),
so a new access never receives an old answer. An access held this way is then
answered as an access that starts at that time, with PSLVERR if the core is
still in reset.

Minimum lengths. Hold ``rst_n`` low for at least 32 ``clk`` cycles (240 ns)
and ``presetn`` low for at least 8 ``pclk`` cycles (160 ns). These cover the
synchronizers on both sides and let the APB side see a core reset before the
core leaves it. Outside test mode both resets may be asserted in any order
and at any time.

While the core is in reset (not ready), the APB port answers every core
register with PSLVERR without waiting for the core, apart from the first
access after ``presetn``, which is held as described above. While ``presetn``
is low the port accepts no transfer (``pready`` is 0). No port accepts a
transfer while the logic behind it is in reset.

Register access path
--------------------

The APB3 port (``pclk``) decodes the address. ``ID`` is answered on the APB
side. Every other register lives on ``clk`` and is reached through the bridge:
a four-phase handshake (request, acknowledge, busy) with the address, write
data and direction held on the APB side and the read data held on the core
side, through two-flop synchronizers both ways. Lane registers go on from the
bridge through the lane bus master to the lane bus, one request at a time.
``pready`` stays low until the answer is back, so every core access has wait
states; their number is not specified.

Floorplan
---------

The unit is a strip between the deserializer row (south) and the pattern
sequencer (north). From south to north it holds a corridor about 50 um tall
along the whole strip, the row lane 0, lane 1, top centre, lane 2, lane 3, and a
strip about 20 um tall under the north edge. Plain channels of 20 um separate
the lanes from each other and from the top centre, and end channels of 20 um
separate lanes 0 and 3 from the west and east edges. The die is at most
3.0 mm2 and the strip between 5.5 and 6.5 to 1, with no region that holds no
cells, no macro and no stated routing purpose.

Utilization is standard-cell area at the start of placement (after scan
replacement, before repair) over the placement region, which is the level's
rows less macros, their halos and the routing regions that have no rows. A lane
starts at 54% and the top centre at 50%. The corridor, channels and strips are
measured apart. Plain channels are at most 25 um wide.

Lane
~~~~

A lane SRAM is 784.5 x 118.8 um with its pins on its south edge in R0, and it
blocks Metal1 to Metal4. Metal5 runs east to west, so no lane net can cross an
SRAM from south to north. Both SRAMs therefore sit along the lane's north edge,
flush with its west edge and facing south (R0), the capture trace above the
edge trace. All logic is in one band south of them, under its sample word pins.
The upper SRAM faces a pin channel of about 47 um between the two, whose six
rows hold the cells that serve only that SRAM (its write pairing registers,
pin buffers and tie cells), so that its pins see short wires. A fence keeps
every other cell out of the channel during global placement: placement does
not see the detour round the SRAMs and otherwise fills the channel with logic
whose other pins are in the band.

The remaining nets of the upper SRAM (about 80, among them its read data,
which the read word register takes in the band together with the lower
SRAM's) and the 72 north port nets go round the block through a side region
of 100 um east of it, on Metal2 and Metal4. The side region has no rows beside
the SRAMs, and the north ports (expected data, captured data and fail flags,
pin by pin) sit over it. Each sample word pin sits over its own pin's column
on the south edge, the top-facing controls on the south edge, the scan inputs
on the west edge and the scan outputs on the east edge beside the band.

The lane's width is the SRAM, its halo and the side region. Its height follows
from its area: the band's rows and the channel's rows hold the cell area at
54%.

==========================  ===================
Lane figure                 Value
==========================  ===================
Outline                     904.32 x 604.80 um
Logic band                  302.40 um, 80 rows
Pin channel                 47.28 um, 6 rows
Side region                 100.24 um
Cell area at the start      155,712 um2
Utilization at the start    53.1%
==========================  ===================

A trial global route of this lane (run 013) has no overflow at the flow's
layer adjustments. An earlier arrangement with the SRAM block across the
middle of the lane needed a side channel of 200 um, because every net
between the bands went round the block, and made the strip about 8.4 to 1.

Top centre
~~~~~~~~~~

The top centre is as tall as the lanes. Its logic fills the south of it. The
two 256x32 loop trace SRAMs (416.6 x 118.8 um) are stacked at its north, the
even one facing north (MX) and the odd one facing south (R0), both facing a
loop trace band of 60 um between them, whose rows hold the loop trace's
registers. The strips beside the SRAMs have no rows and carry the APB wires
and the loop band's wires: the APB inputs arrive over the west strip and the
outputs leave over the east strip. The centre's width follows from 50% over
its logic block and the loop band's rows. The top routes on TopMetal1, which is
vertical, so its own nets can cross its SRAMs and the lanes.

==========================  ===================
Top figure                  Value
==========================  ===================
Top centre                  575.04 x 604.80 um
Logic block                 283.50 um tall
Side strips                 69.20 um
Cell area at the start      92,315 um2
Die                         4,313.28 x 680.40 um
Die area                    2.935 mm2
Aspect                      6.34 to 1
==========================  ===================

The corridor carries the clock trunks, reset, phase, freeze and lane bus to
the lanes, and holds the stage 5 registers and repeaters in its reserved rows.
Each lane's die pins sit directly above or below its own lane pins, and the
wires between them are not buffered at the top, because each lane buffers its
own ports. The sample words therefore cross the corridor straight north into
the lanes, and the expected data, captured data and fail flags cross the north
strip, which holds the APB and valid port buffers over the top centre. The
buffers of ``scan_in`` (west) and ``scan_out`` (east) sit in the corridor's
reserved rows at each end, because the grid does not reach rows in the end
channels. The corridor, channels and strips are the top's routing and buffer
regions: they get placement blockages except for reserved rows, and their cell
area is reported apart from the top centre's. A soft blockage keeps the top's
logic out of the loop trace band during global placement, so that the band
holds the SRAMs' tie cells and the registers between the SRAM pins and the APB
pins.

Power
-----

The lane grid is Metal1 rails, Metal5 straps (which also cross the SRAMs'
Metal4 supply pins) and TopMetal1 straps, with its supply pins on TopMetal1.
The top adds TopMetal1 in its own areas and TopMetal2 as the chip grid over
everything, joined to the lanes' TopMetal1 pins. Each rail is fed from five
TopMetal2 taps, one over each lane and one over the top centre.

The static drop limit is 2% per rail at 1.25 times the higher of two
workloads (sustained capture with a transition on every bit, and shift with
random fill), so at the workload itself the levels together may drop 1.6%.
The shares follow the first whole runs, which measured 0.12% inside the lane
and 0.71% at the top, whose TopMetal2 grid carries the lanes' current to their
pins: the lane takes 0.5% and the top 1.1%.

Timing budgets
--------------

All constraints use ``clk`` at 7.5 ns in every mode and ``pclk`` at 20 ns in
func, with uncertainty 0.25 ns for setup and 0.05 ns for hold, 5% derates on
cells and nets, at the slow corner (1.08 V, 125 C) for setup and at the slow
and fast corners for hold.

Chip port budgets count from the mean clock arrival at the port registers:

==================================================  ==========  ========
Ports                                               Direction   Budget
==================================================  ==========  ========
``sample_word``, ``strobe_word``                    in          2.7 ns
``expect_data``, ``expect_valid``                   in          3.4 ns
``capture_data``, ``capture_fail``,                 out         3.75 ns
``capture_valid``
APB inputs (func)                                   in          9.0 ns
APB outputs (func)                                  out         9.0 ns
APB inputs and outputs (capture, against ``clk``)   both        2.0 ns
==================================================  ==========  ========

Minimum delays are 0. Lane ports facing the die keep 0.3 ns for the top-level
buffer and wire: sample 3.0 ns, expect 3.7 ns, capture 4.05 ns. Signals
between the top and a lane are registered on both sides and each side gets
3.0 ns. The APB and core domains meet only in the bridge and the clock switch,
each crossing bounded by a 7.5 ns maximum delay.

Within each shift branch the clock skew is at most 0.8 ns and the branch
arrival windows don't overlap. Hold buffers stay under 8% of cell area.

Size
----

The planned sizes are estimates: about 16,000 cells a lane, about 14,000 of
the top's own, 78,000 placed with 10 SRAMs. ``DESKEW_WINDOW`` is set within
24 to 48 from the first synthesis to bring the lane nearest its estimate; if
the count is still off at the end of the range, the planned size is corrected
and the floorplan follows the count. The cell counts are recorded with the
runs.

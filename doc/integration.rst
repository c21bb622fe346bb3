Integration notes
=================

Keatite-SCU is delivered as one hard block, ``keatite_scu``, a long strip
that sits between the deserializer row on its south edge and the pattern
sequencer on its north edge. It contains four placed copies of the lane
partition ``scu_lane`` (``u_lane0`` to ``u_lane3``, west to east) and, between
lanes 1 and 2, the top centre with the strobe search, the tracking loop, the
APB3 port, the scan clock controller and the loop trace. You place it as a
macro, feed its supply grid from above and connect its ports as described
here. What the ports and registers do is in the interface description
(*Keatite-SCU interface*).

Release 1.2.2
-------------

Release 1.2.2 changes the top of release 1.2.1 by wiring alone (run 035). A
read that ``rst_n`` cuts after the core has answered now returns that answer
instead of 0 without an error. The outline, the pins and their order, the
power grid, every cell and its place, and the layers from TopVia1 up are
those of release 1.2.1, and the lane is release 1.2.1's, so the block drops
into the same floorplan.

=================================  ==================================================
Item                               Release 1.2.2
=================================  ==================================================
A read that ``rst_n`` cuts         ends with PSLVERR and 0, or without error and the
                                   core's answer (*Keatite-SCU interface*, Where
                                   requests meet)
``ID``                             as in release 1.2.1 (revision 1), so software
                                   cannot tell the two releases apart by ``ID``
Views of the lane                  ``build/metal/lane/views/``, release 1.2.1's
Views of the top                   ``build/answer/scu/views/``
Unit chain definitions, IR, index  ``build/answer/views/``
Spare inventory                    the top's ``spares.csv`` lists 17 used cells:
                                   release 1.2.1's 10, the INV of the answer gate's
                                   enable and the 6 tie cells that hold the
                                   ``answer_data`` resets high
Chains                             as in release 1.2.1
=================================  ==================================================

The rule that both resets stay high through test mode (*Keatite-SCU
specification*, Resets) holds for every release, since the design is the
same there.

The timing of the top of release 1.2.2, from its hand-off timing summary
(run 035), in ns. The lane's figures are those of release 1.2.1.

=======  ======  =========  ========
Mode     Corner  Top setup  Top hold
=======  ======  =========  ========
func     slow    +0.094     +0.292
func     typ     +0.637     +0.157
func     fast    +0.959     +0.085
shift    slow    +0.094     +0.270
shift    typ     +0.631     +0.134
shift    fast    +0.954     +0.055
capture  slow    +0.094     +0.270
capture  typ     +0.631     +0.134
capture  fast    +0.954     +0.055
=======  ======  =========  ========

The filled stream of the top, equal to the file that its sign-off read, and
the lane's, which is release 1.2.1's (run 035)::

    b30bdb4db7772c02a43ecb3537232dc6e6cc9d6cd0f74817cdedc7f7264aca2d  build/metal/lane/views/scu_lane.gds
    2f10c805550e257ae4ac8273da3544cdf36d335ef7267f1ce402c4b31bcd51f0  build/answer/scu/views/keatite_scu.gds

Metal1 to Metal5 and Via1 to Via4 of the top differ from release 1.2.1, fill
included; the base layers and TopVia1 up are those of release 1.2.1. A build
of the release commit in a clean clone gave the same streams (run 036).

Release 1.2.1
-------------

Release 1.2.1 changes three things that software can see, by wiring alone on
the layouts of release 1.2 (run 032). The outline, the pins and their order,
the power grid, every cell and its place, and the layers from TopVia1 up are
those of release 1.2, so the block drops into the same floorplan.

=================================  ==================================================
Item                               Release 1.2.1
=================================  ==================================================
``ID``                             0x4B530101 with the core ready, 0x4B530100
                                   while the core is in reset; [11:8] is the
                                   revision, 1 (0 before)
``SEARCH_STATUS`` [3]              restarted: 1 when the last start abandoned a
                                   running search, 0 when none ran
``FAIL_MASK``                      also leaves out a masked pin's slips: no
                                   ``SLIP_STATUS`` or direction bit, no
                                   ``evt_slip``, no slip freeze or lane count
Views of the lane                  ``build/metal/lane/views/``
Views of the top                   ``build/metal/scu/views/``
Unit chain definitions, IR, index  ``build/metal/views/``
Spare inventory                    ``spares.csv`` in each level's views, with a
                                   ``drives`` column naming the net of each
                                   used spare
Chains                             the top's chain 7 gains the restart flag
                                   (106 flip-flops at the top), so unit chains
                                   0, 1 and 3 to 7 hold 902 flip-flops and
                                   chain 2 holds 901
Full scan load                     902 ``scan_clk`` cycles, as before
=================================  ==================================================

The cases where each change meets other events, and the edge from which a
mask write applies to slips, are in the interface description (*Keatite-SCU
interface*, Slip mask, Search restart flag, Revision). You can tell the
release from software by ``ID`` [11:8]. The restart flag is in ``u_scu_regs``
as the spare flip-flop ``spare_g16_flop_0``, which your scan patterns see in
chain 7 between ``u_apb_bridge.u_sync_request.stage1_reg`` and
``u_apb_bridge.request_seen_reg``. The spares that the fix took are marked
in the inventories (the lane's 36 in every lane, the top's 10), and the rest
stay tied for a later fix.

The timing of release 1.2.1, from its hand-off timing summaries (run 032), in
ns:

=======  ======  ==========  =========  =========  ========
Mode     Corner  Lane setup  Lane hold  Top setup  Top hold
=======  ======  ==========  =========  =========  ========
func     slow    +0.016      +0.178     +0.095     +0.292
func     typ     +0.490      +0.111     +0.637     +0.157
func     fast    +0.687      +0.051     +0.959     +0.086
shift    slow    +0.016      +0.178     +0.095     +0.274
shift    typ     +0.490      +0.111     +0.631     +0.135
shift    fast    +0.687      +0.051     +0.954     +0.055
capture  slow    +0.016      +0.178     +0.095     +0.274
capture  typ     +0.490      +0.111     +0.631     +0.135
capture  fast    +0.687      +0.051     +0.954     +0.055
=======  ======  ==========  =========  =========  ========

The filled streams of the fix, each equal to the file that its level's
sign-off read (run 032)::

    b30bdb4db7772c02a43ecb3537232dc6e6cc9d6cd0f74817cdedc7f7264aca2d  build/metal/lane/views/scu_lane.gds
    43e69b5cdaeb3bff0e8732199bf3ac8bdba1fd0612eb5f9028477ebfe3ffbb52  build/metal/scu/views/keatite_scu.gds

Metal1 to Metal5 and Via1 to Via4 differ from release 1.2, fill included, at
both levels; the base layers and TopVia1 up are those of release 1.2. Two
builds of the release commit in clean clones gave the same streams (run 033).

Release 1.2
-----------

Release 1.2 adds spare cells to both levels of release 1.1, so that a later
fix can be made in the metal layers alone. The function, the ports, the
outline, the pins, the power grid, the clock trees and the scan chains are
those of release 1.1, and every released cell is where it was (run 030). The
spares are tied, so they never switch and never take part in timing.

=================================  ==================================================
Item                               Release 1.2
=================================  ==================================================
Views of the lane                  ``build/spares/lane/views/``
Views of the top                   ``build/spares/scu/views/``
Unit chain definitions, IR, index  ``build/spares/views/``
Spare inventory                    ``spares.csv`` in each level's views
Spare groups                       15 in the lane (repeated in each lane), 26 at
                                   the top
Chains                             as in release 1.1
=================================  ==================================================

Each view has the name and format given under `Hand-off views`_, with
``build/spares/LEVEL`` in place of ``build/LEVEL``. Every group holds two
inverters, two NAND2, two NOR2, an AOI21, an OAI21, a MUX2, an XOR2, a
``sg13g2_buf_8``, a delay cell, a scan flip-flop with reset, four
``sg13g2_tielo`` and one ``sg13g2_tiehi`` (the back-end guide, Spare cells).
The inventory gives each cell's instance, master, group, kind and placed
origin in um, written by the spare stage. The lane's instances are named
inside the lane (for example ``u_lane2/spare_g04_mux2_0`` in the unit).

The timing of release 1.2, from its hand-off timing summaries (run 030), in
ns:

=======  ======  ==========  =========  =========  ========
Mode     Corner  Lane setup  Lane hold  Top setup  Top hold
=======  ======  ==========  =========  =========  ========
func     slow    +0.016      +0.174     +0.087     +0.290
func     typ     +0.490      +0.109     +0.637     +0.156
func     fast    +0.687      +0.050     +0.959     +0.085
shift    slow    +0.016      +0.174     +0.087     +0.275
shift    typ     +0.490      +0.109     +0.631     +0.136
shift    fast    +0.687      +0.050     +0.954     +0.053
capture  slow    +0.016      +0.174     +0.087     +0.275
capture  typ     +0.490      +0.109     +0.631     +0.136
capture  fast    +0.687      +0.050     +0.954     +0.053
=======  ======  ==========  =========  =========  ========

The top's figures move by up to 4 ps from release 1.1, because the tie
wiring on Metal2 and Metal3 lies beside released nets. The filled streams of
release 1.2, each equal to the file that its level's sign-off read
(run 030)::

    4382cbbd72b480d8628102c0eece78135de23d99ad040fe6651d130d6e5471f8  build/spares/lane/views/scu_lane.gds
    2c2e261189341e183d816cfcae7af7465e48cb240d4fd221aa6fa4e43611c623  build/spares/scu/views/keatite_scu.gds

From Via3 up, fill included, both streams are those of release 1.1 (the layer
comparison of run 030). ``make signoff`` builds and signs off release 1.0.1,
release 1.1 and then release 1.2, and ``make views`` writes the views of all
three.

Release 1.1
-----------

Release 1.1 adds the per-pin fail mask, one register in every lane
(``FAIL_MASK``, lane word 0x007, APB byte address ``0x801C + 0x2000 n``).
While a pin's bit is 1, the pin reports no fail at ``capture_fail``, in
``FAIL_STATUS``, at the trace trigger or in the lane count of
``TRACE_STATUS``. Its reset, its timing and the cases where it meets other
events are given in the interface description (*Keatite-SCU interface*,
Fail mask). Software must write the mask again after every core reset. Until
release 1.1 the address answered with PSLVERR.

The layouts of release 1.1 are those of release 1.0.1 with a functional ECO
(run 028). The outline, the pins and their order, the power grid and every
released cell's place are unchanged at both levels, so the block drops into
the same floorplan. What changes for you:

=================================  ==================================================
Item                               Release 1.1
=================================  ==================================================
Views of the lane                  ``build/eco/lane/views/``
Views of the top                   ``build/eco/scu/views/``
Unit chain definitions, IR, index  ``build/eco/views/``
Lane chain length                  199 flip-flops (198 before)
Unit chain length                  902 (chains 0, 1 and 3 to 6), 901 (chains 2 and 7)
Full scan load                     902 ``scan_clk`` cycles (36.08 us)
=================================  ==================================================

Each view has the name and format given under `Hand-off views`_, with
``build/eco/LEVEL`` in place of ``build/LEVEL`` and ``build/eco/views`` in
place of ``build/views``. Read the chain definitions of release 1.1 again,
because each lane chain has one more flip-flop, in another place in each
chain. ``make signoff`` builds and signs off release 1.0.1 and then release
1.1, and ``make views`` writes the views of both.

The timing of release 1.1, from its hand-off timing summaries (run 028), in
ns:

=======  ======  ==========  =========  =========  ========
Mode     Corner  Lane setup  Lane hold  Top setup  Top hold
=======  ======  ==========  =========  =========  ========
func     slow    +0.016      +0.174     +0.091     +0.292
func     typ     +0.489      +0.109     +0.637     +0.157
func     fast    +0.687      +0.050     +0.959     +0.086
shift    slow    +0.016      +0.174     +0.091     +0.275
shift    typ     +0.489      +0.109     +0.631     +0.136
shift    fast    +0.687      +0.050     +0.953     +0.054
capture  slow    +0.016      +0.174     +0.091     +0.275
capture  typ     +0.489      +0.109     +0.631     +0.136
capture  fast    +0.687      +0.050     +0.953     +0.054
=======  ======  ==========  =========  =========  ========

The filled streams of release 1.1, each equal to the file that its level's
sign-off read (run 028)::

    f2eae6febe4493807c82334775e19781a99e22a643061f593c7b2a3a1b2d5cd1  build/eco/lane/views/scu_lane.gds
    8161fbafbcf9814d889588356c9f5b475e328d906c66d3b3c2171156f4d6b915  build/eco/scu/views/keatite_scu.gds

The rest of this guide describes release 1.0.1. Its figures hold for release
1.1 except where this section gives others.

Outline
-------

The outline below is that of release 1.0.1, the signed-off lane of run 023
and the signed-off top built on it in run 026 (flow at commit 02d43ce). The
figures in this guide come from these two runs unless another run is named.

=========================  ====================
Region                     Size (um)
=========================  ====================
Die                        4,313.28 x 680.40
Lane (four)                904.32 x 604.80
Top centre, width          575.04
South corridor, height     52.92
North strip, height        22.68
Channels                   20.16
=========================  ====================

The die width is the four lanes, the top centre and six channels (one between
each pair of neighbours and one at each end). The height is the corridor, a
lane and the north strip. Each lane's two trace SRAMs sit along its north
edge, and its north ports (expected data, captured data and fail flags) sit
over the 100 um side region at its east end. The top centre's loop trace SRAMs
are stacked at its north, with strips of 69.20 um on each side for the APB
wires (floorplan of run 026).

Pin positions
~~~~~~~~~~~~~

The table below is printed by ``scripts/pin_table.tcl`` from the final
database of the top of run 026 (``make scu-views`` writes it to
``build/scu/views/pin_table.rst``, and the lane's own to
``build/lane/views/pin_table.rst``). Positions are pin centres along the edge,
in um from the die's south-west corner.

=====  ========================  =====  =========  =======  ======
Edge   Pins                      Count  From (um)  To (um)  Layer
=====  ========================  =====  =========  =======  ======
south  ``sample_word[127:0]``    128    106.6      838.1    Metal2
south  ``sample_word[255:128]``  128    1031.0     1762.6   Metal2
south  ``rst_n``                 1      1869.1     1869.1   Metal2
south  ``test_mode``             1      1870.1     1870.1   Metal2
south  ``clk``                   1      2147.5     2147.5   Metal2
south  ``strobe_word[15:0]``     16     2148.5     2164.8   Metal2
south  ``scan_en``               1      2156.2     2156.2   Metal2
south  ``scan_clk``              1      2157.1     2157.1   Metal2
south  ``sample_word[383:256]``  128    2550.7     3282.2   Metal2
south  ``sample_word[511:384]``  128    3475.2     4206.7   Metal2
north  ``expect_data[31:0]``     32     848.6      912.0    Metal2
north  ``capture_data[31:0]``    32     852.5      915.8    Metal2
north  ``capture_fail[7:0]``     8      856.3      916.8    Metal2
north  ``expect_data[63:32]``    32     1773.1     1836.5   Metal2
north  ``capture_data[63:32]``   32     1777.0     1840.3   Metal2
north  ``capture_fail[15:8]``    8      1780.8     1841.3   Metal2
north  ``pwdata[31:0]``          32     1887.4     1937.3   Metal2
north  ``expect_valid``          1      1902.7     1902.7   Metal2
north  ``paddr[15:0]``           16     1903.7     1938.2   Metal2
north  ``psel``                  1      1907.5     1907.5   Metal2
north  ``pclk``                  1      1915.2     1915.2   Metal2
north  ``pwrite``                1      1921.0     1921.0   Metal2
north  ``presetn``               1      1921.9     1921.9   Metal2
north  ``penable``               1      1933.4     1933.4   Metal2
north  ``prdata[31:0]``          32     2375.0     2404.8   Metal2
north  ``pready``                1      2405.8     2405.8   Metal2
north  ``pslverr``               1      2406.7     2406.7   Metal2
north  ``capture_valid``         1      2407.7     2407.7   Metal2
north  ``expect_data[95:64]``    32     3292.8     3356.2   Metal2
north  ``capture_data[95:64]``   32     3296.6     3360.0   Metal2
north  ``capture_fail[23:16]``   8      3300.5     3361.0   Metal2
north  ``expect_data[127:96]``   32     4217.3     4280.6   Metal2
north  ``capture_data[127:96]``  32     4221.1     4284.5   Metal2
north  ``capture_fail[31:24]``   8      4225.0     4285.4   Metal2
west   ``scan_in[7:0]``          8      47.0       52.9     Metal3
east   ``scan_out[7:0]``         8      46.2       52.1     Metal3
=====  ========================  =====  =========  =======  ======

Power
-----

The block's grid ends on TopMetal2, which is the chip grid over the strip.
You must feed each rail at five TopMetal2 taps, one over each lane and one
over the top centre. Both IR analyses below take the taps as ideal supplies
at these points, so a chip grid that feeds the strip elsewhere is not
covered. ``flow/pdn_scu.tcl`` writes the positions to
``build/scu/power_sources.toml``, and ``signoff/scu_power.toml`` is the
committed copy. The taps below are those of run 026, which sign-off read.
Each lies over the middle of its lane or of the top centre.

===  ===========  ========  ==========  ==========
Tap  Over         x (um)    VDD y (um)  VSS y (um)
===  ===========  ========  ==========  ==========
1    ``u_lane0``  472.32    342.18      334.18
2    ``u_lane1``  1,396.80  342.18      334.18
3    top centre   2,156.64  342.18      334.18
4    ``u_lane2``  2,916.48  342.18      334.18
5    ``u_lane3``  3,840.96  342.18      334.18
===  ===========  ========  ==========  ==========

The static drop limit is 2% of the supply on each rail, for lane and top
together, at 1.25 times the higher of two workloads: sustained capture with a
transition on every bit, and shift with random fill. The drop is linear in
the current, so sign-off's figures at the functional workload are scaled by
1.25 below. The lane figures come from the lane's sign-off (run 023) and the
top figures from the top's (run 026). Sign-off reads 0.167% (VDD) and 0.105%
(VSS) for the lane and 0.687% (8.25 mV) and 0.654% (7.84 mV) for the top at
the workload itself. The shift figures come from the shift IR check of run
026 on the same layouts. In the functional workload the top's worst VDD drop
is at ``input2332`` in the corridor under lane 3 (3,883.17, 30.41 um), and
its worst VSS drop at ``antenna_guard_955`` in the die's north-east corner
(4,291.44, 669.06 um).

=====  ====  ========  =======  ======  ==================================================
Level  Rail  Workload  Drop mV  Drop %  Worst instance
=====  ====  ========  =======  ======  ==================================================
lane   VDD   func      2.50     0.209   ``hold4459``
lane   VSS   func      1.57     0.131   ``place2885``
top    VDD   func      10.31    0.859   ``input2332``
top    VSS   func      9.80     0.817   ``antenna_guard_955``
lane   VDD   shift     0.68     0.057   ``g_pin[7].u_select.g_stage[0].stage_in[53]_reg``
lane   VSS   shift     0.27     0.022   ``delaybuf_54_clk``
top    VDD   shift     2.14     0.178   ``wire3531``
top    VSS   shift     1.51     0.126   ``clkbuf_1_1__f_clk``
=====  ====  ========  =======  ======  ==================================================

Lane and top together, the drop is 1.068% on VDD and 0.948% on VSS at the
functional workload, and 0.235% and 0.148% at the shift workload, against
the limit of 2%. The top's drop maps are in ``build/views/ir``.

Clocks and resets
-----------------

============  =======  ==================================================
Input         Period   Use
============  =======  ==================================================
``clk``       7.5 ns   every flip-flop in every mode, through the five
                       branch gates at the top centre
``pclk``      20 ns    APB side in func, asynchronous to ``clk``
``scan_clk``  40 ns    shift pacing from a test pad; it is synchronized
                       on ``clk`` and is data, not a clock
============  =======  ==================================================

``clk`` must run in every mode, including shift and capture, because the
shift branches are clock gates on it. Sign-off reports a mean ``clk``
arrival inside the block of 3.495 ns at the slow corner, 2.208 ns at typical
and 1.497 ns at fast in func (3.487, 2.203 and 1.491 ns in shift and
capture), and a mean ``pclk`` arrival of 1.792, 1.123 and 0.740 ns in func
(run 026). At slow the port registers lie within 0.077 ns of the ``clk`` mean
in func and 0.120 ns in shift and capture, and within 0.037 ns of the
``pclk`` mean in func. Balance the chip's clock tree to these latencies,
because the port budgets below count from them.

Both resets are asserted asynchronously and released through two-flop
synchronizers. Hold ``rst_n`` low for at least 32 ``clk`` cycles (240 ns) and
``presetn`` low for at least 8 ``pclk`` cycles (160 ns), with both clocks
running. They may be asserted in any order and at any time, except in test
mode (see *Keatite-SCU specification*, Resets).

Bring up the block in this order:

1. Hold ``test_mode`` and ``scan_en`` low and start ``clk`` and ``pclk``.
2. Assert ``rst_n`` and ``presetn`` for their minimum lengths.
3. Release both. Counting the first rising ``clk`` edge at which ``rst_n`` is
   sampled high as edge 0, the top's core runs from edge 2, the lanes from
   edge 5, and ``capture_valid`` is 1 from the cycle after edge 8.
4. Read ``ID`` until bit 0 (core ready) is 1. ``ID`` answers even while the
   core is in reset, and every other register answers with PSLVERR until
   then. The first access after ``presetn`` may start in the next ``pclk``
   cycle and is held with wait states (see *Keatite-SCU interface*, APB3
   behaviour).
5. Write the configuration (loop gains, nominal phase, lane controls).

Test mode
---------

The block has eight unit scan chains. Chain ``c`` runs from ``scan_in[c]``
through lane 0, lane 1, the top, lane 2 and lane 3 to ``scan_out[c]``, and
every segment ends in a lockup latch that is transparent while its branch
clock is low. In shift the scan clock controller opens the five branch gates
one ``clk`` cycle apart, against the chain, so every segment takes its
upstream neighbour's last bit before that neighbour shifts. Each rising edge
of ``scan_clk`` is one shift of all eight chains.

Entering test mode
~~~~~~~~~~~~~~~~~~

1. Finish any APB transfer and hold ``psel`` low.
2. Raise ``test_mode``. Keep ``pclk`` running for at least 8 cycles with
   ``psel`` low, so that the APB clock switch completes its handshake. Let
   edge ``k`` be the first ``clk`` edge that samples ``test_mode`` high.
   Every branch is still pulsed at edge ``k``, the top at ``k+1``, lane 1 at
   ``k+1`` and ``k+2``, and lane 0 at ``k+1`` to ``k+3``. From edge ``k+4``
   every gate stays closed until a shift.
3. Hold ``rst_n`` and ``presetn`` high until ``test_mode`` has fallen (see
   *Keatite-SCU specification*, Resets). In test mode every internal reset
   follows its pin directly, without the synchronizers, so a low pin resets
   flip-flops in the chains.

Shift
~~~~~

Raise ``scan_en`` and wait at least 20 ``clk`` cycles (150 ns), as the
testbenches do, before the first rising edge of ``scan_clk``. The internal
scan enable rises one cycle after the synchronized ``scan_en``, and a
``scan_clk`` edge seen earlier would pulse the branches with the scan enable
still low. Then pulse ``scan_clk`` at 40 ns (25 MHz). Both pins are
synchronized on ``clk``, so they need no timing against it. A shift sequence
lasts five ``clk`` cycles (37.5 ns), which fits in one ``scan_clk`` period. If
edge ``a`` is the first ``clk`` edge at which the synchronizer holds
``scan_clk`` high, the branches are pulsed in this order:

======  =========  ==============
Pulse   Branch     ``clk`` edge
======  =========  ==============
1       lane 3     ``a+2``
2       lane 2     ``a+3``
3       top        ``a+4``
4       lane 1     ``a+5``
5       lane 0     ``a+6``
======  =========  ==============

With rising edge ``n`` of ``scan_clk`` at time ``T``, lane 0 samples
``scan_in`` 45 to 53 ns after ``T`` and ``scan_out`` changes 15 to 25 ns after
``T``. Drive ``scan_in`` for shift ``n`` at the falling edge of ``scan_clk``
that follows rising edge ``n`` and hold it to the next falling edge. Strobe
``scan_out`` at rising edge ``n+1``, where it shows the chain after shift
``n``.

The chains of runs 023 and 026 have these lengths, in flip-flops:

========  ========  ========  ==========  ========  ========  =====
Chains    Lane 0    Lane 1    Top         Lane 2    Lane 3    Total
========  ========  ========  ==========  ========  ========  =====
0, 1      198       198       106         198       198       898
2         198       198       105         198       198       897
3 to 6    198       198       106         198       198       898
7         198       198       105         198       198       897
========  ========  ========  ==========  ========  ========  =====

A full load therefore takes 898 ``scan_clk`` cycles (35.92 us). The chains
of 897 flip-flops take one padding bit first, which leaves at ``scan_out``
during the load. After a load, the first bit you drove into a chain sits in
its last flip-flop, next to ``scan_out[c]``, and the last bit in its first
flip-flop. The lengths and the flip-flop
order come from the chain definitions (see `Hand-off views`_), which you
must read again for every new layout.

Capture
~~~~~~~

Keep at least 10 ns between the last rising edge of ``scan_clk`` and the fall
of ``scan_en``. The controller's internal scan enable falls only once the
last shift sequence has ended, so a late edge always completes as a shift. If
the internal scan enable falls at ``clk`` edge ``f``, the controller waits 8
cycles for the scan enable tree to settle and then opens all five gates for
exactly two pulses, at edges ``f+9`` and ``f+10`` (launch and capture). Leave
at least 32 ``clk`` cycles (240 ns) between the fall of ``scan_en`` and its
next rise. In capture the APB side runs on the top branch at 7.5 ns, and
``psel`` must stay low.

Leaving test mode
~~~~~~~~~~~~~~~~~

1. Lower ``scan_en`` and wait the 32 ``clk`` cycles of a capture.
2. With ``psel`` low, lower ``test_mode`` and keep ``pclk`` running for at
   least 8 cycles with ``psel`` low. The first APB access must wait for those
   cycles.
3. Assert ``rst_n`` for at least 32 ``clk`` cycles and ``presetn`` for at
   least 8 ``pclk`` cycles, in either order, and start no APB transfer until
   both have acted. Then read ``ID`` until bit 0 (core ready) is 1, and write
   the configuration again. Both resets are needed, because the APB side and
   the bridge hold chain data after a scan sequence, as the core does (see
   *Keatite-SCU specification*, State after a scan sequence).

``scan_out[c]`` shows the lockup latch at the end of chain ``c`` in every
mode, so its value in func is not specified.

Port budgets
------------

The block is timed on the assumption that its neighbours keep to these
budgets. An input budget is the time after the clock edge by which the
neighbour has delivered the bit at the pin, and an output budget is the time
that the neighbour keeps for the wire and its own register setup. Budgets
count from the block's mean clock arrival (see `Clocks and resets`_), and
every minimum delay is 0. Inputs are timed as
driven by an ``sg13g2_buf_4`` and outputs as loaded with 10 fF.

==================================================  =====  =============  ======
Ports                                               Dir    Modes, clock   Budget
==================================================  =====  =============  ======
``sample_word``, ``strobe_word``                    in     all, clk       2.7 ns
``expect_data``, ``expect_valid``                   in     all, clk       3.4 ns
``capture_data``, ``capture_fail``,                 out    all, clk       3.75 ns
``capture_valid``
``psel``, ``penable``, ``pwrite``, ``paddr``,       in     func, pclk     9.0 ns
``pwdata``
``prdata``, ``pready``, ``pslverr``                 out    func, pclk     9.0 ns
APB inputs and outputs                              both   shift and      2.0 ns
                                                           capture, clk
``scan_in``                                         in     all, clk       2.0 ns
``scan_out``                                        out    all, clk       2.0 ns
==================================================  =====  =============  ======

``rst_n``, ``presetn``, ``scan_clk`` and ``scan_en`` are asynchronous. Each
goes to a two-flop synchronizer, so they need no timing against a clock at
the pins. The scan ports are timed at the 7.5 ns ``clk`` as if every branch
were open, which is harder than the real shift sequence.

Hand-off views
--------------

``make views`` writes the views of both levels from their final routed
databases. It reads sign-off's IR results and the shift IR check's, so you
run it after ``make signoff``, which builds every view except the IR results
and the index on its way. ``LANE=...`` and ``SCU=...`` point it at other
build folders, and ``HANDOFF=...`` moves the views of the whole unit.

=================================  ==================================================
View                               Where
=================================  ==================================================
GDS with metal and active fill,    ``build/lane/views/scu_lane.gds``,
as signed off                      ``build/scu/views/keatite_scu.gds``
SHA-256 of both GDS files          ``build/views/gds.sha256``
LEF abstract                       ``build/LEVEL/views/DESIGN.lef``
Liberty, one corner a file         ``build/LEVEL/views/DESIGN_CORNER.lib``
                                   (``slow``, ``typ``, ``fast``)
Netlist                            ``build/LEVEL/views/DESIGN.v``
SPEF of each extraction corner     ``build/LEVEL/views/DESIGN_CORNER.spef``
SDC of each mode                   ``build/LEVEL/views/DESIGN_MODE.sdc``
                                   (``func``, ``shift``, ``capture``)
Chains of one level                ``build/LEVEL/views/chains.txt``
Pin table                          ``build/LEVEL/views/pin_table.rst``
Timing by mode and corner          ``build/LEVEL/views/timing/summary.txt``,
                                   ``MODE_CORNER.rpt`` and ``DESIGN_CORNER.spef``
Unit chain definitions             ``build/views/chains.json``, ``chains.txt``
Static IR and drop maps            ``build/views/ir/ir.txt``,
                                   ``drop_WORKLOAD_RAIL.png``
Index of all of the above          ``build/views/index.md``
=================================  ==================================================

``LEVEL`` is ``lane`` or ``scu`` and ``DESIGN`` is ``scu_lane`` or
``keatite_scu``. The Liberty of each corner is written in a session that
loads only that corner, so the fast view never takes the slow
clock-to-output. The GDS views are the filled streams that sign-off's DRC,
density and LVS read (see *Back end*, GDS and fill). The top's stream holds the
filled lane that the lane's own sign-off read, and the top's fill is added
round it. ``make gds-checksums`` writes the SHA-256 of both files to
``build/views/gds.sha256`` and fails unless each equals the checksum that its
level's sign-off recorded for the file it read (``LANE_SIGNOFF=...`` and
``SCU_SIGNOFF=...`` name other sign-off folders). ``make signoff`` runs it at
the end.

The streams of release 1.0.1 (the lane of run 023 and the top of run 026)
have these checksums, each equal to the one that its level's sign-off in run
026 recorded for the stream it read::

    bcb37746e34f8ad65143fe513a32e3fa75bc7777620c0169162114d901d32584  build/lane/views/scu_lane.gds
    97fa4907db6e8da289503295b9f171a3cb864398b0e453fee539ebc249b83d7e  build/scu/views/keatite_scu.gds

Chain definitions
~~~~~~~~~~~~~~~~~

``chains.json`` holds the segment order and, for each unit chain, its ports,
its length and its five segments. Each segment gives its scan input and
output pins, its length, its lockup latch, its branch clock net and its
flip-flops in shift order, from the one next to the segment's scan input to
the one next to its lockup latch. Lane names carry the lane instance, as in
``u_lane2/u_trace.edge_hold[0]_reg``. ``chains.txt`` holds the same as text,
one ``unit`` line per chain, a ``segment`` line per segment and one line per
flip-flop.

``scripts/chain_definitions.py`` builds both files from the chain files that
scan stitching writes at each level. Before writing, it traces every segment
through the hand-off netlists, from each flip-flop's Q through buffers and
delay cells to the next SCD pin, and fails if a flip-flop, the order, the
lockup latch, the latch's clock or a flip-flop's scan enable differs from the
definition. It then traces each unit chain through the top's netlist from
``scan_in[c]`` to ``scan_out[c]`` and checks the segment order.
``make chains-selftest`` shows that it fails on lane chains with two
flip-flops swapped (``tests/cases/chain_definitions_swapped.sed``).

Results of the current layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain results in this section were made by ``make views`` in run 026
from the signed-off lane of run 023 and the signed-off top of run 026. Every
unit chain passed the netlist check (chains 2 and 7 have 897 flip-flops, the
others 898). The slacks were made by the two timing summary targets
(``build/lane/views/timing/summary.txt`` and
``build/scu/views/timing/summary.txt``) in run 026 on the same layouts. They
are in ns, and ``build/LEVEL/views/timing`` holds the worst paths of each
session. The top's slacks are estimates, because the lanes are timed through
their Liberty views.

=======  ======  ==========  =========  =========  ========
Mode     Corner  Lane setup  Lane hold  Top setup  Top hold
=======  ======  ==========  =========  =========  ========
func     slow    +0.013      +0.164     +0.091     +0.292
func     typ     +0.488      +0.102     +0.637     +0.157
func     fast    +0.686      +0.051     +0.959     +0.086
shift    slow    +0.013      +0.164     +0.091     +0.271
shift    typ     +0.488      +0.102     +0.632     +0.135
shift    fast    +0.686      +0.051     +0.954     +0.054
capture  slow    +0.013      +0.164     +0.091     +0.271
capture  typ     +0.488      +0.102     +0.632     +0.135
capture  fast    +0.686      +0.051     +0.954     +0.054
=======  ======  ==========  =========  =========  ========

No endpoint fails at either level in any mode or corner. The slacks are
timed on the same inputs as sign-off's timing, and every figure in the table
equals sign-off's (run 023 for the lane, run 026 for the top) to the
picosecond. Each session loads one corner, reads the mode's SDC with the
clocks propagated, and extracts the final database afresh with the kit's
OpenRCX rules at nominal resistance, with the capacitance multiplied by 1.12
at slow, 1.0 at typ and 0.88 at fast, as sign-off does. These parasitics are
kept as ``build/LEVEL/views/timing/DESIGN_CORNER.spef``. The lane's worst
setup path is the capture SRAM read into ``trace_read_data``. The top's worst
setup path is the loop trace SRAM read into ``answer_data``, and its worst
hold path in shift and capture is ``prdata[5]_reg`` into the lockup latch
``scan_lockup_7`` at fast. The summary fails if a session's result is
missing, repeated or unread, and ``make timing-summary-selftest`` shows it
failing on a repeated session and an unread slack
(``tests/cases/timing_results_repeated.txt``).

The SPEF files among the views, and the Liberty views and the final stage's
timing that read them, come from the same extraction: each corner in a session
of its own, at nominal resistance with the capacitance scaled as above. Up to
release 1.0 the final stage extracted the three corners in one session with
the resistance scaled too, and OpenRCX carried each corner's factor into the
next extraction, so those files differed from sign-off's. On the lane of run
015 the final stage read a setup slack of +0.002 ns against the +0.015 ns of
sign-off, as the record of run 023 shows.

Fill and timing
~~~~~~~~~~~~~~~

Sign-off's timing, the SPEF views and the lanes' Liberty views are all
extracted without fill. ``make fill-timing`` estimates what the fill adds. It
draws each level's fill into a copy of its final database as one grounded
net, extracts it with the kit's OpenRCX rules at sign-off's spread (1.12 at
slow, 0.88 at fast) and times every mode on both extractions with the
hand-off timing script. At the top only the top's own fill is drawn, and the
lanes stand as their Liberty views, as in the top's own timing. Floating fill
couples to a wire only in series with its own capacitance to the layers round
it, so the grounded fill overstates the effect, and the figures below are an
upper estimate. They come from the own checks of run 026 on the lane of run
023 and the top of run 026, in ns.

=====  =========================  ============  =========
Level  Check                      Without fill  With fill
=====  =========================  ============  =========
lane   setup, slow, every mode    +0.013        +0.014
lane   hold, fast, every mode     +0.051        +0.052
top    setup, slow, every mode    +0.091        +0.080
top    hold, fast, func           +0.086        +0.090
top    hold, fast, test modes     +0.054        +0.080
=====  =========================  ============  =========

Summed over all nets, the fill adds 7.5% to the lane's capacitance and 10.1%
to the top's. The near-critical nets gain far less, because the fill keeps
3 um from their wires and 2 um from their footprint on the layers next to
them. The check fails if any endpoint fails with the fill, and
``make fill-timing-selftest`` shows that it fails on the lane filled without
that keep-out.

Known limits and open items
---------------------------

Both levels are signed off on their filled streams, the lane in run 023 and
the top in run 026, and every own check of the project passed on these
layouts in run 026 (flat timing, branch windows, clock slew, hold buffer
area, scan shift, shift IR, final floorplan, four-state and timing with the
fill extracted). These margins remain thin:

* Lane setup is +0.0126 ns at slow (run 023), on the capture SRAM's read into
  ``trace_read_data``. The SRAM's clock-to-output at slow takes most of the
  cycle, and its clock already joins the tree three levels above its
  registers. For this release the lane was not rebuilt beyond its ECO, to
  keep the placement and routing of run 015.
* Top setup is +0.091 ns at slow (run 026), on the loop trace SRAM's read
  into ``answer_data``. The SRAM's clock hangs two levels above the nearest
  register leaf, and clocking it earlier widens the top branch past its
  0.8 ns window (0.837 ns in run 018).
* Top hold in the test modes is +0.054 ns at fast (run 026), from
  ``prdata[5]_reg`` into ``scan_lockup_7`` in shift. The test-mode hold
  repair works to 0.1 ns, because at 0.2 ns it took 7.37% of the top's area
  in hold cells (run 025).
* Flat setup is +0.013 ns at slow (run 026), on the lane's capture SRAM path
  above.

What remains unchecked or estimated is listed here.

* The top's timing results use the lanes' Liberty views, with the port
  budgets counted from the top's own mean clock arrival. ``make flat-timing``
  times both levels flat, and on the lane of run 023 and the top of run 026
  its worst setup is +0.013 ns (func, slow) and its worst hold +0.054 ns
  (func, fast).
* The flat check gives the paths from ``rst_n`` into a lane in the test
  modes 15 ns, the sum of the two levels' 7.5 ns bounds, because the top's
  bound alone would leave a lane's reset tree no time at all.
* The 30 flip-flops clocked ahead of the branch gates (the scan clock
  controller, the branch gate enables, the clock switch's own flip-flops and
  the synchronizers on the free ``clk``) are plain flip-flops in no chain.
  They are not tested by scan.
* The timing figures of this guide and of sign-off leave out the fill. Its
  effect is estimated in `Fill and timing`_ with the fill held at ground, and
  costs the top's setup up to 0.011 ns (run 026).
* The lane's TopMetal2 fill keeps clear of the top's chip grid as the top's
  routed DEF draws it, so a new top grid needs a new lane fill and a new
  lane sign-off.
* The IR results assume ideal supplies at the five TopMetal2 taps a rail
  (see `Power`_).

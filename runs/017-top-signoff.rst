Top routed and signed off
=========================

Run 016's top left 1,527 router markers after eight passes, nearly all Metal2
shorts in two spots of the top centre's logic. This run found why and rebuilt
the top from the floorplan at commit 7103d20, at 6 threads, on the signed-off
lane of run 015.

Cause
-----

The markers of run 016 sat in two areas of about 100 x 60 um, at x 1,975 to
2,075 and 2,250 to 2,350 um and y 220 to 300 um, just under the lower loop
trace SRAM. The placed cells there filled 90 to 110% of the rows (cells counted
at their centres, fill left out), while the lower half of the logic block was
at 30 to 60%. The same picture was already in ``place.odb``, so placement, not
repair, made it.

Global placement alone, rerun in a scratch session from ``pdn.odb``, showed the
mechanism. The fence to the top centre's logic block and loop band was
measured by its bounding box, in which the placer counted the lower SRAM twice,
as a macro and as rowless area::

    [INFO GPL-0015] Region area:                265829.491 um^2
    [INFO GPL-0017] Fixed instances area:       123691.277 um^2
    [INFO GPL-0019] Utilization:                    69.181 %
    [WARNING GPL-0302] Target density 0.6800 is too low for the available free area.

The rows in the fence hold 184,760 um2 (the floorplan check's figure, 50.0%
full), but the placer saw 142,138 um2 (69%). It stopped at its overflow target
with a fifth of the cell area over the SRAM, and legalization moved those
cells into the nearest rows: the logic block's top two rows of bins reached
85 to 110%.

Fix
---

======================================================  ===========================
Change                                                  Why
======================================================  ===========================
no fence; a hard blockage over the north strip above    the placer sees the SRAMs as
the centre, lifted after global placement               it sees the lanes
density 0.60 and no padding                             rows end at 40 to 80%
a buffer in the loop band on each SRAM signal pin       read data carried 0.10 pF
(115)                                                   against 0.064 pF
the SRAMs' clock on a buffer of its own, three levels   the SRAMs had hung on a lane's
above the nearest register leaf                         stage trunk, 0.24 ns late
stage 5 registers split at the fanout limit             ten under lane 2
a port buffer on each of the 800 die-to-lane pins       sign-off's port_buffers item
repeaters on wires over 1,000 um                        scan enable at 1,500 um
lane 3's scan outputs at triple spacing                 scan_out missed by 0.10 ns
two skew buffers in the ECO                             answer_data missed by 0.05 ns
======================================================  ===========================

The scratch runs of global placement and legalization, at the same settings
otherwise, gave these densities in the centre's rows (bins of 25 x 18.9 um):

===========================================  ====================  =================
Placement                                    Logic block top rows  Rest of the block
===========================================  ====================  =================
fence, density 0.68, padding 1 (run 016)     83 to 117%            30 to 80%
fence, density 0.60, no padding              79 to 125%            30 to 80%
no fence, north strip blocked, density 0.60  36 to 86%             40 to 80%
===========================================  ====================  =================

Results
-------

========================  ==============  ============================
Stage                     Run 016         Run 017
========================  ==============  ============================
setup at global route     -0.781 ns       +0.062 ns
hold at global route      +0.004 ns       -0.021 ns (mended in the ECO)
global route overflow     0               0
router markers, pass 1    7,875           3,498
router passes to 0        not reached     6
final setup, flow         \-              -0.056 ns (a path that
                                          sign-off holds constant)
========================  ==============  ============================

The first route of the new placement, before the port buffers, finished with
0 markers after its third pass; with the port buffers it needed six. Whole
sign-off of this layout::

    SIGNOFF PASS scu: 31 passed; not applicable: frozen, faults, record
    slack      setup/func/slow_1p08V_125C: 0.068083 ns, u_loop_trace.u_ram_even.u_macro/A_DOUT[17] to answer_data[17]_reg/D
    slack      hold/shift/fast_1p32V_m40C: 0.009845 ns, u_apb_bridge.busy_seen_reg/Q to u_apb_bridge.u_sync_request.stage1_reg/SCD
    ir         drop/VDD: 0.69625 % (at most 1.1), 8.35 mV at antenna_guard_986 (4307.76, 672.84)
    clocks     port_skew/func/slow_1p08V_125C/clk: 0.086812 ns (at most 0.5)

The full list is in ``runs/excerpts/017-top-signoff.txt``. The first whole run
of this layout failed on two things besides the stale pending rows: 836
registers' next states differed from the synthesised netlist, because every
scan flop's SCE comes from the scan controller's register and not from the
``scan_en`` pin, so the comparison now holds the scan flops' SCE at 0 (the
register loads 0 on every edge while ``test_mode`` is low); and a crossing from
``prdata`` to two lockup latches along the scan chain, now listed.

The own checks on this layout failed in two places, which the next run takes
up: the clock slew check found lane 3's branch gate driving the first hop of
its trunk alone (0.577 ns at slow against 0.5 ns), and flat timing found the
paths from ``rst_n`` into the lanes in the test modes over the top's 7.5 ns
bound (the lane's own bound is 7.5 ns from its pin, so the flat check now
gives those paths both, 15 ns) and one test-mode APB input path 0.047 ns short,
because flat the port budgets count from a mean that includes the lanes' port
registers.

Top on the new outline
======================

The top was rebuilt on the new outline (a centre of the lanes' height at 50%
over its logic block and loop band, 4,313 x 680 um, 2.935 mm2, 6.34 to 1) and
on the loop filter RTL of run 014, first against run 013's lane views
(``build/lane-a``) and then against the signed-off lane of run 015. Every trial
ran at 6 threads and was judged at placement, after the tree, or at a global
route of five passes at the lane's layer adjustments (Metal2 0.45, Metal3 0.25,
Metal4 0.2, Metal5 and TopMetal1 0.1), in place of the 0.3/0.2/0.1 that let run
012 pass global route with a centre that detailed routing could not finish.

=====  =================================================  ============  ==============  ===========
Try    Change                                             Place setup   Tree setup      Overflow
=====  =================================================  ============  ==============  ===========
b      routability-driven placement                       -6.707        \-              \-
c, d   padding of one site, old RTL                       -3.405        -8.517          \-
e      new loop filter RTL                                -1.390        -4.647          83,492
f      fence to the logic block and loop band             -0.621        -1.038          8,123
h      top branch balanced by sub-branch                  -0.878        -0.868          2,914
i      soft blockage over the loop trace band             -0.188        -0.290          159
final  die-to-lane wires left unbuffered, run 015 lane    \-            -0.301          0
=====  =================================================  ============  ==============  ===========

Setup is at slow in ns, after repair, from the flow's reports. Overflow is
after five passes in a separate global route of the tree's database, except
in the last row, which is the grt stage's own route.

- b: the placer inflated the cells by 132% against the congestion of the
  corridor, which carries every horizontal top net past the lanes, and spread
  the loop logic. Routability-driven placement stays off.
- e: 83,492 overflow, almost all over lanes 1 and 2 at capacity 0, on the
  lane port nets of lane 1 and on top logic. Top logic had spilled out of the
  fence into the north strip, 400 um from its other pins, and the port
  buffers there were pushed aside.
- f: the fence ends below the odd SRAM and the placement density is 0.68 over
  the padded cells (the centre starts near 60% with the padding). Overflow
  moved to the SRAM stack, where the window search's histogram logic in the
  loop band sent its nets over the SRAMs.
- h: the top branch arrives within 0.24 ns at slow and 0.12 ns at fast, and
  port register skew is 0.11 ns, from 1.5 ns and 0.6 ns in try e.
- i: a soft blockage over the band left it to the SRAMs' tie cells and the
  APB side's registers. The remaining 159 overflow was at lane 3's north-east
  corner, where 72 port buffers in the north strip's two rows pushed their
  wires into the lane's side region.
- final: the wires between die pins and lane pins are held unbuffered through
  placement, since each lane buffers its own ports, and freed at stitching for
  hold repair. Global route after repair then had no overflow.

::

    floorplan: top cell area 92315 um2, centre 575.04 x 604.80 um with logic 283.50 um tall, die 4313.28 x 680.40 um, aspect 6.34, 2.935 mm2
    cts: top branch window at slow, 3.498 to 3.681 ns, skew 0.183 ns
    cts: port register skew in func at slow, 88 registers, 0.083 ns from the clk mean at capture_valid_reg
    grt: setup WNS -0.781 ns, TNS -6.395 ns at slow
    grt: hold WNS 0.004 ns, TNS 0.000 ns at fast
    Total           560527        139874           24.95%             0 /  0 /  0

The floorplan check passes at both stages (utilization 50.0% at the start and
50.9% after repair, die area 2.935 mm2, aspect 6.34, channels 20.16 um, no
empty band).

Register setup at global route, -0.781 ns, is under the flow's floor of
-0.15 ns, so ``make`` stops before detailed routing and says so. To measure the
router on this layout, detailed routing was started by hand with
``ROUTE_SETUP_FLOOR=-1.0`` (the full route with its antenna rounds), at 6
threads, about 8 minutes a pass. After its passes it left these markers:

=====  =====  =====  =====  =====  =====  =====  =====
1      2      3      4      5      6      7      8
=====  =====  =====  =====  =====  =====  =====  =====
7,875  5,588  5,190  2,912  2,312  1,927  1,646  1,527
=====  =====  =====  =====  =====  =====  =====  =====

After the second pass 4,033 were shorts and 3,975 on Metal2, and 3,842 of the
shorts were between signal nets. After the eighth, 1,077 were shorts and 859
on Metal2, and all but two lay in the middle of the top centre's logic (x 1,900
to 2,400 um, y 200 to 300 um), where the window search and the loop filter
sit. Global route predicts no shortage there, so the cause is local pin
density, not track count. The route was still running when these results were
committed, so no sign-off of this layout exists. Run 012's layout, at the same
stage of a full route, had 5,233 markers after five passes.

The worst paths at global
route are the accumulator's D inputs from the stage 3 terms and the loop
trace SRAM's read into ``answer_data``, whose 5.4 ns clock-to-output leaves
about 1.5 ns for the read mux.

Metal-only fix
==============

Release 1.2.1 was made on the spare layouts of release 1.2 (``build/spares/lane``
and ``build/spares/scu``) by the metal stage (``flow/metal.tcl``,
``flow/metal_route.tcl``, ``flow/metal_import.tcl``, driven by
``flow/metal.mk``) in the working build, at 6 threads, with the plan of the
back-end guide (Metal-only ECO). The stage was run several times between
commits a89745f and bd9b716, whose stage made the layouts below. This record
gives what each run decided.

Finding the patch
-----------------

The ECO netlist step of release 1.1 copies the new synthesis's gates back to
nets that the released netlist has. On the lane this took 64 gates of the
synthesis, reading 68 released nets, and ABC mapped them onto 82 spare gates,
more OAI21 than the lane has. The new synthesis had merged the mask into the
slip logic, so no net of the released netlist matched below the registers.
The step now tries, for each changed input, a change at one input pin inside
the logic that only this input reads, then a function of the old input and at
most three other released nets, and copies gates only where neither serves.
Each function is read from 65,536 random vectors and the final proof decides:
on the lane the first try needed 8 counterexamples and 4 minutes, and with the
pin changes none. The lane then takes 32 spare gates and the top 7 and one
flip-flop.

=====================================  ===========  ===========
Step version                           Lane spares  Top spares
=====================================  ===========  ===========
Gates copied back, mapped by ABC       82, failed   20
Functions of released nets             41           10
Pin changes first                      32           8
=====================================  ===========  ===========

Timing before routing
---------------------

With placement parasitics the lane's ``evt_slip`` came out at -0.109 ns: the
OR of the eight masked slips runs through five X1 spares spread over the
lane. A keep-out of 20 um around every net on a path under 0.1 ns, which the
review asked for (MO-1), left out 120 of the lane's 270 spares and put the
OR's gates up to 585 um from their neighbours (-1.3 ns); a keep-out of 10 um
around paths under 0.05 ns left out 72 (-0.9 ns). The keep-out was dropped.
One spare ``buf_8`` on the worst path's longest new net brought ``evt_slip``
to +0.227 ns (estimate).

Routing and antennas
--------------------

Each pass routes the changed nets with every other net held. The first round
at the lane always left one Metal2 spacing marker between ``slip_direction[7]``
and the held net ``_3895_``; the second round routes ``_3895_`` too and comes
out clean.

The first routed lane had two antenna violations on Metal3, on the
multiplexer outputs into ``slip_direction[0]`` and ``[1]`` (ratio 225.75
against 200, 300 and 350 um of wire). Jumpers on the global route mended one.
The other's detailed route ran on Metal3 where the global route did not, and
a ratio margin of 60% did not catch it. A long new net to a single load now
takes a spare ``buf_8`` near the load, and a net whose antenna is left after
routing goes first in a second pass.

The first sign-off of the lane stopped at the netlist: the fix's new nets were
named ``eco_N``, as release 1.1's cells are, and the netlist gave a wire and a
cell the same name. The fix's nets are now ``fix_N``. The spare check then
failed on tie nets that the stage had freed from ``dont_touch`` to unhook a
spare input; the stage sets them again.

The restart flag first took ``spare_g13_flop_0``, placed by its reset
driver alone, and with no place on its own clock leaf in a shortest chain it
went into chain 2 for 355 um more chain. The step now places a new register by
the registers that its next state reads as well, which gives
``spare_g16_flop_0`` beside its logic, and the chain rule of MO-4 puts it in
chain 7 between ``u_apb_bridge.u_sync_request.stage1_reg`` and
``request_seen_reg`` on its own leaf, for 79 um more chain.

The first whole sign-off of the top failed ``electrical`` on one net at a
fanout of 9 against 8 (``_4599_``, a released net that a spare input joined
as its only copy) and ``lvs``, because its configuration still named release
1.2's lane views. The stage now moves the spare inputs and the nearest old
loads of such a net behind a spare ``buf_8`` (``spare_g16_buf_0`` at the
top), and the configuration names the fixed lane's views.

Results
-------

The lane's stage came out byte-identical in three reruns (``metal.odb``
c3f5a1f0..., filled stream 014fcbb3...), each time in two passes: the first
leaves the antenna of ``fix_20``, and the second buffers its load first. The
stage's four buffer edits were then gathered into one procedure (commit
ccfe83b), and both levels' ``metal.odb`` came out byte-identical to the signed-off
ones (top 28798aac...).

=================================  ==========================  ==========================
Figure                             Lane                        Top
=================================  ==========================  ==========================
Spares used                        36: 9 INV, 9 NOR2, 8 MUX2,  10: 3 INV, 2 AOI21, 1
                                   4 OAI21, 2 NAND2, 4 BUF8    MUX2, 1 NAND2, 1 flip-flop,
                                                               2 BUF8
Cells added, removed, resized,     0, 0, 0, 0                  0, 0, 0, 0
moved (sign-off ``goals``)
Nets rerouted (goal)               93 (93)                     33 (33)
Sign-off (``--record``)            SIGNOFF PASS, 30 checks     SIGNOFF PASS, 32 checks
Setup at slow, hold at fast        +0.016, +0.051 ns           +0.095, +0.055 ns (test
                                                               modes), +0.086 ns (func)
Static drop                        0.168% VDD                  0.688% VDD
=================================  ==========================  ==========================

The lane's thin paths, at slow in sign-off, against release 1.2:
``trace_read_data[25]`` +0.0164 ns (+0.0162), ``[26]`` +0.0475 (+0.0473),
``[23]`` +0.0725 (+0.0770). On the hand-off views ``evt_slip`` keeps
+0.653 ns (+1.627) and ``slip_direction[0]`` +0.949 ns (+3.137). The top's
setup rose from +0.087 to +0.095 ns, since ``answer_data[3]``'s old read net
lost a load.

Every own check passed on the fix's layouts (``make -k own-checks`` in the
fix's folders): flat timing (+0.016 ns setup, +0.051 ns hold), branch
windows (the top's branch now 847 flip-flops, closest edges 6.716 ns apart at
slow), clock slew (worst 0.341 ns), hold buffers (lane 3.26%, top 2.58%, the
used spare buffers counted, the unused delay cells not), scan shift (unit
chains of 902 flip-flops, 901 for chain 2), shift-mode drop (0.233%), final
floorplan, four-state, timing with the fill extracted, the spare check (36
and 10 used spares, each driving its listed net; distance judged for the
kinds no fix took) and the layer comparison, which lists 14 changed layers at
each level (Metal1 to Metal5, Via1 to Via4 and the fill of Metal1 to Metal5)
and no held layer changed. The floorplan check's chain line still says that
26 spare flip-flops are in no chain, since it counts spare flip-flops by name,
though the restart flag is now in chain 7.

Excerpts are in ``runs/excerpts/032-metal-signoff.txt`` and the fix's wiring is
drawn in ``runs/pictures/lane-fix.png`` and ``runs/pictures/top-fix.png``.

``signoff run --release`` then passed on the working build's layouts:
``lane_metal`` SIGNOFF PASS with 31 checks and ``scu_metal`` with 33.

Not run: ``make signoff`` in clean clones of a release commit.

Bridge answer fix
=================

Release 1.2.2 keeps the APB bridge's answer through ``rst_n``. It was made on
the top of release 1.2.1 (``build/metal/scu``) by the metal stage
(``flow/metal.tcl``, ``flow/metal_route.tcl``, ``flow/metal_import.tcl``,
driven by ``flow/answer.mk``) in the working build, at 6 threads, from the
stage of commit 2e8071e. The lane is release 1.2.1's. Excerpts are in
``runs/excerpts/035-answer-fix.txt`` and the changed wiring is drawn in
``runs/pictures/top-answer-fix.png``.

The failing read
----------------

``answer_data`` was cleared by ``rst_n``. Once the first stage of the
acknowledge synchronizer on ``pclk`` had taken the acknowledge, ``answered``
still rose after the reset, and the APB side finished the read OKAY with the
cleared answer. The bench's new sweep in ``reset_core`` lowers ``rst_n``
every 2 ns across a read of ``NOMINAL_PHASE`` and of lane 1's
``DESKEW_THRESHOLD``:

==========================  ===============================  ==================================
Sources                     ``reset_core``                   Points
==========================  ===============================  ==================================
Release 1.2.1, new bench    fails, stopped after 20 errors   OKAY with 0 at ``NOMINAL_PHASE``
                                                             from 50 ns, and one read in the
                                                             loop of lane accesses
Release 1.2.2               passes, about 3 s                ``NOMINAL_PHASE`` 56 points, 25
                                                             PSLVERR, 31 answered;
                                                             ``DESKEW_THRESHOLD`` 66, 35 and 31
==========================  ===============================  ==================================

In a scratch run of the release 1.2.1 sources with the error limit raised,
20 of the 56 ``NOMINAL_PHASE`` points (50 to 88 ns) and 20 of the 66
``DESKEW_THRESHOLD`` points (70 to 108 ns) ended OKAY with 0, each in the
window where the core had answered and the APB side had not yet loaded
``prdata``. ``signoff run signoff/scu_answer.toml --only
lock,design,bench,coverage,mutants`` on the sources of release 1.2.2 passed:
16 of 16 bench items, 100% coverage, mutants 28 of 30 and 20 of 20. The two
survivors are those of ``scu12`` and ``scu23``, and all 17 proofs pass on the
same sources (``make answer-mutant-proofs``).

Stage
-----

The first try stopped in the ECO netlist step, which rejected the inventory:
it took ``spare_g16_flop_0`` for a free spare, though it holds the restart
flag of release 1.2.1. The step now keeps the spares that the inventory lists
as used as cells of the design and names that flop by its register. The
second try's final proof failed 20 times. The patch's new net was named
``fix_0``, which release 1.2.1's fix had already taken, so the patched
netlist joined two drivers. The step now numbers its nets after those of the
earlier fix (``fix_7`` here). The third try placed the 32 ties with a fanout
rule that counts the driver, which gave ``spare_g16_tie_high`` 8 loads
against the spare plan's 7. The stage now holds a tie cell to 7.

Releases 1.1 and 1.2.1 were rebuilt with the first and with the final
version of the step and the stage. With the first, the whole chain ran from
synthesis and all eight released streams came out byte-identical to run 033.
With the final version, release 1.1's ECO stage and release 1.2.1's metal
stage ran again at both levels and gave the same databases (lane
``metal.odb`` c3f5a1f0..., top 28798aac..., and each ``functional.odb``
unchanged), so no later stage ran.

==============================  =====================================================
Figure                          Top
==============================  =====================================================
Changed inputs                  33: 32 ``RESET_B`` of ``answer_data``, the answer
                                gate's ``GATE``
Spares used                     7: ``spare_g16_inv_0`` at pin B of ``_5759_``, and the
                                ``tiehi`` cells of groups 15 to 20 (7, 7, 7, 7, 4 and
                                5 loads with their own spare flip-flops)
Nets routed                     17, and in the second round the clock leaf
                                ``clknet_5_19__leaf_clock_top_registers_net``, which
                                the first round's one marker lay beside
Antennas left                   none
Cells added, removed, resized,  0, 0, 0, 0
moved (sign-off ``goals``)
Nets rerouted (goal)            18 (18)
==============================  =====================================================

Sign-off and own checks
-----------------------

``signoff run signoff/scu_answer.toml --record`` gave SIGNOFF PASS with 32
checks, and ``--release`` SIGNOFF PASS with 33. ``frozen`` found 0 changes in
the pins, outline, placement, base layers, clock tree and TopVia1 to
TopMetal2 against the top of release 1.2.1. ``gatesim`` passed 24 of 24 runs,
the new sweep among them, on the synthesized and final netlists.

=============================  ===========================  ===========================
Figure                         Release 1.2.1 (run 032)      Release 1.2.2
=============================  ===========================  ===========================
Top setup at slow              +0.095 ns                    +0.094 ns
Top hold at fast, func         +0.086 ns                    +0.085 ns
Top hold at fast, test modes   +0.055 ns                    +0.055 ns
Clock slew, worst              0.341 ns                     0.346 ns (``pclk`` at the
                                                            clock switch's merge)
Branch edges, closest at slow  6.716 ns                     6.717 ns
Shift-mode drop at 1.25 times  0.233%                       0.233%
Top spares used                10                           17
=============================  ===========================  ===========================

Every own check passed in release 1.2.2's folders (``make -k own-checks``
with the top of release 1.2.2 and the lane of release 1.2.1): flat timing
(+0.016 ns setup, +0.051 ns hold), branch windows, clock slew, hold buffers
(top 2.58%), scan shift (unit chains of 902, and 901 for chain 2), shift-mode
drop, final floorplan, four-state, timing with the fill extracted, the spare
check (17 used, distance judged for the kinds no fix took) and the layer
comparison against release 1.2.1. It lists 14 changed layers, Metal1 to
Metal5, Via1 to Via4 and the fill of Metal1 to Metal5, and no held layer
changed. The filled stream's SHA-256 is ``2f10c805...``.

Not run in this record: ``make signoff`` in a clean clone of the release
commit.

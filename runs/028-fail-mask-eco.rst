Fail mask ECO
=============

The fail mask of release 1.1 was put into the released layouts of release
1.0.1 (lane run 023, top run 026) by the ECO stage, ``flow/eco_functional.tcl``,
in two runs at 6 threads, with the ECO scripts of commits 57e4490 (first run)
and e53af58 (second run; the scripts have not changed since). Both levels need the ECO: the lane gains the register
and the masked fail flags, and the top's APB decode must pass lane word 0x007
to the lanes (EC-1).

The patch
---------

``flow/eco_netlist.py`` compared the patched synthesis with the released
netlist. At the lane, simulation found the 16 changed inputs at once and
Yosys proved the other 3,833 unchanged. At the top, the changed decode
reaches only addresses that random vectors rarely hit, so simulation found
nothing and the first proof failed; its counterexample, added to the vectors,
found the 4 changed inputs, and the second proof held::

    eco-netlist: round 0, 0 of 3161 inputs changed in simulation
    eco-netlist: round 1, 4 of 3161 inputs changed in simulation
    eco-netlist: the other 3157 inputs are proved unchanged
    eco-netlist: the patched netlist is proved equal to the patched synthesis at every register input and output

=====  ===================================================  ========================
Level  Changed inputs                                       New cells from the patch
=====  ===================================================  ========================
lane   ``capture_fail[7:0]`` D, ``reg_rsp_rdata[7:0]`` D,   109 (8 mask flops, 101
       and the 8 new ``fail_mask`` flops                    gates)
top    ``pready``, ``pslverr`` and ``requesting`` D, and    15
       the bridge's hold gate enable
=====  ===================================================  ========================

Copying the changed registers' whole cones would have placed 219 cells at the
lane (EC-3).

First run
---------

The stage ran through without a router marker, but sign-off failed at the
lane on two items::

    fail fanout/func/slow_1p08V_125C: 12 pins over; worst place2838/X 15 (at most 8), place2292/X 13 (at most 8)
    fail placement: 116 changes: _6068_ (removed), _6069_ (removed), _6070_ (removed), ...

The new loads were joined to the nearest net of the right function, some of
which already drove 8 pins. The dead-cell sweep also took out 40 of the clock
tree's dummy loads (``clkload*``), which drive nothing by design, and at the
top it took ``clkload0``. The fixes:

* A pin with several candidate nets takes the nearest one with room for a load.
  A net that still passes 8 loads has its new loads, and the farthest old ones,
  moved behind a buffer (9 nets at the lane, 8 of them by one or two loads).
* Cells that drove nothing in the release are left alone.
* The cells that the ECO removes are listed as exceptions to the frozen
  placement (``signoff/lane_eco_removed.toml``, ``signoff/scu_eco_removed.toml``).

Two trials of the stage alone, before the first run, had joined the mask flops
to the nearest clock net of the right function: first among them the tree's
root nets, which needed 33 delay cells for hold, then nets that also clock the
clock gates, which needed 19. The first run took only leaves of the
free-running clock, and needed none.

Second run
----------

=========================  ======  =====
Figure (sign-off frozen)   Lane    Top
=========================  ======  =====
cells added                119     15
cells removed              76      4
cells resized              0       0
cells moved                0       0
nets rerouted              516     99
=========================  ======  =====

The lane's 119 added cells are the 109 of the patch, 9 fanout buffers and one
delay cell. The stage's own count of rerouted nets is 308 at the lane and 34 at
the top. Sign-off counts the neighbours that the router moved as well.

Each mask flop joined a free leaf of ``clk``: five on
``clknet_leaf_47_clk_regs`` and three on ``clknet_leaf_121_clk_regs``, each
leaf then at 8 loads. Each went into its own chain, so every lane chain has
199 flops and the unit chains 902 (chains 0, 1 and 3 to 6) or 901 (chains 2
and 7). The chains into which the flops went last added up to 385 um of wire.

Sign-off of both layouts passed every check of the layout, timing and decks
(``runs/excerpts/028-eco-signoff.txt``)::

    lane_eco: setup_slack_ns=0.016218 hold_slack_ns=0.050317
    scu_eco:  setup_slack_ns=0.090743 hold_slack_ns=0.054308
    PASS  frozen       7 of 7 items passed      (top: pins, outline, placement, clock tree, TopMetal1, TopMetal2)
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed

The lane's setup is 3 ps better than the release's (+0.0126 ns) on the same
capture SRAM path. The top's Metal1 to Metal5 changed on the rerouted nets and
their neighbours (a trial with every layer frozen: Metal1 60 changes, Metal2
98, Metal3 62, Metal4 21, Metal5 7), so only the supply layers are frozen.

``design`` failed at both levels, on the bench: 13 runs against the limit of
12, and 28 places where the bench reached inside the lanes for their ports.
The level above the lane failed ``levels``, ``gatesim``, ``power``, ``ir`` and
``mutants`` for the same bench. ``record`` had no rows for the new
configurations yet.

Bench and record
----------------

The fail mask sequence now runs inside the ``apb`` run, so the bench keeps
12 runs, and it reads only the unit's ports. The lane bus edges are held by a
lane-level extra bench (``tb/lane_mask_tb.sv``). On the same layouts, with the
figures recorded (``--record``), both configurations passed whole
(``runs/excerpts/028-eco-final-signoff.txt``)::

    SIGNOFF PASS lane_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS scu_eco: 32 passed; not applicable: faults, record

Every own check then passed on the ECO layouts (``make eco-signoff``'s own
checks, run by hand on the working build):

==========================  ================================================
Check                       Result
==========================  ================================================
Flat timing                 setup +0.016 ns (func, slow), hold +0.050 ns
                            (func, fast)
Branch windows              top 0.607 ns, lanes 0.676 to 0.684 ns at slow;
                            closest edges 6.720 ns apart at slow, 7.110 ns
                            at fast
Clock slew                  worst 0.339 ns (``pclk`` at the clock switch)
Hold buffers                lane 3.27%, top 2.65%
Scan shift                  8 unit chains of 902 or 901 flops
Shift IR                    0.232% at 1.25 times the shift workload
Final floorplan             lane 69.5% after placement and repair (ceiling
                            70%), top centre 56.1%
Four-state                  222 cycles, every control output known
Fill timing                 no endpoint fails; top setup +0.091 to
                            +0.079 ns
==========================  ================================================

The static drop at the functional workload is 0.167% in the lane and 0.688%
at the top (sign-off), and 1.069% on VDD for the two together at 1.25 times
the workload. The filled streams, each equal to the file that its sign-off
read::

    f2eae6febe4493807c82334775e19781a99e22a643061f593c7b2a3a1b2d5cd1  build/eco/lane/views/scu_lane.gds
    8161fbafbcf9814d889588356c9f5b475e328d906c66d3b3c2171156f4d6b915  build/eco/scu/views/keatite_scu.gds

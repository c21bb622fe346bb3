Top rebuilds: repeatability and the north strip
===============================================

The top was rebuilt several times, each pair from one commit at 6 threads in
two folders, and each stage's DEF compared, to find where two builds part
(run 021 gives the causes as first found).

===================================  ===============================================
Pair                                 First stage that differs
===================================  ===============================================
run 020 and the clean clone of       ``cts.odb`` (``place.odb`` identical). The
cbb4db5 (flow of 17e9184)            branch balancing listed the same delay cells
                                     in another order.
a and b at 9381f28 (pins visited     ``synth.v``. Yosys gave the same netlist with
by name)                             other private net numbers, and every later
                                     stage followed.
a and b at f265cb3 (nets numbered    none: ``synth.v``, floorplan, grid,
by use, run 015's lane views)        placement, stitching, ``cts.odb`` identical;
                                     DEF identical at ``grt``, ``route`` and
                                     ``final``. ``grt.odb`` differs in 3.2 MB of
                                     stored data that DEF does not hold, and
                                     ``final.gds`` in 452 bytes of timestamps.
===================================  ===============================================

Twenty runs of the top's synthesis gave three numberings of one netlist (11,
7 and 2 runs). Renumbered by ``flow/net_names.py``, all three give the same
file. Twelve runs of the lane's synthesis gave one. ``flow/gds.py`` now
writes no timestamps.

North strip
-----------

The strip's rows over each lane's north pins went from two to four, none
remain in the strip's corners past the outer lanes, and the whole strip is
blocked during global placement. Cell width in the strip over lane 3's pins,
in 20 um columns of row (two rows in run 020, four now):

==========  ==============  =====================  =====================
Column x    Run 020, final  f265cb3 pair, final    Perturbed, final
==========  ==============  =====================  =====================
4,160       33 um of 40     none                   none
4,200       42 of 40        16 of 80               19 of 80
4,220       38 of 40        79 of 80               76 of 80
4,240       37 of 40        77 of 80               76 of 80
4,260       39 of 40        78 of 80               77 of 80
4,280       42 of 40        48 of 80               50 of 80
4,300       13, in the      no rows                no rows
            corner
==========  ==============  =====================  =====================

The 144 cells at lane 3's pins now sit within 80 um of them, over the pins,
and none in the corner. With the strip blocked over the centre alone, the APB
bridge's held address and write data moved into the new rows over lane 1 and
global route overflowed there (19 overflows), which the whole-strip blockage
cured.

A rebuild perturbed at placement (``PLACE_PERTURB="-init_density_penalty
0.0001"``, against 0.00008) on the lane views of run 023 routed as cleanly:

========================  ===========  ===========
Figure                    Unperturbed  Perturbed
========================  ===========  ===========
setup at global route     -0.014 ns    +0.038 ns
router markers            0            0
ECO skew buffers          0            2
final setup, flow         +0.050 ns    +0.096 ns
final hold at fast, flow  +0.050 ns    +0.050 ns
sign-off setup            +0.050 ns    +0.096 ns
sign-off hold             +0.118 ns    +0.094 ns
sign-off drop, VDD        0.741%       0.706%
========================  ===========  ===========

The sign-off figures come from ``signoff run --only ir,slack,electrical,clocks``
on each layout, which passed all four groups on both::

    unperturbed  figures: period_ns=7.5 setup_slack_ns=0.050463 hold_slack_ns=0.11774
    perturbed    figures: period_ns=7.5 setup_slack_ns=0.096154 hold_slack_ns=0.094354

Tried and dropped
-----------------

A setup margin of 0.1 ns for every top stage gave -0.012 ns after the tree
and stopped in global route's repair with RSZ-0074 (a route that did not
reach its pins). The margin stays 0.05 ns.

Back end
========

The back end takes each level from its placed database to a routed database,
its GDS and the views that the next level or the test flow reads. It runs the
lane first, because the top places, times and streams the routed lane. Every
stage is an OpenROAD or KLayout script under ``flow/`` that reads the last
checkpoint of its level and writes its own, so you can rerun a level from the
stage that changed. A stage reruns when the content of its inputs changes,
through the same content stamps as the front half of the flow.

Running it
----------

You run the back end from the repository root:

.. code-block:: sh

   make lane-final lane-views     # lane to GDS, picture and views
   make scu-final scu-views       # top, once the lane's views exist, and both filled streams
   make backend                   # both levels
   make views                     # the hand-off views of both levels

Each target exists for every stage (``lane-stitch``, ``lane-cts``,
``lane-grt``, ``lane-route``, ``lane-eco``, ``lane-final``, ``lane-views`` and
the same with ``scu-``). The back end uses ``BACKEND_THREADS`` threads (6 by
default), which is part of each stage's stamp, so a changed count reruns the
stages. Logs are in ``build/LEVEL/logs/STAGE.log``, and the lines that start
with the stage's name give its figures.

Stages
------

=========  ==================  =============================================
Stage      Checkpoint          Work
=========  ==================  =============================================
stitch     ``stitch.odb``      scan chains by location, lockup latches,
                               scan enable buffering, channel buffers (lane)
cts        ``cts.odb``         clock tree, SRAM clock pins on the register
                               tree, branch balance (top), setup and hold
                               repair on the built tree
grt        ``grt.odb``         global route, repair on routed parasitics,
                               antenna diodes, fill
route      ``route.odb``       detailed route and antenna repair
eco        ``eco.odb``         timing repair on extracted parasitics, then
                               incremental routing
final      ``final.odb``       database, DEF, netlist, SPEF of each corner
                               (one session each), timing on the extracted
                               layout
gds        ``final.gds``       KLayout stream with the kit's cell and SRAM
                               layouts (and the filled lane, at the top)
fill       ``views/*.gds``     fill in the level's top cell, the stream that
                               sign-off reads and that is handed off
views      ``views/``          abstract, Liberty of each corner, netlist,
                               SDC of each mode
=========  ==================  =============================================

Both levels' final stages read ``eco.odb``, because both close in their ECO
stage. Give ``LANE_ROUTED=route`` or ``SCU_ROUTED=route`` to make to take the
routed database instead.

Constraints in the flow
-----------------------

Each stage reads the level's functional SDC and takes the case analysis off
the scan enable (at the top also off the controller's internal scan enable),
so that shift paths are timed and repaired together with the functional ones.
After the clock tree is built the SDC is read again with
``::clock_tree_built`` set, so that the port budgets count from the built
tree's mean arrival. The views are written from the SDC without the
ports' driving cell (``::views_without_drivers``), with the scan enable free,
so that a lane's Liberty holds its shift arcs beside the functional ones.

Scan chains
-----------

Every level has eight chains of equal length (within one flip-flop). The
scan flip-flops are split into eight bands by height, and each band is
ordered from its scan input to its scan output by nearest neighbour and
2-opt. New scan cells are placed beside their ports, with the latch's tie cell
and port buffer two rows away so that their nets keep a wire. Each chain ends in an ``sg13g2_dllrq_1`` lockup latch, transparent
while the level's clock is low, with ``RESET_B`` tied high.

=====  ===================================  ======================================
Level  Chain ends                           Flip-flops
=====  ===================================  ======================================
lane   ``scan_in[c]`` to ``scan_out[c]``    every scan flip-flop of the lane
top    ``u_lane1/scan_out[c]`` to           flip-flops on the top branch and
       ``u_lane2/scan_in[c]``               behind the APB clock switch
=====  ===================================  ======================================

At the top, the scan clock controller, the switch's own flip-flops and the
synchronizers on the free ``clk`` and on ``pclk`` are left out, because they are
clocked ahead of the branch gates (30 registers, listed in the specification,
section Registers outside the chains). The floorplan stage has made every flop a
scan flop, so the stitch stage maps these 30 back to the plain flop of the same
function (``sg13g2_dfrbpq_1`` for ``sg13g2_sdfrbpq_1``) in the same place and on
the same nets. A scan flop with ``SCD`` and ``SCE`` open is an undriven input
for sign-off and an unknown in simulation, and it was the cause of the unknown
reset and branch clocks in the gate-level runs of run 012. The two stages of
each synchronizer in a chain stay next to each other, first stage ahead, so
that no chain ends on a first stage. The chains are written to
``build/LEVEL/views/chains.txt``, one line per chain and one line per flip-flop
in shift order.

``make scan-shift`` simulates both levels' signed-off netlists in Icarus with
the chain definitions. It enters test mode, flushes a random pattern through
all eight unit chains, loads random fill, captures, unloads and loads again,
and judges what only the chains show:

=====================  ======================================================
Item                   Requirement
=====================  ======================================================
flush                  ``scan_out`` follows ``scan_in`` after exactly the
                       chain's length
load, unload           every chain flop holds what was shifted in, and every
                       captured bit comes out unchanged and known
shift order            each ``scan_clk`` edge gives one sequence, which pulses
                       lane 3, lane 2, the top, lane 1 and lane 0 on
                       successive cycles and nothing else
capture                exactly two pulses, on successive cycles, with all five
                       branches open
pulses                 every chain flop sees one pulse per shift, and at most
                       two in capture
clock switch           core gate enable 1 and APB gate enable 0 from the moment
                       test mode is entered
resets                 no reset pin of a register changes in test mode
=====================  ======================================================

The trace SRAMs are filled with random data first, because a capture can
read them. ``make scan-shift-selftest`` runs it on five bad inputs in
``tests/cases`` (a cut chain, a reset bypass held in func, the gates of lanes
0 and 1 swapped, the capture window left open and the switch held on
``pclk``) and fails unless each fault is reported.

Lane floorplan and the side region
----------------------------------

The lane's two SRAMs sit along its north edge, and Metal1 to Metal4 are
blocked over them. Vertical tracks above them exist only on TopMetal1, which
the lane does not use for signals, so every net between the logic band and
the pin channel between the SRAMs must pass the side region east of them. The
global router only searches near a net's bounding box, and routes such nets
straight over the lower SRAM when left alone. The stitch stage therefore
buffers every net that joins the band and the channel without reaching the
side region, with one buffer at each mouth (82 nets in run 015), and the clock
tree stage splits the clock and each gated clock the same way before the tree
is built. The lower SRAM is the block these crossings are measured against
(``crossing_block``).

Clock trees
-----------

The lane's tree is built to the fanout limit of 8 (sink clusters of 8 at most,
buffers every 100 um). Its SRAM clock pins are taken off the clock net while
the tree is built. Each then joins the parent net of the nearest register leaf
of its own clock two levels above the leaves, and the capture trace, whose
read data goes round the lower SRAM, three levels above, so the SRAMs are
clocked ahead of their registers. This favours the SRAM read path, which
binds, over its inputs, which have time to spare. In run 015 the SRAM pins
still fell inside the lane's 0.337 ns spread at slow.

The clock gates come only at size 1. A gate whose output slew exceeds 0.45 ns
at slow after the tree (the trace hold gate, 0.679 ns on its two buf_16 roots)
gets a buf_4 after it, and its registers, which that brings 0.49 ns ahead of
the lane's mean arrival, are delayed by buf_2 cells between the gate and the
buf_4 until they are within 0.08 ns of it (six cells in run 015).

At the top, the five branch gates drive the lanes' clock pins and the top's
own registers. Each lane gate drives, through a ``sg13g2_buf_8`` right after
it, a trunk of ``sg13g2_buf_8`` buffers, 300 um apart, laid down to the
corridor, along it and up to the lane's clock pin. Without that first buffer
lane 3's gate slewed 0.577 ns at slow over the trunk's first hop, against the
0.5 ns clock-path limit (run 017). The stage 5 registers under each lane (those that drive its phase,
freeze and reset) are on the top's branch, 500 to 1,900 um from its gate, so
they get a trunk of their own from the top's branch gate to a buffer amid
them. The tree builder then builds every other clock net, with the trunks left
out of its list.

Before the tree is built, the registers right behind the top's branch gate
are moved onto a buffer of their own (``clock_top_registers``), and those
right behind the APB clock switch onto another (``clock_apb_registers``). The
branch gate then drives only the heads of the top's sub-branches: that
buffer, the twelve clock gates on the branch, the four stage 5 trunks and the
switch's core gate. The tree builder builds every clock net below them, with
the trunks left out of its list. Both loop trace SRAMs' clock pins then hang
on one buffer of their own (``clock_sram_buffer``) in the loop band between
them, fed from the net two buffers above the direct registers' leaf nearest
to them, so that the SRAMs are clocked ahead of the registers. Fed three
buffers above, they were clocked so early that, with one answer register
clocked later by the ECO, the top branch spread 0.837 ns at slow (run 018). Hung on the
nearest leaf's parent with room under the fanout limit, as in the lane, they
had ended on a lane's stage 5 trunk 1,100 um away and were clocked 0.24 ns
after the registers that take their read data (run 016).

Before the tree, every signal pin of the two SRAMs gets a buffer in the loop
band (``sram_pin_buffer_*``, 115 of them): each read data pin one that takes
over its loads, and each net into SRAM inputs one that drives only those
inputs. The SRAMs face the band, and their nets go round the stack through
the side strips to the logic block, 300 to 500 um; unbuffered, a read data
pin carried 0.10 pF against its 0.064 pF limit and a shared data input slewed
0.65 ns against 0.6 ns (run 017's first route). A lane's stage 5 registers
that number more than the fanout limit of 8 are split from west to east under
leaf buffers of their own, and the eight wires from the last lane's scan
outputs to their port buffers get a non-default rule of three times the
spacing, since routed side by side down the end channel two of them carried
0.09 pF and missed the ``scan_out`` budget by 0.10 ns.

The builder does not balance the nets that it is given against each other, so
the stage balances the top branch itself at the slow corner. A sub-branch's
window runs from its earliest to its latest clock pin, and the APB side is
measured with the clock switch set as in the test modes, where it hangs on the
top branch. The APB side's direct registers are first brought to those behind
its hold gate, and then every sub-branch is brought to the latest one, by the
centre of its window. Each round puts at most one delay cell
(``sg13g2_dlygate4sd3_1``, ``sd2_1``, ``sd1_1`` or ``sg13g2_buf_2``) in front
of each early head, the largest that stays under what is missing, and
legalizes. The target is fixed at the first round, because a target that
follows a sub-branch that overshoots makes every other one chase it. The SRAM
buffer hangs inside the direct registers' tree and moves with it, so the
SRAMs stay ahead of those registers, inside the window.

After that, each lane's latency is taken as its clock pin's arrival plus the
middle of its own tree, half way between the ``min_clock_tree_path`` and
``max_clock_tree_path`` of its timing view, and delay cells are added behind
the gates of the earlier branches until every branch is within 50 ps of the
latest. Then every cell that drives a clock net is set ``FIRM``. Repair, the
test-mode sessions and global routing legalize around the tree and cannot
move a delay cell away from its pin, which had added up to 0.28 ns to one
sub-branch. The constraints are read again afterwards, so that the port
delays count from the balanced mean.

The test modes get repair sessions of their own after the tree, one for shift
and one for capture, each reading that mode's SDC, because the APB side runs
on the top branch of ``clk`` there and its paths are timed only in those
modes. At the top they repair setup to a margin of 0.5 ns. Timed flat, the
port budgets count from a mean clock arrival that includes the lanes' port
registers, about 0.36 ns later than the top's own, and with a margin of
0.25 ns a test-mode APB input path still missed flat by 0.116 ns (run 019).

The stage prints to ``build/scu/logs/cts.log``, at the tree, after the top
branch balance, after the branch balance and at the end:

* each sub-branch's pins, earliest, latest and mean arrival at slow and fast,
  and the top branch window (lines ``cts: top``),
* the branch windows placed in the shift sequence, one period apart, with the
  closest edges,
* the port register skew, as the largest distance of a register that launches
  or captures a data or APB port from its clock's mean, in func and with the
  switch as in the test modes,
* the worst slew on a clock net pin.

These are the flow's own readings on placement parasitics, with each lane
taken from its timing view. They are estimates of what the branch window
script and sign-off's clock check read on the routed, extracted layout.

The figures below are the stage's own readings on the lane views of run 013,
after the test-mode repair sessions, from the flow of commit a33f902 (before)
and with the balance described here (after).

=====================================  ==================  ==================
Figure                                 Before              After
=====================================  ==================  ==================
top branch window, slow                3.307 to 4.872 ns   3.481 to 3.765 ns
top branch skew, slow and fast         1.566, 0.713 ns     0.285, 0.207 ns
closest branch edges, slow             6.010 ns            7.027 ns
port register skew, func, slow         0.599 ns            0.084 ns
port register skew, test modes, slow   0.645 ns            0.105 ns
``pclk`` skew, slow                    0.383 ns            0.067 ns
=====================================  ==================  ==================

Clock slew limit
----------------

Both levels' constraints limit the slew on every clock path to 0.5 ns, with
``set_max_transition -clock_path``. The limit follows from the worst slew that
each kind of cell on the clock paths gives at the slow corner, where slews are
highest:

===============================================  ==============  ==============
Driver of the clock net                          Top, run 012    Lane, run 010
===============================================  ==============  ==============
tree buffers (``sg13g2_buf_*``)                  0.23 ns         0.14 ns
branch balance delay cells                       0.40 ns         none
clock switch merge (``sg13g2_or2_1``)            0.38 ns         none
clock port                                       0.17 ns         0.16 ns
clock gates (``sg13g2_slgcp_1``)                 0.67 ns         0.74 ns
===============================================  ==============  ==============

The limit leaves 25% over the worst cell that the clock tree stage places
(a branch balance delay cell driving the lane 2 trunk). At the typical and
fast corners the same pins reach about 0.6 and 0.4 times their slow slew, so
the slow corner binds. The clock gates are over the limit because
``sg13g2_slgcp_1`` is the kit's only clock gate and some drive a long net to
their first buffer. These are the lane's trace hold gate (0.74 ns into its
root buffer in run 010, 0.63 ns in the run 007 lane) and the top's clock
switch core gate (0.67 ns into ``u_merge``), and the clock tree stage must put
a buffer beside each. ``make clock-slew`` reads every clock pin in every mode
at the slow, typical and fast corners against the limit, and it fails on a
clock that has no limit. Note that it is the only check of the limit.
Sign-off's electrical check reads it, but its timer flags no pin against a
clock-path limit (the closed lane passes at 0.5 ns, and the timer reports
nothing even at 0.01 ns), and the flow's repair does not see it either.

GDS and fill
------------

Sign-off reads the filled stream of each level (``build/lane/views/scu_lane.gds``
and ``build/scu/views/keatite_scu.gds``) with the kit's density rules on, and
the same files are handed off. ``flow/fill.py`` adds the fill as plain shapes
in the level's own top cell. It cuts the free area of each layer into pieces
on a fixed grid and keeps every piece that meets the fill rules:

==============  ==========  ========  ====================  ==============
Layer           Pitch (um)  Gap (um)  Distance from the     Lane density,
                                      layer's shapes (um)   run 024
==============  ==========  ========  ====================  ==============
Activ           5.0         1.6       0.42                  37.8%
Metal1, Metal3  5.5         0.5       0.5                   46.3%, 38.1%
Metal2          5.5         0.5       0.42                  36.6%
Metal4, Metal5  6.0         1.0, 2.0  1.0                   44.6%, 40.0%
TopMetal1, 2    13.05       3.05      3.05                  34.6%, 29.3%
==============  ==========  ========  ====================  ==============

Activ fill stays off every cell with devices, and GatPoly is not filled,
because the cells give 18.5% in the lane and 17.2% over the die, against the
15% minimum. Metal fill keeps 3 um from the wires of every net on a setup
path within 0.3 ns of failing at the slow corner, in any mode, and 2 um from
their footprint on the layers above and below. ``flow/fill_nets.tcl`` lists those nets from the final database
and its extraction. With this keep-out the fill costs the top at most
0.017 ns of setup slack and the lane none (see *Integration notes*, Fill and
timing).

The top's chip grid crosses every lane on TopMetal2, which the lane's LEF
leaves free. The lane's TopMetal2 fill, which the lane needs for its own
25% minimum, therefore keeps clear of the top's straps as the top's routed
DEF places them over the four lanes, so the lane's fill stage waits for the
top's final database. The top streams the filled lane, fills its own areas
up to TopMetal1 and adds TopMetal2 fill over the whole die. Both the stream
and the fill are written without time stamps, so a rerun gives the same bytes
and the stages after them rerun only when the layout changes.

Functional ECO
--------------

A functional change after release goes in as an ECO on the released routed
databases, in ``build/eco/lane`` and ``build/eco/scu``, where the release's own
stage rules run on the patched RTL (``eco/README.md``). The ECO stage
(``flow/eco_functional.tcl``) replaces the release's routing, timing ECO and
nothing else: it reads the level's released ``final.odb`` and writes
``functional.odb``, and the final, extraction, fill, GDS and view stages then
run as for the release.

The stage works in this order:

#. It writes the released netlist and calls ``flow/eco_netlist.py`` with the
   synthesis of the patched RTL. The script simulates both netlists on 65,536
   random vectors of their registers, macros and input ports to find the
   register inputs whose function changed, and proves every other input
   unchanged with a SAT miter in Yosys. A counterexample from a failed proof
   is added to the vectors and the comparison repeats. Each changed input's
   cone is then built from the released nets that already compute a needed
   function, through buffers or one inverter, and only the rest is copied.
   The patched netlist is proved equal to the new synthesis at every register
   input and output before any edit. ``make eco-netlist-selftest`` shows the
   final proof failing when a single vector leaves nets indistinguishable.
#. New cells are placed at the mean of the placed cells they join. A pin
   whose function several released nets carry (a buffered reset or write
   data) joins the nearest of them with room for another load.
#. Each new register joins the nearest leaf of the free-running clock that
   drives fewer than 8 loads, counting the tree's dummy loads. It goes into
   the chain where it adds the least wire, one new register to each chain,
   ahead of the lockup latch, and the stage writes the level's chain file
   again.
#. Cells that no longer drive anything are removed with their diodes, except
   those that drove nothing in the release (the tree's dummy loads). Nets that
   the new loads took past 8 loads get a buffer in front of the new loads and
   the farthest old ones.
#. Hold is read on the released parasitics at every input with a new path,
   and each input below the margin gets delay cells while its setup slack
   stays above 1 ns. New nets have no parasitics there, which reads hold short.
#. Every released cell is locked while the new cells are legalized, and the
   nets whose pins changed are routed incrementally, antennas repaired and the
   fill put back. The stage stops if a released cell moved.

The sign-off configurations ``signoff/lane_eco.toml`` and
``signoff/scu_eco.toml`` include the same locked limits, and their ``[frozen]``
tables start from the released databases.

Spare cells
-----------

Release 1.2 adds spare cells to both levels of release 1.1, so that a later
fix can be made in the metal layers alone. The spares are placed into the
fill of the routed databases of release 1.1 (``build/eco/lane`` and
``build/eco/scu``) by the spare stage, which writes ``spares.odb`` under
``build/spares``. The final, extraction, fill, GDS and view stages then run
as for the release. The spare stage itself needs new base layers, which is
why it is done once, ahead of any fix that uses it.

Group
~~~~~

Spares come in groups. Every group holds the same cells, of the kinds that
the synthesized netlists of both levels use (``build/eco/*/synth.v``). The
flip-flop is the scan twin that the scan stage gives every ``dfrbpq_1`` of
the netlist, and the buffer and the delay cell are the ones that the repair
stages use.

========================  =====  ===============================================
Cell                      Count  Use in a fix
========================  =====  ===============================================
``sg13g2_inv_1``          2      inverts a term, or with a NAND or NOR forms an
                                 AND or OR
``sg13g2_nand2_1``        2      qualifies a term, the most used gate of the lane
``sg13g2_nor2_1``         2      qualifies a term of the other polarity
``sg13g2_a21oi_1``        1      adds a term to an AND-OR decode or a next-state
                                 cone, where a plain gate would need two levels
``sg13g2_o21ai_1``        1      the same for an OR-AND cone (the most used
                                 complex gate at both levels)
``sg13g2_mux2_1``         1      a select or a hold of a register's value
``sg13g2_xor2_1``         1      a polarity under control, a compare or a parity
                                 bit
``sg13g2_buf_8``          1      drives a long or heavily loaded net, or splits a
                                 full clock leaf
``sg13g2_dlygate4sd3_1``  1      mends hold on a new data or scan input
``sg13g2_sdfrbpq_1``      1      a new state or pipeline bit, with the reset and
                                 the scan input of every register of the design
``sg13g2_tielo``          4      ties the group's inputs low
``sg13g2_tiehi``          1      holds the flip-flop's reset inactive
========================  =====  ===============================================

A group has 13 spares and 5 tie cells, 60.96 um of row (230.4 um2). Its
inputs are 27 that are tied low and one that is tied high, and each input
goes to the nearest tie cell with room, at most 7 to a tie cell, under the
kit's fanout limit of 8. The tie cells are spares as well: a fix that needs a
constant takes one.

Each spare is tied so that it never switches and never joins the design's
structure:

* Every input is on a tie cell of its own group. The output is left open,
  with no net, which is harmless because an output is a driven node. An open
  input would float, and the spare check fails on one.
* The flip-flop's ``CLK``, ``D``, ``SCD`` and ``SCE`` are tied low and its
  ``RESET_B`` high. It is therefore no clock sink, so the tree, the branch
  windows and the scan chains do not see it.
* Spares, tie cells and tie nets are ``dont_touch`` in the database.

Using a spare flip-flop
~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix that uses the flip-flop moves ``CLK`` from its tie net to a
clock leaf, and the other pins as follows. Each net it joins must have fewer
than 8 loads. The reset and scan enable are buffered trees, and about half of
their nets are full, so the fix takes the nearest net of the tree with room.

=================  ====================================  ====================================
Pin                Lane, or the top's core side          Top, APB side
=================  ====================================  ====================================
``CLK``            a leaf of the lane's clock, or at     a leaf of the switched APB clock
                   the top of ``clock_top_registers``    (``clock_apb_registers``), or of
                   (the top branch). A register outside  ``pclk_regs`` for a register outside
                   the chains may take ``clk_regs``.     the chains
``RESET_B``        the level's core reset                the synchronized ``presetn``
``SCE``, ``SCD``   the chain where it adds the least     a top chain, as for the core side
                   wire: ``SCD`` from the flip-flop
                   ahead, ``Q`` to the ``SCD`` (or the
                   lockup latch's ``D``) that follows
=================  ====================================  ====================================

A chain flip-flop must take a leaf of its own branch. On ``clk_regs``, ahead
of the top's branch gates, it would be clocked at every edge in shift and
break the stagger. Only 10 of the lane's 163 leaves of the free-running clock
have room, and for 8 of the 15 groups the nearest is over 100 um away, so a
fix may split a full leaf with the group's buffer. A new signal between the
core and APB sides needs a ``[[crossing]]`` entry with its reason. After a
fix, the level's chain file is written again, and the scan shift, branch
windows, shift drop and sign-off's timing and crossings checks run on it.

The lane is placed four times, so a lane fix is four identical edits. It uses
the same spare in every lane and cannot serve one lane alone. The lane's
abstract blocks Metal1 to TopMetal1 over the whole lane, so a metal-only lane
fix leaves it unchanged, but the top still takes the lane's new stream and
timing views and is signed off again. A lane flip-flop that joins a chain
makes the unit's chains longer, so the chain file, the hand-off chain
description and the shift counts change with it. The top's inventory and
spare check see only the top's own spares, and sign-off's flat read of the
top sees each lane's groups as well.

Groups and distance
~~~~~~~~~~~~~~~~~~~

Groups sit where fixes are likely and close enough together that every
standard cell has a spare of each kind nearby. The figure is the straight
distance from a cell's centre to the centre of the nearest spare of each
kind. A wire between them is up to 1.4 times as long.

=====  ======  ========  ======================================================
Level  Groups  Distance  Group centres before legalization, in um
=====  ======  ========  ======================================================
lane   15      160 um    datapath band: a grid of 5 by 2 at x = 95, 275, 455,
                         635 and 815, y = 60 and 240; the register block at
                         (430, 150); the pin channel between the SRAMs at x =
                         130, 390 and 630, y = 455; the side region at (880,
                         440)
top    26      200 um    corridor: 12 at y = 34, every 360 um from x = 180;
                         centre logic block: 6 at (1950, 150), (2155, 100),
                         (2360, 150) and x = 1950, 2155 and 2360, y = 290;
                         loop trace band: 2 at x = 2030 and 2290,
                         y = 495; north strip: 2 at the APB pins (x = 1905 and
                         2410) and one just west of each lane's north pins (x
                         = 760, 1720, 3240 and 4160), y = 667
=====  ======  ========  ======================================================

In the lane's band the grid's pitch of 180 um leaves at most 90 um to a group
line in each direction, and the channel's three groups leave at most 130 um
along it. The lane's figure is set by its south-west corner, where the rows
are full: the nearest free site for a flip-flop whose pins can be reached is
158.7 um from the port buffer in the corner (run 030), and a group set down
nearer the corner found no such site within 100 um. Every other kind is within
150 um. At the top, the corridor's rows are only four, under the lanes, so
its groups are a single line, and a cell halfway between two of them is up
to 190.7 um from a spare of some kind (run 030). The north strip's rows at each lane's north pins are
full over 80 to 120 um and take no group, and its port buffers are at most
about 160 um from a group. The two groups at the APB pins serve the port
buffers there; fixes in the APB bridge take the centre's groups, which are
closer to it.

Cells are set down largest first, each in the free sites nearest its group's
centre in which at most a third of the Metal2 tracks over the cell are taken
and every pin has a free track over it, so that its pins can be reached:
first within 40 um, then within 100 um, and only then where fewer tracks are
free. A cell that finds no free site within 100 um stops the stage. A group
therefore spreads over up to about 70 um (60 um in the lane's register
block, 99 um in its full side region), and the distance figure is read on
the legalized places.

Area
~~~~

=====  ========  ===========  ===============  ==================================
Level  Groups    Spare area   Utilization      Region
=====  ========  ===========  ===============  ==================================
lane   15        3,456 um2    69.5% to 70.7%   rows of the whole lane
top    26        5,990 um2    1.5% of rows     8 groups (1,843 um2) in the centre
=====  ========  ===========  ===============  ==================================

The lane's placed cells stood at 69.5% after the functional ECO, and the 70%
ceiling of the floorplan check is there to leave the placer and the repair
stages room for buffers and routing. The spares are not placed by the
placer. They take fill sites of a routed layout and add only short tie wires
on Metal1 to Metal3, so they take nothing from the room that the ceiling
keeps. The ceiling therefore stays at 70% for the cells that the flow places,
and a spare layout is held to 71% with the spares counted, provided that the
spare stage's routing leaves no marker and no overflow. The floorplan check
reports both figures.

Stage
~~~~~

The spare stage reads the level's final database of release 1.1 and works in
this order:

#. The fill is taken out, and the groups are set down as described above,
   with every released cell locked. The stage stops if a released cell moved
   (``flow/spares.tcl``).
#. Each group's inputs are joined to its tie cells, and spares, tie cells and
   tie nets are set ``dont_touch``. The fill is put back, and the stage writes
   the placed database, its DEF and the inventory ``views/spares.csv``
   (instance, master, group, kind, x and y).
#. In a session of its own, started from the DEF, every released net is
   turned into fixed special wiring, and the tie nets are routed on Metal1 to
   Metal3 (``flow/spares_route.tcl``). The stage stops on any router marker.
#. The tie nets' wiring is copied from that session's DEF into the placed
   database, which is checked for antennas and written as ``spares.odb``
   (``flow/spares_import.tcl``).

The released nets are never rerouted, so every released shape stays where it
was, and Via3 and every layer above stay as released. Via2 and Metal3 gain
the tie wiring. Metal1 and Metal2 alone would have held Metal3 as well, but
released Metal2 takes 22 to 53% of the tracks over the spares' sites, and the
router still left 160 markers there after 19 rounds, where Metal1 to Metal3
routed clean in 10. The fill of the stream depends on the near-critical
nets, so the spare layouts take release 1.1's list of them rather than one
read from their own timing. No released net changes, so the list is still
right, and the fill from Via3 up comes out as released.

The sign-off configurations ``signoff/lane_spares.toml`` and
``signoff/scu_spares.toml`` include the locked limits. Their ``[frozen]``
tables start from the databases of release 1.1:

===============  ==================================================  =========
Item             Kept                                                Goal
===============  ==================================================  =========
keep             pins, pin order (lane), outline, placement, clock   
                 tree
layers           Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1,
                 TopVia2, TopMetal2
except           ``spare_*``: the new cells, never clocked
cells added                                                          270 lane,
                                                                     468 top
cells moved,                                                         0
removed and
resized
===============  ==================================================  =========

Three own checks run on the spare layouts besides the others:

* The spare check (``scripts/spare_check.tcl``) reads the inventory and the
  final database, and fails unless every listed spare is placed where listed,
  ``dont_touch``, has every input on a tie cell of its group and no load on
  its output, is in no scan chain and on no clock net, and every standard
  cell is within the level's distance of a spare of each kind.
* The layer comparison (``scripts/layer_xor.py``) compares the filled stream
  with release 1.1's on Via3 and every layer above, fill included, and fails
  on any difference.
* The floorplan check reads the placed cells against 70% and, with the
  spares, against 71%.

Metal-only ECO
--------------

Release 1.2.1 changes the logic of both levels by wiring alone, on the spare
layouts of release 1.2. No cell is added, removed, resized or moved: every
new gate and the one new register are spares of the inventory, and the base
layers (wells, implants, Activ, poly, contacts and their fill) stay as
released. The change itself (the slip mask, ``SEARCH_STATUS`` [3] and the
``ID`` revision) is specified in the interface guide, and its RTL is a patch
in ``eco/metal/`` applied after release 1.1's.

Patch
~~~~~

The ECO netlist step (``flow/eco_netlist.py``) reads the released netlist
with the spares set aside and the new synthesis, finds the changed register
inputs by simulation and proves the others unchanged, as for release 1.1.
Each changed input is then expressed through the nets that the released
netlist already has, in this order of preference:

#. A change at one input pin inside the logic that only this register input
   reads. The new pin function takes the pin's own net and at most three
   others. The other paths through that logic, such as the loop trace's read
   into ``answer_data``, keep their gates and wires.
#. A function of the old register input, the new register's output and at
   most two other nets.
#. The gates of the new synthesis, copied back to nets that the released
   netlist has, with any of their nets that is a function of at most four
   released nets taken as such a function.

The functions are read from simulation, so the step repeats with each
counterexample of the final proof until the patched netlist is proved equal
to the new synthesis at every register input and output. The new logic is
mapped onto the spare kinds with ABC (INV, NAND2, NOR2, AOI21, OAI21, MUX2,
XOR2), and each gate takes the nearest unused spare of its kind to the cells
it joins, the gate with the most placed neighbours first. The new register
takes the nearest unused spare flip-flop to the drivers of its inputs.

On the release 1.2 databases the step gives the following, and the stage
stops if the spares it takes are not free.

=====  =========  ==========================================================  =======
Level  Inputs     Change                                                      Spares
=====  =========  ==========================================================  =======
lane   17         ``slip_direction[q]``: a MUX2 ahead of D, selecting the      32
                  old input or the bit itself by ``FAIL_MASK`` bit q;
                  ``slip_seen[q]``: one pin of its last gate, through a
                  NOR2 and an inverter with the mask bit; ``evt_slip``: a
                  new OR of the eight masked slips
top    2, and     ``u_scu_regs.search_restarted_reg`` on spare flip-flop       8
       one new    ``spare_g16_flop_0``; ``answer_data[3]``: one side pin
       register   of its last gate, the read of ``SEARCH_STATUS`` [3];
                  ``prdata[8]``: the ``ID`` revision on the APB side
=====  =========  ==========================================================  =======

The lane uses 9 INV, 9 NOR2, 8 MUX2, 4 OAI21 and 2 NAND2 of its 195 spare
gates and flip-flops. The top uses 3 INV, 2 AOI21, 1 MUX2, 1 NAND2 and
1 flip-flop of its 338. No spare buffer or delay cell is planned. One is
taken only if hold, slew or fanout needs it, and a slew or fanout miss on a
long new net is mended by a spare ``buf_8``. Antennas are mended by wiring,
not by diodes.

If a gate's nearest free spare lies more than 200 um from the cells it
joins, the step maps the logic again without MUX2, and then without AOI21 and
OAI21 as well, and keeps the mapping whose farthest gate is nearest. On the
release 1.2 lane neither smaller set helps (437 um and no fit), because the
17 changed registers sit within 150 by 60 um and the groups are 180 um apart,
so the full set stands.

The stage estimates the setup slack at every changed register input from
the placement, before routing. Where one is under 0.3 ns, it takes the
longest new or changed net on the worst path and puts the nearest unused
spare ``buf_8`` at its driver, provided that buffer is within 50 um. At the
lane ``evt_slip`` came out at -0.109 ns with the OR of the eight masked slips
spread over the lane, and one buffer (``spare_g09_buf_0``) brought it to
+0.227 ns. With the buffers at the loads of long nets below, the lane uses
36 spares and the top 10 (run 032).

Spare flip-flop
~~~~~~~~~~~~~~~

The restart flag takes ``spare_g16_flop_0`` of the top's centre group, 68 um
from the gates that feed it. It is joined as follows:

* Clock: the nearest free-running leaf of the top's own branch with room
  for one more sink, never a clock gate's output nor a net that feeds a lane.
  A leaf of the top's branch arrives within the branch's window, so the
  staggered capture and the branch window check stay as they are. If no
  leaf within 100 um has room, the group's ``buf_8`` splits the nearest full
  leaf, and that is written down with the run.
* Reset: the nearest copy of the core reset that the registers of
  ``u_scu_regs`` use, with room under the fanout limit of 8.
* Scan: it goes into one of the top's shortest chains, so that the chains
  stay within one flip-flop of each other, between two flip-flops on its own
  clock leaf, at the place that adds the least wire, with ``SCE`` on the top's
  scan enable. A place on its own leaf keeps the shift path free of new skew
  (MO-4). It is never the last flip-flop of a chain, so no lockup latch
  moves. The stage puts it in chain 7 between
  ``u_apb_bridge.u_sync_request.stage1_reg`` and ``request_seen_reg``, for
  79 um more chain. The chain file and the hand-off chain description are
  written again, and the scan shift, branch window, shift drop and clock
  checks run on them.

Routing and layers
~~~~~~~~~~~~~~~~~~

The stage routes the changed nets only: the new nets, the tie nets that
lose a spare input, and each released net whose pins change. A released
net that gains a load is rerouted whole, because the router cannot extend a
held wire. At the lane 15 of the 57 released nets that the patch touches
use Metal4 or Metal5 (the ``FAIL_MASK`` bits run across the lane to their
fail and slip logic). Those nets are rerouted on Metal2 to Metal5 as the
release routed them, so Via3 to Metal5 change with them. Every other net
is held as special wiring, with its router patches, in a session started
from the DEF, as in the spare stage. A round that leaves a router marker
routes the held nets named in the marker again in the next round, up to
three rounds. Antennas on the changed nets are mended on the global routes
by jumpers to a higher layer, with a ratio margin of 30%, before detailed
routing. Jumpers alone did not serve: the lane's ``slip_direction[1]`` input
came out at a ratio of 225.75 against 200 on Metal3, since the detailed route
ran on Metal3 where the global route did not. A new net that runs over
200 um to a single load therefore takes the nearest unused spare ``buf_8``
within 120 um of that load, whose larger input takes the long wire. A net
that still breaks a rule after routing goes first in a second pass of the
whole stage, with a reach of 150 um, and the stage stops if a violation is
left after that pass. This departs from wiring-only antenna repair, since
the buffer also mends the slow edge of an X1 spare on a long wire. A released
net that a spare input takes past the fanout limit of 8 moves the spare
inputs and its old loads nearest the buffer behind the nearest unused spare
``buf_8`` within 100 um (one net at the top, run 032). TopVia1, TopMetal1, TopVia2 and
TopMetal2 are held at both levels. Metal fill is written again from the new
wiring, and only the layers that the fix changes can change. Active and
poly fill depend on the cell outlines alone and stay as released.

Thin paths
~~~~~~~~~~

* Lane setup, +0.016 ns from the capture SRAM's read to the trace read data
  registers (``trace_read_data[25]``): the patch does not touch that path. The new wires on Metal2 and
  Metal3 pass beside it, which can add coupling of a few femtofarads.
* Top setup, +0.087 ns from the loop trace's SRAM into ``answer_data``:
  ``answer_data[3]`` changes only at the side pin of its last gate that
  carries the register read, so the SRAM's path through that gate keeps its
  gates and wires. It loses a load on the side net.
* Top test-mode hold, +0.053 ns: the new flip-flop's scan input comes from
  its chain neighbour over a new wire, and the neighbour's scan input from
  the new flip-flop. Both are checked at the fast corner after routing, and
  a short one takes a spare delay cell.

The stage reports setup and hold at every changed register input with the
released parasitics on released nets, and stops on a setup miss. Sign-off
decides from the extracted layout.

Sign-off
~~~~~~~~

``signoff/lane_metal.toml`` and ``signoff/scu_metal.toml`` include the locked
limits and are run whole, with equivalence against the resynthesized patched
RTL. Their ``[frozen]`` tables start from the release 1.2 spare databases:

===============  ==================================================  =========
Item             Kept                                                Goal
===============  ==================================================  =========
keep             pins, pin order (lane), outline, placement, base
                 layers, clock tree
layers           TopVia1, TopMetal1, TopVia2, TopMetal2
except           ``spare_g16_flop_0`` (top): a new sink of the
                 clock tree, from the spares
cells added,                                                         0
removed, moved
and resized
nets rerouted                                                        the
                                                                     stage's
                                                                     count
===============  ==================================================  =========

The inventory ``views/spares.csv`` gains a column ``drives``, the net that
each used spare now drives. The spare check reads it: a used spare must
drive its listed net, which has a load, with no input open or tied, and an
unused one must still be tied as in release 1.2. The distance limit of
release 1.2 is judged for each kind of which no spare was taken. For a kind
that the fix took, the figure for the spares left is reported, since each
spare taken leaves a hole of the group pitch. The layer comparison against
release 1.2 lists every layer that changed, fill included, and fails if a
held layer changed. Its list is the mask count of the fix.

Bridge answer fix
-----------------

Release 1.2.2 changes the top of release 1.2.1 by wiring alone, and takes
release 1.2.1's lane as it is. ``answer_data`` in the APB bridge has no
reset, and its clock gate opens only when the core answers. The change is
specified in the interface guide (Where requests meet), and its RTL is a
patch in ``eco/answer/`` applied after release 1.2.1's.

The metal stage of release 1.2.1 runs again, on the top of release 1.2.1
(``build/metal/scu``) in ``build/answer/scu``. The spares that release 1.2.1
used are cells of the design there, and ``spare_g16_flop_0`` is named as
the register it holds, so the ECO netlist step proves the patch against a
synthesis in which that register has its RTL name. A spare is free when its
``drives`` column is empty.

======================================  ==================================================
Changed input                           Change
======================================  ==================================================
``RESET_B`` of ``answer_data[31:0]``    tied high to the nearest spare ``tiehi`` with
                                        room, at most 7 loads a tie cell
``GATE`` of ``u_gate_answer``           pin B of its last gate through a spare INV, so
                                        the enable loses its reset term
======================================  ==================================================

The 32 ties take the ``tiehi`` cells of groups 15 to 20, each of which also
keeps its own spare flip-flop's reset high. A tie cell that ties a pin of the
design is listed as used in the inventory, with its tie net as the net it
drives. The copies of the core reset that lose the ``answer_data`` flops are
rerouted whole with the tie nets and the enable's nets.

``signoff/scu_answer.toml`` starts its ``[frozen]`` table from the top of
release 1.2.1, with the same items kept as there and no exception, and reads
release 1.2.1's lane views, stream and sign-off report.

Settings by stage
-----------------

The settings are in ``flow/backend_lane.tcl`` and ``flow/backend_scu.tcl``.

=======  ===================  =======================  ========================
Stage    Setting              Lane                     Top
=======  ===================  =======================  ========================
cts      sink cluster size    8                        8
cts      cluster diameter     60 um                    60 um
cts      buffer distance      100 um                   150 um
cts      setup margin         0.05 ns                  0.05 ns
cts      hold margin          0.03 ns                  0.03 ns, 0.1 ns in the
                                                       test-mode sessions
cts      branch tolerance     none                     0.05 ns
cts      trunk buffers        none                     ``sg13g2_buf_8``, 300 um
stitch   repair_design        20% slew and cap margin  1,000 um wire length cap
eco      repair_design        15% slew and cap margin  15% slew and cap margin
eco      skew buffers         two ``sg13g2_buf_4``     two ``sg13g2_buf_4``
grt      signal layers        Metal2 to Metal5         Metal2 to TopMetal1
grt      layer adjustment     0.45, 0.25, 0.2, 0.1     0.45, 0.25, 0.2, 0.1,
                              (Metal2 to Metal5)       0.1 (to TopMetal1)
grt      diode guards         none                     every lane pin and
                                                       every gate a lane drives
grt      stage floor          -0.5 ns                  -0.5 ns
route    setup floor          -0.10 ns                 -0.15 ns
final    stage floor          -0.1 ns                  -0.1 ns
fill     cells                ``sg13g2_fill_*`` only   ``sg13g2_fill_*`` only
=======  ===================  =======================  ========================

Detailed routing starts only if the global route has no overflow (the global
router stops the grt stage otherwise) and register setup at the slow corner
is above the setup floor. Output ports are left out of that test, because
their budgets are judged at sign-off and change little with routing. The
grt and final stages then fail when setup at the slow corner, outputs included,
is below their stage floor, so that a layout that is already lost is not
routed, or not handed to sign-off. A rebuild of release 1.0 reached sign-off
at -2.13 ns on an output after -4.96 ns at global route (run 021). Fill goes in
before detailed routing, and decap cells are not used.

Extraction uses the kit's OpenRCX rules, one corner a session, with the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner as
sign-off does. A second extraction in one session comes out scaled by the
inverse of the first corner's factor, so before this rule the ECO's fast
parasitics were 0.88 / 1.12 of nominal. The final stage writes the views' SPEF
files at nominal resistance, as sign-off extracts. The ECO's own extraction
scales the resistance with the capacitance, as a margin over sign-off.

At the top, any clock driver left with more than 8 loads after the tree is
built is split under buffers of its own kind, west to east, before the branches
are balanced. The tree builder once pruned the inner levels of an H-tree and
left ``u_window_search.search_clk``'s root driving 16 buffers.

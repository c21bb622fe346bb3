Implementation flow
===================

Each level is built from its RTL to a placed database by Yosys and OpenROAD.
Every stage is one Tcl script that reads the previous stage's checkpoint and
writes its own under ``build/lane`` or ``build/scu``, and make runs the stages
in order. The lane is built first, because the top places it as a hard macro
from the lane's own abstract and timing views.

Running the flow
----------------

You run the flow from the repository's root. Every target builds what it needs
first.

============================  ==================================================
Target                        Result
============================  ==================================================
``make lane-place``           ``build/lane/place.odb``, the placed lane
``make lane-abstract``        ``build/lane/abstract``: LEF and Liberty of the
                              placed lane
``make scu-place``            ``build/scu/place.odb``, the placed top
``make ci-flow``              lane through placement, its constraints checked
                              in every mode, its floorplan checked, and the
                              top's netlist
``make ci-floorplan``         the lane held to the floorplan targets
``make ci-selftest``          both checks run on bad inputs and must fail
``make scu-check-floorplan``  the top held to the floorplan targets
============================  ==================================================

OpenROAD runs with 6 threads. You can change this with ``THREADS=n``, which
also reruns every OpenROAD stage. The RTL is every file in ``rtl/lib`` and
``rtl/lane`` for the lane, and those and ``rtl/top`` for the top
(``flow/lane.mk``, ``flow/scu.mk``).

A stage reruns only when the content of one of its inputs changes: RTL,
scripts, settings, SDC, the previous checkpoint or the thread count. Each
stage's inputs are hashed into a stamp file (``flow/stamp.sh``), and the stamp
is rewritten only when the hash differs, so touching a file or checking it out
again does not rerun anything. A failed stage leaves its checkpoint older than
its stamp and runs again next time. Logs are in ``build/LEVEL/logs``.

Stages
------

===========  ===========================  ===================  ===========================
Stage        Script                       Checkpoint           Main inputs
===========  ===========================  ===================  ===========================
synthesis    ``flow/synth.tcl``           ``synth.v``          RTL, level settings
floorplan    ``flow/floorplan_*.tcl``     ``floorplan.odb``    ``synth.v``, and at the top
                                                               the lane's LEF
grid         ``flow/pdn_*.tcl``           ``pdn.odb``          ``floorplan.odb``
placement    ``flow/place.tcl``           ``place.odb``        ``pdn.odb``, SDC, and at
                                                               the top the lane's Liberty
views        ``flow/abstract.tcl``        ``views/``           lane ``place.odb``, SDC
===========  ===========================  ===================  ===========================

The level's settings are in ``flow/lane.tcl`` and ``flow/scu.tcl``, and the
kit's views are read by ``flow/kit.tcl``. Clock tree synthesis, routing, GDS
and fill follow ``place.odb`` as further stages of the same form (see *Back
end*). The GDS that sign-off reads and that is handed off is each level's
filled stream, ``build/LEVEL/views/DESIGN.gds``, which the back end writes on
its way to sign-off.

Synthesis
~~~~~~~~~

The RTL is read by ``read_slang`` and flattened. At the top, ``scu_lane`` is
read as a black box and the instances carry no parameters, because the lane is
built once with its own defaults. The SRAMs are black boxes from their Liberty
files, and the kit cells that the wrappers instantiate (clock gates, the reset
muxes and the clock switch's OR gate) are kept as they are.

Flops are mapped only to ``sg13g2_dfrbpq_1``, which has the scan twin
``sg13g2_sdfrbpq_1``, so that scan replacement and stitching can follow. ABC
maps the logic for the 7.5 ns period with the slow-corner Liberty.

Every stage reads the standard cells' Liberty from the flow platform's copy
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``), which is the copy that sign-off
reads. The kit's own copy differs from it by up to 0.3 ns on a lane path, so a
flow that read the kit closed against the wrong numbers. The SRAMs' Liberty and
every LEF come from the kit (``$PDK_ROOT/ihp-sg13g2/libs.ref``). The SRAM
Liberty of the platform differs from the kit's only in the A_DOUT capacitance
limit, which it gives as 6.4e-14 pF, and sign-off corrects that to the kit's
0.064 pF, so both read the same SRAM numbers. Each flop is
named after the register it holds (``u_slip.expect_now[26]_reg``), and other
cells get short numbered names.

Yosys can number the same top netlist's private nets differently from run to
run (three numberings of one netlist in 20 runs of the top's synthesis, one in
12 of the lane's), and each numbering sends placement elsewhere. At the top,
``flow/net_names.py`` therefore numbers the private nets again in the order in
which the cells use them, so that every run writes the same ``synth.v``. Cell
names and connections are not changed.

Floorplan
~~~~~~~~~

The floorplan stage first swaps every flop for its scan twin with
``scan_replace``, because that command fails on IHP once a grid exists. The
sizes below are then computed from the cell area that results, so that the
scan flops are counted at their real size.

The lane is sized so that its cells fill 54% of its rows. Its two SRAMs sit
along the north edge, flush with the west edge, both at R0 so that their pins
face south, the capture trace above the edge trace. The core is as wide as an
SRAM (784.48 um), its 10 um halo and the 100 um side region east of it. With
cell area ``A``, row height ``r`` = 3.78 um, halo ``h`` and a pin channel of
``g`` = 46 um between the SRAMs::

    width         = 784.48 + h + 100
    channel rows  = floor((g - 2h) / r)
    band rows     = ceil((A / 0.54 - channel rows x r x width) / width / r)
    height        = band rows x r + h + 2 x 118.78 + g, rounded up to a row

The upper SRAM sits flush with the top of the core, so the pin channel grows by
what the rounding adds (47.28 um). Row pieces in the side region beside the
SRAMs are removed. A fence (``pin_channel``, exclusive) holds the channel for
the cells that drive only the upper SRAM during global placement; placement
sees no detour round the SRAMs, and without the fence it filled the channel
with slip logic and capture registers. The sample word pins sit on the south
edge over their own pin's column, the north ports pin by pin over the side
region, the scan inputs on the west edge and the scan outputs on the east edge
beside the band.

The top is a strip, from south to north, of a 52.92 um corridor, the row of
lanes and top centre, and a 22.68 um north strip (the specification's 50 and
20 um rounded up to rows). Channels of 20.16 um (20 um rounded up to sites)
separate the blocks and the ends. The top centre is as tall as a lane. The two
loop trace SRAMs are stacked at its north, the even one at MX and the odd one
at R0, so that their pins face a loop trace band of 60 um. The logic block
fills the height below them less a halo, and the centre's width gives 50% over
the logic block and the loop band's rows::

    logic  = floor((lane height - 2 x 118.78 - 60 - 2h) / r) x r
    band   = floor((60 - 2h) / r) x r
    width  = A / 0.50 / (logic + band), at least 416.64 + 2h + 2 x 30

Row pieces beside the SRAMs are removed, which leaves the side strips to the
APB and loop band wires. The APB pins sit on the north edge over the side
strips, the inputs over the west one and the outputs over the east one,
because pins over the SRAMs sent every APB wire across both SRAMs on
TopMetal1.

The present RTL gives these sizes.

=====================  ===========  =====================  =====================
Level                  Cell area    Region                 Die
=====================  ===========  =====================  =====================
lane                   155,712 um2  894.72 x 597.24 um     904.32 x 604.80 um
top                    92,315 um2   575.04 x 604.80 um     4,313.28 x 680.40 um
=====================  ===========  =====================  =====================

The strip is 6.34 times as long as it is tall and covers 2.935 mm2.

Rows under the blocks and their halos are cut. At the top, the corridor is
blocked for placement except four rows under the lanes, which hold the stage 5
registers, the sample word buffers, repeaters and the scan port buffers. The
stage 5 registers of each lane (those that drive its phase, freeze and reset,
with the reset's bypass mux) are found from the lane's pins and fixed in the
top reserved row under that lane, starting below its ``phase`` pins. The
north strip holds the port buffers of the expected data, captured data and
fail flags, and the diodes at their lane pins. Over the lanes its rows start
one row (3.78 um) above the lane instead of a 10 um halo, from 150 um west of
each lane's north pins to the lane's east edge, so that the 144 cells at each
lane's 72 north pins get four rows, and no row reaches past the outer lanes
into the strip's corners. With two rows, lane 3's cells filled the strip over
its pins end to end and spilled into the die's north-east corner, the farthest
point from the supply taps (run 021). A hard blockage over the whole strip
holds while global placement runs and is lifted before the ports are buffered,
so that only port buffers and the cells they need end up there. The short row pieces left in the end channels are removed,
because the grid can't reach them, so ``scan_in`` and ``scan_out`` are placed
on the west and east edges at the corridor's height.

Pins are placed from the data flow. In the lane, the sample bits of each pin
lie on the south edge under that pin's eighth of the width, and its expected
data, captured data and fail flag on the north edge above it, in bit order
west to east. The controls from the top are on the south edge, ``scan_in`` on
the west edge and ``scan_out`` on the east edge. At the top, every
``sample_word``, ``expect_data``, ``capture_data`` and ``capture_fail`` bit is
placed directly below or above its lane pin. The strobe word, clocks, resets
and test pins are south of the top centre, and the APB port and the two valids
north of it. Signal pins are on Metal2 (south and north) and Metal3 (west and
east).

Power grid
~~~~~~~~~~

========  ==================================  ====================================
Level     Grid                                Pins
========  ==================================  ====================================
lane      Metal1 rails, Metal5 straps (2.2    TopMetal1 straps
          um every 30.24 um), TopMetal1
          straps (2.2 um every 40 um). Over
          the SRAMs, Metal5 straps every
          15.12 um cross their Metal4 pins.
top       Metal1 rails and TopMetal1 straps   TopMetal2 straps
          in the top's own areas, TopMetal2
          straps (4 um, about 40 um apart)
          over everything, joined to the
          lanes' TopMetal1 pins. Metal5
          straps cross the SRAMs' pins.
========  ==================================  ====================================

The lane's Metal5 straps lie between the rails, because a strap over a rail of
the other net blocks that rail's via stack. The top's TopMetal1 and TopMetal2
pitches are spread so that a strap pair falls in each end channel, in the
corridor and in the north strip. The grid stage also writes
``build/scu/power_sources.toml``, which gives each rail five TopMetal2 taps,
one over each lane and one over the top centre. A sign-off configuration can
include it for the drop analysis.

Placement
~~~~~~~~~

Placement reads the func SDC, places globally (timing driven, and routability
driven in the lane), buffers the ports, repairs slew, capacitance and fanout
at the slow corner, spreads the tie cells and legalizes. The new cells are
joined to the supplies, and timing is reported at the slow corner for setup and
at the fast corner for hold, with ideal clocks. The SDC's 5% derates and
0.25 ns setup uncertainty apply. At the top, routability-driven placement
diverged (GPL-0305) on the sparse strip and is left out.

The top's logic is kept in the centre without a fence. The floorplan puts a
hard blockage over the whole north strip and lists it in the block property
``global_placement_blockages``, and placement lifts it once global placement is
done, so that the port buffers can use the strip. With the blockage over the
centre's part alone, the APB bridge's held address and write data moved into
the strip's new rows over lane 1 and global route overflowed there. A fence to the
centre's logic block and loop band served before run 017, but the placer
measures a fence by its bounding box and counted the lower SRAM twice, as a
macro and as rowless area: it saw the centre 69% full where its rows are 50%
full, stopped at 19% overflow with a fifth of the cell area over the SRAM, and
legalization piled those cells into the logic block's top rows at 90 to 110%,
where detailed routing left thousands of Metal2 shorts. Without the fence the
placer treats the SRAMs as it treats the lanes, and at a density of 0.60 the
centre's rows come out between 40 and 80%.

``PLACE_PERTURB`` adds options to global placement, such as
``-init_density_penalty 0.0001`` in place of 0.00008, for a rebuild that shows
how much a layout depends on its placement.

Every die pin gets its port buffer, including the 800 that face a lane pin:
at the top a lane's pins are logic, and sign-off wants a buffer or pad between
each port and the logic it meets. Repair at stitching and global routing puts
repeaters on every wire longer than 1,000 um.

Views of the lane
~~~~~~~~~~~~~~~~~

The lane's Liberty is written from ``place.odb`` once for each corner, slow,
typical and fast, in a session that loads only that corner, so that the fast
view does not take the slow clock-to-output. The SDC is read without its
driving cell for these views, because the top's own drivers replace it. The
abstract LEF is written from the slow session.

Constraints
-----------

The constraints are in ``constraints/lane`` and ``constraints/scu``, one file a
mode (``func.sdc``, ``shift.sdc``, ``capture.sdc``), each of which sets the
mode and reads the level's ``common.sdc``. They name ports and leaf pins only,
because sign-off reads the layout flat.

=========  =============  ===========  =========================================
Mode       ``test_mode``  ``scan_en``  Other case analysis (top)
=========  =============  ===========  =========================================
func       0              0            internal scan enable 0, clock switch's
                                       core gate enable 0
shift      1              1            internal scan enable 1, clock switch's
                                       APB gate enable 0 and core gate enable 1
capture    1              0            internal scan enable 0, clock switch's
                                       APB gate enable 0 and core gate enable 1
=========  =============  ===========  =========================================

The clock switch has settled before shift or capture starts, because
``pclk`` runs for 8 cycles after every change of ``test_mode``. Its core gate
enable is therefore held high in both test modes. Left free, that enable, which
comes from a register on the free ``clk``, is timed for hold against the late
top branch at the gate (-1.04 ns at slow in run 012), on a path that never
switches in those modes. The scan shift simulation asserts that the enable
stays high and the APB gate enable low from the moment test mode is entered.

``clk`` is 7.5 ns in every mode and ``pclk`` 20 ns. ``pclk`` is defined in the
test modes too, because it still clocks the clock switch's APB half and the
``presetn`` synchronizer. Port budgets count from the mean clock arrival at the
port registers (``at_mean_arrival clk``), with minimum delays of 0. Every port
has a delay in every mode, because an untimed port in shift would leave its
registers unchecked.

A lane's ``scan_out`` is driven by a lockup latch that opens on the falling
edge, so its data leaves the lane in the second half of the cycle. The lane
keeps 5.0 ns of the cycle for it (2.5 ns outside), and the next segment's
``scan_in`` gets the remaining 2.2 ns to its first flop (5.3 ns outside),
which leaves 0.3 ns for the wire between the two segments.

=====================================  ==================  ==================
Ports                                  Top                 Lane
=====================================  ==================  ==================
sample and strobe words                2.7 ns              3.0 ns
expected data and valid                3.4 ns              3.7 ns
captured data, fail flags, valid       3.75 ns             4.05 ns
ports between the top and a lane       \-                  3.0 ns each way
APB (func, against ``pclk``)           9.0 ns each way     \-
APB (shift and capture, against        2.0 ns each way     \-
``clk``)
``scan_in``, ``scan_out``              2.0 ns              5.3 ns in, 2.5 ns out
=====================================  ==================  ==================

``rst_n``, ``presetn``, ``scan_clk`` and ``scan_en`` are asynchronous at the
top. Each has ``set_max_delay 7.5 -ignore_clock_latency`` with
``set_false_path -hold`` from the port, and the crossings between ``pclk`` and
``clk`` have the same pair between the two clocks. There are no clock groups
and no full false paths. Every clock path at both levels is held to a slew of
0.5 ns, which *Back end*, section Clock slew limit, derives.

Sign-off's crossing check takes the schemes from the top's configuration. In
func, the bridge's request, acknowledge, busy and ready flags and the clock
switch's APB enable each cross through a two-flop synchronizer, and the held
request and the held answer are qualified by the synchronized request and
acknowledge. The resets are released through their synchronizers in func. In
shift and capture the bypass muxes take every internal reset straight from its
pin, which is listed on its own for the test modes, because you hold both
resets inactive through shift and capture. ``scan_en`` is held by case
analysis in every mode, so it never shows as a crossing.

Checks
------

``scripts/check_constraints.tcl`` reads a mode's SDC on a checkpoint and fails
on a name that matches nothing, on a port that is not a clock, not held by case
analysis and not bounded by ``set_max_delay`` but has no delay, and on any item
of the timer's ``check_setup``. Scan pins that are not stitched yet are
counted and reported as open.

``scripts/check_floorplan.tcl`` holds a floorplan or placed database to the
specification's floorplan.

==============  =================================================================
Item            Target
==============  =================================================================
macros          placed, on the manufacturing grid, inside the core, no overlap
orientation     both trace SRAMs R0 in the lane, lanes R0, even loop trace MX
                and odd loop trace R0 at the top
halo            no row and no cell within 10 um of a block, nor within 3.78 um
                of a lane's north edge at the top
utilization     lane 54%, top centre 50% over its logic block and loop band,
                within 1.5 points at the floorplan; at most 70% after placement
channels        at most 25 um (top)
aspect          strip 5.5 to 6.5 to 1 (top)
die area        at most 3.0 mm2 (top)
empty bands     the corridor and north strip no taller than planned, so no band
                of the die is without cells, blocks or a routing purpose (top)
pin sides       every port on its planned edge
pin order       each pin's sample bits over its own column in bit order and the
                north ports over the side region in order (lane), each die pin
                within 1 um of its lane pin (top)
layers          signals up to Metal5 (lane) or TopMetal1 (top), supply pins on
                TopMetal1 (lane) or TopMetal2 (top)
supplies        every supply pin of every instance on VDD or VSS
chains          8 chains a level, each starting at a ``scan_in`` bit
==============  =================================================================

Until the chains are stitched the chain item is reported as open, not passed.
``make ci-selftest`` runs both checks on the bad inputs in ``tests/cases`` (a
lane with a turned SRAM, an SRAM off the grid and a row in a halo, and a lane
SDC with misspelled ports and an output without a delay) and fails unless each
fault is reported.

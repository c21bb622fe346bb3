# Keatite-SCU

Keatite-SCU is the capture and strobe-search unit of a 32-pin tester channel
ASIC, in IHP SG13G2 at 133 MHz. Every 7.5 ns cycle it takes a 16-sample word
for each of 32 data pins and for the strobe, picks four bits per pin at the
recovered strobe phase plus that pin's deskew offset, compares them with the
expected data and sends 128 captured bits and 32 fail flags with one valid,
with no stall (17.07 Gb/s). The top level (`keatite_scu`) holds the strobe
window search, the phase tracking loop, the APB3 port, the scan clock
controller and the loop trace; the lane partition (`scu_lane`, eight pins) is
hardened once and placed four times.

![The whole top, routed, run 026](runs/pictures/top-routed.png)

The picture shows the routed strip of 4,313 x 680 um: the corridor along the
south edge, the four lanes with their trace SRAMs along their north edges, the
top centre with its logic under the stacked loop trace SRAMs, and the north
strip. The routed lane alone is in `runs/pictures/lane-routed.png`.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and `doc/integration.rst` tells an integrator how to
hook the block up.

## Targets and results

The latest release is 1.2.2 (runs 035 and 036), a metal-only fix on the top
of release 1.2.1 that keeps the APB bridge's answer through the core reset.
Its lane is release 1.2.1's. The fixed top passes its whole sign-off and
`--release` (`scu_answer`, SIGNOFF PASS) and every own check, in the working
build and in a clean clone of commit d04c809, whose layouts are identical. It meets setup by +0.094 ns and
hold by +0.085 ns in func and +0.055 ns in the test modes, and the lane meets
setup by +0.016 ns and hold by +0.051 ns. Release 1.2.1 (runs 032 and 033)
and releases 1.0.1, 1.1 and 1.2 under it pass their whole sign-off and
`--release` from two clean clones with identical layouts. Each release's
section below gives its own figures. The table here gives the base layouts
of release 1.0.1.

Both levels pass their whole sign-off on the layouts of release 1.0.1: the lane
of run 023 and the top of run 026, each `SIGNOFF PASS`, and every own check
passes on them. The figures come from the flow at commit 02d43ce and the runs
named in each row, which are recorded in `runs/`. Two builds of that commit in
clean clones gave the same layouts (see Release 1.0.1 below). Figures marked
"flow" come from the flow's own reports, not from sign-off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 17.0 Gb/s | 17.067 Gb/s | bench `workload`, runs 023 and 026 |
| Phase update to sample select | at most 8 cycles | 7 cycles | bench `track`, run 026 |
| Bench runs | all pass | every bench run passes on the RTL at both levels; 24 of 24 on the netlists of each level | runs 023 and 026 |
| Coverage | 90% lines and branches | 100% of lines and branches at both levels | runs 023 and 026 |
| Mutants | 26 of 30, 14 of 20 control | lane 29 of 30 and 20 of 20, top 27 of 30 and 20 of 20; the survivors are proved unobservable (SymbiYosys, `make mutant-proofs`) | runs 023 and 026 |
| Lane setup at slow, with OCV | met | +0.0126 ns (capture SRAM read into `trace_read_data`) | sign-off, run 023 |
| Lane hold at slow and fast, func and shift | met | +0.164 ns slow, +0.051 ns fast, in func, shift and capture | sign-off, run 023 |
| Top setup at slow, with OCV | met | +0.091 ns (loop trace SRAM read into `answer_data`), in func, shift and capture | sign-off, run 026 |
| Top hold at slow and fast, func and shift | met | func +0.292 ns slow, +0.086 ns fast; shift and capture +0.271 ns slow, +0.054 ns fast | sign-off, run 026 |
| Flat setup and hold across the levels | met | setup +0.013 ns at slow, hold +0.054 ns at fast | own check, run 026 |
| Timing with the fill extracted | met | no endpoint fails; top setup +0.091 to +0.080 ns with the fill as grounded metal (an upper estimate) | own check, run 026 |
| Lane port register skew | at most 0.5 ns | 0.117 ns at slow | sign-off, run 023 |
| Top port register skew | at most 0.5 ns | 0.077 ns on `clk`, 0.037 ns on `pclk`, in func at slow | sign-off, run 026 |
| Branch skew, each shift branch | at most 0.8 ns, slow and fast | top 0.610 ns slow, 0.298 ns fast; lanes 0.675 to 0.683 ns slow (lane 3 widest), 0.293 to 0.296 ns fast (SRAM clock pins included) | own check, run 026 |
| Branch spacing | edges at least 4 ns apart, windows apart | closest edges 6.722 ns apart at slow, 7.110 ns at fast, windows apart | own check, run 026 |
| Clock-path slew | at most 0.5 ns, every mode and corner | worst 0.305 ns at slow, 0.103 ns at fast, every clock pin of both clocks in func, shift and capture | own check, run 026 |
| Static drop, lane, functional workload | at most 0.5% | 0.167% on VDD, 0.105% on VSS | sign-off, run 023 |
| Static drop, top, functional workload | at most 1.1% | 0.687% on VDD, 0.654% on VSS | sign-off, run 026 |
| Static drop in sum at 1.25 times the workload | at most 2% | 1.068% (lane 0.209%, top 0.859%) | own check, run 026 |
| Shift-mode drop at 1.25 times | at most 2% | 0.235% (lane 0.057%, top 0.178%) | own check, run 026 |
| Hold buffer area | under 8% of cell area | lane 3.28%, top 2.66% | own check, run 026 |
| Scan shift through every chain | all chains pass | all 8 unit chains (897 or 898 flops each) flush, capture exactly two pulses per branch in order, unload and reload intact | own check, run 026 |
| DRC with density, LVS, antenna, equivalence | clean | clean at both levels, on the filled streams that are handed off | sign-off, runs 023 and 026 |
| Lane utilization at start | 54% | 53.1% (69.2% in the final layout) | floorplan check, run 026 |
| Top centre utilization at start | 50% over logic block and loop band | 50.0% (56.0% in the final layout) | floorplan check, run 026 |
| Channels | at most 25 um | 20.16 um | floorplan check, run 026 |
| Strip aspect | 5.5 to 6.5 | 6.34 to 1 | floorplan check, run 026 |
| Die area | at most 3.0 mm2 | 2.935 mm2 (4,313.28 x 680.40 um) | sign-off, run 026 |
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS, 29 checks (28 and the record) | runs 023 and 026 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 32 checks (31 and the record) | run 026 |

Cell counts, against the specification's estimates. The estimates assumed a
deskew window of 32 samples a pin. `DESKEW_WINDOW` is 48, the end of its
accepted range of 24 to 48 and the value nearest the estimate, and the first
synthesis (run 001) still came in far below it, so the planned size was
corrected to the synthesized count and the outline follows the count. Counts
are standard cells without the SRAMs.

| Level | Estimate | Corrected plan | Synthesis | Final | Limit (sign-off) | Run |
|---|---|---|---|---|---|---|
| Lane | about 16,000 | about 7,000 | 7,057 | 10,132 | 32,000 planned | 023 |
| Top's own | about 14,000 | about 3,600 | 4,724 | 8,855 | 28,000 planned | 026 |
| Unit, placed | about 78,000 with 10 SRAMs | about 31,700 with 10 SRAMs | 32,952 | 49,383 with 10 SRAMs | \- | 023 and 026 |

The final counts include the scan stitching, clock trees, port and repair
buffers, hold cells and diodes, which the estimate does not.

## What is closed and what is open

Closed: the specification, the interface and the review tables (R-1 to R-20,
FR-1 to FR-4, each with the run that covers it, and FR-4 stated as not covered); the reference model and the
self-checking testbench; coverage; mutants, with a proof for each survivor;
constraints for func, shift and capture at both levels; the outline at the
specification's utilizations (a lane of 904 x 605 um with its SRAMs along its
north edge, and a strip of 2.935 mm2 at 6.34 to 1); both levels' whole
sign-off on the filled streams with the kit's density rules (lane run 023,
top run 026); every own check on their layouts (flat timing, branch windows,
clock slew, hold buffers, scan shift, shift-mode drop, final floorplan,
four-state, timing with the fill extracted), all run by `make signoff`; a top
that rebuilds to the same layout from its commit at a fixed thread count; and
hand-off timing that equals sign-off's.

Release 1.1 (the fail mask ECO on these layouts, runs 028 and 029): both ECO
configurations pass whole and at a release (`lane_eco` and `scu_eco`, SIGNOFF
PASS), every own
check passes on the ECO layouts, the review of the change is entered as EC-1
to EC-10, and the fail mask is verified at the unit's ports and, by a
lane-level bench, at the lane bus (see Release 1.1 below).

Release 1.2 (spare cells in the layouts of release 1.1, runs 030 and 031):
both spare configurations pass whole and at a release (`lane_spares` and
`scu_spares`, SIGNOFF PASS), no released cell moved, Via3 and every layer
above are unchanged at both levels, fill included, every own check and the
spare check pass on the spare layouts, and the plan's review is entered as
SP-1 to SP-9 (see Release 1.2 below).

Release 1.2.1 (the metal-only fix on the spare layouts, runs 032 and 033):
both fix configurations pass whole and at a release (`lane_metal` and
`scu_metal`, SIGNOFF PASS), with no cell added, removed, resized or moved,
the base layers and TopVia1 up unchanged, every own check passing, and the
plan's review entered as MO-1 to MO-13 (see Release 1.2.1 below).

Release 1.2.2 (the bridge answer fix on the top of release 1.2.1, runs 035
and 036):
the fixed top passes whole and at a release (`scu_answer`, SIGNOFF PASS),
with no cell added, removed, resized or moved, the base layers and TopVia1
up unchanged and every own check passing. A read that `rst_n` cuts ends with
PSLVERR and 0, or without error and the core's answer, at every point of the
bench's sweep (see Release 1.2.2 below).

The test-mode reset waivers rest on a rule, not on a design change: the
specification (Resets) requires both resets high from the rise of
`test_mode` until it has fallen, and every configuration's waiver gives that
as its reason. The scan clock controller's reset is the `rst_n` pin in test
mode and opens every branch gate, so a release in test mode would not be
timed against the branch pulses. A design change would have kept the gates
closed in that reset and timed the release, in every mode's constraints.

Open: nothing in `signoff/pending`. The open items of each release are
listed in its section.

Margins that remain thin in the latest layouts, each at its cause (release
1.2.1's lane of run 032, whose layouts run 033 rebuilt byte for byte, and
release 1.2.2's top of run 035):

- Lane setup, +0.016 ns (as in releases 1.1 and 1.2; +0.0126 ns in release
  1.0.1's run 023): the capture SRAM's read into `trace_read_data[25]`. The
  SRAM's clock-to-output at slow takes most of the cycle, and its clock
  already joins the tree three levels above its registers. The lane keeps
  the placement and routing of run 015 under its ECO, spares and fix. The
  fix's wiring took `trace_read_data[23]` from +0.077 to +0.073 ns.
- Top setup, +0.094 ns (release 1.2.1: +0.095 ns, release 1.2: +0.087 ns):
  the loop trace SRAM's read into `answer_data`. The SRAM's clock hangs two
  levels above the nearest register leaf, and clocking it earlier widens the
  top branch past its 0.8 ns window (0.837 ns in run 018). Release 1.2.1's
  fix took a load off the old read net of `answer_data[3]`.
- Top hold in the test modes, +0.055 ns at fast (as in release 1.2.1;
  release 1.2: +0.053 ns):
  `prdata[5]_reg` into `scan_lockup_7` in shift. The test-mode repair
  works to 0.1 ns, and at 0.2 ns it took 7.37% of the top's area in hold
  cells (run 025).
- Flat setup, +0.016 ns, on the same capture SRAM path in every lane.
- The fix's own slip paths keep more: `evt_slip` +0.653 ns and
  `slip_direction[0]` +0.949 ns at slow on the hand-off views (release 1.2:
  +1.627 and +3.137 ns).

Known weaknesses, listed and left as they are:

- Sign-off times the top against the lane's Liberty views, with port budgets
  counted from the top's own mean clock arrival. Timed flat, the mean includes
  the lanes' port registers and lies later, so the top's test-mode repair
  works to a 0.5 ns setup margin to leave room for that (`flow/backend_scu.tcl`).
- The flat check gives the paths from `rst_n` into a lane in the test modes
  15 ns, the sum of the two levels' 7.5 ns bounds, since the top's bound alone
  would leave a lane's reset tree no time at all.
- The north strip's cells at each lane's 72 north pins fill its four rows there
  to about 97% over 80 um; none reaches the strip's corners (runs 022 and 026).
- The lane's synthesis is not renumbered: it gave one netlist in 12 runs, where
  the top's gave three in 20 (run 022).
- `make` shows only the last 12 lines of each check's log, so the branch
  windows check's line for lane 3, its first branch, is in
  `build/checks/branches/CORNER.log` but not on the console.
- The scan shift simulation lowers `scan_en` only after the last shift, so the
  late fall of `scan_en` (R-17) is covered only by the bench run `scan`.
- The fill's effect on timing is an upper estimate, with the fill extracted as
  grounded metal (`make fill-timing`).
- The top needed a functional ECO too, because its APB decode ended the lane
  registers at word 6 (EC-1). Its frozen items are therefore the ports,
  outline, placement, clock tree and the two supply layers, not the netlist
  or Metal1 to Metal5.
- The lane bus edges of the fail mask are held only by the lane's extra
  bench, which sign-off leaves out at a release. The main bench passes a lane
  whose mask loads one edge late.
- The ECO's hold repair reads new nets without parasitics, which reads hold
  short. Sign-off, on extracted parasitics, gives the lane +0.050 ns at fast.
- Sign-off's mutant draw of the patched lane catches 29 of 30. A draw with
  seed 2 caught 25 of 30 before release 1.2; stronger runs now catch all 30,
  one of them only in the lane bench, which does not count at a release.
  Draws with seeds 4 and 5 at both levels all pass both bars. Release
  1.2.1's bench and proofs cover the reset mux select stuck at 0 (seed 4) by
  the run `scan`, and of the ten top survivor kinds of seeds 4 and 5 four
  by runs, three by proofs and three by written reasons only
  (`doc/verification.rst`, Release 1.2.1).
- The spare tie nets use Metal1 to Metal3, so Via2 and Metal3 gained wiring;
  Via3 and every layer above are held. The lane's distance figure is 160 um,
  set by its south-west corner, where the nearest reachable site for a
  flip-flop is 158.7 um from the corner's port buffer; every other kind is
  within 150 um.
- The first fix that uses spares is release 1.2.1 (run 032): a spare
  flip-flop joined a clock leaf, the core reset and chain 7 at the top. No
  fix has yet used an APB-side spare flip-flop; the plan for one rests on the
  review (SP-1, SP-2, SP-4).
- The spare layouts take release 1.1's near-critical nets for their fill,
  which is right while no released net changes; the layer comparison shows
  the fill from Via3 up unchanged.
- The RTL was changed after the freeze once, in the loop filter and the phase
  fanout, for the -5.011 ns setup path of run 012 (commit d9304ab, run 014).
- The bench run `scan` asserts `rst_n` in test mode, which the
  specification forbids (Resets). It stays, because it is the run that sees
  the reset bypass muxes take the pin, and it catches the mux select stuck
  at 0.
- `ID` reads the same in releases 1.2.1 and 1.2.2 (revision 1), so software
  cannot tell whether a read cut by the core reset can return 0 without an
  error.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs, at both levels and for the release, the ECO's patched design and
release 1.2.1's design, and at the top for release 1.2.2's design,
`signoff run --only lock,design,bench,coverage,mutants`,
the lane flow through placement with its constraints held in every mode, the
early constraint check of both levels (`signoff run --early`), the floorplan
check, the four-state reset check, and each own check on its bad input. It
also runs the mutant proofs of the four designs and their failing cases, finds the
lane's ECO patch against the released synthesis and shows its proof failing on
too few simulation vectors (`make eco-netlist-selftest`), shows the antenna
check failing on a gate with a long wire (`make antenna-strict-selftest`),
and shows its own step count failing on a list with a failing step. It prints `ci: N passed, M failed,
of K steps` and fails unless every listed step passed. It took about 27
minutes in a clean clone of 5e4cba7 on 15 cores, beside a clean-clone build
and the own checks of release 1.2.2 (19 of 19 steps passed).

`make signoff` builds both levels from a clean checkout to GDS (synthesis,
floorplan, grid, placement, scan stitching, clock tree, routing, ECO, GDS,
metal and active fill, views), runs `signoff run` whole on the lane and then on
the top, each on its filled GDS with the kit's density rules, and then the
project's own checks (`make own-checks`): flat timing across the levels,
branch windows, clock slew, hold buffer area, the scan shift simulation, the
shift-mode IR drop, the floorplan check of the final layouts, the four-state
check of the final netlists and the timing of both levels with their fill
extracted. It then collects the hand-off results and writes the SHA-256 of
both GDS files, held to the files that sign-off read, to `build/views/gds.sha256`
(`make gds-checksums`).
It then applies the fail mask ECO to both released layouts and signs off
`signoff/lane_eco.toml` and `signoff/scu_eco.toml` whole, with every own check
on the ECO layouts (`make eco-signoff`), and last puts the spare cells into
the ECO layouts and signs off `signoff/lane_spares.toml` and
`signoff/scu_spares.toml` whole, with every own check, the spare check and
the layer comparison on the spare layouts (`make spares-signoff`). Last it
makes the metal-only fix of release 1.2.1 on the spare layouts and signs off
`signoff/lane_metal.toml` and `signoff/scu_metal.toml` whole, with every own
check (`make metal-signoff`), and then the bridge answer fix of release 1.2.2
on that top, with `signoff/scu_answer.toml` whole and every own check
(`make answer-signoff`). It needs no variable set by hand. Up to the
spares, at 6 threads, it took 2 h 25 min in a clean clone (8,718 s and
8,725 s, two such runs side by side, run 031), and with the fix 2 h 45 min
(9,922 s and 9,945 s, run 033), of which release 1.0.1 alone took 58
minutes in run 027. The layouts alone, up to the views of release 1.2.2's
top, took about 1 h 48 min in a clean clone (run 036). `make views` writes the hand-off views (LEF, Liberty, netlist, SPEF,
SDC, chain definitions, timing by mode and pin tables) under `build/`, beside
the filled GDS that the back end wrote for sign-off. `doc/flow.rst` and `doc/backend.rst` describe the stages and their
settings.

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every level), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, SymbiYosys with Yices, GNU make and Python 3, the
OpenROAD-flow-scripts platform under `$FLOW_HOME` (whose standard-cell Liberty
sign-off reads), and the IHP SG13G2 kit under
`$PDK_ROOT/ihp-sg13g2`. Only a `SIGNOFF PASS` from `signoff` counts as signed
off.

## RTL freeze

The RTL is frozen at commit f632e49. A later RTL change needs a reason from a
report, a review or a failing test, written in its commit message. One such
change followed: the loop filter registers its scaled terms in stage 3 and each
launch copy steps its own integer phase (commits d9304ab and ff1dedd), for the
-5.011 ns setup path of run 012, with the latency kept at 7 cycles.

## Release 1.2.2

Release 1.2.2 changes the top of release 1.2.1 by wiring alone. The APB
bridge's `answer_data` has no reset, and its clock gate opens only when the
core answers, so a read that `rst_n` cuts ends with PSLVERR and 0, or without
error and the core's answer, never OKAY with a cleared answer. The interface
guide gives the rule (Where requests meet). The RTL, bench and proof changes
are patches in `eco/answer/`, applied after release 1.2.1's, and `make`
still rebuilds releases 1.0.1 to 1.2.1 as they were (`eco/README.md`). The
lane is release 1.2.1's, unchanged. The metal stage of release 1.2.1 runs
again on the top of release 1.2.1 (`flow/answer.mk`), and `doc/backend.rst`
(Bridge answer fix) describes the patch. Every stage of the earlier releases
is still part of the build, since each release's layout is made from the one
before it, so no script or patch of an earlier fix is left outside the build.

| Check on the release 1.2.2 top | Result | Run |
|---|---|---|
| Bench sweep of `rst_n` across a read of `NOMINAL_PHASE` and of a lane's `DESKEW_THRESHOLD`, every 2 ns | release 1.2.1's RTL fails `reset_core` (reads OKAY with 0 from 50 ns into the read); release 1.2.2's passes all 122 points, 60 with PSLVERR and 62 with the written value | 035 |
| Patch on the spares | 33 changed inputs: the 32 `answer_data` resets tied high to the `tiehi` cells of groups 15 to 20 (at most 7 loads each), the answer gate's enable through `spare_g16_inv_0`; 7 spares used, 17 in all at the top | 035 |
| Sign-off | `scu_answer` SIGNOFF PASS (32 checks with `--record`, 33 at `--release`), on release 1.2.1's lane views and stream | 035 |
| `frozen` and goals | no cell added, removed, resized or moved; pins, outline, placement, base layers, clock tree and TopVia1 to TopMetal2 as in release 1.2.1; 18 nets rerouted (goal at most 18) | 035 |
| Top setup and hold | +0.094 ns (release 1.2.1: +0.095), func hold +0.085 ns, test-mode hold +0.055 ns at fast | sign-off, run 035 |
| Layers changed against release 1.2.1, fill included | 14: Metal1 to Metal5, Via1 to Via4 and the fill of Metal1 to Metal5 | layer comparison, run 035 |
| Bench, coverage, mutants, gate level | every run passes; 100% of lines and branches; 28 of 30 and 20 of 20, the survivors proved (17 proofs pass); 24 of 24 runs on the netlists | 035 |
| Own checks | all pass: flat timing (+0.016, +0.051 ns), branch windows (edges 6.717 ns apart), clock slew (worst 0.346 ns), hold buffers (top 2.58%), scan shift, shift-mode drop (0.233%), final floorplan, four-state, fill timing, the spare check (17 used) and the layer comparison | 035 |

The filled stream of the top, equal to the file that its sign-off read
(run 035), beside release 1.2.1's lane:

    b30bdb4db7772c02a43ecb3537232dc6e6cc9d6cd0f74817cdedc7f7264aca2d  build/metal/lane/views/scu_lane.gds
    2f10c805550e257ae4ac8273da3544cdf36d335ef7267f1ce402c4b31bcd51f0  build/answer/scu/views/keatite_scu.gds

Release 1.2.2 is the commit tagged `release-1.2.2`, the one that completes
this section. Its layouts come from commit d04c809, and the commits after it
change documents, run records and `runs/signoff.csv` alone (run 036).

| Check | Result |
|---|---|
| A clean clone of d04c809, lock beside it, 6 threads: `make answer-backend`, `signoff run signoff/lane_metal.toml`, `make answer-signoff` | built from an empty `build/` in about 1 h 48 min; `lane_metal` SIGNOFF PASS (31 checks); every own check and the hand-off pass; `scu_answer` passed 32 checks and failed `record`, since that commit lacked the top's row in `runs/signoff.csv` |
| Streams of that clone | byte-identical to the working build for all nine: releases 1.0.1, 1.1, 1.2 and 1.2.1 at both levels, and the top of release 1.2.2 |
| `signoff run signoff/scu_answer.toml` in the clone, after a pull of the record row | SIGNOFF PASS, 33 checks |
| `signoff run signoff/scu_answer.toml --release` in the clone | SIGNOFF PASS, 33 checks |

`make signoff` as a whole, which also signs off the eight configurations of
the earlier releases, has not run in a clean clone of this release.

Open for release 1.2.2:

- The clock leaf `clknet_5_19__leaf_clock_top_registers_net` is rerouted
  whole, since the first routing round left a marker beside it.
- Via3 to Metal5 are masks of the fix, because the copies of the core reset
  that lose the `answer_data` flops are rerouted whole.
- The sweep starts every read in one phase of `clk` against `pclk`, and it
  runs with the data pins quiet.

## After release 1.2.1

These changes came after the tag `release-1.2.1`. None of them touches a
layout, the RTL or a flow stage, so `make signoff` builds the same streams.
They add checks and tests, and run 034 records what they gave.

| Change | Result | Run |
|---|---|---|
| The floorplan check counts a spare flip-flop that a fix joined to a chain | the fixed top reads 8 chains, 847 of 847 scan flops stitched (1 spare flop among them), 25 spare flops in none; the flop without its scan input heads a ninth chain and fails (`make floorplan-chain-selftest`) | 034 |
| Selftest of the netlist step's proof on the spares (`make metal-netlist-selftest`) | from 8 simulation vectors the patch differs from the patched synthesis after 20 counterexamples, and the step fails (about 10 minutes) | 034 |
| Antenna check that credits only diodes over 0.16 um2 (`make antenna-strict`, `make metal-antenna-strict`) | no marker on either level's stream of releases 1.0.1, 1.1, 1.2 and 1.2.1; a gate with 100 um of Metal1 and no diode fails it (`make antenna-strict-selftest`, in CI) | 034 |
| Lane bench: trace freeze sequence, `TRACE_POINTER` read in every cycle around a freeze and a rearm | catches the lane trace's `frozen` loaded in odd cycles (10 of 118 reads differ); the lane's seed-6 draw catches 30 of 30 with the lane bench, 28 of 30 by the unit's bench alone | 034 |
| Top bench: an access that starts after `presetn` rises and ends with PSLVERR while the core is ready fails `reset_apb` | catches the bridge's `u_sync_busy` stage 1 stuck at 0; the top's seed-6 draw catches 27 of 30, sign-off's own draw 28 of 30 | 034 |
| Proofs `switch_enable_seen` (func only), `bridge_request_address`, `bridge_hold_gate` | the three other seed-6 top survivors are proved unobservable; all 17 proofs pass | 034 |

`make antenna-strict` is not part of `make signoff`. It derives a copy of
the kit's antenna deck at run time in which only a diode of more than
0.16 um2 protects a net, because the kit's deck relaxes every net that
touches diffusion, which passes a net that reaches a gate through a higher
metal alone.

## Release 1.2.1

Release 1.2.1 changes three things by wiring alone, on the spare layouts of
release 1.2: `FAIL_MASK` also leaves out a masked pin's slips, `SEARCH_STATUS`
[3] tells whether the last start abandoned a running search, and `ID` [11:8]
gives the revision (`ID` reads 0x4B530101). The interface guide specifies
each with a table of the cases where it meets other events. The RTL, bench
and proofs are patches in `eco/metal/`, applied after release 1.1's, and
`make` still rebuilds releases 1.0.1, 1.1 and 1.2 as they were. The plan is in
`doc/backend.rst` (Metal-only ECO) and its review in `doc/design_review.rst`
(MO-1 to MO-13). The stage (`flow/metal.tcl`, `flow/metal_route.tcl`,
`flow/metal_import.tcl`) maps each changed register input onto spares, proves
the patched netlist equal to the new synthesis before any edit, and routes
only the changed nets with every other wire held (run 032). The figures
below come from the stage of commit bd9b716 in the working build; commit
ccfe83b gathered its buffer edits into one procedure and gives the same
databases byte for byte.

| Spares (run 032) | Lane (each of the four) | Top |
|---|---|---|
| Used, by kind | 9 INV, 9 NOR2, 8 MUX2, 4 OAI21, 2 NAND2, 4 BUF8 (36) | 3 INV, 2 AOI21, 1 MUX2, 1 NAND2, 1 scan flip-flop, 2 BUF8 (10) |
| Left | 159 of 195 | 328 of 338 |
| What the buffers do | 1 for `evt_slip`'s setup, 3 at the loads of long new nets (antenna and slew) | 1 at the load of a long new net into `prdata[8]`, 1 for a released net that a spare input took past the fanout limit |

| Figure (sign-off `frozen` and goals, run 032) | Lane | Top |
|---|---|---|
| Cells added, removed, resized, moved | 0, 0, 0, 0 (goals 0) | 0, 0, 0, 0 (goals 0) |
| Nets rerouted | 93 (goal at most 93, the stage's count) | 33 (goal at most 33) |
| Frozen and unchanged | pins, pin order, outline, placement, base layers, clock tree, TopVia1 to TopMetal2 | pins, outline, placement, base layers, clock tree (the restart flag excepted as a new sink), TopVia1 to TopMetal2 |
| Layers changed, fill included (the mask count) | 14: Metal1 to Metal5, Via1 to Via4, and the fill of Metal1 to Metal5 | the same 14 (the top streams the fixed lane) |

A released net that gains a spare input is rerouted whole, because the router
cannot extend a held wire, and 15 of the lane's touched nets ran on Metal4 or
Metal5. Via3 to Metal5 therefore change with Metal1 to Via2; the base layers
and TopVia1 up are held (MO-8).

| Check on the release 1.2.1 layouts | Result | Run |
|---|---|---|
| Sign-off | `lane_metal` SIGNOFF PASS (30 checks), `scu_metal` SIGNOFF PASS (32 checks), the top on the fixed lane's views and stream | run 032 |
| Lane setup and hold, with OCV | +0.016 ns (the capture SRAM read, as in release 1.2), +0.051 ns at fast | sign-off, run 032 |
| Top setup and hold | +0.095 ns (release 1.2: +0.087), func hold +0.086 ns, test-mode hold +0.055 ns at fast | sign-off, run 032 |
| Slip paths of the fix | `evt_slip` +0.653 ns, `slip_direction[0]` +0.949 ns at slow (release 1.2: +1.627, +3.137) | hand-off views, run 032 |
| Equivalence | against the resynthesized patched RTL, both levels | sign-off, run 032 |
| Bench, coverage, mutants | every run passes; 100% of lines and branches; lane 29/30 and 20/20, top 28/30 and 20/20, with seed 6 lane 29/30, top 26/30 (the release's bench; see After release 1.2.1) | sign-off and `doc/verification.rst`, Release 1.2.1 |
| Own checks | all pass: flat timing (+0.016, +0.051 ns), branch windows (top 847 flops, edges 6.716 ns apart), clock slew (worst 0.341 ns), hold buffers (lane 3.26%, top 2.58%, counting only used spares), scan shift (unit chains of 902, and 901 for chain 2), shift-mode drop (0.233%), final floorplan, four-state, fill timing, the spare check (36 and 10 used) and the layer comparison (no held layer changed) | run 032 |

The filled streams of release 1.2.1, each equal to the file that its
sign-off read (runs 032 and 033):

    b30bdb4db7772c02a43ecb3537232dc6e6cc9d6cd0f74817cdedc7f7264aca2d  build/metal/lane/views/scu_lane.gds
    43e69b5cdaeb3bff0e8732199bf3ac8bdba1fd0612eb5f9028477ebfe3ffbb52  build/metal/scu/views/keatite_scu.gds

Release 1.2.1 is the commit tagged `release-1.2.1`, the one that completes
this section. Its fix layouts come from the stage of commit bd9b716 (ccfe83b
gives the same databases), on the spare layouts of release 1.2.

| Check | Result |
|---|---|
| `make signoff` in two clean clones, lock beside each, 6 threads | PASS: release 1.0.1 (lane 29 checks, top 32), release 1.1 (`lane_eco` 31, `scu_eco` 33), release 1.2 (`lane_spares` 31, `scu_spares` 33), release 1.2.1 (`lane_metal` 31, `scu_metal` 33), and every own check for all four |
| Releases 1.0.1, 1.1 and 1.2 rebuilt by those clones | byte-identical filled GDS to runs 027, 029 and 031 at both levels |
| Fix layouts of the two clones and the working build | byte-identical `metal.odb`, `final.def`, filled GDS, inventories and chain files at both levels |
| `signoff run signoff/lane_metal.toml --release` | SIGNOFF PASS, 31 checks |
| `signoff run signoff/scu_metal.toml --release` | SIGNOFF PASS, 33 checks |

Run 033 records these runs. The tools were those of release 1.0.1.

Open for release 1.2.1:

- Antennas are not mended by wiring alone. Jumpers on the global routes
  mended one of the lane's two Metal3 violations, and spare buffers near the
  loads of long new nets mend the rest (MO-7).
- Via3 to Metal5 are masks of the fix at the lane, since touched released
  nets are rerouted whole (MO-8).
- The lane's spare distance for the kinds the fix took grows past 160 um;
  the spare check reports those figures and judges only the kinds no fix
  took (MO-9).
- The restart flag's clock leaf is rerouted whole with its six sinks (MO-3).
- The lane's slip mask edges rest on the lane bench, which sign-off leaves
  out at a release, as the fail mask's do. At the release, four mutant
  survivors of the seed-6 draws rested on written reasons, and one (the lane
  trace's `frozen` loaded in odd cycles) was open. Tests added after the
  tag cover all five (see After release 1.2.1).
- The ECO netlist step's proof with spares has no selftest in the release;
  `make metal-netlist-selftest` came after the tag.

## Release 1.2

Release 1.2 adds spare cells to both levels of release 1.1, so that a later
fix can be made in the metal layers alone. A scripted stage per level
(`flow/spares.tcl`, `flow/spares_route.tcl`, `flow/spares_import.tcl`) puts
groups of tied spares into the free sites of the routed databases of release
1.1, with every released cell and wire held, and the release's extraction,
GDS, fill and view stages follow. `rtl/` is unchanged and `make` still
rebuilds releases 1.0.1 and 1.1 as they were. The plan, its reasons and the
way a later fix connects a spare are in `doc/backend.rst` (Spare cells), and
its review in `doc/design_review.rst` (SP-1 to SP-9).

| Plan figure | Lane | Top |
|---|---|---|
| Groups | 15 (60 in the unit, one set in each lane) | 26 |
| Cells a group | 13 spares (2 INV, 2 NAND2, 2 NOR2, AOI21, OAI21, MUX2, XOR2, BUF8, delay cell, scan flip-flop with reset) and 5 tie cells | the same |
| Cells in all | 270 (195 spares, 75 tie cells) | 468 (338 spares, 130 tie cells) |
| Area | 3,456 um2 | 5,990 um2 |
| Utilization | 69.5% placed, 70.7% with the spares (ceiling 70% and 71%) | top centre 56.1% placed, 57.0% with the spares |
| Largest distance from a cell to a spare of each kind | 158.7 um (flip-flop, south-west corner; limit 160 um) | 190.7 um (tie cell, corridor; limit 200 um) |

| Figure (sign-off `frozen`, run 030) | Lane | Top |
|---|---|---|
| Cells added | 270 (goal at most 270) | 468 (goal at most 468) |
| Cells removed, resized, moved | 0, 0, 0 (goals 0) | 0, 0, 0 (goals 0) |
| Nets rerouted | 75, the tie nets alone | 130, the tie nets alone |
| Frozen | pins, pin order, outline, placement, clock tree, Via3 to TopMetal2 | pins, outline, placement, clock tree, Via3 to TopMetal2 |

Every released wire is held while the tie nets are routed, so no released
shape moves, and Via3 and every layer above are unchanged, in the database
and, fill included, in the filled streams (the layer comparison). The stage
could not hold Via2 and Metal3: with Metal1 and Metal2 alone the router
still left 160 markers after 19 rounds, because released Metal2 takes 22 to
53% of the tracks over the spares' sites, while Metal1 to Metal3 routed
clean in 10 (run 030).

| Check on the spare layouts | Result | Run |
|---|---|---|
| Sign-off | `lane_spares` SIGNOFF PASS (30 checks), `scu_spares` SIGNOFF PASS (32 checks), the top on the spare lane's views and stream | run 030 |
| Lane setup and hold, with OCV | +0.016 ns, +0.050 ns at fast, as in release 1.1 | sign-off, run 030 |
| Top setup and hold | +0.087 ns, test-mode hold +0.053 ns at fast (release 1.1: +0.091 and +0.054 ns) | sign-off, run 030 |
| Spare check | passes at both levels: every spare placed where listed, `dont_touch`, inputs on its group's tie cells, outputs open, in no chain and on no clock net; lane 158.7 um, top 190.7 um | own check, run 030 |
| Layer comparison with release 1.1 | Via3 to TopMetal2 the same, fill included (14 layers and datatypes in the lane, 18 at the top) | own check, run 030 |
| Flat setup and hold | +0.016 ns at slow, +0.049 ns at fast | own check, run 030 |
| Branch windows | closest edges 6.720 ns apart at slow, 7.109 ns at fast | own check, run 030 |
| Clock slew | worst 0.339 ns | own check, run 030 |
| Hold buffers | lane 3.33%, top 2.84%; the check counts each group's spare delay cell | own check, run 030 |
| Scan shift | all 8 unit chains, as in release 1.1 | own check, run 030 |
| Shift-mode drop at 1.25 times | 0.232% | own check, run 030 |
| Timing with the fill extracted | no endpoint fails; top setup +0.087 to +0.076 ns (an upper estimate) | own check, run 030 |
| Final floorplan | passes; lane 69.5% placed (ceiling 70%) and 70.7% with the spares (ceiling 71%); top centre 56.1% and 57.0% | own check, run 030 |
| Four-state | passes, 222 cycles with every control output known | own check, run 030 |
| Static drop, functional workload | lane 0.167%, top 0.688% | sign-off, run 030 |

The filled streams of release 1.2, each equal to the file that its sign-off
read (run 030):

    4382cbbd72b480d8628102c0eece78135de23d99ad040fe6651d130d6e5471f8  build/spares/lane/views/scu_lane.gds
    2c2e261189341e183d816cfcae7af7465e48cb240d4fd221aa6fa4e43611c623  build/spares/scu/views/keatite_scu.gds

Release 1.2 is the commit tagged `release-1.2`, the one that completes this
section. Its spare layouts come from the spare stage of commit 8e821f7,
unchanged since, on the layouts of release 1.1.

| Check | Result |
|---|---|
| `make signoff` in two clean clones, lock beside each, 6 threads | PASS: release 1.0.1 (lane 29 checks, top 32), release 1.1 (`lane_eco` 31, `scu_eco` 33), release 1.2 (`lane_spares` 31, `scu_spares` 33), and every own check for all three |
| Releases 1.0.1 and 1.1 rebuilt by those clones | byte-identical filled GDS to runs 027 and 029 at both levels |
| Spare layouts of the two clones and the working build | byte-identical `final.def`, filled GDS and inventories at both levels |
| `signoff run signoff/lane_spares.toml --release` | SIGNOFF PASS, 31 checks |
| `signoff run signoff/scu_spares.toml --release` | SIGNOFF PASS, 33 checks |

Run 031 records these runs, with the commits that the clones moved through
while they ran. The tools were those of release 1.0.1.

## Release 1.1

Release 1.1 adds a per-pin fail mask to every lane (`FAIL_MASK`, lane word
0x007), so that a channel can compare with unused or known-bad pins left out.
It is a functional ECO on the layouts of release 1.0.1, made as the
specification's ECO rules ask: `rtl/`, `tb/` and the flow scripts of release
1.0.1 are unchanged, so `make` still rebuilds release 1.0.1, and every source
change is a patch in `eco/` (see `eco/README.md`). The ECO stage
(`flow/eco_functional.tcl`) starts from each level's released routed
database. Both levels need it, because the top's APB decode must also pass lane
word 0x007 to the lanes (review finding EC-1 in `doc/design_review.rst`).

| Figure (sign-off `frozen`, run 028) | Lane | Top |
|---|---|---|
| Cells added | 119 (goal at most 150) | 15 (goal at most 40) |
| Cells removed | 76 | 4 |
| Cells resized | 0 | 0 |
| Cells moved | 0 (goal 0) | 0 (goal 0) |
| Nets rerouted | 516 | 99 |
| Frozen | pins, pin order, outline, placement | pins, outline, placement, clock tree, TopMetal1, TopMetal2 |

The lane's 119 cells are the 8 mask flops, 101 gates of the patch, 9 fanout
buffers and one delay cell. The 76 removed cells are released logic that the
new fail flags and read data no longer use, listed as the frozen placement's
exceptions. The goals were set from estimates before the first ECO sign-off:
the lane's before any ECO stage had run, the top's after the review showed
that the top needs an ECO and a trial of the patch script on the top had
counted 15 new cells. The top keeps its ports, outline, placement, clock
tree and supply layers, but not its netlist or Metal1 to Metal5, which the
15 new cells and the 34 rerouted nets change. The eight mask flops are scan
flops, one in each lane chain, so every lane chain has 199 flops and the unit
chains 902 or 901.

| Check on the ECO layouts | Result | Run |
|---|---|---|
| Lane setup and hold, with OCV | +0.016 ns (capture SRAM read, as before), +0.050 ns at fast | sign-off, run 028 |
| Top setup and hold | +0.091 ns, func hold +0.086 ns and test-mode hold +0.054 ns at fast | sign-off, run 028 |
| Flat setup and hold | +0.016 ns at slow, +0.050 ns at fast | own check, run 028 |
| Branch windows | top 0.607 ns, lanes 0.676 to 0.684 ns at slow (lane 3 widest); closest edges 6.720 ns apart | own check, run 028 |
| Clock slew | worst 0.339 ns | own check, run 028 |
| Hold buffers | lane 3.27%, top 2.65% | own check, run 028 |
| Scan shift | all 8 unit chains (902 or 901 flops) | own check, run 028 |
| Timing with the fill extracted | no endpoint fails; top setup +0.091 to +0.079 ns (an upper estimate) | own check, run 028 |
| Final floorplan | passes; lane utilization 69.5% after placement and repair (ceiling 70%), top centre 56.1% | own check, run 028 |
| Four-state | passes, 222 cycles with every control output known | own check, run 028 |

| Static drop, functional workload | lane 0.167%, top 0.688%; together 1.069% at 1.25 times | sign-off and own check, run 028 |
| Shift-mode drop at 1.25 times | 0.232% | own check, run 028 |
| Sign-off | `lane_eco` SIGNOFF PASS (30 checks), `scu_eco` SIGNOFF PASS (32 checks) | run 028 |

The ECO layouts' filled streams, each equal to the file that its sign-off
read (run 028):

    f2eae6febe4493807c82334775e19781a99e22a643061f593c7b2a3a1b2d5cd1  build/eco/lane/views/scu_lane.gds
    8161fbafbcf9814d889588356c9f5b475e328d906c66d3b3c2171156f4d6b915  build/eco/scu/views/keatite_scu.gds

Release 1.1 is the commit tagged `release-1.1`, the one that completes this
section. Its layouts come from the ECO scripts of commit e53af58 on the
layouts of release 1.0.1.

| Check | Result |
|---|---|
| `make signoff` in two clean clones, lock beside each, 6 threads | PASS: release 1.0.1 at both levels (lane 29 checks, top 32), the ECO at both levels (`lane_eco` 31, `scu_eco` 33) and every own check before and after the ECO |
| Release 1.0.1 rebuilt by those clones | byte-identical `final.def` and filled GDS to run 027 at both levels |
| ECO layouts of the two clones and the working build | byte-identical `final.def` and filled GDS at both levels |
| `signoff run signoff/lane_eco.toml --release` | SIGNOFF PASS, 31 checks |
| `signoff run signoff/scu_eco.toml --release` | SIGNOFF PASS, 33 checks |

Run 029 records these runs. The tools were those of release 1.0.1.

The lane-level bench that holds the mask to its lane bus edges runs as the
lane's extra bench, which sign-off leaves out at a release, and the main
bench alone passes a lane whose mask loads one edge late. The lane's
utilization after the ECO is 69.5% against the floorplan check's ceiling of
70%.

## Release 1.0.1

Release 1.0.1 is the commit tagged `release-1.0.1`, the one that completes this
section. Its layouts are the lane of run 023 and the top of run 026, from the
flow at commit 02d43ce; later commits change only documents and run records.
It fixes the top's rebuild (run 021): the top now rebuilds to the same layout
from its commit, the north strip has room at every lane's north pins, the
handed-off GDS is the filled stream that sign-off judges with the density
rules, and the hand-off timing equals sign-off's.

| Check | Result |
|---|---|
| `make signoff` in two clean clones of 02d43ce, lock beside each, 6 threads | PASS at both levels (lane 29 checks, top 32) and every own check, in 3,504 s and 3,484 s |
| Layouts of the two clones and of run 026 | byte-identical `final.def` at both levels, and identical filled GDS |
| `signoff run signoff/lane.toml --release` | SIGNOFF PASS, 29 checks |
| `signoff run signoff/scu.toml --release` | SIGNOFF PASS, 32 checks |
| Top rebuilt with a perturbed global placement | every design check passes (setup +0.085 ns, hold +0.039 ns, drop 0.706%); `record` fails, since it is another layout |

The handed-off streams, each equal to the file that its sign-off read:

    bcb37746e34f8ad65143fe513a32e3fa75bc7777620c0169162114d901d32584  build/lane/views/scu_lane.gds
    97fa4907db6e8da289503295b9f171a3cb864398b0e453fee539ebc249b83d7e  build/scu/views/keatite_scu.gds

Run 027 records these runs, with their output in `runs/excerpts/027-*.txt`.
Runs 021 to 026 record the failed rebuild of release 1.0 and each fix. The
tools were the same as for release 1.0: signoff 1.6d, OpenROAD 26Q2, Yosys 0.69
with `read_slang`, KLayout 0.30.8, Verilator 5.046, Icarus Verilog 13.0,
SymbiYosys 0.68 and Python 3.11, with the IHP SG13G2 kit under `$PDK_ROOT` and
the OpenROAD-flow-scripts platform under `$FLOW_HOME`.

## Release 1.0

Release 1.0 is the commit tagged `release-1.0`, the one that completes this
section. Its layouts are the lane
of run 015 and the top of run 020 (flow at commit 17e9184), and later commits
change only documents, run records and the empty pending list.

| Check | Result |
|---|---|
| `signoff run signoff/lane.toml --release` | SIGNOFF PASS, 29 checks, on run 015's lane |
| `signoff run signoff/scu.toml --release` | SIGNOFF PASS, 32 checks, on run 020's top |
| Own checks (`make own-checks`) on both levels' sign-off outputs | all pass (run 020) |
| `make signoff` in a clean clone of cbb4db5, 6 threads | PASS at both levels and every own check, in 78 minutes; its own rebuild of the top differs slightly from run 020 and also passes |

A later `make signoff` in a clean clone of 26b5bd7 itself, at 6 threads with
the lock beside the clone, passed the lane but failed the top: its rebuild of
the top differed from run 020 and missed output setup by 2.13 ns
(`u_lane3/capture_data[29]`, routed 2.5 mm round lane 3), with the drop at
1.159% against 1.1 and flat setup at -1.961 ns. Release 1.0 therefore does not
rebuild to a signed-off top from its own commit. Run 021 records that rebuild,
its result lines and the causes.

The verdicts are in `runs/excerpts/020-release.txt`, the own checks in
`runs/excerpts/020-own-checks.txt` and the clean run in
`runs/excerpts/020-clean-make-signoff.txt`. The tools were signoff 1.6d, OpenROAD
26Q2, Yosys 0.69 with `read_slang`, KLayout 0.30.8, Verilator 5.046, Icarus
Verilog 13.0, SymbiYosys 0.68 and Python 3.11, with the IHP SG13G2 kit under
`$PDK_ROOT` and the OpenROAD-flow-scripts platform under `$FLOW_HOME`.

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

![The whole top, routed, run 020](runs/pictures/top-routed.png)

The picture shows the routed strip of 4,313 x 680 um: the corridor along the
south edge, the four lanes with their trace SRAMs along their north edges, the
top centre with its logic under the stacked loop trace SRAMs, and the north
strip. The routed lane alone is in `runs/pictures/lane-routed.png`.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and `doc/integration.rst` tells an integrator how to
hook the block up.

## Targets and results

Both levels pass their whole sign-off: the lane in run 015 and the top in run
020, each `SIGNOFF PASS`. The figures come from commit 17e9184 and the runs
named in each row, which are recorded in `runs/`. Figures marked "flow" come
from the flow's own reports, not from sign-off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 17.0 Gb/s | 17.067 Gb/s | bench `workload`, run 020 |
| Phase update to sample select | at most 8 cycles | 7 cycles | bench `track`, run 020 |
| Bench runs | all pass | 12 of 12 on the RTL at both levels; 24 of 24 on the netlists of each level | runs 015 and 020 |
| Coverage | 90% lines and branches | 100% of lines and branches | run 020 |
| Mutants | 26 of 30, 14 of 20 control | lane 28 of 30 and 20 of 20, top 27 of 30 and 20 of 20; the 5 survivors are proved unobservable (SymbiYosys, `make mutant-proofs`) | runs 015 and 020 |
| Lane setup at slow, with OCV | met | +0.015 ns (capture SRAM read) | sign-off, run 015 |
| Lane hold at slow and fast, func and shift | met | +0.162 ns slow, +0.052 ns fast, in func, shift and capture | sign-off, run 015 |
| Top setup at slow, with OCV | met | +0.057 ns (loop trace SRAM read into `answer_data`), in func, shift and capture | sign-off, run 020 |
| Top hold at slow and fast, func and shift | met | func +0.226 ns slow, +0.043 ns fast; shift and capture +0.050 ns slow, +0.007 ns fast | sign-off, run 020 |
| Flat setup and hold across the levels | met | setup +0.015 ns at slow, hold +0.038 ns at fast, in func, shift and capture | own check, run 020 |
| Lane port register skew | at most 0.5 ns | 0.117 ns at slow | sign-off, run 015 |
| Top port register skew | at most 0.5 ns | 0.081 ns in func, 0.077 ns in shift and capture, at slow | sign-off, run 020 |
| Branch skew, each shift branch | at most 0.8 ns, slow and fast | top 0.736 ns slow, 0.316 ns fast; lanes 0.682 to 0.689 ns slow, 0.296 to 0.300 ns fast (SRAM clock pins included) | own check, run 020 |
| Branch spacing | edges at least 4 ns apart, windows apart | closest edges 6.747 ns apart at slow, 7.175 ns at fast, windows apart | own check, run 020 |
| Clock-path slew | at most 0.5 ns, every mode and corner | worst 0.361 ns at slow, 0.122 ns at fast, every clock pin of both clocks in func, shift and capture | own check, run 020 |
| Static drop, lane, functional workload | at most 0.5% | 0.167% on VDD, 0.105% on VSS | sign-off, run 015 |
| Static drop, top, functional workload | at most 1.1% | 0.759% on VDD, 0.690% on VSS | sign-off, run 020 |
| Static drop in sum at 1.25 times the workload | at most 2% | 1.157% (lane 0.209%, top 0.948%) | own check, run 020 |
| Shift-mode drop at 1.25 times | at most 2% | 0.206% (lane 0.057%, top 0.149%) | own check, run 020 |
| Hold buffer area | under 8% of cell area | lane 3.30%, top 1.25% | own check, run 020 |
| Scan shift through every chain | all chains pass | all 8 unit chains (897 or 898 flops each) flush, capture exactly two pulses per branch in order, unload and reload intact | own check, run 020 |
| Lane utilization at start | 54% | 53.1% (57.5% after placement) | floorplan check, run 015 |
| Top centre utilization at start | 50% over logic block and loop band | 50.0% (55.2% after placement and repair) | floorplan check, run 020 |
| Channels | at most 25 um | 20.16 um | floorplan check, run 020 |
| Strip aspect | 5.5 to 6.5 | 6.34 to 1 | floorplan check, run 020 |
| Die area | at most 3.0 mm2 | 2.935 mm2 (4,313.28 x 680.40 um) | sign-off, run 020 |
| Cells, lane | twice the estimate | 7,057 at synthesis, 10,135 final | run 015 |
| Cells, top's own | twice the estimate | 4,724 at synthesis, 8,763 final | run 020 |
| DRC, LVS, antenna, equivalence | clean | clean at both levels | sign-off, runs 015 and 020 |
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS, 28 checks in run 015, 29 when `make signoff` reran it on the same layout | run 015 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks | run 020 |

## What is closed and what is open

Closed: the specification, the interface and the review tables (R-1 to R-20,
FR-1 to FR-4); the reference model and the self-checking testbench; coverage;
mutants, with a proof for each survivor; constraints for func, shift and
capture at both levels; the outline at the specification's utilizations (a
lane of 904 x 605 um with its SRAMs along its north edge, and a strip of
2.935 mm2 at 6.34 to 1); both levels' whole sign-off (lane run 015, top run 020) and every own check on their
layouts (flat timing, branch windows, clock slew, hold buffers, scan shift,
shift-mode drop, final floorplan, four-state), all run by `make signoff`.

Open: nothing in `signoff/pending`. The release record below says how
release 1.0 was checked.

Known weaknesses, listed and left as they are:

- The top's hold margin in the test modes is thin: +0.007 ns at fast from
  `pwdata` into the APB bridge's held write data (run 020).
- Sign-off times the top against the lane's Liberty views, with port budgets
  counted from the top's own mean clock arrival. Timed flat, the mean includes
  the lanes' port registers and lies later, so the top's test-mode repair
  works to a 0.5 ns margin to leave room for that (`flow/backend_scu.tcl`).
- The flat check gives the paths from `rst_n` into a lane in the test modes
  15 ns, the sum of the two levels' 7.5 ns bounds, since the top's bound alone
  would leave a lane's reset tree no time at all.
- The RTL was changed after the freeze once, in the loop filter and the phase
  fanout, for the -5.011 ns setup path of run 012 (commit d9304ab, run 014).

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs, at both levels, `signoff run --only lock,design,bench,coverage,mutants`,
the lane flow through placement with its constraints held in every mode, the
early constraint check of both levels (`signoff run --early`), the floorplan
check, the four-state reset check, and each own check on its bad input. It
also runs the mutant proofs and their failing case. It took 6 min 26 s
in a clean clone on 15 cores, beside a 6-thread build (commit e988c0b).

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
It needs no variable set by hand. At 6 threads the lane takes about 45
minutes, the top about 25, and the two sign-off runs and the own checks about
30 more. `make views` writes the hand-off views (LEF, Liberty, netlist, SPEF,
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

# Fail mask ECO

Release 1.1 adds one register to every lane, `FAIL_MASK` at lane word 0x007.
While bit q is 1, local pin q reports no fail: its `capture_fail` bit is 0, it
sets no `FAIL_STATUS` bit and it raises no `evt_fail`, so it neither freezes
the traces nor counts at the trigger. The register and its timing are
specified in `doc/interface.rst` (Fail mask).

The change is made as an ECO on the layouts of release 1.0.1. The released
RTL, testbench and flow scripts stay as they are, so `make` still rebuilds
release 1.0.1, and the patches in this folder hold every source change:

| Patch | Changes |
|---|---|
| `rtl.patch` | lane register block, fail flags and lane top (the register and the mask), and the top's APB decode, which must pass lane word 0x007 on to the lanes |
| `bench.patch` | reference model, testbench (the fail mask sequence runs in the `apb` run) and the unmapped addresses of the `apb` test |
| `lane_bench.patch` | a lane-level testbench (`tb/lane_mask_tb.sv`) that times the mask at the lane bus, run as the lane's extra bench |
| `verif.patch` | the mutant proofs, which take lane word 0x007 as named and compare the mask |

## How make applies it

`make eco-source` copies `rtl/`, `tb/`, `model/`, `verif/`, `design.json` and
`designs/` to `build/eco/src`, applies every patch here in name order, and
stops on a patch that does not apply exactly. The copy's design descriptions
then name the copied files, and `signoff/lane_eco.toml` and
`signoff/scu_eco.toml` read them.

The layouts follow in `build/eco/lane` and `build/eco/scu`, where the
release's own stage rules run on the patched RTL. For each level, the ECO
stage (`flow/eco_functional.tcl`) starts from the released `final.odb`:

1. The patched RTL is synthesized as the release was.
2. `flow/eco_netlist.py` finds the register inputs whose function changed, by
   simulation, and proves every other input unchanged with a SAT miter in
   Yosys. It builds each changed cone from the nets that the released netlist
   already has, adding only the gates it lacks, and proves the patched netlist
   equal to the new synthesis before any edit.
3. The new cells are placed at their neighbours and legalized around released
   cells that are locked in place. Each mask flop joins a leaf of the
   free-running clock that has room, and one flop goes into each of the lane's
   eight chains, ahead of the neighbour that lengthens the chain least.
4. Logic left without a load is removed, nets past the fanout limit are split,
   and hold is mended at the inputs that have new paths.
5. The changed nets are routed incrementally, then antennas are repaired and
   the fill is put back.

The stage writes `functional.odb`, from which the release's final, extraction,
fill, GDS and view stages run unchanged. The cells it removes are listed as
exceptions to the frozen placement in `signoff/*_eco_removed.toml`, which
`make eco-frozen-lists` copies from the stage's output.

`make signoff` builds and signs off release 1.0.1 first and then the ECO
(`make eco-signoff`). `make views` writes the hand-off views of both.

# Metal-only fix of release 1.2.1

Release 1.2.1 changes the logic of release 1.2 by wiring alone, on its spare
layouts. Three changes are specified in `doc/interface.rst` (Slip mask,
Search restart flag, Revision): `FAIL_MASK` also leaves out the slips of a
masked pin, `SEARCH_STATUS` [3] tells whether the last start abandoned a
running search, and `ID` [11:8] gives the revision, 1 from this release on.

The patches in `eco/metal/` hold every source change. `make metal-source`
copies the released sources to `build/metal/src` and applies release 1.1's
patches and then these, in name order, so the release 1.1 copy in
`build/eco/src` stays as releases 1.1 and 1.2 read it.

| Patch | Changes |
|---|---|
| `metal/rtl.patch` | slip flags of the lane, the restart flag in the top's register block, and the revision in the APB slave's `ID` word |
| `metal/bench.patch` | reference model and testbench for the three changes, one run or sequence for each case of the interface tables |
| `metal/gaps_bench.patch` | runs that catch release 1.2's survivors of the mutant draws with seeds 4 and 5, and the check of the first access after `presetn` in `reset_apb` |
| `metal/lane_bench.patch` | the slip mask's lane bus edges in the lane bench, and a trace freeze sequence that reads `TRACE_POINTER` in every cycle around a freeze and a rearm |
| `metal/verif.patch` | proofs for survivors that no run can catch |

The stage (`flow/metal.tcl`, `flow/metal_route.tcl`, `flow/metal_import.tcl`,
driven by `flow/metal.mk`) starts from the spare databases in
`build/spares/lane` and `build/spares/scu`. The ECO netlist step
(`flow/eco_netlist.py --spares`) maps each changed register input onto the
spare kinds and proves the patched netlist equal to the new synthesis before
any edit. The plan and its decisions are in the back-end guide (Metal-only
ECO), and `make signoff` ends with `make metal-signoff`.

# Bridge answer fix of release 1.2.2

Release 1.2.2 changes the top of release 1.2.1 by wiring alone. The APB
bridge keeps the core's answer through `rst_n`: `answer_data` has no reset,
and its clock gate opens only when the core answers, so a read that the APB
side takes after the reset still carries that answer (*Keatite-SCU
interface*, Where requests meet). The lane is release 1.2.1's, unchanged.

The patches in `eco/answer/` hold every source change. `make answer-source`
copies the released sources to `build/answer/src` and applies the patches of
releases 1.1 and 1.2.1 and then these, in name order.

| Patch | Changes |
|---|---|
| `answer/rtl.patch` | the answer register and its clock gate in `apb_bridge` |
| `answer/bench.patch` | a sweep of `rst_n` across a read of `NOMINAL_PHASE` and of a lane's `DESKEW_THRESHOLD` in the `reset_core` run, and a judgement of every read that spans a core reset |
| `answer/verif.patch` | the bridge proofs, which take the unreset answer as equal in both copies at the start, and the mutant of `scu12` on the new enable |

The metal stage of release 1.2.1 runs again in `build/answer/scu`, on the top
of release 1.2.1 (`build/metal/scu`), and `make signoff` ends with
`make answer-signoff`.

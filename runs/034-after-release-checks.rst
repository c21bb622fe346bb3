Checks and tests after release 1.2.1
====================================

These runs come after the tag ``release-1.2.1``, with the scripts, benches
and proofs as committed in ff62e72, in the working build, whose layouts are
those of run 033. No layout, RTL or flow
stage changed. They test the new checks on their bad inputs, run the new
antenna check on every released stream, and draw the mutants of the 1.2.1
design again with the stronger benches and proofs.

Antennas with diode credit by size
----------------------------------

The kit's antenna deck relaxes every net that touches diffusion, so a net
that reaches a gate through a higher metal alone passes. ``make
antenna-strict`` runs a copy of the deck, derived from the kit's at run time,
in which only a diode of more than 0.16 um2 protects a net and the ratios
are those without one. On a gate with 100 um of Metal1 and no diode it
reports ``Ant.b_Metal1`` and the cumulative rules above it and fails
(``make antenna-strict-selftest``). On the streams:

===========  ===================  ===================  ===========
Release      Lane stream          Top stream           Markers
===========  ===================  ===================  ===========
1.0.1        ``bcb37746…``        ``97fa4907…``        0 and 0
1.1          ``f2eae6fe…``        ``8161fbaf…``        0 and 0
1.2          ``4382cbbd…``        ``2c2e2611…``        0 and 0
1.2.1        ``b30bdb4d…``        ``43e69b5c…``        0 and 0
===========  ===================  ===================  ===========

The lane took about 2 minutes and the top about 4, on one thread each. The
runs of releases 1.0.1 to 1.2 called ``scripts/antenna_strict.sh`` directly
on the working build's streams before the make target existed. Release
1.2.1's ran as ``make metal-antenna-strict``::

    antenna-strict: 31 rules run, 0 markers
    antenna-strict: PASS
    antenna-strict: done in 130 s
    antenna-strict: 31 rules run, 0 markers
    antenna-strict: PASS
    antenna-strict: done in 241 s

Floorplan chain count and the netlist step's proof
--------------------------------------------------

The floorplan check now counts a spare flip-flop as a scan flop once its
scan input comes from a chain or its output feeds one. On the fix's top::

    check: PASS chains           8 chains, 847 of 847 scan flops stitched (1 spare flop among them), 25 spare flops in none

With the flop's scan input cut, it heads a ninth chain and the check fails
(``make floorplan-chain-selftest``). The lane and the layouts without a used
spare read as before.

``make metal-netlist-selftest`` runs the netlist step on the lane's spares
with 8 simulation vectors in place of 65,536. The tables that it reads from
simulation are then wrong, the patched netlist differs from the patched
synthesis, and after 20 counterexamples the step stops with ``the patched
netlist differs from the patched synthesis``. It took about 10 minutes.

Mutant draws with seed 6
------------------------

``signoff run --only mutants --seed 6 -j 2`` on the release 1.2.1 design,
with the lane bench's trace freeze sequence, the top bench's check of the
first access after ``presetn`` and the three new proofs:

=====  ===========  ===========  ===========  ===========
Level  All, before  All, now     Control,     Control,
                                 before       now
=====  ===========  ===========  ===========  ===========
lane   29 of 30     30 of 30     19 of 20     19 of 20
top    26 of 30     27 of 30     18 of 20     18 of 20
=====  ===========  ===========  ===========  ===========

The lane's figures include the lane bench, which sign-off leaves out at a
release; by the unit's bench alone the lane catches 28 of 30. The lane's
control survivor (``freeze_seen`` never reset) has its proof. The top's five
survivors are ``apb_enable_seen`` inverted, ``request_address`` never reset
and the hold gate's scan enable stuck at 1, which the new proofs cover
(the first in func only), and ``settle_count`` and ``scan_clock_previous``
never reset, which have their proofs from release 1.2.1. The draws took
190 s and 329 s.

``signoff run --only gatesim -j 3`` then ran the unit's bench, with the new
check of the first access after ``presetn``, on the synthesized and final
netlists of both fixed levels: 24 of 24 runs passed at each level, in 141 s
and 114 s. The lane bench's sequences have no gate-level run, since that
check runs the unit's bench alone.

Not run: ``make signoff``, which the changes do not reach.

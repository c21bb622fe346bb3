Lane with one corner a session
==============================

The ECO's extraction (``flow/extract.tcl``) extracted the slow and then the
fast corner in one session. OpenRCX scaled the second extraction by the
inverse of the first corner's factor, so the ECO repaired hold on fast
parasitics of 0.88 / 1.12 of nominal where 0.88 was meant. The final stage
wrote the views' SPEF the same way (slow, typical, fast in one session, with the
resistance scaled too), so the typical file held the capacitance at 1/1.12 and
the lane's Liberty views and the final stage's own timing (+0.002 ns) came
from other parasitics than sign-off's (+0.015 ns). A test on the top's final
database gave the effect exactly::

    fast extraction after slow in one session / fast extraction alone: 0.892857 (min 0.892849, max 0.892865)

Each corner is now extracted in a session of its own, and the views' SPEF at
nominal resistance as sign-off extracts. The lane was rebuilt from the same
placement at 6 threads: ``place.odb``, ``stitch.odb`` and ``route.odb`` are
byte-identical to run 015's, and the ECO, reading the corrected fast
parasitics, gives another final layout.

======================  ===========  ===========
Figure                  Run 015      Run 023
======================  ===========  ===========
hold at fast, ECO in    +0.026 ns    +0.032 ns
nets rerouted by ECO    35           29
final setup, flow       +0.002 ns    +0.013 ns
sign-off setup          +0.0148 ns   +0.0126 ns
sign-off hold           +0.0521 ns   +0.0510 ns
cells                   10,135       10,132
drop, VDD               0.167%       0.167%
======================  ===========  ===========

Whole sign-off passed (``runs/excerpts/023-lane-signoff.txt``)::

    figures: bench_capture_gbps=17.067 bench_phase_latency_cycles=7 synth_cells=7057 ... setup_slack_ns=0.01255 hold_slack_ns=0.051009
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The flow's final setup now reads +0.013 ns against sign-off's +0.0126 ns. The
lane's worst setup path is still the capture SRAM's read into
``trace_read_data``, with 0.013 ns to spare.

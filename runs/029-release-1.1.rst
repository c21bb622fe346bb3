Release 1.1 runs
================

``make signoff`` was run twice, side by side, in clean clones with the lock
beside each clone, at the default 6 threads
(``runs/excerpts/029-clean-make-signoff.txt``). Each clone was started at
commit 56f5e93 and moved to f775218 while it was still building release
1.0.1, before any ECO step had run. The files that differ between the two
commits are the bench, lane bench and proof patches, documents, run records,
sign-off configurations of the ECO and make targets, none of them an input of
a release stage or of the ECO stage. Both runs gave::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS scu: 32 passed; not applicable: frozen, faults
    own-checks: PASS
    SIGNOFF PASS lane_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS scu_eco: 33 passed; not applicable: faults
    signoff: ECO PASS, both levels and every own check
    signoff: PASS, both levels and every own check, before and after the ECO
    make signoff exit 0 after 7299 s        (the second clone: 7296 s)

Release 1.0.1 still rebuilds unchanged: both clones gave the same
``final.def`` and filled GDS as the release runs of run 027. The ECO gave the
same files in both clones and in the working build of run 028:

==============================  ================================
File                            MD5, clones and working build
==============================  ================================
release lane ``final.def``      f0f62aad73074fe031f191747ee0c757
release top ``final.def``       46ff3dbad2f4c98bc6cd621e7ac8f461
release lane filled GDS         71b2f5522c8f4bebb6ee6acf4d93a641
release top filled GDS          41c65a67f1cb5798e4b6fb6eb654d403
ECO lane ``final.def``          9c50275370274bb762c774991da31839
ECO top ``final.def``           4d342b0d2eadced0974523f2e7f0759c
ECO lane filled GDS             4b2612180b05594570b0dc606e665eb4
ECO top filled GDS              f512f5a9622150157de9daba4eda62dc
==============================  ================================

``signoff run --release`` passed on both ECO configurations
(``runs/excerpts/029-eco-release.txt``, and in the first clone
``runs/excerpts/029-clone-release.txt``)::

    SIGNOFF PASS lane_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS scu_eco: 33 passed; not applicable: faults

At a release the lane's extra bench is left out, so there the fail mask's
lane bus edges rest on the extra bench of the ordinary runs.

CI (``make ci``) in a clean clone of f775218 passed 14 of 14 steps in about
18 minutes, beside the two clones.

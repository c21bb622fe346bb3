Release 1.2
===========

Two clean clones of the repository, each with the lock beside it, ran
``make signoff`` at 6 threads, side by side (``build`` under each clone's
own folder, an empty ``HOME``). Each rebuilt release 1.0.1 from its RTL,
applied the fail mask ECO of release 1.1, put in the spare cells of release
1.2, and signed off all six configurations with every own check.

The clones were started at 475876b and moved to later commits while they
ran, the last time (to 46ea016) during the sign-off of the release 1.1 top,
before any spare step. The files that changed on the way are the spare stage
(``flow/spares*.tcl``, ``flow/spares.mk``), the floorplan check's spare
items and chain count, which read nothing of a layout without spares, the
spare check and its test cases, ``runs/signoff.csv`` (the spare
configurations' rows, added before either clone signed them off) and
documents. None is an input of a release 1.0.1 or 1.1 stage.

Both runs ended with exit 0 and the line ``signoff: PASS, both levels and
every own check, before and after the ECO and with the spares``, in 8,718 s
and 8,725 s (2 h 25 min). Excerpts are in
``runs/excerpts/031-clean-make-signoff.txt``.

=========================  ========================  ========================
Configuration              Clone 1                   Clone 2
=========================  ========================  ========================
``lane`` (1.0.1)           SIGNOFF PASS, 29 checks   SIGNOFF PASS, 29 checks
``scu`` (1.0.1)            SIGNOFF PASS, 32 checks   SIGNOFF PASS, 32 checks
``lane_eco`` (1.1)         SIGNOFF PASS, 31 checks   SIGNOFF PASS, 31 checks
``scu_eco`` (1.1)          SIGNOFF PASS, 33 checks   SIGNOFF PASS, 33 checks
``lane_spares`` (1.2)      SIGNOFF PASS, 31 checks   SIGNOFF PASS, 31 checks
``scu_spares`` (1.2)       SIGNOFF PASS, 33 checks   SIGNOFF PASS, 33 checks
Own checks                 pass, for all three       pass, for all three
=========================  ========================  ========================

The bench of release 1.2 passed on releases 1.0.1 and 1.1 in both clones.
The filled streams of releases 1.0.1 and 1.1 came out byte-identical to
those of runs 027 and 029 (lane ``bcb37746…`` and ``f2eae6fe…``, top
``97fa4907…`` and ``8161fbaf…``). The spare layouts, their ``final.def``
files, filled streams and inventories, were byte-identical in both clones and
in the working build of run 030, with the same placement rounds (the top's
first round left 2 markers, its second none).

``signoff run --release`` in the first clone:

=================  =========================
Configuration      Verdict
=================  =========================
``lane_spares``    SIGNOFF PASS, 31 checks
``scu_spares``     SIGNOFF PASS, 33 checks
=================  =========================

The working build's layouts gave the same verdicts in run 030.


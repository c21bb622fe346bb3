Release 1.2.1
=============

Two clean clones of commit 1e1be8a, each with the lock beside it, ran
``make signoff`` at 6 threads, side by side (``build`` under each clone's
own folder, an empty ``HOME``). Each rebuilt release 1.0.1 from its RTL,
applied the fail mask ECO of release 1.1, put in the spare cells of release
1.2, made the metal-only fix of release 1.2.1, and signed off all eight
configurations with every own check. No file changed in either clone while
it ran.

Both runs ended with exit 0 and the line ``signoff: PASS, both levels and
every own check, before and after the ECO, with the spares and after the
metal-only fix``, in 9,922 s and 9,945 s (about 2 h 45 min). Excerpts are in
``runs/excerpts/033-release-1.2.1.txt``.

=========================  ========================  ========================
Configuration              Clone 1                   Clone 2
=========================  ========================  ========================
``lane`` (1.0.1)           SIGNOFF PASS, 29 checks   SIGNOFF PASS, 29 checks
``scu`` (1.0.1)            SIGNOFF PASS, 32 checks   SIGNOFF PASS, 32 checks
``lane_eco`` (1.1)         SIGNOFF PASS, 31 checks   SIGNOFF PASS, 31 checks
``scu_eco`` (1.1)          SIGNOFF PASS, 33 checks   SIGNOFF PASS, 33 checks
``lane_spares`` (1.2)      SIGNOFF PASS, 31 checks   SIGNOFF PASS, 31 checks
``scu_spares`` (1.2)       SIGNOFF PASS, 33 checks   SIGNOFF PASS, 33 checks
``lane_metal`` (1.2.1)     SIGNOFF PASS, 31 checks   SIGNOFF PASS, 31 checks
``scu_metal`` (1.2.1)      SIGNOFF PASS, 33 checks   SIGNOFF PASS, 33 checks
Own checks                 pass, for all four        pass, for all four
=========================  ========================  ========================

The filled streams of all four releases came out byte-identical in both
clones and equal to those of the earlier release runs: release 1.0.1 lane
``bcb37746…`` and top ``97fa4907…`` (run 027), release 1.1 ``f2eae6fe…`` and
``8161fbaf…`` (run 029), release 1.2 ``4382cbbd…`` and ``2c2e2611…`` (run
031). The fix's databases equal those of run 032 in the working build
(``metal.odb`` MD5 ``c3f5a1f0…`` for the lane, ``28798aac…`` for the top),
as do its ``final.def`` files, inventories and chain files, and its streams
(``b30bdb4d…`` and ``43e69b5c…``).

The fix stage took the same route rounds as in run 032. In the lane, each
of its two passes left one marker beside ``_3895_`` in the first round and
none in the second, and the top's first round left one beside
``integrator[7]``. Each such round ends with an error in the log and
``make`` goes on to the next, which routes the neighbouring nets again.

The own checks of release 1.2.1 gave the figures of run 032: flat setup
+0.016 ns and hold +0.051 ns, closest branch edges 6.716 ns apart at slow,
hold cells 3.26% and 2.58% of the cell area with the used spare buffers,
shift-mode drop 0.233%, 14 changed layers and no held layer changed at each
level, and the spare check with 36 and 10 used spares.

``signoff run --release`` in the first clone:

=================  =========================
Configuration      Verdict
=================  =========================
``lane_metal``     SIGNOFF PASS, 31 checks
``scu_metal``      SIGNOFF PASS, 33 checks
=================  =========================

The tools were those of release 1.0.1 (signoff 1.6d, OpenROAD 26Q2, Yosys
0.69).

Release 1.2.2
=============

A clean clone of commit d04c809, with the lock beside it, built the chain
from an empty ``build/`` at 6 threads: ``make answer-backend``, then
``signoff run signoff/lane_metal.toml`` and ``make answer-signoff``. The lane's
sign-off ran beside the top's stage. The build took about 1 h 48 min, from
12:49 to the start of the top's sign-off at 14:37.

=====================================  ==========================================
Item                                   Result
=====================================  ==========================================
Filled streams of releases 1.0.1,      byte-identical to the working build at
1.1, 1.2 and 1.2.1, both levels        every level (``bcb37746``, ``97fa4907``,
                                       ``f2eae6fe``, ``8161fbaf``, ``4382cbbd``,
                                       ``2c2e2611``, ``b30bdb4d``, ``43e69b5c``)
Release 1.2.1 ``metal.odb``            c3f5a1f0... lane, 28798aac... top
Release 1.2.2 top                      ``metal.odb`` d28bcf62..., ``edits.tcl``
                                       and ``spares.csv`` equal to the working
                                       build's; filled stream ``2f10c805...``
``lane_metal``                         SIGNOFF PASS, 31 checks
``scu_answer`` in                      32 checks passed and ``record`` failed:
``make answer-signoff``                the cloned commit lacked the top's row
                                       in ``runs/signoff.csv``, which commit
                                       5e4cba7 added
``scu_answer`` whole, after a pull     SIGNOFF PASS, 33 checks, ``record``
to f59a2db (documents and run          compared
records only)
``scu_answer --release``               SIGNOFF PASS, 33 checks
Own checks in ``make answer-signoff``  ``own-checks: PASS``: flat timing, branch
                                       windows, clock slew, hold buffers, scan
                                       shift, shift-mode drop, final floorplan,
                                       four-state, fill timing, the spare check
                                       and the layer comparison; hand-off
                                       checksums written
=====================================  ==========================================

The commits after d04c809 change documents, run records and
``runs/signoff.csv`` alone, so the layouts are those of d04c809.

Runs
====

Each row is a run that reached a stage and decided something. Slack figures are
at the slow corner for setup and at the fast corner for hold, in ns, from the
flow's own reports unless the row names a sign-off run. Area is standard-cell
area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - 001
     - lane
     - 41cc9de
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 130,382
     - 001-first-synthesis
   * - 002a
     - lane
     - f632e49
     - placement
     - +0.461
     - 0
     - -0.311
     - \-
     - \-
     - 167,828
     - 002-placement
   * - 002b
     - scu
     - 4f36ae2
     - placement
     - -0.200
     - -0.30
     - -0.091
     - \-
     - \-
     - \-
     - 002-placement
   * - 002c
     - scu
     - fa24501
     - placement
     - -0.386
     - -3.30
     - -0.800
     - \-
     - \-
     - \-
     - 002-placement
   * - 003
     - lane
     - 18c8d57
     - routed, whole sign-off
     - -0.227
     - \-
     - +0.067
     - 0
     - 0 (router)
     - 203,730
     - 003-lane-signoff-first
   * - 004
     - lane
     - b2f0b72
     - global route (failed)
     - -0.241 (tree)
     - -1.76 (tree)
     - +0.021
     - 544
     - \-
     - \-
     - 004-lane-clean-rebuild
   * - 005
     - lane
     - 8b7e678
     - routed, whole sign-off
     - -0.309
     - \-
     - +0.068
     - 0
     - 0 (DRC pass)
     - 203,960
     - 005-lane-signoff-second
   * - 006
     - scu
     - 8b7e678
     - global route (failed)
     - -0.882 (tree)
     - \-
     - -0.007
     - 34,499
     - \-
     - \-
     - 006-top-global-route
   * - 007
     - lane
     - b8aadbe
     - routed (ECO unfinished)
     - -2.344
     - -15.24
     - -0.045
     - 0
     - 0 (router)
     - 203,895
     - 007-lane-wide-channel
   * - 008
     - lane
     - 8269026
     - whole sign-off (run 007's layout)
     - -2.221
     - -12.64
     - -0.020
     - 0
     - 0 (DRC pass)
     - 203,895
     - 008-lane-signoff-wide
   * - 009
     - scu
     - 68bdc8e
     - global route (stacked floorplan)
     - -2.751
     - -68.45
     - +0.023
     - 0
     - \-
     - 130,541
     - 009-top-stacked-floorplan
   * - 010
     - lane
     - 881a742
     - routed, ECO
     - +0.017
     - 0
     - +0.052
     - 0
     - 0 (router)
     - 210,113
     - 010-lane-close
   * - 011
     - lane
     - e30ae51
     - whole sign-off (run 010's layout)
     - +0.206
     - 0
     - +0.070
     - 0
     - 0 (DRC pass)
     - 210,113
     - 011-lane-signoff-closed
   * - 012
     - scu
     - 76577bb
     - routed (three passes), whole sign-off
     - -5.011
     - -175.1
     - -0.039
     - 0
     - 1,089 (6,256 router)
     - 130,541
     - 012-top-first-signoff
   * - 013
     - lane
     - 36981f4
     - routed, ECO (SRAMs along the north edge)
     - +0.084
     - 0
     - +0.045
     - 0
     - 0 (router)
     - 203,447
     - 013-lane-north-block
   * - 014
     - scu
     - ff1dedd
     - clock tree (placed-lane views), trial
     - -0.153
     - -1.156
     - -0.496
     - \-
     - \-
     - 158,058
     - 014-phase-path
   * - 015
     - lane
     - 02ab148
     - whole sign-off, SIGNOFF PASS
     - +0.015
     - 0
     - +0.052
     - 0
     - 0 (DRC pass)
     - 203,175
     - 015-lane-signoff
   * - 016
     - scu
     - a5ffca6
     - global route (measuring detailed route, unfinished)
     - -0.781
     - -6.395
     - +0.004
     - 0
     - 1,527 (router, pass 8)
     - 125,206
     - 016-top-new-floorplan
   * - 017
     - scu
     - 7103d20
     - sign-off (SIGNOFF PASS), own checks failed flat timing and clock slew
     - +0.068
     - 0
     - +0.010
     - 0
     - 0
     - 133,213
     - 017-top-signoff
   * - 018
     - scu
     - ced57e0
     - sign-off (SIGNOFF PASS), own checks failed the top's branch window
     - +0.064
     - 0
     - +0.018
     - 0
     - 0
     - 133,366
     - 018-top-own-checks
   * - 019
     - scu
     - 32df9bb
     - sign-off (SIGNOFF PASS), own checks failed flat timing
     - +0.004
     - 0
     - +0.009
     - 0
     - 0
     - 133,792
     - 019-top-sram-clock
   * - 020
     - scu
     - 17e9184
     - sign-off (SIGNOFF PASS) and every own check, release 1.0
     - +0.057
     - 0
     - +0.007
     - 0
     - 0
     - 133,772
     - 020-top-release
   * - 021
     - both
     - 26b5bd7
     - clean rebuild of release 1.0: lane SIGNOFF PASS, top SIGNOFF FAIL (output setup, slew, drop, record)
     - -2.130
     - \-
     - \-
     - \-
     - \-
     - \-
     - 021-release-1.0-rebuild
   * - 022
     - scu
     - f265cb3, e315469
     - rebuilds from one commit, DEF identical at every stage; a rebuild perturbed at placement passes
     - +0.050
     - 0
     - +0.050
     - 0
     - 0
     - 141,683
     - 022-top-repeatable
   * - 023
     - lane
     - 3abcab9
     - sign-off (SIGNOFF PASS), one corner an extraction session
     - +0.013
     - 0
     - +0.051
     - 0
     - 0
     - 203,126
     - 023-lane-extraction
   * - 024
     - both
     - 7bc46d7
     - drc and lvs with density on the filled streams (both pass, SIGNOFF PARTIAL)
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - 024-filled-streams
   * - 025
     - scu
     - e315469
     - sign-off (SIGNOFF FAIL: antenna, crossing entry, record), own checks pass
     - +0.050
     - 0
     - +0.118
     - 0
     - 0
     - 141,683
     - 025-top-candidate
   * - 026
     - both
     - 02d43ce
     - sign-off of the release layouts (SIGNOFF PASS at both levels) and every own check
     - +0.091
     - 0
     - +0.054
     - 0
     - 0
     - 134,823
     - 026-release-1.0.1
   * - 027
     - both
     - 02d43ce
     - two clean-clone make signoff runs (PASS, identical layouts), --release (PASS), a perturbed top (all design checks pass)
     - +0.091
     - 0
     - +0.054
     - 0
     - 0
     - 134,823
     - 027-release-runs
   * - 028
     - lane
     - 57e4490
     - fail mask ECO, first run: sign-off fails fanout (12 pins over 8) and frozen placement (116 cells removed, 40 of them the tree's dummy loads)
     - +0.008
     - 0
     - +0.048
     - 0
     - 0
     - 203,313
     - 028-fail-mask-eco
   * - 028
     - lane
     - e53af58
     - fail mask ECO, second run: SIGNOFF PASS (lane_eco, 30 checks), 119 cells added, 76 removed, 0 moved
     - +0.016
     - 0
     - +0.050
     - 0
     - 0
     - 204,044
     - 028-fail-mask-eco
   * - 028
     - top
     - e53af58
     - fail mask ECO of the APB decode: SIGNOFF PASS (scu_eco, 32 checks), 15 cells added, 4 removed, 0 moved, and every own check on both ECO layouts
     - +0.091
     - 0
     - +0.054
     - 0
     - 0
     - 134,921
     - 028-fail-mask-eco
   * - 029
     - both
     - f775218
     - release 1.1: two clean-clone make signoff runs (PASS before and after the ECO, identical layouts), --release of lane_eco and scu_eco (PASS)
     - +0.091
     - 0
     - +0.054
     - 0
     - 0
     - 134,921
     - 029-release-1.1
   * - 030
     - lane
     - 475876b
     - spare stage: tie nets on Metal1 and Metal2 alone do not converge (51 markers after 45 rounds, 160 after 19); on Metal1 to Metal3 clean in 10 rounds
     - \-
     - \-
     - \-
     - 0
     - 160
     - \-
     - 030-spare-cells
   * - 030
     - lane
     - f04bfff
     - spare stage read back from DEF: the core area and block properties are lost; first sign-off fails routing (2 shorts, 5 spacing errors on unheld router patches)
     - +0.016
     - 0
     - +0.050
     - 0
     - 7
     - 207,500
     - 030-spare-cells
   * - 030
     - lane
     - 8e821f7
     - spares with every patch held: SIGNOFF PASS (lane_spares, 30 checks), 270 cells added, 0 moved, Via3 up unchanged
     - +0.016
     - 0
     - +0.050
     - 0
     - 0
     - 207,500
     - 030-spare-cells
   * - 030
     - top
     - 8e821f7
     - spares in two placement rounds: SIGNOFF PASS (scu_spares, 32 checks), 468 cells added, 0 moved, Via3 up unchanged
     - +0.087
     - 0
     - +0.053
     - 0
     - 0
     - 140,912
     - 030-spare-cells
   * - 031
     - both
     - 46ea016
     - release 1.2: two clean-clone make signoff runs (PASS for releases 1.0.1, 1.1 and 1.2, identical layouts), --release of lane_spares and scu_spares (PASS)
     - +0.087
     - 0
     - +0.053
     - 0
     - 0
     - 140,912
     - 031-release-1.2
   * - 032
     - lane
     - a89745f
     - metal-only fix, first stage: 82 spare gates needed where the lane has fewer OAI21, then eco_N nets clashing with release 1.1's cells at sign-off, and one antenna at 225.75 against 200
     - \-
     - \-
     - \-
     - 0
     - 1
     - 207,500
     - 032-metal-fix
   * - 032
     - lane
     - bd9b716
     - metal-only fix: 36 spares, 93 nets rerouted, SIGNOFF PASS (lane_metal, 30 checks), base layers and TopVia1 up unchanged
     - +0.016
     - 0
     - +0.051
     - 0
     - 0
     - 207,500
     - 032-metal-fix
   * - 032
     - top
     - bd9b716
     - metal-only fix: 10 spares with the restart flag, 33 nets rerouted, SIGNOFF PASS (scu_metal, 32 checks) after a first run failed fanout and LVS
     - +0.095
     - 0
     - +0.055
     - 0
     - 0
     - 140,912
     - 032-metal-fix
   * - 033
     - both
     - 1e1be8a
     - release 1.2.1: two clean-clone make signoff runs (PASS for releases 1.0.1, 1.1, 1.2 and 1.2.1, identical layouts), --release of lane_metal and scu_metal (PASS)
     - +0.095
     - 0
     - +0.055
     - 0
     - 0
     - 140,912
     - 033-release-1.2.1
   * - 034
     - both
     - ff62e72
     - after release 1.2.1: the stricter antenna check finds no marker on any released stream, the floorplan chain count and the spare-mode proof fail on their bad inputs, seed-6 draws catch lane 30/30 and top 27/30
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - 034-after-release-checks
   * - 035
     - top
     - 2e8071e
     - release 1.2.2: metal-only bridge answer fix on the top of release 1.2.1 (7 spares, 18 nets), scu_answer SIGNOFF PASS whole and at --release, every own check passes; the reset sweep fails on release 1.2.1
     - +0.094
     - 0
     - +0.055
     - 0
     - 0
     - 140,912
     - 035-answer-fix
   * - 036
     - top
     - d04c809
     - release 1.2.2: clean-clone build of the chain (all nine streams identical to the working build), lane_metal and scu_answer SIGNOFF PASS, --release PASS, every own check passes
     - +0.094
     - 0
     - +0.055
     - 0
     - 0
     - 140,912
     - 036-release-1.2.2

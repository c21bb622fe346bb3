Top candidate with test-mode hold at 0.2 ns
===========================================

The top of run 022 (commit e315469, on run 023's lane views, test-mode hold
repaired to 0.2 ns after the tree) was signed off whole, and the own checks
were run on it with run 023's lane. Sign-off failed three checks
(``runs/excerpts/025-top-signoff.txt``)::

    fail nets: 1 nets break an antenna rule: net1910 on Metal2 at u_apb_bridge.held_address[3]_reg/D (ratio 234.25, at most 200.00)
    fail other/prdata[*]_reg: scan_lockup_2: matches no crossing that an earlier entry has not taken
    fail cell_area_um2: 1.4168e+05, recorded as 1.3377e+05 (within 2.68e+03)
    fail excepted_endpoints: 3710, recorded as 3738 (within 0.02)
    SIGNOFF FAIL scu (not signed off): 29 passed; failed: crossings, antenna, record; not applicable: frozen, faults

Every other check passed: setup +0.050 ns, hold +0.118 ns, drop 0.741%. The own
checks all passed::

    flat-timing: PASS worst setup 0.013 ns (func slow), worst hold 0.054 ns (func fast)
    branch-windows: PASS slow top: 846 flop, 2 macro, 8 latch, arrival 3.257 to 3.806 ns, skew 0.549 ns
    branch-windows: PASS slow, closest edges 6.786 ns apart (lane3 to lane2)
    hold-buffers: PASS keatite_scu 641 hold cells, 10440 um2 of 141683 um2 standard cell area, 7.37% (limit 8%)
    shift-ir: PASS worst rail 0.206% of the supply in all at 1.25 times the shift workload (lane 0.0569%, top 0.1492%)
    own-checks: PASS

Causes and fixes:

- Antenna. ``u_apb_bridge.held_address[3]_reg`` sits 336 um straight below its
  port buffer in the north strip, and the router ran the whole net on Metal2.
  The flow's three antenna rounds and the ECO's three each added a diode beside
  the register, six in all, but the router joined them on Metal3, so none
  counted at Metal2, and the flow went on with one violation. The ECO now
  splits such a net with a buffer halfway to the violating gate and fails if a
  violation remains. Tried on this database, the split left no violation.
- Crossings. The entry for the prdata-to-lockup-latch scan crossing named
  latches 2 and 7, as run 020's stitching had them. Here only latch 7 follows
  a prdata register. The entry now names every lockup latch.
- Record. The figures are those of run 020's layout. The release layouts are
  recorded afresh.
- The test-mode hold margin of 0.2 ns cost 641 hold cells on the scan paths,
  7.37% of the cell area against the 8% limit, for +0.118 ns of hold. It is
  back at 0.1 ns, which left +0.024 ns in an earlier rebuild (run 022's first
  pair).

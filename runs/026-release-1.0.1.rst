Layouts of release 1.0.1
========================

The release candidate was built in the working build at 6 threads from commit
02d43ce's flow (the same as ad7b1bf's for the layouts): the lane of run 023,
whose ``final.def`` came back byte-identical, and a top built afresh with every
fix of runs 021 to 025. Both levels were signed off whole with ``--record``,
and the own checks were run on them (``runs/excerpts/026-release-candidate.txt``)::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS scu: 31 passed; not applicable: frozen, faults, record
    flat-timing: PASS worst setup 0.013 ns (func slow), worst hold 0.054 ns (func fast)
    branch-windows: PASS slow top: 846 flop, 2 macro, 8 latch, arrival 3.199 to 3.809 ns, skew 0.610 ns
    branch-windows: PASS slow, closest edges 6.722 ns apart (lane2 to top)
    hold-buffers: PASS keatite_scu 221 hold cells, 3582 um2 of 134823 um2 standard cell area, 2.66% (limit 8%)
    shift-ir: PASS worst rail 0.235% of the supply in all at 1.25 times the shift workload (lane 0.0569%, top 0.1782%)
    fill-timing: PASS no endpoint fails with the fill extracted
    own-checks: PASS

The ECO split the same APB net as in run 025 (``net1910``, halfway to
``u_apb_bridge.held_address[3]_reg/D``), and no antenna violation remained.

==============================  ============  ============
Figure, top                     Run 020       Run 026
==============================  ============  ============
setup at slow, sign-off         +0.057 ns     +0.091 ns
hold at fast, func              +0.043 ns     +0.086 ns
hold at fast, shift, capture    +0.007 ns     +0.054 ns
ECO skew buffers                4             0
drop, VDD / VSS                 0.759% /      0.687% /
                                0.690%        0.654%
worst drop                      north-east    corridor under
                                corner        lane 3 (VDD)
cells                           8,763         8,855
hold cells                      1.25%         2.66%
branch window, top, slow        0.736 ns      0.610 ns
flat setup / hold               +0.015 /      +0.013 /
                                +0.038 ns     +0.054 ns
==============================  ============  ============

The filled streams' checksums, equal to those that sign-off read::

    bcb37746e34f8ad65143fe513a32e3fa75bc7777620c0169162114d901d32584  build/lane/views/scu_lane.gds
    97fa4907db6e8da289503295b9f171a3cb864398b0e453fee539ebc249b83d7e  build/scu/views/keatite_scu.gds

The worst setup path is still the loop trace SRAM's read into
``answer_data`` (+0.091 ns), now without skew buffers. The worst test-mode hold
is ``prdata[5]_reg`` into ``scan_lockup_7`` in shift (+0.054 ns), and the lane's
setup is +0.0126 ns on the capture SRAM's read.

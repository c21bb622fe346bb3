Clean rebuild of release 1.0
============================

``make signoff`` was run once in a clean clone of commit 26b5bd7 (release 1.0),
with the lock beside the clone, at the default 6 threads on a machine of the
project's kind. It took 75 minutes. The lane came back and passed, the top came
back different from run 020 and failed::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF FAIL scu (not signed off): 28 passed; failed: ir, slack, electrical, record; not applicable: frozen, faults
      fail output_setup/func/slow_1p08V_125C: -2.1304 ns (at least 0), u_lane3/capture_data[29] to capture_data[125]; 7 of 203 endpoints miss, by 4.747 ns in all
      fail slew/func/slow_1p08V_125C: 8 pins over; worst antenna_guard_933/A 4.2 ns (at most 2.507), output2485/A 4.086 ns (at most 2.507)
      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output2622/X 727.3 fF (at most 600)
      fail drop/VDD: 1.1588 % (at most 1.1), 13.9 mV at input1780 (4307.49, 673.007)
      fail record: setup_slack_ns -2.1322 (recorded 0.056776), wire_length_um 7.7353e+05 (recorded 7.434e+05), excepted_endpoints 3750 (recorded 3738)
    flat-timing: FAIL worst setup -1.961 ns (shift slow), worst hold 0.025 ns (func fast)
    ir: func VDD lane and top 1.657% at 1.25 times

Every other own check passed. The flow printed ``grt: setup WNS -4.960 ns`` and
``final: setup WNS -2.229 ns`` for the top and went on to sign-off.

Cause
-----

Two causes met.

The top was not repeatable from its clock tree on. The balancing of the top
branch (``flow/top_tree.tcl``) visited the clock pins in the order of their
handles' text, which holds memory addresses, so each run inserted its delay
cells in another order. The clean clone of cbb4db5 had already differed from
run 020 from ``cts.odb`` on (``place.odb`` identical, ``cts.odb`` not), though
it passed. Its ``cts.log`` lists the same delay cells as run 020's in another
order.

The north strip had no margin at lane 3's north pins. The lane's 72 north
pins sit in 70 um at its east end, and with the lanes' 10 um halo the strip
kept two rows over them. Run 020's strip rows over lane 3's pins were full
end to end (about 40 um of cells in every 20 um of two rows), with the 72 port
buffers and 72 diodes, and spilled to the die's north-east corner, which is the
farthest point from the supply taps. In the failing rebuild the net from
``u_lane3/capture_data[29]`` to its port buffer at (4202, 669) was routed
down the channel west of lane 3, along the corridor and back up the east
channel, about 2.5 mm for a 100 um connection, and the drop's worst instance
sat in the corner.

Fix
---

See run 022 for the rebuilds after the fix: the pins are visited by name,
the strip gets two more rows over each lane's north pins and none in its
corners, the whole strip is blocked during global placement, and the flow
stops at global route or at the final stage when setup is below the stage's
floor.

Spare cells
===========

The spare cells of release 1.2 were put into the routed layouts of release
1.1 (``build/eco/lane`` and ``build/eco/scu``) by the spare stage
(``flow/spares.tcl``, ``flow/spares_route.tcl``, ``flow/spares_import.tcl``)
in the working build, at 6 threads, with the plan of the back-end guide
(Spare cells). The stage was run several times between commits 475876b and
8e821f7, whose stage made the layouts below. This record gives what each run decided.

Placing the groups
------------------

A first stage set each group down in two rows and let the detailed placer
legalize it. The cells scattered up to 66 um, and a search for two free
spans of a group's width near each centre found them only 100 to 540 um
away, since the fill of a 70% lane is in short pieces. The stage therefore
places the cells one at a time, largest first, each in the free sites
nearest its group's centre.

The first tie routing left markers at spare pins under released Metal2. Each
cell now goes where every one of its pins has a free Metal2 track, within
40 um and then 100 um of the centre, and only where no such site exists does
it take one where fewer tracks are free. The group in the top's logic block
at (2155, 150) had no site of the first kind for its flip-flop within 100 um,
and its tie wiring failed three rounds running, so the group was moved to
(2155, 100), where it has one.

In the lane's south-west corner the nearest site for a flip-flop whose pins
reach free tracks is 158.7 um from the corner's port buffer
(``fanout3779``). A group set down at (45, 35), nearer the corner, found no
such site within 100 um, and its flip-flop's tie wiring met a marker. The
group stays at (95, 60), and the lane's distance figure is 160 um.

Routing the tie nets
--------------------

Every released net is held as special wiring while the tie nets are routed,
in a session started from the DEF. Detailed routing of the lane's 75 tie
nets, by layers allowed:

===================  ===========================================  ===================
Layers               Markers by round                             Result
===================  ===========================================  ===================
Metal1 and Metal2    719, 351, 384, 303, 244, ... 57, 51 (45      stopped, markers
                     rounds); 698, 344, 330, ... 190, 160 (19     left
                     rounds) on a second placement
Metal1 to Metal3     107, 33, 24, 10, 10, 2, 2, 1, 1, 0           clean in 10 rounds
===================  ===========================================  ===================

With Metal1 and Metal2 alone the router ran out of tracks, because released
Metal2 takes 22 to 53% of the tracks over the spares. The tie nets route on
Metal1 to Metal3, and Via3 and every layer above are held.

The first sign-off of the lane failed routing on two Metal3 shorts and five
Metal2 spacing errors between tie nets and released nets::

    fail shorts: 2 shorts: net2336 to spare_g11_tie_low_3 on Metal3 at 429.605 180.180 um, _1824_ to spare_g11_tie_low_3 on Metal3 at 432.485 181.020 um

Both shorts lie on the released nets' router patches (``RECT`` in the DEF),
which OpenROAD's wire path iterator leaves out, so the routing session had
not held them. The 17,019 patches are now taken from the DEF and held too,
and the lane's sign-off passes routing.

The first stage read the routed design back from DEF. That lost the core area
(the lane's came back as 483.84 um tall, so its upper SRAM left the core) and
the block properties that the netlist writer uses, so the tie wiring is now
copied into the placed database and the design never leaves it. The copy was
checked against the routing session: all 75 tie nets and all 10,457 other
nets came out of the database's DEF as they went in.

Results
-------

The lane's tie nets routed clean in the first round. At the top, the first
round left 2 markers beside ``spare_g14_xor2_0``, and the second round, with
that cell's site kept free, routed clean. Excerpts are in
``runs/excerpts/030-spares-signoff.txt``.

=================================  ==========================  ==========================
Figure                             Lane                        Top
=================================  ==========================  ==========================
Cells added, removed, resized,     270, 0, 0, 0                468, 0, 0, 0
moved (sign-off ``frozen``)
Nets rerouted                      75 (the tie nets)           130 (the tie nets)
Sign-off (``--record``)            SIGNOFF PASS, 30 checks     SIGNOFF PASS, 32 checks
Sign-off (``--release``)           SIGNOFF PASS, 31 checks     SIGNOFF PASS, 33 checks
Setup at slow, hold at fast        +0.016, +0.050 ns           +0.087, +0.053 ns
Spare check, largest distance      158.7 um (flip-flop)        190.7 um (tie cell)
Layers the same from Via3 up       14 of 14                    18 of 18
Utilization, placed and with       69.5%, 70.7%                centre 56.1%, 57.0%
spares
Hold buffers                       3.33%                       2.84%
=================================  ==========================  ==========================

Every own check passed on the spare layouts: flat timing (+0.016 ns setup,
+0.049 ns hold), branch windows (edges 6.720 ns apart at slow), clock slew
(0.339 ns), hold buffers, scan shift, shift-mode drop (0.232%), final
floorplan, four-state, timing with the fill extracted and the spare check.
The hold buffer check counts the groups' spare delay cells with the hold
cells. The top's setup moved from +0.091 to +0.087 ns, since tie wiring on
Metal2 and Metal3 now lies beside released nets. Via2 and Metal3 differ from
release 1.1 in the stream by the tie wiring and the fill around it (136 and
146 polygons in the lane).

The selftests of the spare check (12 bad inputs), of the layer comparison
(the lanes of releases 1.0.1 and 1.1) and of the floorplan check's spare
ceiling (50 more spare buffers) each failed as they should.

Not run: a fix that uses a spare. The APB-side and chain connections of the
plan rest on the review (SP-1, SP-2, SP-4).


Filled streams at both levels
=============================

Until this run, sign-off's DRC and LVS read each level's ``final.gds``, the
routed stream without fill, and density was not checked. The hand-off GDS was
filled afterwards by ``make views`` with the kit's fill decks, and no check
read it. Those decks also fell short of the kit's density rules on the lane,
because they keep 1.5 to 2 um between their small squares and reach little
of the routed area:

==========  ==============  ===============  ==================
Layer       Lane, no fill   Lane, kit decks  Lane, this run
==========  ==============  ===============  ==================
Activ       33.5%           36.8%            37.8%
Metal1      30.9%           34.8%            46.3%
Metal2      20.4%           22.3%            36.6%
Metal3      25.1%           27.3%            38.1%
Metal4      18.3%           27.7%            44.6%
Metal5      19.4%           26.0%            40.0%
TopMetal1   10.8%           19.1%            34.6%
TopMetal2   0.0%            45.7%            29.3%
==========  ==============  ===============  ==================

The first two columns were read with the kit's density deck on the old
streams. The minimum is 35% on Activ and Metal1 to Metal5 and 25% on the top
metals.

The fill is now a flow stage (``flow/fill.py``, commit b3ca916) that writes
the filled stream of each level, and sign-off reads those streams with
``[decks] density = true`` (commit e02acbe). The routed layouts are those of
runs 015 and 020, not rebuilt. The kit's decks put TopMetal2 fill all over
the lane, where the top's chip grid crosses it. A first lane run without
TopMetal2 fill failed ``rule/TM2.c`` (0% against 25%), so the lane's
TopMetal2 fill now keeps clear of the top's straps as the top's DEF places
them. With the fill at 0.5 to 1 um from every wire, ``make fill-timing`` read
the lane's setup at -0.042 ns and the top's at -0.040 ns with the fill
extracted as grounded metal. The fill now keeps 3 um from the wires of the 154 lane nets and 158
top nets on setup paths within 0.3 ns of failing, and 2 um from their
footprint on the layers next to them.

Both runs read the streams whose SHA-256 ``make gds-checksums`` wrote::

    c687d1a83b0af72790a9a727ccfb69f5a8495633838fdbf04c051fe7e98c80f6  build/lane/views/scu_lane.gds
    fe3e762a95fca47ba0f53fcb5341e8249e804ad65755b8d0526733c4ca439687  build/scu/views/keatite_scu.gds

``signoff run signoff/lane.toml --only drc,lvs -j 4 --out build/signoff/fill-lane``,
then ``signoff run signoff/scu.toml --only drc,lvs -j 4 -D
lane_signoff=build/signoff/fill-lane --out build/signoff/fill-scu``::

    PASS  lvs          10 of 10 items passed, 154 s
    PASS  drc          3 of 3 items passed, 305 s
    SIGNOFF PARTIAL lane (not signed off): 2 passed; not run: lock, design, ...
    PASS  lvs          11 of 11 items passed, 185 s
    PASS  drc          3 of 3 items passed, 407 s
    SIGNOFF PARTIAL scu (not signed off): 2 passed; not run: lock, design, ...

The top's density was read on the whole die with the four filled lanes in it:
Activ 37.4%, GatPoly 17.2%, Metal1 to Metal5 48.5%, 40.6%, 41.1%, 46.4% and
38.8%, TopMetal1 36.2% and TopMetal2 47.8%. The fill stage took 40 s for the
lane and 33 s for the top in one KLayout process, listing the near-critical
nets 14 s and 9 s, and each stream 4 s.

``make fill-timing``, worst slack over the three modes in ns:

=====  ====================  ============  =========
Level  Check                 Without fill  With fill
=====  ====================  ============  =========
lane   setup, slow           +0.002        +0.003
lane   hold, fast            +0.057        +0.057
top    setup, slow           +0.051        +0.034
top    hold, fast            +0.006        +0.017
=====  ====================  ============  =========

The fill adds 7.2% to the lane's summed net capacitance and 10.0% to the
top's. ``make fill-timing-selftest`` filled the lane without the keep-out and
read -0.047 ns at slow, with two failing endpoints in each mode. The lines
are in ``runs/excerpts/024-fill.txt``.

Not checked here: the whole sign-off of either level on the filled streams,
so ``levels`` at the top, which needs a whole lane run that passed, was not
run. The fill timing is an estimate with the fill held at ground, and
sign-off's own timing still leaves the fill out.

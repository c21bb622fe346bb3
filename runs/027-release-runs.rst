Release 1.0.1 runs
==================

``make signoff`` was run twice, side by side, in clean clones of commit
02d43ce with the lock beside each clone, at the default 6 threads
(``runs/excerpts/027-clean-make-signoff.txt``). Both passed at both levels and
every own check::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS scu: 32 passed; not applicable: frozen, faults
    own-checks: PASS
    signoff: PASS, both levels and every own check
    make signoff exit 0 after 3504 s        (the second clone: 3484 s)

``lock`` passed in both, on the lock beside the clone. The two clones and the
working build of run 026 gave byte-identical files at both levels:

==============================  ================================
File                            MD5, all three builds
==============================  ================================
top ``synth.v``                 c9e14a47aeefaead74c31f7a18815696
lane ``final.def``              f0f62aad73074fe031f191747ee0c757
top ``final.def``               46ff3dbad2f4c98bc6cd621e7ac8f461
lane filled GDS                 71b2f5522c8f4bebb6ee6acf4d93a641
top filled GDS                  41c65a67f1cb5798e4b6fb6eb654d403
==============================  ================================

Both clones wrote the same SHA-256 of the handed-off streams, each equal to
the one that its sign-off read::

    bcb37746e34f8ad65143fe513a32e3fa75bc7777620c0169162114d901d32584  build/lane/views/scu_lane.gds
    97fa4907db6e8da289503295b9f171a3cb864398b0e453fee539ebc249b83d7e  build/scu/views/keatite_scu.gds

``signoff run --release`` on these layouts (run 026's build, the same files)
passed at both levels (``runs/excerpts/027-release.txt``)::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS scu: 32 passed; not applicable: frozen, faults

Rebuild perturbed at placement
------------------------------

The top of commit 02d43ce was also built with
``PLACE_PERTURB="-init_density_penalty 0.0001"`` on the release lane, and
signed off whole (``runs/excerpts/027-perturbed-signoff.txt``). Every check
of the design passed. ``record`` failed, because it holds the layout to the
release layout's recorded figures and this is another layout::

    fail excepted_endpoints: 3714, recorded as 3710 (within 0.02)
    SIGNOFF FAIL scu (not signed off): 31 passed; failed: record; not applicable: frozen, faults

========================  ===========  ===========
Figure                    Release      Perturbed
========================  ===========  ===========
setup at global route     -0.045 ns    +0.018 ns
router markers            0            0
antenna nets split        1            0
sign-off setup            +0.091 ns    +0.085 ns
sign-off hold             +0.054 ns    +0.039 ns
drop, VDD                 0.687%       0.706%
cells                     8,855        8,797
========================  ===========  ===========

The own checks were not run on the perturbed layout.

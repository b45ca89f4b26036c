Run r23: the kit's extra DRC rules on the three layouts of run r22
==================================================================

The sign-off command's ``drc`` check ran alone with the kit's extra rules
(variant ``extra_rules``) on the final GDS of each revision that run r22
built from a clean checkout of commit 42d3964::

    signoff run signoff/cir_top.toml -D variant=extra_rules -D build=REL --only drc --out OUT/xdrc22_base -j 4
    signoff run signoff/cir_top.toml -D variant=extra_rules -D build=REL/eco1 --only drc --out OUT/xdrc22_eco1 -j 4
    signoff run signoff/cir_top.toml -D variant=extra_rules -D build=REL/eco2 --only drc --out OUT/xdrc22_eco2 -j 4

where ``REL`` is run r22's build folder and ``OUT`` a folder outside the
checkout. The base and eco1 started beside run r22's last sign-off
command and project checks, eco2 ten minutes later, and a CI run shared
the machine for 15 minutes.

Results
-------

::

    base: PASS  drc          3 of 3 items passed, 7596 s
    eco1: PASS  drc          3 of 3 items passed, 7702 s
    eco2: PASS  drc          3 of 3 items passed, 7598 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Every marker database (front, back, wells and the six parts of the extra
deck, nine on each revision) holds no item on any revision. Each run took
about 127 minutes, against 70 to 73 in run r21; the first part of the
extra deck alone took 6,300 s on the base, with each part on one core.

The verdicts are ``SIGNOFF PARTIAL``, since ``--only`` leaves every other
check out; the runs add to run r22's sign-offs. The SRAM macros' insides
are the kit's and density belongs to the chip's fill; neither was
checked.

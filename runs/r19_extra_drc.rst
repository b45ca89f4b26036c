Run r19: the kit's extra DRC rules on the three layouts of release 1.3
======================================================================

The sign-off command's ``drc`` check ran alone with the kit's extra rules
(variant ``extra_rules``) on the final GDS of each revision that run r18
built from a clean checkout of commit b6305dc::

    signoff run signoff/cir_top.toml -D variant=extra_rules -D build=REL --only drc --out build/xdrc19_base -j 5
    signoff run signoff/cir_top.toml -D variant=extra_rules -D build=REL/eco1 --only drc --out build/xdrc19_eco1 -j 5
    signoff run signoff/cir_top.toml -D variant=extra_rules -D build=REL/eco2 --only drc --out build/xdrc19_eco2 -j 5

where ``REL`` is run r18's build folder. The three ran side by side on the
15-core machine, at first beside run r18's last project checks.

Results
-------

::

    base: PASS  drc          3 of 3 items passed, 4289 s
    eco1: PASS  drc          3 of 3 items passed, 4298 s
    eco2: PASS  drc          3 of 3 items passed, 4319 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Each took 72 minutes. Every marker database (front, back, wells and the
six parts of the extra deck) holds no item on any revision. The verdicts
are ``SIGNOFF PARTIAL``, since ``--only`` leaves every other check out;
the runs add to run r18's sign-offs. The SRAM macros' insides are the
kit's and density belongs to the chip's fill; neither was checked.

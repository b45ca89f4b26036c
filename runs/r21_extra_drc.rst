Run r21: the kit's extra DRC rules on the three layouts of run r20
==================================================================

The sign-off command's ``drc`` check ran alone with the kit's extra rules
(variant ``extra_rules``) on the final GDS of each revision that run r20
built from a clean checkout of commit bbc749f::

    signoff run signoff/cir_top.toml -D variant=extra_rules -D build=REL --only drc --out OUT/xdrc21_base -j 4
    signoff run signoff/cir_top.toml -D variant=extra_rules -D build=REL/eco1 --only drc --out OUT/xdrc21_eco1 -j 4
    signoff run signoff/cir_top.toml -D variant=extra_rules -D build=REL/eco2 --only drc --out OUT/xdrc21_eco2 -j 4

where ``REL`` is run r20's build folder and ``OUT`` a folder outside the
checkout. The three ran side by side on the 15-core machine, at first
beside run r20's last project checks.

Results
-------

::

    base: PASS  drc          3 of 3 items passed, 4387 s
    eco1: PASS  drc          3 of 3 items passed, 4196 s
    eco2: PASS  drc          3 of 3 items passed, 4188 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Each took 70 to 73 minutes. Every marker database (front, back, wells and
the six parts of the extra deck, nine on each revision) holds no item on
any revision.

The verdicts are ``SIGNOFF PARTIAL``, since ``--only`` leaves every other
check out; the runs add to run r20's sign-offs. The SRAM macros' insides
are the kit's and density belongs to the chip's fill; neither was
checked.

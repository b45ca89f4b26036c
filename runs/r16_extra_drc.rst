Run r16: the kit's extra DRC rules on the three layouts of release 1.2
======================================================================

The sign-off command's ``drc`` check ran alone with the kit's extra rules
(variant ``extra_rules``, whose ``[decks]`` table sets ``extra_rules =
true``) on the final GDS of each revision of release 1.2: the very files
that run r15 built from a clean checkout of commit 399e08f and signed off
(``SIGNOFF PASS`` on each). Each run had its own output folder::

    signoff run signoff/cir_top.toml -D variant=extra_rules -D build=REL --only drc --out build/xdrc16_base -j 5
    signoff run signoff/cir_top.toml -D variant=extra_rules -D build=REL/eco1 --only drc --out build/xdrc16_eco1 -j 5
    signoff run signoff/cir_top.toml -D variant=extra_rules -D build=REL/eco2 --only drc --out build/xdrc16_eco2 -j 5

where ``REL`` is run r15's build folder. The three ran side by side with
nothing else on the machine (15 cores, 47 GB). At 5 threads the command
splits the extra deck into six parts; the largest KLayout process peaked
at 4.4 GB, and the machine kept at least 18 GB free throughout.

Results
-------

The command's lines for each revision::

    base: PASS  drc          3 of 3 items passed, 4064 s
    eco1: PASS  drc          3 of 3 items passed, 4066 s
    eco2: PASS  drc          3 of 3 items passed, 4128 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Wall time was 68 to 69 minutes each. Every marker database that the
check wrote (the main decks' front, back and wells parts and the six
parts of the extra deck) holds no item on any of the three revisions, so
no rule needed a fix or a reason.

The verdict of each run is ``SIGNOFF PARTIAL``, since ``--only`` leaves
every other check out; these runs add to run r15's full sign-offs and
stand for nothing else. The SRAM macros' insides are the kit's and were
not checked; density belongs to the chip's fill and was not checked.

Earlier tries
-------------

Beside run r15's release run, three runs at 2 threads (one process for
the whole extra deck) were stopped after about 120 minutes without a
result, when the machine ran out of memory (run r15, section Attempts
before this run).
At 2 threads in release 1.0 the extra deck had not ended after 170
minutes (run r10); at 5 or 6 threads it ends in 68 to 77 minutes.

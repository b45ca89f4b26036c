Run r18: area recovery on the base of release 1.3
=================================================

The area plan (specification, section Size, Area plan) takes each class
of run r17 at its cause. This run lays out the base with each recovery
and records every trial, the one kept and those taken back. All trials
start from the frozen RTL of commit a1f41bf and release 1.2's
constraints, outline and spare plan; each is a full layout to the final
stage. Areas are sign-off's ``cell_area_um2`` as the flow's report gives
it (the same LEF sum); slack is the flow's worst setup slack of the
functional mode at the slow corner on the routed design, and sign-off's
where its timing ran (``signoff run --only slack,electrical``).

Trials
------

Each trial adds to the one named in its second column. The flow's routed
slack of trials 1 to 3 is read with the platform's wire values, which read
long wires fast (run r17), and that of the others as sign-off reads it.

.. list-table::
   :header-rows: 1

   * - Trial
     - On
     - Change
     - Placed (um2)
     - After the tree
     - Routed
     - Routed slack (ns)
     - Sign-off setup / hold (ns)
   * - release 1.2
     -
     - (run r15)
     - 987,640
     - 1,042,959
     - 1,059,733
     - +0.209
     - +0.096 / +0.105
   * - x1
     - 1.2
     - macro ties shared; hold margins 0.03 / 0.05 / 0.03
     - 972,261
     - 1,014,482
     - 1,054,424
     - +0.098
     -
   * - x3
     - x1
     - no extra 5% late derate after the tree
     - 972,261
     - 1,001,108
     - 1,004,664
     - -0.016
     - -0.088 / +0.011
   * - x4
     - x3
     - sign-off's wire values (20 ohm a cut, 0.44 ohm/um, capacitance per
       layer and corner)
     - 989,060
     - 1,019,774
     - 1,056,627
     - +0.072
     - +0.117 / +0.045
   * - x5 (kept)
     - x4
     - routed repair rounds read as sign-off, 0.03 ns in hand; synthesis
       at the highest effort
     - 957,738
     - 997,862
     - 1,013,468
     - +0.033
     - +0.093 / +0.046
   * - x6
     - x5
     - one-hot coefficient selects in the fit (``pair_selects.patch``)
     - 980,231
     - 1,012,843
     - 1,034,065
     - -0.722
     -
   * - x7
     - x5
     - placement and repair give slack beyond the target to area
     - 939,280
     - 991,141
     - 1,046,510
     - -0.024
     -
   * - x8
     - x5
     - placement density 0.75 in place of 0.60
     - 956,864
     - 997,091
     - 1,028,556
     - +0.063
     -
   * - x9
     - x5
     - setup margins 0 after the tree and on the global routes, 0.02 routed
     - 957,738
     - 996,481
     - 1,036,770
     - -0.078
     -
   * - x10
     - x5
     - repair prices speed at 0.6% of area a percent of period (1.2)
     - 958,493
     - 1,003,817
     - 1,051,644
     - -0.112
     -
   * - x11
     - x5
     - placement estimates at 0.19 fF/um, what global routing reads
     - 993,524
     - 1,016,019
     - 1,032,307
     - -0.627
     -
   * - x12
     - x11
     - and 2.0 ohm/um
     - 1,000,417
     - 1,013,970
     - 1,039,833
     - +0.170
     -
   * - x13
     - x5
     - global placement without timing
     - 986,515
     - 1,034,555
     - 1,046,720
     - -0.345
     -
   * - x14
     - x5
     - macro clocks at least 0.3 ns ahead of their capture registers
     - 957,738
     - 1,002,302
     - 1,025,911
     - +0.015
     -
   * - x15
     - x5
     - tie cells put back in front of their pins after global placement;
       setup repair on the global routes only beyond -0.3 ns
     - 961,474
     - 998,323
     - 1,081,361
     - +0.035
     -
   * - x16
     - x15
     - and without the repair's last step on the global routes
     - 961,474
     - 998,323
     - 1,013,194
     - -0.050
     -
   * - x17
     - x15
     - and no setup repair on the global routes
     - 961,474
     - 998,323
     - 1,005,212
     - -0.084
     -
   * - x18
     - x5
     - tie cells put back in front of their pins after global placement
     - 961,474
     - 998,323
     - 1,027,856
     - -0.229
     -

Trial x2 (slack given to area on x1's flow, 1,013,237 um2 at -0.142 ns)
was taken back with the platform's wire values.

Causes
------

Trial x3 shows what the extra late derate cost: 50,000 um2 on x1, but the
layout then missed sign-off by 0.088 ns, because the flow read its long
wires fast. With sign-off's wire values the repair aims at the real
target (x4), which costs what x3 saved until the routed rounds read the
extraction as sign-off does and keep 0.03 ns in hand in place of 0.10 and
0.25 (x5). Sign-off then read +0.093 ns where the flow read +0.033.

The three further attempts all came out larger than x5. The one-hot
coefficient selects of x6 take the pair's decode and its 128-load fan-out
off the worst path of release 1.2, but the layout then missed by 0.72 ns
on the lane selects (``early_select[10]`` to the correlations) and the
repair could not recover it. Giving slack to area in placement (x7)
placed 18,000 um2 less and then spent 55,000 more to close timing on the
global routes. A lower price of speed (x10) and smaller margins (x9) left
the repair short of the clock after more buffers on the global routes.
Raising the placement estimates to what the global routes read (x11,
x12) moved the repair earlier and made it larger. Timing-driven global
placement adds 59,195 um2 (8.6%) in x5, nearly all of it buffers for the
fanout limit of 8 and for slew, and x13 shows that the repair of a
placement without it adds more.

Trials x14 to x18 answer the review of the plan (design review, rows A1
and A2). A larger macro clock lead (x14) left the hold cells on the
macro inputs about as they were and cost 12,000 um2 more in repair.
On the same layout, the global routes read the worst setup endpoint
0.48 ns below the extraction; repair on them beyond -0.3 ns spent 6.73%
of the area in its last step to close a near miss (x15), and with that
step left out (x16) or no setup repair there at all (x17) the routed
rounds ended short of the clock. The tie cells put back in front of
their pins (x18) changed the placement, and its routed design came out
14,000 um2 larger and 0.229 ns short. From the same flow the layouts
spread by about 20,000 um2 at the routed stage with small changes of the
placement, so a trial within that spread decides nothing alone; none of
these came out below x5 at met timing.

Synthesis trials of the fit
---------------------------

Each variant of ``tests/cases/fit_variants`` was synthesized flat as the
flow does, at the default effort, and matched the frozen fit in every
output in every cycle (``make fit-compare``, seeds 1 to 3, 20,168 fits
and 1,282,239 cycles at seed 1; the bench fails on a changed tie rule).
Areas are means over several synthesis draws, whose spread is about
0.3% of the design.

.. list-table::
   :header-rows: 1

   * - Variant
     - Design area (um2)
     - Fit area (um2)
     - Fit flops
     - Slack (ns)
   * - frozen fit
     - 1,367,393
     - 357,628
     - 1,064
     - +0.07
   * - ``pair_selects``
     - 1,370,000
     - 359,535
     - 1,094
     - +0.08
   * - ``level1``
     - 1,369,826
     - 360,742
     - 964
     - +0.09
   * - ``level2``
     - 1,378,939
     - 368,070
     - 912
     - +0.02
   * - ``winner``
     - 1,374,134
     - 366,028
     - 859
     - -0.37
   * - ``metric``
     - 1,369,587
     - 359,575
     - 1,064
     - +0.06

Design areas include the 587,023 um2 of the macros.

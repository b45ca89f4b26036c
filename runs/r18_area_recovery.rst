Run r18: area recovery on the base of release 1.3
=================================================

The base of release 1.3 keeps trial x5 below. ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit b6305dc, with
empty build and home folders at 8 threads, built it with both change
orders and their views in about 10 minutes, ran the sign-off command on
the three revisions side by side (2,375 s the longest) and then every
project check; it took 82 minutes in all. Its summary::

    base: sign-off command: pass            (SIGNOFF OPEN, 28 passed; open: goals)
    eco1: sign-off command: pass            (SIGNOFF OPEN, 29 passed; open: goals)
    eco2: sign-off command: pass            (SIGNOFF OPEN, 29 passed; open: goals)
    base, eco1, eco2: sign-off verdict: FAIL (the verdict is not SIGNOFF PASS)
    base, eco1, eco2: floorplan and scan targets, spare plan, scan shift,
      four-state reset check: pass
    eco1, eco2: equivalence of the ECO netlist and the patched RTL: pass
    base: scan enable network in shift mode: pass
    eco1, eco2: masks changed from the base: pass

The one open item on each revision is the goal ``cell_area_um2`` (at most
953,700 um2), listed in ``signoff/pending``; every other check and goal
passed. ``record`` was not applicable, since the run wrote the figures
into ``runs/signoff.csv``. The make target ends in failure because no
verdict is ``SIGNOFF PASS``.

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

Base 1.3 against release 1.2
----------------------------

Sign-off figures of this run beside run r15's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r15)
     - Base 1.3 (r18)
   * - ``cell_area_um2``
     - 1,059,733
     - 1,013,468 (-4.4%)
   * - synthesized cells (``synth_cells``)
     - 57,807
     - 55,969
   * - placed cells
     - 77,010
     - 70,413
   * - utilization at the floorplan, final
     - 45.49%, 55.6%
     - 44.88%, 53.2%
   * - workload power (mW)
     - 20.44
     - 20.07
   * - sequential, clock, combinational, macros (mW)
     - 9.62, 7.08, 2.22, 1.51
     - 9.62, 6.94, 2.00, 1.51
   * - IR drop VDD, VSS
     - 0.26%, 0.19%
     - 0.17%, 0.20%
   * - wire length (um)
     - 4,682,989
     - 4,547,474

Worst setup / hold slack (ns) per mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Release 1.2 (r15)
     - Base 1.3 (r18)
   * - func
     - slow
     - +0.096 / +0.317
     - +0.093 / +0.141
   * - func
     - typical
     - +1.917 / +0.184
     - +1.761 / +0.106
   * - func
     - fast
     - +2.737 / +0.105
     - +2.630 / +0.046
   * - shift
     - slow
     - +0.659 / +0.317
     - +0.655 / +0.141
   * - shift
     - typical
     - +3.403 / +0.184
     - +3.391 / +0.106
   * - shift
     - fast
     - +4.911 / +0.105
     - +4.871 / +0.046

Hold is lower by design: the margins fell from 0.10 to 0.15 ns to 0.03 to
0.05 ns. Clock slew is 94 ps (limit 150), port skew at most 0.196 ns.

Classes of the area table (``make area-table``) on this layout against
run r17:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 (um2)
     - Base 1.3 (um2)
   * - synthesized netlist
     - 782,778
     - 771,064
   * - scan flops over plain flops
     - 84,362
     - 84,362
   * - timing repair buffers
     - 83,040
     - 90,148
   * - rebuilt logic, less the synthesized cells it replaced
     - -2,894
     - -25,144
   * - resized up and down
     - 6,008
     - 11,400
   * - design-rule repair buffers
     - 16,867
     - 15,045
   * - port buffers
     - 4,023
     - 3,810
   * - clock tree
     - 25,973
     - 26,058
   * - spare cells and their ties
     - 25,311
     - 25,311
   * - tie cells on macro pins
     - 11,438
     - 435
   * - hold cells on macro inputs, elsewhere
     - 7,920, 14,279
     - 8,419, 1,934
   * - antenna diodes, scan chain cells
     - 629
     - 624
   * - total
     - 1,059,733
     - 1,013,468

The flow against sign-off on this layout (``make rc-compare`` with this
run's sign-off outputs): the flow read its worst setup endpoint at
+0.033 ns where sign-off read +0.093 ns, and sign-off's 100 worst
endpoints 59 ps lower on the mean (at most 86 ps, all on the safe side);
on sign-off's own extraction its timer agreed to within 1 ps. In release
1.2 it read them 41 ps higher on the mean and up to 184 ps higher. The
last sizing round of the routed stage therefore aims at the routed
margin of 0.03 ns in place of 0.25 ns.

Change orders
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1
     - eco2
   * - cells added + resized (goal ``eco_cells``)
     - 0 + 0
     - 56
   * - cells moved, removed
     - 0
     - 0
   * - spares used
     - 83 (no spare buffer within 60 um of a crossing output)
     - 5 spare flops
   * - nets routed again
     - 137 on Metal2 to Metal4
     - 123
   * - masks changed (``make ecoN-masks``)
     - Via1, Metal2, Via2, Metal3, Via3, Metal4 (6 of 19)
     - Activ, GatPoly, Cont, Metal1 to Metal5 (12 of 19)
   * - ``frozen``
     - 0 changes; Via4 to TopMetal2 held
     - 0 changes to ports, pins, outline, tree, placement
   * - setup / hold, func slow and fast (ns)
     - +0.093 / +0.046
     - +0.094 / +0.046
   * - workload power (mW)
     - 20.04
     - 20.08
   * - ``cell_area_um2``
     - 1,013,468
     - 1,013,994

Not run
-------

The kit's extra DRC rules ran on the three final GDS outside this run
(run r19, no marker).
The release bars (``--release``) were not applied: with the area goal
open no revision can pass them. The long nets of the shared macro tie
cells (design review, row A2) were not changed; sign-off's antenna,
routing and DRC checks passed on them, and coupling onto them is not
checked.

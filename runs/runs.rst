Runs
====

One row per run that decided something. Slack is the worst setup (WNS)
and hold slack of ``core_clk`` at the slow corner, and hold at the fast
corner, with 5% on-chip variation; TNS is the total negative setup slack.
Overflow is the number of global-route edges over their real tracks, DRC
the router's markers after detailed routing. Utilization is the project's
figure at the floorplan (cell area over the core less the macros). Each
run has a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold slow / fast (ns)
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Die (um)
   * - r01
     - before 60482d3
     - synthesis
     -
     -
     -
     -
     -
     - 89,059
     -
     -
   * - r02
     - before 60482d3
     - placement
     - -6.071
     - -615.3
     -
     -
     -
     - 87,010
     - 45.6%
     - 2,640 x 1,320
   * - r03
     - 41620fe
     - GDS
     - +0.185 (sign-off)
     - 0
     - +0.288 / +0.095 (sign-off)
     - 8
     - 0
     - 80,189 placed
     - 31.5%
     - 2,640 x 1,320
   * - r05
     - 7654d3d and flow work in progress
     - GDS
     - +0.195 (sign-off)
     - 0
     - +0.234 / +0.106 (sign-off)
     - 0
     - 0
     - 75,816 placed
     - 46.05%
     - 2,276 x 1,138
   * - r06
     - fa1f80f
     - GDS, SIGNOFF PASS (base)
     - +0.184 (sign-off)
     - 0
     - +0.272 / +0.126 (sign-off)
     - 0
     - 0
     - 72,477 placed
     - 46.05%
     - 2,276 x 1,138
   * - r07
     - 9d7a925 (RTL of de4e29b)
     - synthesis, units kept whole
     -
     -
     -
     -
     -
     - 59,042 flat, 60,005 by unit
     -
     -
   * - r08
     - 28c4629 (clean checkout)
     - GDS, SIGNOFF PASS (base), extra DRC rules clean
     - +0.184 (sign-off)
     - 0
     - +0.272 / +0.126 (sign-off)
     - 0
     - 0
     - 72,477 placed
     - 46.05%
     - 2,276 x 1,138
   * - r09
     - 5a3e3b3 and later
     - ECOs eco1 and eco2 on r08's layout
     - +0.105 / +0.104 (flow)
     - 0
     - +0.181 / +0.107, +0.180 / +0.106 (flow)
     - 0
     - 0
     - +64 / +38 cells
     - 
     - 2,276 x 1,138
   * - r10
     - 05ad6bf (clean checkout)
     - release 1.0: GDS, both ECOs, SIGNOFF PASS with the release bars
       (base, eco1, eco2)
     - +0.184 / +0.183 / +0.181 (sign-off)
     - 0
     - +0.272 / +0.126, +0.273 / +0.126, +0.272 / +0.126 (sign-off)
     - 0
     - 0
     - 72,469 / 72,533 / 72,507 placed
     - 46.05%
     - 2,276 x 1,138

   * - r11
     - f352bfe to d99cd94
     - spare plan and metal-only eco1: layouts b11 to b18, ECO trials,
       rehearsal of the release
     - +0.100 / eco1 +0.100 (flow, b18)
     - 0
     - +0.103 (flow, b18)
     - 0
     - 0
     - 75,765 placed (b18)
     - 46.05%
     - 2,276 x 1,138
   * - r12
     - 23aac22 (clean checkout)
     - release 1.1: GDS, both ECOs, SIGNOFF PASS with the release bars
       (base, eco1, eco2)
     - +0.195 / +0.192 / +0.097 (sign-off)
     - 0
     - +0.291 / +0.089, +0.291 / +0.089, +0.291 / +0.089 (sign-off)
     - 0
     - 0
     - 75,757 / 75,757 / 75,792 placed
     - 46.05%
     - 2,276 x 1,138
   * - r13
     - 01fc792, on the r12 sign-off reports
     - power table of release 1.1 by register group (no layout)
     -
     -
     -
     -
     -
     -
     -
     -
   * - r14
     - 492635e
     - base 1.2 with the power plan's clock gates: GDS, both ECOs, full
       sign-off of the base (all but ``record`` pass, 20.44 mW)
     - +0.096 (sign-off)
     - 0
     - +0.317 / +0.105 (sign-off)
     - 0
     - 0
     - 77,018 placed
     - 45.49%
     - 2,276 x 1,138
   * - r15
     - 399e08f (clean checkout)
     - release 1.2: GDS, both ECOs, SIGNOFF PASS with the release bars
       (base, eco1, eco2), 20.44 / 20.41 / 20.45 mW
     - +0.096 / +0.096 / +0.096 (sign-off)
     - 0
     - +0.317 / +0.105 on each (sign-off)
     - 0
     - 0
     - 77,010 / 77,010 / 77,061 placed
     - 45.49%
     - 2,276 x 1,138
   * - r16
     - 399e08f, on the r15 layouts
     - the kit's extra DRC rules on the final GDS of base, eco1 and eco2
       of release 1.2: no marker on any
     -
     -
     -
     -
     - 0 (extra rules)
     -
     -
     -
   * - r17
     - 399e08f, on the r15 layout
     - cell area by unit, fit function and layout class; the flow's wires
       against sign-off's
     - +0.280 flow / +0.096 sign-off at sign-off's worst endpoint
     -
     -
     -
     -
     - 1,059,733 um2 of cells
     -
     -
   * - r18
     - b6305dc (clean checkout)
     - area trials x1 to x18; base 1.3, eco1 and eco2 with views,
       SIGNOFF OPEN on each (the cell area goal), 20.07 / 20.04 / 20.08 mW
     - +0.093 / +0.093 / +0.094 (sign-off)
     - 0
     - +0.141 / +0.046 on each (sign-off)
     - 0
     - 0
     - 70,413 / 70,413 / 70,469 placed, 1,013,468 um2
     - 44.88%
     - 2,276 x 1,138
   * - r19
     - b6305dc, on the r18 layouts
     - the kit's extra DRC rules on the final GDS of base, eco1 and eco2
       of release 1.3: no marker on any
     -
     -
     -
     -
     - 0 (extra rules)
     -
     -
     -
   * - r20
     - bbc749f (clean checkout)
     - trials x19 to x21; a tie cell for each run of macro pins within
       64 um on the routed design (longest tie net 142 um, was 1,030);
       base 1.3, eco1 and eco2 with views, SIGNOFF OPEN on each (the cell
       area goal), 20.07 / 20.04 / 20.08 mW
     - +0.093 / +0.093 / +0.094 (sign-off)
     - 0
     - +0.142 / +0.046 on each (sign-off)
     - 0
     - 0
     - 70,489 / 70,489 / 70,549 placed, 1,014,019 um2
     - 44.88%
     - 2,276 x 1,138
   * - r21
     - bbc749f, on the r20 layouts
     - the kit's extra DRC rules on the final GDS of base, eco1 and eco2
       of run r20: no marker on any
     -
     -
     -
     -
     - 0 (extra rules)
     -
     -
     -
   * - r22
     - 42d3964 (clean checkout)
     - RTL mends (APB handshake after an APB reset, one-edge STATUS
       events, reset crossings into the drop counter and the bridge's held
       transfer) and views read per corner; setup repair on the global
       routes on failing paths only (trials x22, x23); base, eco1 and eco2
       with views, SIGNOFF OPEN on each (the cell area goal), 20.39 / 20.36
       / 20.40 mW
     - +0.086 / +0.085 / +0.084 (sign-off)
     - 0
     - +0.153 / +0.024 (shift; func +0.053) on the base (sign-off)
     - 0
     - 0
     - 71,104 / 71,104 / 71,145 placed, 1,012,156 um2
     - 45.09%
     - 2,276 x 1,138
   * - r23
     - 42d3964, on the r22 layouts
     - the kit's extra DRC rules on the final GDS of base, eco1 and eco2
       of run r22: no marker on any
     -
     -
     -
     -
     - 0 (extra rules)
     -
     -
     -

Run r04 is the mutant and coverage run of the RTL and has no layout; run
r07 counts the cells of each unit and has no layout; run r13 shares the
workload power of run r12 among the register groups; run r16 runs the
kit's extra DRC rules on run r15's layouts; run r17 reads run r15's layout
and sign-off outputs; runs r19, r21 and r23 run the extra rules on the layouts
of runs r18, r20 and r22.

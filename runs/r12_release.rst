r12: release 1.1, all three revisions signed off from a clean checkout
======================================================================

``make signoff SIGNOFF_RELEASE=1`` ran on a fresh clone of commit 23aac22,
with an empty build folder and an empty home folder, at 8 threads. It
built the base with the spare plan from synthesis to GDS and views, both
ECOs on that routed base (eco1 metal-only) with their views, and the
synthesis of each revision's patched RTL; then it ran the sign-off command
with the release bars and the project's checks on each revision, the
two-step equivalence of each ECO netlist, the scan enable report and the
mask comparison of each ECO. The flow took 370 s and the whole target 3,938 s (66 minutes): the three sign-offs took 913, 945 and 1,053 s.

The figures recorded in ``runs/signoff.csv`` come from a sign-off of the
same files with ``--record`` on each revision (commit d99cd94, all three
``SIGNOFF PASS``), so that this run's record check compares against them.
A rehearsal on the files of commit 7b7bb1d had stopped at the base's
``electrical`` check and at ``record`` (run r11).

Verdicts
--------

The sign-off command's last lines::

    SIGNOFF PASS cir_top-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cir_top-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cir_top-eco2: 31 passed; not applicable: rebuilt, levels, faults

Each report states ``release: true``. Goals passed 4 of 4 on the base and
6 of 6 on each ECO. The lock and record checks passed on every revision.

Every step of the target::

    base: floorplan and scan targets on the placed layout: pass
    base: sign-off command: pass
    base: sign-off verdict: pass
    base: floorplan and scan targets on the final layout: pass
    base: spare plan on the final layout: pass
    base: scan shift through every chain: pass
    base: four-state reset check: pass
    eco1: sign-off command: pass
    eco1: sign-off verdict: pass
    eco1: floorplan and scan targets on the final layout: pass
    eco1: spare plan on the final layout: pass
    eco1: scan shift through every chain: pass
    eco1: four-state reset check: pass
    eco2: sign-off command: pass
    eco2: sign-off verdict: pass
    eco2: floorplan and scan targets on the final layout: pass
    eco2: spare plan on the final layout: pass
    eco2: scan shift through every chain: pass
    eco2: four-state reset check: pass
    eco1: equivalence of the ECO netlist and the patched RTL: pass
    eco2: equivalence of the ECO netlist and the patched RTL: pass
    base: scan enable network in shift mode: pass
    eco1: masks changed from the base: pass
    eco2: masks changed from the base: pass
    signoff: PASS, the sign-off command and every project check passed on every revision

Timing per mode and corner
--------------------------

Worst setup and hold slack in ns over all clocks, from the sign-off's
report of each revision, beside release 1.0 (run r10).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - base 1.0
     - base 1.1
     - eco1
     - eco2
   * - func, slow
     - +0.184 / +0.272
     - +0.195 / +0.291
     - +0.192 / +0.291
     - +0.097 / +0.291
   * - func, typical
     - +1.930 / +0.185
     - +1.985 / +0.165
     - +1.985 / +0.164
     - +1.984 / +0.165
   * - func, fast
     - +2.721 / +0.126
     - +2.753 / +0.089
     - +2.753 / +0.089
     - +2.752 / +0.089
   * - shift, slow
     - +0.453 / +0.272
     - +0.278 / +0.291
     - +0.278 / +0.290
     - +0.097 / +0.291
   * - shift, typical
     - +3.262 / +0.185
     - +3.178 / +0.165
     - +3.178 / +0.164
     - +3.089 / +0.165
   * - shift, fast
     - +4.784 / +0.126
     - +4.691 / +0.089
     - +4.691 / +0.089
     - +4.639 / +0.089

The worst setup path of the base is the base's as in release 1.0, from a
``u_residual_store.read_data`` capture register into
``u_template_fit.correlation_i``. eco2's is the lane saturation path into
its register in the status group. The worst hold path of every revision is
``u_residual_store.bank_address[16]`` into ``u_res_bank2`` ``A_ADDR[4]`` at
the fast corner, 37 ps below release 1.0's worst, which was also an SRAM
input. Shift mode now times the functional paths and the scan enable too,
and its worst setup path at the slow corner is the APB bridge's held
address into the response register, a crossing bounded at 7.299 ns.

What moved from release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure (base)
     - r10
     - r12
     - Why
   * - Placed cells
     - 72,469
     - 75,757
     - 1,728 spares (100 before), the clock tree's leaves for 162 spare
       flops, and repair of the paths through the crossing test to 1 ns
       under the period
   * - Cell area (um2)
     - 1,004,050
     - 1,038,544
     - The spares take 25,311 um2 (2.4%)
   * - Final utilization (specification's definition)
     - 52.7%
     - 54.5%
     - The same
   * - Power, typical corner, workload (mW)
     - 34.132
     - 36.182
     - Spare flops clocked in every cycle and the larger repair
   * - Hold slack, fast corner (ns)
     - +0.126
     - +0.089
     - Another SRAM address input, on a layout repaired differently
   * - Shift setup, slow corner (ns)
     - +0.453
     - +0.278
     - ``scan_en`` is free in shift, so the functional paths are timed
       there too
   * - Excepted endpoints, maximum delays (sign-off figures)
     - 3,996, 12.299 ns
     - 38,356, 51.099 ns
     - The bounds on ``scan_en`` at the scan flops of the other clocks
       (38.8 ns)

The setup slack of the base rose from +0.184 to +0.195 ns, within the
noise of a rebuilt layout.

Spare plan
----------

``make check-spares`` on each revision::

    spares: PASS, 78 clusters, 1728 spare cells (2.28% of cells, 2.44% of area), farthest cell 183.1 um, farthest flop per clock core_clk 184.6, corr_clk 188.4, apb_pclk 176.5 um, 162 of 162 flops on chains, 0 used, in 0.5 s
    spares: PASS, 78 clusters, 1728 spare cells (2.28% of cells, 2.44% of area), farthest cell 183.1 um, farthest flop per clock core_clk 184.6, corr_clk 188.4, apb_pclk 176.5 um, 162 of 162 flops on chains, 93 used, in 0.3 s
    spares: PASS, 78 clusters, 1728 spare cells (2.28% of cells, 2.44% of area), farthest cell 183.1 um, farthest flop per clock core_clk 184.6, corr_clk 188.4, apb_pclk 176.5 um, 162 of 162 flops on chains, 6 used, in 0.3 s

The three lines are those of base, eco1 and eco2. The farthest cell is
``u_pass_through.pass_out[27]``, 183.1 um from the north gap's cluster
r6c09; the planned sites reach 191.9 um at most. eco2 uses five spare
flops and one spare gate.

Change order 1, metal-only
--------------------------

eco1 connects 93 spares and adds, resizes, moves or removes no cell; the
sign-off's ``frozen`` check holds ports, pins, pin order, outline, clock
tree, placement, the base layers (every cell and fill cell in place) and
TopVia1, TopMetal1, TopVia2 and TopMetal2, each with 0 changes. It routed
172 nets again. Spares used, by master: 41 inverters (28 of the mapped logic and 13 that restore the polarity of inverted copies), 12 NAND2, 12 NOR2, 9 OAI21, 7 AOI21, 5 AOI22, 1 NAND3 and 6 drive-4 buffers beside crossing outputs; no delay cell, since hold was met (+0.089 ns at the fast corner).

The masks that it changes, from ``make eco1-masks`` (XOR of the merged
layers of the two GDS files)::

    NWell      same            0 polygons        0.000 um2
    Activ      same            0 polygons        0.000 um2
    GatPoly    same            0 polygons        0.000 um2
    nSD        absent
    pSD        same            0 polygons        0.000 um2
    Cont       same            0 polygons        0.000 um2
    Metal1     same            0 polygons        0.000 um2
    Via1       changed       696 polygons        5.519 um2
    Metal2     changed      6422 polygons      392.680 um2
    Via2       changed      1014 polygons       27.523 um2
    Metal3     changed      5196 polygons     1560.620 um2
    Via3       changed       564 polygons       20.360 um2
    Metal4     changed      1233 polygons     1182.828 um2
    Via4       changed        41 polygons        1.480 um2
    Metal5     changed        82 polygons      302.372 um2
    TopVia1    same            0 polygons        0.000 um2
    TopMetal1  same            0 polygons        0.000 um2
    TopVia2    absent
    TopMetal2  absent
    8 of 19 masks changed: Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

Via4 and Metal5 change on nine tapped nets. The copies nearest the
crossing test that have no wire on Via4 or above, and whose drivers are
below the fanout limit, were taken first (13 of the 36 inputs through
spare inverters), but four ``next_magnitude`` register outputs and five
threshold nets (the outputs of ``threshold[1]``, ``[10]`` and ``[19]`` and
two buffered copies) reach the crossing test only on Metal5 or through a
driver at the fanout limit, and the router can only
route a net that gains a load again whole, on Metal2 to Metal4.

Change order 2
--------------

eco2 adds 35 cells and resizes, moves or removes none; its five new
registers are spare flops of the status cluster. It routed 162 nets
again. Its masks::

    12 of 19 masks changed: Activ GatPoly Cont Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

The same script on eco2, which adds cells, finds the front-end layers
changed, as it must.

Scan enable
-----------

``make scan-enable-report``::

    1185 nets and 6054 scan enable pins
    slow   setup slack  15.466 ns to spare_r3c09_flop_0/SCE
    slow   hold  slack   0.851 ns to u_search.u_residual_store.bank_address[1]$_DFF_PP0_/SCE
    fast   setup slack  21.970 ns to u_search.u_template_fit.correlation_q[4][1]$_DFF_PP0_/SCE
    fast   hold  slack   0.305 ns to u_search.u_residual_store.bank_address[1]$_DFF_PP0_/SCE
    worst  slew    0.884 ns at load_slew16718/A

Setup is checked against 40 ns less the 12 ns port budget and the 1.2 ns
uncertainty, and hold against the 0 ns minimum budget. No path of the
network fails, so nothing was changed for it. The slew is within the
cells' limits (sign-off ``electrical`` passed in shift mode), but the
network is built by the flow's slew and fanout repair alone, not for
delay, so it is slow to its farthest enables, which the shift period
allows.

Not run
-------

The kit's extra DRC rules, which a release of this size leaves out, were
not run on the base or on eco2 of release 1.1. On eco1, from the build of the same files in
run r11 (b18), whose final DEF equals this run's byte for byte, the
sign-off's ``drc``
alone with the extra rules (variant ``extra_rules``, -j 6) passed in
4,115 s with no marker.

Equivalence: each step of ``make eco1-equiv`` and ``make eco2-equiv``
ended ``Verdict: EQUIVALENT (exit 0)`` (31 s and 30 s in all).

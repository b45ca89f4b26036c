Phalaborwa-CIR
==============

Phalaborwa-CIR is the channel impulse response (CIR) reporter of a UWB
ranging transceiver. It accumulates four complex correlator taps per
correlator cycle into a CIR over up to 1,024 symbols, finds the first
path and up to 16 multipath components in a programmed window, and
reports them to the timestamp unit on a 64-bit valid/ready port, with
configuration and readout over APB. It is one flat block, `cir_top`, in
IHP SG13G2: about 60,000 cells and eight SRAM macros at 137 MHz, with a
96-bit bus of the second receive chain passing through it.

![Layout of cir_top](runs/images/layout.png)

**Status: release 1.1.** All three revisions give `SIGNOFF PASS` with the
release bars (`signoff run --release`) in one `make signoff
SIGNOFF_RELEASE=1` from a clean checkout of commit 23aac22 (run r12), and
every project check passed on each: `cir_top-base`, `cir_top-eco1` and
`cir_top-eco2`. Each ECO netlist is proved equivalent to its patched RTL.
The figures below come from that run unless a row names another, and
`runs/signoff.csv` holds each revision's figures. `signoff/pending` is
empty. The RTL is frozen at commit de4e29b. What stays open is listed under
Open items. Release 1.0 (run r10) stays buildable from commit 05ad6bf.

Changes from release 1.0
------------------------

- The base carries 1,728 spare cells in 78 clusters over the whole core,
  so that a fix after the base masks are made can go in on the metal
  masks alone (specification, section Spare cells). No standard cell lies
  farther than 200 um from a cluster (183.1 um measured), and no flop
  farther than 200 um from a spare flop of its own clock.
- Change order 1 (eco1) is a metal-only ECO on those spares: no cell is
  added, removed, resized or moved, fill included. It changes eight masks,
  Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5; the front-end
  layers, Cont, Metal1 and the grid's TopVia1 and TopMetal1 stay the
  base's. Via4 and Metal5 change because nine of the nets that the change
  taps ran on Metal5 in the base, and a net that gains a load is routed
  again whole, below Via4.
- Change order 2 (eco2) is built again on the new base, as an all-layer
  ECO whose new flops are spare flops of the status cluster.
- In shift mode `scan_en` is no longer held by case analysis: its network
  to every scan flop and clock gate is timed at 25 MHz against the shift
  port budget (setup +15.466 ns, hold +0.305 ns at the fast corner, worst
  slew 0.884 ns). `test_mode`, which is static through a test, stays held.
- Routed repair holds loads 12% under their limit, since the sign-off
  extracts the slow corner at 1.12 times the nominal capacitance, and the
  paths through the crossing test are repaired 1 ns under the period, so
  that change order 1's AND gates on spares fit.

Revisions
---------

| Revision | Change | Sign-off name |
|---|---|---|
| base | the frozen RTL, with the spare plan of release 1.1 | `cir_top-base` |
| eco1 | change order 1: a crossing needs two adjacent taps above the threshold; metal-only | `cir_top-eco1` |
| eco2 | change order 2: sticky accumulator-saturation flag in `STATUS` bit 11; all layers | `cir_top-eco2` |

Each ECO is a script on the routed base (`flow/eco1.tcl`, `flow/eco2.tcl`)
with its RTL and bench changes as a patch in `eco/`.

Targets and results: base
-------------------------

Measured on run r12 at the slow corner (1.08 V, 125 C, 5% on-chip
variation) unless stated, with parasitics extracted by the sign-off
command. Release 1.0's figure (run r10) is given where it moved.

| Target | Specification | Measured | Release 1.0 | Run |
|---|---|---|---|---|
| core_clk setup | 137 MHz (7.299 ns), 3% uncertainty | +0.195 ns slack | +0.184 ns | r12, sign-off `slack` |
| corr_clk, apb_pclk setup | 124.8 MHz, 50 MHz | +1.883 ns, +9.028 ns (flow's timing) | +1.855 ns, +9.024 ns | r12, `flow/report.tcl` |
| Hold, every clock | 50 ps uncertainty, slow and fast | +0.089 ns slack (fast) | +0.126 ns | r12, sign-off `slack` |
| Scan shift mode | 25 MHz on every clock, `scan_en` timed | met (+0.278 ns setup); 16 chains shift | +0.453 ns, `scan_en` held | r12, sign-off `slack`; `make scan-shift` |
| Port budgets | as the statement of work | met; tightest output `report_data` +1.035 ns | | r12, sign-off `slack`, `sdc`, `constrained`, `clocks` |
| Input rate | at least 499.2 MS/s | 499.25 MS/s | | r12, bench `workload` |
| Beats lost while armed | 0 | 0 | | r12, bench `workload` |
| First path and 16 components | at most 1,100 core cycles | 468 cycles | | r12, bench `workload` |
| Utilization (cells over core less macros) | 46% | 46.05% at the floorplan, 54.5% final | 52.7% final | r12, `make check-targets`, flow report |
| Outline | 2:1, long side east-west, fixed at RTL freeze | die 2,276 x 1,138 um (2,590,088 um2), core 2,235.84 x 1,115.10 um | | r12, goal `die_area_um2` |
| Static IR drop | 3% per rail | VDD 0.33%, VSS 0.24% (36.2 mW, typical corner) | 0.34%, 0.30% (34.1 mW) | r12, sign-off `ir`, `power` |
| Routing layers | signals Metal1 to Metal5 | met, 0 router violations, 0 antenna faults | | r12, sign-off `routing`, `antenna` |
| DRC, LVS | clean, no waiver | clean with the main decks (the sign-off's set at a release) | also clean with the kit's extra rules (r08, r10) | r12, sign-off `drc`, `lvs` |
| Spare plan | every cell within about 200 um of a cluster, about 2% of the cells | 1,728 spares (2.3% of the cells, 2.4% of the cell area), farthest cell 183.1 um | 100 spares in two groups | r12, `make check-spares` |
| Size | about 32,000 cells in the statement of work (an estimate); planned size about 60,000 (specification, section Size) | 59,034 synthesized (sign-off `size`), 75,757 placed | 72,469 placed | r12; r07, `make unit-sizes` |

The sign-off command runs the kit's main DRC decks without the extra
rules at a release of this size. Of release 1.1 they were run on eco1
alone, the metal-only change, and found no marker (run r12).

Targets and results: ECOs
-------------------------

Measured on run r12. Every target of the base holds for each revision
with the same limits; the rest of the sign-off's figures are in
`runs/signoff.csv`.

| Target | Limit | eco1 | eco2 | Run |
|---|---|---|---|---|
| Cells added plus resized | eco1 none; eco2 at most 200 | 0 + 0 | 35 + 0 | r12, sign-off `frozen`, goal `eco_cells` |
| Cells moved or removed | eco1 none; eco2 at most 400 moved | 0, 0 | 0, 0 | r12, sign-off `frozen`, goal `cells_moved` |
| Cells and fill of the base (base layers) | eco1 unchanged | unchanged | | r12, sign-off `frozen` |
| Spares used | | 93 | 5 flops, 1 gate | r12, `make check-spares` |
| Nets routed again | | 172 | 162 | r12, sign-off `frozen` |
| Masks changed | eco1 metal only | Via1 to Metal5 (8) | Activ, GatPoly, Cont, Metal1 to Metal5 (12) | r12, `make ecoN-masks`; TopVia1 to TopMetal2 held by sign-off `frozen` on eco1 |
| Ports, pins, outline, clock tree, base placement | unchanged | unchanged | unchanged | r12, sign-off `frozen` |
| Macros, pins, grid against the base floorplan | unchanged | unchanged | unchanged | r12, `flow/check_targets.tcl` |
| Equivalence to the patched RTL | proved | proved (two steps) | proved (two steps) | r12, `make eco1-equiv`, `make eco2-equiv` |
| core_clk setup, slow corner | 7.299 ns | +0.192 ns | +0.097 ns | r12, sign-off `slack` |
| Hold, fast corner | 50 ps uncertainty | +0.089 ns | +0.089 ns | r12, sign-off `slack` |
| Scan shift, four-state reset | 16 chains; no unknown control output | pass | pass | r12, `make scan-shift`, `make xcheck` |
| Static IR drop | 3% per rail | 0.33% | 0.33% | r12, sign-off `ir` |
| DRC, LVS | clean | clean (main decks and the kit's extra rules) | clean (main decks) | r12, sign-off `drc`, `lvs`, extra rules |
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF PASS`, release | `SIGNOFF PASS`, release | r12 |

Open items
----------

`signoff/pending` is empty: no target is missed. These stay open, each
listed in the verification document, section Known weaknesses, or in the
run records:

- eco1 changes Via4 and Metal5 as well: nine tapped nets ran on Metal5,
  and the ECO router can only route a touched net again whole (run r12).
- The kit's extra DRC rules were not run on the base and eco2 of release
  1.1; they were clean on eco1 (run r12) and on release 1.0 (runs r08
  and r10).
- The sign-off command's own proof of the final netlist against the RTL
  rests on random cycles for part of its compare points, all in the
  noise-floor division; the project's `make equiv` (or `make ecoN-equiv`)
  and the sign-off's `equiv` check prove those points in two steps.
- Each ECO netlist is proved against its patched RTL in two steps
  (patched synthesis against patched RTL, ECO netlist against that
  synthesis); the direct proof was undecided after 1,800 s (run r09).
- One mutant of the default draw survives in the base (the noise-floor
  `threshold_valid` stuck at 1), which no port can show (run r04). No
  mutant of the default draw falls in the new logic of either ECO; the
  directed tests were seen to fail on hand-made faults of it.
- In eco2, a clear that loses to a saturation in the same cycle cannot be
  told apart at the ports; that rule rests on the RTL and the proof.
- All three revisions read the same `ID` register.
- Spare cells cannot be tested, and the spare flops add about 1.1 mW of
  clock power; base power rose from 34.1 to 36.2 mW.

Documents
---------

| Document | Contents |
|---|---|
| `doc/plan.rst` | The specification: function to the bit, units, pipelines, latency, memories, clocking and resets, floorplan, size |
| `doc/interface.rst` | Ports, registers, records, arming, where requests meet, resets |
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them |
| `doc/integration.rst` | Notes for chip integration |
| `runs/runs.rst` | The table of runs and a record of each run that decided something |
| `tools/README.rst` | The tools, their versions and which one runs each step |

Building
--------

The repository builds from its own checkout with the installed tools and
the IHP SG13G2 kit (`$PDK_ROOT`, `$FLOW_HOME`). The tools are named only
in `tools/`, whose README lists them. Stages rerun when the content of
their inputs changes.

| Command | Result |
|---|---|
| `make synth` | Synthesized netlist, `build/cir_top/synth/synth.v` |
| `make unit-sizes` | Cells per unit, from a second synthesis with every unit kept whole |
| `make place` | Floorplan, scan insertion, power grid and placement |
| `make finish` | Clock trees, routing, fill, final DEF, netlist, SPEF and GDS in `build/cir_top/final/` |
| `make views` | Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/cir_top/views/` |
| `make eco1`, `make eco2` | Each change order as an ECO on the routed base, in `build/cir_top/ecoN/final/` |
| `make eco1-views`, `make eco2-views` | Each revision's hand-off views |
| `make eco1-equiv`, `make eco2-equiv` | Equivalence of each ECO netlist and its patched RTL |
| `make check-spares` | The spare plan measured on a layout (`STAGE_DB=...` for an ECO's) |
| `make eco1-masks`, `make eco2-masks` | The masks each revision changes from the base |
| `make scan-enable-report` | Shift-mode slack and slew of the scan enable network |
| `make signoff` | The base, both ECOs and their views from a clean build, then the sign-off command and the project's own checks on each revision (`SIGNOFF_RELEASE=1` for the release bars) |
| `make ci` | The test command: what `.ci/run` runs |

Testing
-------

The test command is `make ci` (about 5 minutes on 8 cores). It runs the
reference model's self-tests, the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks, the flow through placement with
its checks, the equivalence proof of the synthesized netlist against the
RTL, the sign-off command's early checks on the placed DEF, and the
project's floorplan and scan target check and its spare plan check on the
placed design, each with a self-test on broken inputs. The sign-off command (`signoff`, installed on the machine) is a tool
that the project needs; only its `SIGNOFF PASS` counts as sign-off.

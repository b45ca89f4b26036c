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

**Status: release 1.2.** All three revisions give `SIGNOFF PASS` with the
release bars (`signoff run --release`) in one `make signoff
SIGNOFF_RELEASE=1` from a clean checkout of commit 399e08f (run r15),
and every project check passed on each: `cir_top-base`, `cir_top-eco1` and
`cir_top-eco2`. Each ECO netlist is proved equivalent to its patched RTL.
The kit's extra DRC rules gave no marker on the three final GDS (run
r16). The figures below come from run r15 unless a row names another, and
`runs/signoff.csv` holds each revision's figures. `signoff/pending` is
empty. The RTL is frozen at commit a1f41bf. What stays open is listed under
Open items. Release 1.1 (run r12) stays buildable from commit a162b2c, and
release 1.0 (run r10) from commit 05ad6bf.

Changes from release 1.1
------------------------

- Power. Release 1.1 drew 36.18 mW on the workload, 89% of it in the
  flops and the clock tree (run r13). The power plan (specification,
  section Power, clocks and test) puts 19 clock gates on five register
  groups that load in under 1% of their cycles, or one FIFO entry in
  eight: the report store, the ingest FIFO entries (one gate an entry, on
  `corr_clk`), the edge scan magnitudes, and the residual store's write
  and read registers (one gate a bank). Every gate is a `cir_clock_gate`
  with its test enable from `scan_en`, and every flop stays a scan flop.
  The five groups fell from 18.62 to 1.37 mW.

  | Revision | Release 1.1 (r12) | Release 1.2 (r15) |
  |---|---|---|
  | base | 36.18 mW | 20.44 mW |
  | eco1 | 36.20 mW | 20.41 mW |
  | eco2 | 36.19 mW | 20.45 mW |

  Of the base's figure, sequential 9.62, clock tree 7.08, combinational 2.22 and macros 1.51 mW (release 1.1: 21.09, 11.33, 2.24 and 1.52).
- Change order 1 (eco1) now leaves Via4 and Metal5 as the base's: the base
  routes every net that it taps on Metal2 to Metal4, holding the other
  nets' Via4 and Metal5 wires, and the sign-off's `frozen` check holds Via4
  and Metal5 on eco1. It changes Via1, Metal2, Via2, Metal3, Via3 and
  Metal4 alone.
- The flow reads the routed extraction as the sign-off does (capacitance
  1.12 times at the slow corner, 0.88 times at the fast) in its reports, a
  last sizing round and the ECOs, and gives clock sinks between two
  stacked macros a buffer in their channel.
- The kit's extra DRC rules ran on all three revisions' final GDS (in
  release 1.1 on eco1 alone): no marker (run r16).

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

Measured on run r15 at the slow corner (1.08 V, 125 C, 5% on-chip
variation) unless stated, with parasitics extracted by the sign-off
command. Release 1.1's figure (run r12) is given where it moved.

| Target | Specification | Measured | Release 1.1 | Run |
|---|---|---|---|---|
| Workload power | at most 28.9 mW, typical corner | 20.44 mW (sequential 9.62, clock 7.08, combinational 2.22, macros 1.51) | 36.18 mW | r15, sign-off `power`, goal `power_mw`; r14, `make power-table` |
| core_clk setup | 137 MHz (7.299 ns), 3% uncertainty | +0.096 ns slack | +0.195 ns | r15, sign-off `slack` |
| corr_clk, apb_pclk setup | 124.8 MHz, 50 MHz | +1.809 ns, +9.423 ns (flow's timing) | +1.883 ns, +9.028 ns | r15, `flow/report.tcl` |
| Clock gate enables | met at the slow corner | worst +0.865 ns (residual write gate), FIFO entry gates +1.81 ns from `corr_valid` | | r14, OpenSTA on the sign-off's parasitics |
| Hold, every clock | 50 ps uncertainty, slow and fast | +0.105 ns slack (fast) | +0.089 ns | r15, sign-off `slack` |
| Scan shift mode | 25 MHz on every clock, `scan_en` timed | met (+0.659 ns setup); 16 chains shift | +0.278 ns | r15, sign-off `slack`; `make scan-shift` |
| Port budgets | as the statement of work | met; tightest output `report_data` +1.012 ns | +1.035 ns | r15, sign-off `slack`, `sdc`, `constrained`, `clocks` |
| Input rate | at least 499.2 MS/s | 499.25 MS/s | | r15, bench `workload` |
| Beats lost while armed | 0 | 0 | | r15, bench `workload` |
| First path and 16 components | at most 1,100 core cycles | 468 cycles | | r15, bench `workload` |
| Utilization (cells over core less macros) | 46%, set at the first RTL freeze; the outline stays fixed | 45.49% at the floorplan (the gates took the FIFO entries' enable logic out), 55.6% final | 46.05%, 54.5% final | r15, `make check-targets` (at most 46.5%), flow report |
| Outline | 2:1, long side east-west, fixed at RTL freeze | die 2,276 x 1,138 um (2,590,088 um2), core 2,235.84 x 1,115.10 um | | r15, goal `die_area_um2` |
| Static IR drop | 3% per rail | VDD 0.26%, VSS 0.19% (20.4 mW, typical corner) | 0.33%, 0.24% (36.2 mW) | r15, sign-off `ir`, `power` |
| Clock slew | 150 ps at the typical corner | 81 ps | | r15, sign-off `clocks` |
| Routing layers | signals Metal1 to Metal5 | met, 0 router violations, 0 antenna faults | | r15, sign-off `routing`, `antenna` |
| DRC, LVS | clean, no waiver | clean with the main decks (the sign-off's set at a release) and with the kit's extra rules, no marker | extra rules clean on eco1 of 1.1 (r12) | r15, sign-off `drc`, `lvs`; r16, `drc` with the extra rules |
| Spare plan | every cell within about 200 um of a cluster, about 2% of the cells | 1,728 spares (2.2% of the cells, 2.4% of the cell area), farthest cell 188.6 um | farthest cell 183.1 um | r15, `make check-spares` |
| Size | about 32,000 cells in the statement of work (an estimate); planned size about 60,000 (specification, section Size) | 57,807 synthesized (sign-off `size`), 77,010 placed | 59,034 and 75,757 | r15; r07, `make unit-sizes` |

The sign-off command runs the kit's main DRC decks without the extra
rules at a release of this size. The extra rules (the sign-off command's
`drc` check with `[decks] extra_rules = true`, `-D variant=extra_rules`)
ran on the final GDS of all three revisions of release 1.2 outside the
release run (run r16, 68 to 69 minutes each at 5 threads): no marker on
the base, eco1 or eco2.

Targets and results: ECOs
-------------------------

Measured on run r15. Every target of the base holds for each revision
with the same limits, the power goal included; the rest of the sign-off's
figures are in `runs/signoff.csv`.

| Target | Limit | eco1 | eco2 | Run |
|---|---|---|---|---|
| Cells added plus resized | eco1 none; eco2 at most 200 | 0 + 0 | 51 + 0 | r15, sign-off `frozen`, goal `eco_cells` |
| Cells moved or removed | eco1 none; eco2 at most 400 moved | 0, 0 | 0, 0 | r15, sign-off `frozen`, goal `cells_moved` |
| Cells and fill of the base (base layers) | eco1 unchanged | unchanged | | r15, sign-off `frozen` |
| Spares used | | 86 | 5 flops | r15, `make check-spares` |
| Nets routed again | | 161 | 138 | r15, sign-off `frozen` |
| Masks changed | eco1 metal only | Via1, Metal2, Via2, Metal3, Via3, Metal4 (6) | Activ, GatPoly, Cont, Metal1 to Metal5 (12) | r15, `make ecoN-masks`; Via4 to TopMetal2 held by sign-off `frozen` on eco1 |
| Ports, pins, outline, clock tree, base placement | unchanged | unchanged | unchanged | r15, sign-off `frozen` |
| Macros, pins, grid against the base floorplan | unchanged | unchanged | unchanged | r15, `flow/check_targets.tcl` |
| Equivalence to the patched RTL | proved | proved (two steps) | proved (two steps) | r15, `make eco1-equiv`, `make eco2-equiv` |
| Workload power | at most 28.9 mW | 20.41 mW | 20.45 mW | r15, sign-off `power` |
| core_clk setup, slow corner | 7.299 ns | +0.096 ns | +0.096 ns | r15, sign-off `slack` |
| Hold, fast corner | 50 ps uncertainty | +0.105 ns | +0.105 ns | r15, sign-off `slack` |
| Scan shift, four-state reset | 16 chains; no unknown control output | pass | pass | r15, `make scan-shift`, `make xcheck` |
| Static IR drop | 3% per rail | 0.26% | 0.26% | r15, sign-off `ir` |
| DRC, LVS | clean | clean (main decks and extra rules) | clean (main decks and extra rules) | r15, sign-off `drc`, `lvs`; r16, extra rules |
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF PASS`, release | `SIGNOFF PASS`, release | r15 |

Open items
----------

`signoff/pending` is empty: no target is missed. These stay open, each
listed in the verification document, section Known weaknesses, or in the
run records:

- Utilization at the floorplan is 45.49% in the outline fixed at the
  first RTL freeze for 46%, since release 1.2's netlist is smaller; the
  target check holds it to at most 46.5% and no longer from below.
- The flow's own extraction gives long nets about 2.6 times less
  resistance than the sign-off's (run r14), so the routed stage keeps
  0.25 ns in hand under the sign-off's reading of the capacitance.
- The sign-off command's own proof of the final netlist against the RTL
  rests on random cycles for part of its compare points; the project's
  `make equiv` (or `make ecoN-equiv`) and the sign-off's `equiv` check
  prove those points in two steps.
- Each ECO netlist is proved against its patched RTL in two steps
  (patched synthesis against patched RTL, ECO netlist against that
  synthesis); the direct proof was undecided after 1,800 s (run r09).
- Two mutants of the default draw survive in the base, which no port can
  show: the noise-floor `threshold_valid` stuck at 1 (run r04), and a
  residual read register of bank 3 without its reset, which every reader
  reloads by a bank access first. The bench is locked at release 1.1, so
  no test was added. A gate held open is not seen at the ports either.
- In eco2, a clear that loses to a saturation in the same cycle cannot be
  told apart at the ports; that rule rests on the RTL and the proof.
- All three revisions read the same `ID` register.
- Spare cells cannot be tested, and the spare flops, which are not gated,
  draw 1.97 mW with their share of the clock tree (run r14).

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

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

**Status: release 1.0.** All three revisions give `SIGNOFF PASS` with the
release bars (`signoff run --release`) in one `make signoff
SIGNOFF_RELEASE=1` from a clean checkout of commit 05ad6bf (run r10), and
every project check passed on each: `cir_top-base`, `cir_top-eco1` and
`cir_top-eco2`. Each ECO netlist is proved equivalent to its patched RTL.
The figures below come from that run unless a row names another, and
`runs/signoff.csv` holds each revision's figures. `signoff/pending` is
empty. The RTL is frozen at commit de4e29b. What stays open is listed under
Open items.

Revisions
---------

| Revision | Change | Sign-off name |
|---|---|---|
| base | the frozen RTL | `cir_top-base` |
| eco1 | change order 1: a crossing needs two adjacent taps above the threshold | `cir_top-eco1` |
| eco2 | change order 2: sticky accumulator-saturation flag in `STATUS` bit 11 | `cir_top-eco2` |

Each ECO is a script on the routed base (`flow/eco1.tcl`, `flow/eco2.tcl`)
with its RTL and bench changes as a patch in `eco/`.

Targets and results: base
-------------------------

Measured on run r10 at the slow corner (1.08 V, 125 C, 5% on-chip
variation) unless stated, with parasitics extracted by the sign-off
command. Run r08 gave the same figures on the same layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup | 137 MHz (7.299 ns), 3% uncertainty | +0.184 ns slack | r10, sign-off `slack` |
| corr_clk, apb_pclk setup | 124.8 MHz, 50 MHz | +1.855 ns, +9.024 ns | r08, sign-off `slack` |
| Hold, every clock | 50 ps uncertainty, slow and fast | +0.126 ns slack (fast) | r10, sign-off `slack` |
| Scan shift mode | 25 MHz on every clock | met (+0.453 ns setup); 16 chains shift | r10, sign-off `slack`; `make scan-shift` |
| Port budgets | as the statement of work | met; tightest `report_ready` +0.519 ns | r08, `sdc`, `constrained`, `clocks` |
| Input rate | at least 499.2 MS/s | 499.25 MS/s | r10, bench `workload` |
| Beats lost while armed | 0 | 0 | r10, bench `workload` |
| First path and 16 components | at most 1,100 core cycles | 468 cycles | r10, bench `workload` |
| Utilization (cells over core less macros) | 46% | 46.05% at the floorplan, 52.7% final | r08, `make check-targets` |
| Outline | 2:1, long side east-west, fixed at RTL freeze | die 2,276 x 1,138 um (2,590,088 um2), core 2,235.84 x 1,115.10 um | r10, goal `die_area_um2` |
| Static IR drop | 3% per rail | VDD 0.34%, VSS 0.30% (34.1 mW, typical corner) | r10, sign-off `ir`, `power` |
| Routing layers | signals Metal1 to Metal5 | met, 0 router violations, 0 antenna faults | r10, sign-off `routing`, `antenna` |
| DRC, LVS | clean, no waiver | clean with the main decks (the sign-off's set at a release); clean with the kit's extra rules too | r10, sign-off `drc`, `lvs`; r08, extra rules |
| Size | about 32,000 cells in the statement of work (an estimate); planned size about 60,000 (specification, section Size) | 59,034 synthesized (sign-off `size`); 59,042 flat, 60,005 by unit | r10; r07, `make unit-sizes` |

The sign-off command runs the kit's main DRC decks without the extra
rules at a release of this size. Those were run on their own on the GDS
of each revision (runs r08 and r10).

Targets and results: ECOs
-------------------------

Measured on run r10. Every target of the base holds for each revision
with the same limits; the rest of the sign-off's figures are in
`runs/signoff.csv`.

| Target | Limit | eco1 | eco2 | Run |
|---|---|---|---|---|
| Cells added plus resized | at most 200 | 64 + 0 | 38 + 0 | r10, sign-off `frozen`, goal `eco_cells` |
| Cells moved | at most 400 | 0 | 0 | r10, sign-off `frozen`, goal `cells_moved` |
| Nets routed again | | 171 | 116 | r10, sign-off `frozen` |
| Ports, pins, outline, clock tree, base placement | unchanged | unchanged | unchanged | r10, sign-off `frozen` |
| Macros, pins, grid against the base floorplan | unchanged | unchanged | unchanged | r10, `flow/check_targets.tcl` |
| Equivalence to the patched RTL | proved | proved (two steps) | proved (two steps) | r10, `make eco1-equiv`, `make eco2-equiv` |
| core_clk setup, slow corner | 7.299 ns | +0.183 ns | +0.181 ns | r10, sign-off `slack` |
| Hold, fast corner | 50 ps uncertainty | +0.126 ns | +0.126 ns | r10, sign-off `slack` |
| Scan shift, four-state reset | 16 chains; no unknown control output | pass | pass | r10, `make scan-shift`, `make xcheck` |
| Static IR drop | 3% per rail | 0.34% | 0.34% | r10, sign-off `ir` |
| DRC, LVS | clean | clean (main decks and the kit's extra rules) | clean (main decks and the kit's extra rules) | r10, sign-off `drc`, `lvs`, extra rules |
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF PASS`, release | `SIGNOFF PASS`, release | r10 |

Open items
----------

`signoff/pending` is empty: no target is missed. These stay open, each
listed in the verification document, section Known weaknesses, or in the
run records:

- The sign-off command's own proof of the final netlist against the RTL
  rests on random cycles for 559 of 19,878 compare points on the base
  (689 and 688 on eco1 and eco2), all in the noise-floor division; the
  project's `make equiv` (or `make ecoN-equiv`) and the sign-off's
  `equiv` check prove those points in two steps (run r10).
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
| `make signoff` | The base, both ECOs and their views from a clean build, then the sign-off command and the project's own checks on each revision (`SIGNOFF_RELEASE=1` for the release bars) |
| `make ci` | The test command: what `.ci/run` runs |

Testing
-------

The test command is `make ci` (about 5 minutes on 8 cores). It runs the
reference model's self-tests, the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks, the flow through placement with
its checks, the equivalence proof of the synthesized netlist against the
RTL, the sign-off command's early checks on the placed DEF, and the
project's floorplan and scan target check with a self-test on a broken
input. The sign-off command (`signoff`, installed on the machine) is a tool
that the project needs; only its `SIGNOFF PASS` counts as sign-off.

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

**Status: not released.** The base revision gives `SIGNOFF PASS` for
`cir_top-base` from a clean checkout (run r08, commit 28c4629). Both change
orders are built as ECOs on that layout, each proved equivalent to its
patched RTL, and each gives `SIGNOFF PASS` (`cir_top-eco1`,
`cir_top-eco2`) in a full run of the sign-off command on the build of
commit 5a3e3b3's files (run r09). What stays open for release 1.0:
`make signoff` with `SIGNOFF_RELEASE=1` (all three revisions and the
release bars) from a clean checkout has not been run yet. Open items stand
in `signoff/pending`, and the runs that produced every figure below are in
`runs/`. The RTL is frozen at commit de4e29b.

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

Measured on run r08 (`make signoff` on a clean checkout of commit 28c4629),
at the slow corner (1.08 V, 125 C, 5% on-chip variation) unless stated,
with parasitics extracted by the sign-off command.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup | 137 MHz (7.299 ns), 3% uncertainty | +0.184 ns slack | r08, sign-off `slack` |
| corr_clk, apb_pclk setup | 124.8 MHz, 50 MHz | +1.855 ns, +9.024 ns | r08, sign-off `slack` |
| Hold, every clock | 50 ps uncertainty, slow and fast | +0.126 ns slack (fast) | r08, sign-off `slack` |
| Scan shift mode | 25 MHz on every clock | met; 16 chains shift | r08, sign-off `slack`; `make scan-shift` |
| Port budgets | as the statement of work | met; tightest `report_ready` +0.519 ns | r08, `sdc`, `constrained`, `clocks` |
| Input rate | at least 499.2 MS/s | 499.25 MS/s | bench `workload` |
| Beats lost while armed | 0 | 0 | bench `workload` |
| First path and 16 components | at most 1,100 core cycles | 468 cycles | bench `workload` |
| Utilization (cells over core less macros) | 46% | 46.05% at the floorplan, 52.7% final | r08, `make check-targets` |
| Outline | 2:1, long side east-west, fixed at RTL freeze | die 2,276 x 1,138 um (2,590,088 um2), core 2,235.84 x 1,115.10 um | r08, goal `die_area_um2` |
| Static IR drop | 3% per rail | VDD 0.34%, VSS 0.30% (34.1 mW, typical corner) | r08, sign-off `ir`, `power` |
| Routing layers | signals Metal1 to Metal5 | met, 0 router violations, 0 antenna faults | r08, sign-off `routing`, `antenna` |
| DRC, LVS | clean, no waiver | clean with the main decks (the sign-off's set, as at a release); clean with the kit's extra rules too | r08, sign-off `drc`, `lvs`; `extra_rules` run |
| Size | about 32,000 cells in the statement of work (an estimate); planned size about 60,000 (specification, section Size) | 59,042 synthesized flat | r07, `make unit-sizes` |

The sign-off command runs the kit's main DRC decks without the extra
rules. Those were run once on the base GDS of r08 and found nothing.

Targets and results: ECOs
-------------------------

Measured on run r09. Every other target of the base holds for each
revision with the same limits; the sign-off's figures are in
`runs/signoff.csv`.

| Target | Limit | eco1 | eco2 | Run |
|---|---|---|---|---|
| Cells added plus resized | at most 200 | 64 | 38 | r09, sign-off `frozen` |
| Cells moved | at most 400 | 0 | 0 | r09, sign-off `frozen` |
| Macros, pins, clock tree, grid | unchanged | unchanged | unchanged | r09, `frozen`, `make check-targets` |
| Equivalence to the patched RTL | proved | proved | proved | r09, `make eco1-equiv`, `make eco2-equiv` |
| core_clk setup, slow corner | 7.299 ns | +0.183 ns | +0.181 ns | r09, sign-off `slack` |
| Hold, fast corner | 50 ps uncertainty | +0.126 ns | +0.126 ns | r09, sign-off `slack` |
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks | `SIGNOFF PASS`, 30 checks | r09, full run |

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

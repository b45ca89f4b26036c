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

**Status: not signed off.** The base revision's layout (run r06) gives
`SIGNOFF PASS` for `cir_top-base` in a full run of the sign-off command.
The two late changes are not built yet, so the design as a whole is not
signed off. These items are in `signoff/pending`, and the runs that
produced every figure below are in `runs/`. The RTL is frozen at commit
de4e29b.

Targets and results
-------------------

Measured on run r06 (the routed layout of commit fa1f80f at the
specified outline; record `runs/r06_final_layout.rst`), at the slow
corner (1.08 V, 125 C, 5% on-chip variation) unless stated, with
parasitics extracted by the sign-off command.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup | 137 MHz (7.299 ns), 3% uncertainty | +0.184 ns slack | r06, sign-off `slack` |
| corr_clk, apb_pclk setup | 124.8 MHz, 50 MHz | met (flow: +1.76 ns, +8.94 ns) | r06, sign-off `slack` |
| Hold, every clock | 50 ps uncertainty, slow and fast | +0.126 ns slack | r06, sign-off `slack` |
| Scan shift mode | 25 MHz on every clock | met; 16 chains shift | r06, sign-off `slack`; `make scan-shift` |
| Port budgets | as the statement of work | met (`sdc`, `constrained`, `clocks`) | r06 |
| Input rate | at least 499.2 MS/s | 499.25 MS/s | bench `workload` |
| Beats lost while armed | 0 | 0 | bench `workload` |
| First path and 16 components | at most 1,100 core cycles | 468 cycles | bench `workload` |
| Utilization (cells over core less macros) | 46% | 46.05% at the floorplan, 52.7% final | r06, `make check-targets` |
| Outline | 2:1, long side east-west | die 2,276 x 1,138 um (2.590 mm2), core 2,235.84 x 1,115.10 um | r06 |
| Static IR drop | 3% per rail | VDD 0.34%, VSS 0.30% (34.1 mW, typical corner) | r06, sign-off `ir`, `power` |
| Routing layers | signals Metal1 to Metal5 | met, 0 router violations, 0 antenna faults | r06, sign-off `routing`, `antenna` |
| DRC, LVS | clean, no waiver | clean (main decks; the kit's extra rules left out, as at a release) | r06, sign-off `drc`, `lvs` |
| Size | about 32,000 cells in the statement of work (an estimate); planned size about 60,000 (specification, section Size) | 59,042 synthesized flat | r07, `make unit-sizes` |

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
| `make signoff` | Every level from a clean build to GDS, then the sign-off command and the project's own checks |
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

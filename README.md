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

**Status: release 1.3 is not released.** Its base and both change
orders, with the RTL mends and flow changes listed below, were built and
run through the sign-off command in one `make signoff` from a clean
checkout of commit 42d3964 (run r22): each revision gives `SIGNOFF OPEN`,
every check and goal passing but one, and every project check passed on
each. The release bars (`SIGNOFF_RELEASE=1`) were not applied, since an
open item fails them. The kit's extra DRC rules gave no marker on the
three final GDS (run r23). The one open item is release 1.3's area goal:
the base places 1,012,156 um2 of cells against the goal of 953,700 um2,
4.5% below release 1.2 and 6.1% over the goal, listed in
`signoff/pending` with its cause (specification, section Size, Area
plan). The figures below come from run r22 unless a row names another,
and `runs/signoff.csv` holds each revision's figures. The RTL is frozen
at commit 3256d19. The layouts of runs r18 and r20 (commits b6305dc and
bbc749f) carry the faults that the mends below remove.

Release 1.2 (run r15, `SIGNOFF PASS` with the release bars on all three
revisions) is the current release and stays buildable from commit
de8e597; release 1.1 (run r12) from commit a162b2c, and release 1.0 (run
r10) from commit 05ad6bf.

Changes from release 1.2
------------------------

- Repairs of the RTL (run r22). After an APB reset cut a CIR read that
  waited in the core, the next transfer got that read's answer; the core
  now acknowledges only an access whose request stayed up. `STATUS`
  showed the end of an accumulation, the end of a search and an abort by
  `corr_rst_n` in two core cycles; each now changes at one edge. Two
  reset-domain crossings are closed: the drop counter no longer takes its
  enable from flops that a core reset clears, and the APB bridge's take
  condition is a flop, so an APB reset cannot reload the transfer that
  the core may still read. The bench has four new order tests
  (`apb_reset_cut`, `status_slot`, `status_done`, `status_abort`) and `make
  check-drop-reset`, each seen to fail on the RTL before the mends.
- Hand-off views. The Liberty and SDC views read the extraction as
  sign-off does at each corner (capacitance 1.12 times at slow, 0.88 times
  at fast); before, the slow view timed its arcs up to 0.256 ns early. The
  integration notes say how to read the hand-off SPEF at each corner.
- Setup repair on the global routes changes only cells of failing paths.
  On the mended RTL the flow as it was gave 1,063,434 um2; with this
  change the base is 1,012,156 um2 at the same slack (run r22).
- Area. Run r17 split release 1.2's 1,059,733 um2 by cause: the
  synthesized netlist 782,778 (the template fit 360,705 of it), scan
  84,362, timing repair about 103,000, tie cells on macro pins 11,438,
  hold cells 22,199, clock tree 25,973, spares 25,311. The area plan
  (specification, section Size) recovers what the flow added beyond need:

  | Class | Release 1.2 (r17) | Base 1.3 (r18; tie cells and total r20) |
  |---|---|---|
  | synthesized netlist (highest synthesis effort) | 782,778 um2 | 771,064 um2 |
  | tie cells on macro pins (one a run of pins within 64 um) | 11,438 um2 | 987 um2 |
  | hold cells (margins 0.03 to 0.05 ns) | 22,199 um2 | 10,353 um2 |
  | timing repair (buffers, rebuilt logic, sizing, design rules) | 103,021 um2 | 91,449 um2 |
  | all cells (sign-off `cell_area_um2`) | 1,059,733 um2 | 1,014,019 um2 (r22: 1,012,156 um2) |

  | Revision | Release 1.2 (r15) | Release 1.3 (r22) |
  |---|---|---|
  | base | 1,059,733 um2, 20.44 mW | 1,012,156 um2, 20.39 mW |
  | eco1 | 1,059,733 um2, 20.41 mW | 1,012,156 um2, 20.36 mW |
  | eco2 | 1,060,285 um2, 20.45 mW | 1,012,569 um2, 20.40 mW |

  Of the base's power, sequential 9.61, clock tree 7.22, combinational
  2.05 and macros 1.51 mW. No restructuring of the template fit came out
  smaller in synthesis, so the area plan leaves the RTL as it is; three
  further attempts on the layout's repair were larger (run r18).
- Tie cells of the macro pins. Global placement had pulled the shared
  tie cells up to 181 um from their pins, so 25 of the 60 tie nets ran
  over 300 um (the longest 1,030 um). The routed design now gives each
  run of constant macro pins within 64 um a tie cell of its own in front
  of it, with every other cell held: 136 tie nets, the longest 142 um,
  for 551 um2 and no change in slack. `make check-ties` holds every tie
  net of macro pins to 120 um of half-perimeter on each revision (run
  r20).
- The flow reads wires as sign-off does. The platform's wire script gave
  every cut 2 ohm where the technology and sign-off give 20, so the flow
  read long nets too fast and made up for it with a 5% late derate after
  the tree and a last sizing round 0.25 ns under the clock. The flow now
  takes sign-off's resistance and capacitance per layer and cut, drops
  the extra derate and keeps 0.03 ns in hand. On sign-off's 100 worst
  setup endpoints it reads 59 ps below sign-off on the mean (at most 86 ps)
  where release 1.2's flow read 41 ps above it (up to 184 ps); on the
  worst path, +0.033 ns in the flow against +0.093 ns at sign-off (`make
  rc-compare`, runs r17 and r18).
- `make area-table` prints the area by unit, by function in the fit and by
  what the layout adds; `make rc-compare` compares the flow's wires and
  timing with sign-off's; `make fit-compare` runs a version of the fit
  beside the frozen one.

Revisions
---------

| Revision | Change | Sign-off name |
|---|---|---|
| base | the frozen RTL (commit 3256d19), with the spare plan of release 1.1 | `cir_top-base` |
| eco1 | change order 1: a crossing needs two adjacent taps above the threshold; metal-only | `cir_top-eco1` |
| eco2 | change order 2: sticky accumulator-saturation flag in `STATUS` bit 11; all layers | `cir_top-eco2` |

Each ECO is a script on the routed base (`flow/eco1.tcl`, `flow/eco2.tcl`)
with its RTL and bench changes as a patch in `eco/`.

Targets and results: base
-------------------------

Measured on run r22 at the slow corner (1.08 V, 125 C, 5% on-chip
variation) unless stated, with parasitics extracted by the sign-off
command. Release 1.2's figure (run r15) is given where it moved.

| Target | Specification | Measured | Release 1.2 | Run |
|---|---|---|---|---|
| Cell area | at most 953,700 um2 (release 1.3's goal) | 1,012,156 um2, **missed** (pending) | 1,059,733 um2 | r22, sign-off `placement`, goal `cell_area_um2`; `make area-table` |
| Workload power | at most 28.9 mW, typical corner | 20.39 mW (sequential 9.61, clock 7.22, combinational 2.05, macros 1.51) | 20.44 mW | r22, sign-off `power`, goal `power_mw` |
| core_clk setup | 137 MHz (7.299 ns), 3% uncertainty | +0.086 ns slack | +0.096 ns | r22, sign-off `slack` |
| corr_clk, apb_pclk setup | 124.8 MHz, 50 MHz | +1.907 ns, +8.318 ns (flow's timing) | +1.809 ns, +9.423 ns | r22, `flow/report.tcl` |
| Clock gate enables | met at the slow corner | not measured apart on this layout | worst +0.865 ns (r14) | r14, OpenSTA on the sign-off's parasitics |
| Hold, every clock | 50 ps uncertainty, slow and fast | +0.024 ns slack (fast, the scan enable in shift mode; functional mode +0.053 ns), +0.153 ns (slow) | +0.105 ns, +0.317 ns | r22, sign-off `slack` |
| Scan shift mode | 25 MHz on every clock, `scan_en` timed | met (+0.590 ns setup); 16 chains shift | +0.659 ns | r22, sign-off `slack`; `make scan-shift` |
| Port budgets | as the statement of work | met; tightest output `report_data` +1.191 ns | +1.012 ns | r22, sign-off `slack`, `sdc`, `constrained`, `clocks` |
| Input rate | at least 499.2 MS/s | 499.25 MS/s | | r22, bench `workload` |
| Beats lost while armed | 0 | 0 | | r22, bench `workload` |
| First path and 16 components | at most 1,100 core cycles | 468 cycles | | r22, bench `workload` |
| Utilization (cells over core less macros) | 46%, set at the first RTL freeze; the outline stays fixed | 45.09% at the floorplan, 53.1% final | 45.49%, 55.6% | r22, `make check-targets` (at most 46.5%), flow report |
| Outline | 2:1, long side east-west, fixed at RTL freeze | die 2,276 x 1,138 um (2,590,088 um2), core 2,235.84 x 1,115.10 um; 46% at this size would need about 2,259 x 1,130 um | | r22, goal `die_area_um2` |
| Static IR drop | 3% per rail | VDD 0.19%, VSS 0.24% (20.4 mW, typical corner) | 0.26%, 0.19% | r22, sign-off `ir`, `power` |
| Clock slew | 150 ps at the typical corner | 59 ps | 81 ps | r22, sign-off `clocks` |
| Routing layers | signals Metal1 to Metal5 | met, 0 router violations, 0 antenna faults | | r22, sign-off `routing`, `antenna` |
| DRC, LVS | clean, no waiver | clean with the main decks (the sign-off's set at this size) and with the kit's extra rules, no marker | | r22, sign-off `drc`, `lvs`; r23, `drc` with the extra rules |
| Spare plan | every cell within about 200 um of a cluster, about 2% of the cells | 1,728 spares (2.43% of the cells, 2.50% of the cell area), farthest cell 187.5 um | 2.2%, 2.4%, 188.6 um | r22, `make check-spares` |
| Size | about 32,000 cells in the statement of work (an estimate); planned size about 60,000 (specification, section Size) | 56,418 synthesized (sign-off `size`), 71,104 placed | 57,807 and 77,010 | r22, `make unit-sizes` |

The sign-off command runs the kit's main DRC decks without the extra
rules at a release of this size. The extra rules (the sign-off command's
`drc` check with `[decks] extra_rules = true`, `-D variant=extra_rules`)
ran on the final GDS of all three revisions outside the sign-off run
(run r23, about 127 minutes each at 4 threads): no marker on the base,
eco1 or eco2.

Targets and results: ECOs
-------------------------

Measured on run r22. Every target of the base holds for each revision
with the same limits, the power goal included and the area goal open; the
rest of the sign-off's figures are in `runs/signoff.csv`.

| Target | Limit | eco1 | eco2 | Run |
|---|---|---|---|---|
| Cells added plus resized | eco1 none; eco2 at most 200 | 0 + 0 | 41 | r22, sign-off `frozen`, goal `eco_cells` |
| Cells moved or removed | eco1 none; eco2 at most 400 moved | 0, 0 | 0, 0 | r22, sign-off `frozen`, goal `cells_moved` |
| Cells and fill of the base (base layers) | eco1 unchanged | unchanged | | r22, sign-off `frozen` |
| Spares used | | 93 | 6 | r22, `make check-spares` |
| Nets routed again | | 149 | 92 | r22, flow log |
| Masks changed | eco1 metal only | Via1, Metal2, Via2, Metal3, Via3, Metal4 (6) | Activ, GatPoly, Cont, Metal1 to Metal5 (12) | r22, `make ecoN-masks`; Via4 to TopMetal2 held by sign-off `frozen` on eco1 |
| Ports, pins, outline, clock tree, base placement | unchanged | unchanged | unchanged | r22, sign-off `frozen` |
| Macros, pins, grid against the base floorplan | unchanged | unchanged | unchanged | r22, `flow/check_targets.tcl` |
| Equivalence to the patched RTL | proved | proved (two steps) | proved (two steps) | r22, `make eco1-equiv`, `make eco2-equiv` |
| Workload power | at most 28.9 mW | 20.36 mW | 20.40 mW | r22, sign-off `power` |
| Cell area | at most 953,700 um2 | 1,012,156 um2, missed | 1,012,569 um2, missed | r22, goal `cell_area_um2` |
| core_clk setup, slow corner | 7.299 ns | +0.085 ns | +0.084 ns | r22, sign-off `slack` |
| Hold, fast corner | 50 ps uncertainty | +0.023 ns (shift; functional +0.053) | +0.023 ns (shift; functional +0.052) | r22, sign-off `slack` |
| Scan shift, four-state reset | 16 chains; no unknown control output | pass | pass | r22, `make scan-shift`, `make xcheck` |
| Static IR drop | 3% per rail | 0.24% | 0.24% | r22, sign-off `ir` |
| DRC, LVS | clean | clean (main decks and extra rules) | clean (main decks and extra rules) | r22, sign-off `drc`, `lvs`; r23, extra rules |
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF OPEN` (area goal) | `SIGNOFF OPEN` (area goal) | r22 |

Open items
----------

`signoff/pending` holds one row: release 1.3's cell area goal, missed
at 1,012,156 um2 against 953,700 um2 (specification, section Size, Area
plan; runs r18, r20 and r22). Of the base's area, the synthesized logic
and its scan flops take 859,567 um2 at the floorplan (run r22), and timing
repair about 91,000 um2 more (run r18), most of it buffers on the template fit's fan-out of shared taps
and selects to eight phases under the fanout limit of 8. These also stay
open, each listed in the verification document, section Known
weaknesses, or in the run records:

- Coupling onto the tie nets of the macro pins is not computed. They are
  short since run r20 (at most 142 um routed, 13.8 fF of coupling), but up
  to 66% of a tie net's capacitance is coupling; `make check-ties` bounds
  their length only (design review, row A2).
- Four of the template fit's lane-tap select registers stand between two
  stacked residual banks, on a channel clock buffer below their leaf, and
  their clock arrived 0.19 ns after the other twelve in run r18, where
  they launched the flow's worst path. Feeding the channel buffer from a
  stage higher came out larger (design review, row A6; run r20, trial
  x19). On run r22's layout they launch neither the flow's worst path nor
  sign-off's: both start at the residual store's capture register
  `g_capture[3].data[13]` (+0.04 ns in the flow, +0.086 ns at sign-off's
  slow corner). Their clock arrival was not measured on that layout.
- The thinnest hold margin is the scan enable's path into the APB
  bridge's held response in shift mode at the fast corner: +0.024 ns at
  sign-off. The project's scan enable report, on the flow's extraction,
  reads the same path at -0.004 ns (run r22).
- The APB bridge's take condition was mended by reasoning alone; no
  simulation models the reset skew there. `make check-drop-reset` models
  one skew at one edge of the drop counter's crossing.
- Utilization at the floorplan is 45.09% in the outline fixed at the
  first RTL freeze for 46%, since the netlist is smaller; the target check
  holds it to at most 46.5% and no longer from below.
- The flow reads setup 0.05 to 0.09 ns below sign-off on its worst paths,
  and global routing reads them about 0.36 ns below the extraction, where
  the repair still adds area (design review, row A1).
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
  reloads by a bank access first, so no test at the ports can catch
  either. A gate held open is not seen at the ports either.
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
| `make check-ties` | Each tie net of constant macro pins within 120 um half-perimeter on a layout (`STAGE_DB=...` for an ECO's) |
| `make eco1-masks`, `make eco2-masks` | The masks each revision changes from the base |
| `make scan-enable-report` | Shift-mode slack and slew of the scan enable network |
| `make signoff` | The base, both ECOs and their views from a clean build, then the sign-off command and the project's own checks on each revision (`SIGNOFF_RELEASE=1` for the release bars) |
| `make area-table` | Cell area by unit, by function in the template fit and by what the layout adds (`AREA_BUILD=` another layout's folder) |
| `make rc-compare` | The flow's wires and setup slack against sign-off's on a signed-off layout |
| `make fit-compare` | A version of the template fit beside the frozen one, cycle by cycle (`FIT_COMPARE_NEW=`) |
| `make check-drop-reset` | The ingest FIFO's drop counter across a core reset whose clear reaches the read pointer's synchronizer first |
| `make ci` | The test command: what `.ci/run` runs |

Testing
-------

The test command is `make ci` (about 13 minutes on 8 cores). It runs the
reference model's self-tests, the drop counter check across a core reset,
the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks, the flow through placement with
its checks, the equivalence proof of the synthesized netlist against the
RTL, the sign-off command's early checks on the placed DEF, and the
project's floorplan and scan target check and its spare plan check on the
placed design, each with a self-test on broken inputs, and the tie check
of the constant macro pins, which must fail on the placed design's shared
tie cells. `.ci/run` first
stops with a plain message when the checkout's or the temporary folder's
disk has less than 5 GB free (`CI_MIN_FREE_GB`), since a compile on a full
disk fails with an unrelated message; it then installs its packages. The sign-off command (`signoff`, installed on the machine) is a tool
that the project needs; only its `SIGNOFF PASS` counts as sign-off.

Run r20: a tie cell for each short run of constant macro pins
==============================================================

Run r18's base left the shared tie cells of the macro pins where global
placement put them: 25 of the 60 tie nets ran over 300 um, the longest
1,030 um, partly on Metal5 over the macros (design review, row A2). A
long tie net picks up coupling from the wires beside it, and a constant
test input of a macro lifted near a clock edge changes what the macro
does. This run lays out three trials on run r18's base and signs off the
kept one, with both change orders, from a clean checkout.

Trials
------

Each trial starts from run r18's build of commit b6305dc (trial x5 of
run r18) at the stage that it changes, with the same thread count and
flow otherwise; figures are the flow's reports. Slack is the flow's worst
setup slack of the functional mode at the slow corner on the routed
design, read as sign-off reads it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Placed (um2)
     - After the tree
     - Routed
     - Routed slack (ns)
     - Hold, fast (ns)
   * - r18 base
     - (trial x5 of run r18)
     - 957,738
     - 997,862
     - 1,013,468
     - +0.033
     - +0.055
   * - x19
     - the channel clock buffers fed from their leaf buffer's input net
       (design review, row A6)
     - 957,738
     - 1,000,936
     - 1,023,913
     - +0.032
     - +0.072
   * - x20
     - one tie cell for each run of pins within 64 um, fixed in front of
       the run before global placement
     - 976,200
     - 1,000,955
     - 1,043,293
     - +0.048
     - +0.058
   * - x21 (kept)
     - placement as in run r18; on the routed design, one tie cell for
       each run of pins within 64 um, legalized in front of the run with
       every other cell held, and the placement's 60 tie cells removed
     - 957,738
     - 997,862
     - 1,014,019
     - +0.033
     - +0.055

Trial x19 takes one clock stage off four of the fit's lane-tap selects,
which stand between two stacked residual banks and launch the flow's
worst path; the tree and the repair then came out about 10,000 um2
larger, within the spread of about 20,000 um2 that small changes of the
clock tree or placement give (run r18), and it was not kept. Trial x20
changed the placement and its repair grew by 18,000 um2 before the tree.
Trial x21 leaves placement, tree and the routed repair rounds exactly as
in run r18 (the same area and slack up to that step) and changes only the
tie cells and their nets, which carry no timed path.

Tie nets of trial x21 against run r18's base (``flow/route.tcl`` log, the
routed wires, sign-off's slow extraction):

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 base
     - x21
   * - tie cells, nets
     - 60
     - 136
   * - constant macro pins
     - 1,576
     - 1,576
   * - longest routed tie net
     - 1,030 um
     - 142 um
   * - routed tie wire in all
     - 20,350 um
     - 11,055 um
   * - tie nets over 300 um
     - 25
     - 0
   * - largest half-perimeter (``make check-ties``, limit 120 um)
     - 537.6 um (45 nets over)
     - 92.9 um
   * - largest capacitance of a tie net (slow)
     - 136.6 fF
     - 24.5 fF
   * - largest coupling capacitance of a tie net (slow)
     - 45.6 fF
     - 13.8 fF
   * - cell area of the tie cells
     - 435 um2
     - 987 um2

The coupling on a tie net is three times smaller at most, but up to 66%
of a short tie net's capacitance is still coupling; no glitch on the tie
nets was computed, and ``make check-ties`` bounds their length only.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
bbc749f, with empty build and home folders, at 8 threads. It built the
base and both change orders with their views, ran the sign-off command on
the three side by side and then every project check, now with ``make
check-ties`` on each revision. Its summary::

    base: sign-off command: pass            (SIGNOFF OPEN, 28 passed; open: goals)
    eco1: sign-off command: pass            (SIGNOFF OPEN, 29 passed; open: goals)
    eco2: sign-off command: pass            (SIGNOFF OPEN, 29 passed; open: goals)
    base, eco1, eco2: sign-off verdict: FAIL (the verdict is not SIGNOFF PASS)
    base, eco1, eco2: floorplan and scan targets, spare plan, constant
      macro pins on short tie nets, scan shift, four-state reset check: pass
    eco1, eco2: equivalence of the ECO netlist and the patched RTL: pass
    base: scan enable network in shift mode: pass
    eco1, eco2: masks changed from the base: pass

It took 80 minutes. As in run r18, the one open item on each revision is
the goal ``cell_area_um2`` (at most 953,700 um2), listed in
``signoff/pending``; every other check and goal passed, and ``record``
was not applicable, since the run wrote the figures into
``runs/signoff.csv``. The flow built the base exactly as trial x21 (the
same area, slack and tie nets).

Figures
-------

Sign-off's figures (``runs/signoff.csv``) and the project checks' logs;
run r18's in brackets where they differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - eco1
     - eco2
   * - cell area (um2)
     - 1,014,019 (1,013,468)
     - 1,014,019 (1,013,468)
     - 1,014,576 (1,013,994)
   * - placed cells
     - 70,489 (70,413)
     - 70,489
     - 70,549
   * - workload power (mW, typical)
     - 20.07
     - 20.04
     - 20.08
   * - func setup / hold, slow (ns)
     - +0.093 / +0.142 (+0.141)
     - +0.093 / +0.142
     - +0.094 / +0.142
   * - func setup / hold, typical (ns)
     - +1.761 / +0.106
     - +1.764 / +0.106
     - +1.761 / +0.106
   * - func setup / hold, fast (ns)
     - +2.630 / +0.046
     - +2.631 / +0.046
     - +2.629 / +0.046
   * - shift setup, slow / typical / fast (ns)
     - +0.655 / +3.391 / +4.871
     - +0.655 / +3.391 / +4.871
     - +0.538 / +3.262 / +4.773
   * - largest tie net half-perimeter (limit 120 um)
     - 92.9 um
     - 92.9 um
     - 92.9 um
   * - ECO cells added plus resized
     -
     - 0
     - 60 (56)
   * - ECO nets routed again
     -
     - 137, on Metal2 to Metal4
     - 131 (123)
   * - spares used
     -
     - 83
     - 5 flops
   * - masks changed
     -
     - Via1, Metal2, Via2, Metal3, Via3, Metal4
     - Activ to Metal5 (12)

Power splits as in run r18: sequential 9.62, clock tree 6.94,
combinational 2.00 and macros 1.51 mW. Static IR drop 0.17% on VDD and
0.20% on VSS, clock slew 94 ps at the typical corner, 0 router
violations, 0 antenna faults, 0 opens and shorts. The spare plan held
(1,728 spares, 2.45% of the placed cells, the farthest cell 186.0 um from
a cluster). The scan enable network in shift mode kept +13.796 ns of
setup and +1.029 ns of hold at the slow corner and +0.369 ns of hold at
the fast corner, with a worst slew of 0.808 ns. Change order 2 adds the
same 26 cells of new logic; its repair on the routed design changed 40
cells where run r18's changed 34, and sign-off counts 60 cells added or
resized (goal ``eco_cells``, at most 200).

Run r22: repairs of the RTL and of the hand-off views, laid out again
====================================================================

Four faults of release 1.3 needed the frozen RTL or the flow to change,
so the base was laid out again with them, both change orders were made
again on it, and all three were signed off in one run.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - After an APB reset cut a CIR read that waited in the core, the next
       transfer got that read's answer: a read of ``ID`` returned a CIR
       word, and a write ended without ``apb_pslverr`` but was never
       carried out
     - The core acknowledged every finished access. The reset dropped the
       request while the read stayed busy for up to about 40 ``apb_pclk``
       cycles, the next transfer raised its request, and the read's end
       acknowledged it
     - The core gives no acknowledge to an access whose request fell while
       it ran (``request_lost``), and then takes the next request afresh
   * - ``STATUS`` showed one event in two core cycles: ``READOUT_SLOT``
       switched a cycle before ``ARMED`` cleared, ``DONE`` was set a cycle
       after ``SEARCHING`` cleared, and ``ABORTED`` a cycle after ``ARMED``
       cleared on a correlator reset
     - The slot switched on the accumulator's last write, and ``DONE`` and
       ``ABORTED`` were set from registered pulses
     - The slot switches with ``ARMED``, and ``DONE`` and ``ABORTED`` are set
       from their conditions at the edges that clear ``SEARCHING`` and
       ``ARMED``
   * - A core reset alone could make ``DROP_COUNT`` count a beat that was
       never dropped
     - The counter, which only the correlator reset clears, took its enable
       from the full test on flops that a core reset clears asynchronously,
       at slightly different instants
     - The drop is registered in a flop under the write side's reset, and
       the counter counts from it
   * - The same kind of crossing in the APB bridge: at an APB reset, the
       clears of the state and of the wake-up flops could raise ``take`` for
       a moment and reload the held transfer that the core may still read
     - ``take`` was a decode of flops that the reset clears in both
       directions
     - ``take`` comes from a flop that the reset clears, so it only falls
   * - The slow Liberty view timed its arcs with 1/1.12 of the signed-off
       wire capacitance, and the fast view with 1/0.88 of it
     - The view sessions read the SPEF as it is, where sign-off reads it
       1.12 times at slow and 0.88 times at fast
     - The views, and the scan enable report, read it per corner as
       sign-off does (``flow/spef.tcl``)

The first three were found by simulation and reading of the RTL, the
fourth by reading the bridge for the pattern of the third, the fifth by
reading the view scripts. The fourth has no test of its own: a
zero-delay simulation cannot show it.

Tests before and after
----------------------

The bench's new order tests and ``make check-drop-reset`` were run on the
RTL of commit 0d168b9 (before the mends) and on the mended RTL, seed 1,
in Verilator as the sign-off builds the bench:

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mends
     - Mended
   * - ``apb_reset_cut``
     - fails, round 1: "APB reset 3.33 ns into the access phase of a CIR
       read, then a write of IRQ_ENABLE: the write of 1 ended without
       pslverr after 25 wait cycles, but IRQ_ENABLE reads 0" (23 of 24
       rounds fail in the four-state simulator)
     - 0 of 24 rounds fail
   * - ``status_slot``
     - fails, round 40: "STATUS 01040009 shows READOUT_SLOT 0, the slot
       being accumulated, while ARMED is set"
     - 0 of 90 rounds fail
   * - ``status_done``
     - fails, round 34: "STATUS 0104000c shows the search ended (SEARCHING
       clear) with DONE clear"
     - 0 of 92 rounds fail
   * - ``status_abort``
     - fails, round 22: "STATUS 00001000 shows neither ARMED nor ABORTED"
     - 0 of 60 rounds fail
   * - ``make check-drop-reset``
     - fails: "the Gray drop counter is 0000000000000001, was
       0000000000000000, but no beat was dropped", and ``DROP_COUNT`` reads
       1 after the reset
     - passes

Every other bench run passes on the mended RTL, on the base and on both
change orders (sign-off ``bench`` check, 17 of 17 items on each), with
the same workload figures as before (499.25 MS/s, 0 beats lost, 468
report cycles).

Views
-----

Liberty views of trial x22's base, written by the view script before and
after its change, differ in every arc in the direction of sign-off's
reading: at the slow corner up to 0.256 ns later (``report_data[0]`` from
``core_clk`` 3.486 to 3.711 ns at the smallest load, ``pass_out[0]`` 1.750
to 1.818 ns), at the fast corner up to 0.110 ns earlier
(``report_data[0]`` 1.566 to 1.471 ns).

Layout
------

The mended RTL was laid out first with the flow of release 1.3. Its
routed design came out 49,000 um2 larger than run r20's, although the
netlist at the floorplan grew by only 4,140 um2. The difference lies in
the setup repair on the global routes: it started from about the same
miss (-1.008 ns against -1.030 ns in run r20), sized every cell together
(14,109 cells resized, most on paths that met, +3.4%) and ended at
-0.321 ns, where run r20's spent +0.7% to end at -0.317 ns. The flow of
release 1.3 rebuilt run r20's base on this machine to the same figures,
so the change came from the netlist, through the repair's own choices.

The repair has an option that keeps it to the cells of failing paths.
With it (trial x22) the repair on the global routes resized 584 cells and
ended at -0.276 ns, and after detailed routing one round of 25 sized
cells closed the extracted miss.

.. list-table::
   :header-rows: 1

   * - Layout
     - Placed (um2)
     - After the tree
     - Routed
     - Routed slack (ns)
     - Hold, fast (ns)
   * - run r20's commit, release 1.3's flow (rebuilt)
     - 957,738
     - 997,862
     - 1,014,019
     - +0.033
     - +0.055
   * - mended RTL, release 1.3's flow
     - 966,738
     - 1,002,262
     - 1,063,434
     - +0.048
     - +0.070
   * - x22: mended RTL, repair on the global routes on failing paths only
     - 966,738
     - 1,002,262
     - 1,012,156
     - +0.039
     - +0.070
   * - x23: run r20's commit with the same option
     - 957,738
     - 997,862
     - 1,000,694
     - +0.004
     - +0.063

Slack is the flow's worst setup slack of the functional mode at the slow
corner on the routed design, read as sign-off reads it. The option was
kept. On run r20's netlist (x23) the routed rounds needed three passes,
the first of which rewired 6,776 nets, and ended short of the 0.03 ns that
the flow keeps in hand, so the option is not a saving on every netlist.
Both change orders were made on x22's base with the existing scripts
(eco1 1,012,156 um2, eco2 1,012,569 um2, +0.038 ns).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
42d3964, with empty build and home folders, at 8 threads, in 121
minutes. The flow took 18 minutes and built the base exactly as trial x22
(1,012,156 um2, +0.039 ns in the flow); the three sign-off commands then
ran side by side (3,190, 3,878 and 4,872 s), followed by every project
check. Summary:

.. code-block:: text

    base: sign-off command: pass            (SIGNOFF OPEN, 28 passed; open: goals)
    eco1: sign-off command: pass            (SIGNOFF OPEN, 29 passed; open: goals)
    eco2: sign-off command: pass            (SIGNOFF OPEN, 29 passed; open: goals)
    base, eco1, eco2: sign-off verdict: FAIL (the verdict is not SIGNOFF PASS)
    base, eco1, eco2: floorplan and scan targets, spare plan, constant
      macro pins on short tie nets, scan shift, four-state reset check: pass
    eco1, eco2: equivalence of the ECO netlist and the patched RTL: pass
    base: scan enable network in shift mode: pass
    eco1, eco2: masks changed from the base: pass

The one open item on each revision is again the goal ``cell_area_um2``
(at most 953,700 um2), listed in ``signoff/pending``. ``record`` was not
applicable, since the run wrote the figures into ``runs/signoff.csv``.

Figures
-------

Sign-off's figures (``runs/signoff.csv``) and the project checks' logs;
run r20's in brackets where they differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - eco1
     - eco2
   * - cell area (um2)
     - 1,012,156 (1,014,019)
     - 1,012,156 (1,014,019)
     - 1,012,569 (1,014,576)
   * - synthesized cells, placed cells
     - 56,418, 71,104 (55,969, 70,489)
     - 56,773, 71,104
     - 55,890, 71,145
   * - utilization at the floorplan, final
     - 45.09%, 53.10% (44.88%, 53.2%)
     -
     -
   * - workload power (mW, typical)
     - 20.39 (20.07)
     - 20.36 (20.04)
     - 20.40 (20.08)
   * - func setup / hold, slow (ns)
     - +0.086 / +0.153 (+0.093 / +0.142)
     - +0.085 / +0.153
     - +0.084 / +0.163
   * - func setup / hold, typical (ns)
     - +1.684 / +0.123
     - +1.686 / +0.123
     - +1.684 / +0.123
   * - func setup / hold, fast (ns)
     - +2.560 / +0.053 (+2.630 / +0.046)
     - +2.561 / +0.053
     - +2.560 / +0.052
   * - shift setup, slow / typical / fast (ns)
     - +0.590 / +3.283 / +4.804
     - +0.590 / +3.283 / +4.804
     - +0.483 / +3.227 / +4.750
   * - shift hold, fast (ns)
     - +0.024
     - +0.024
     - +0.023
   * - clock slew, typical (ps)
     - 59 (94)
     - 59
     - 59
   * - static IR drop
     - 0.24%
     - 0.24%
     - 0.24%
   * - largest tie net half-perimeter (limit 120 um)
     - 92.9 um
     - 92.9 um
     - 92.9 um
   * - ECO cells added plus resized
     -
     - 0
     - 41 (60)
   * - ECO nets routed again
     -
     - 149 (137)
     - 92 (131)
   * - spares used
     -
     - 93 (83)
     - 6
   * - masks changed
     -
     - Via1, Metal2, Via2, Metal3, Via3, Metal4
     - Activ, GatPoly, Cont, Metal1 to Metal5 (12)

The worst hold slack of the design is now the scan enable's path into
``u_apb_bridge.response_data[20]`` in shift mode at the fast corner,
+0.024 ns at sign-off. The project's scan enable report, which now reads
the flow's extraction with the fast corner's scale, reads the same path
at -0.004 ns and the network's worst slew at 1.339 ns; sign-off's reading
is the one that signs off, and the margin is thin.

Run r14: base 1.2 with the clock gates of the power plan
========================================================

The RTL frozen at a1f41bf adds 19 clock gates and four flops to the five
register groups of the power plan (specification, section Power, clocks
and test). This run closed the base again in the frozen outline with the
same spare plan, and built both change orders on it. The flow was run at
8 threads (``make finish``), each layout judged by its reports, and the
layout of commit 492635e was signed off (``signoff run
signoff/cir_top.toml``, full, in the working tree's build).

Power
-----

Workload power at the typical corner, from the sign-off's ``power``
check, beside run r12 (release 1.1):

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Release 1.1 (r12)
     - Base 1.2 (r14)
   * - Total (``power_mw``)
     - 36.18
     - 20.44
   * - Sequential
     - 21.09
     - 9.62
   * - Clock tree
     - 11.33
     - 7.08
   * - Combinational
     - 2.24
     - 2.22
   * - Macros
     - 1.52
     - 1.51

The goal is at most 28.9 mW; the base draws 43.5% less than release 1.1.
``make power-table POWER_SIGNOFF_DIR=<r14 sign-off folder>`` gives each
group beside run r13 (mW, flops, tree share and logic together):

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Gated in 1.2
     - Loads (% of cycles)
     - r13
     - r14
   * - Report store
     - 867
     - 867
     - 0.08
     - 6.366
     - 0.124
   * - Ingest FIFO entries
     - 648
     - 648
     - 21.28 (one entry in eight)
     - 5.530
     - 0.791
   * - Edge scan magnitudes and best pair
     - 320
     - 320
     - 0.32
     - 2.416
     - 0.075
   * - Residual write data
     - 256
     - 256
     - 0.58
     - 2.273
     - 0.254
   * - Residual read data
     - 256
     - 256
     - 0.64
     - 2.038
     - 0.127
   * - Pass-through stages
     - 192
     - 0
     - 99.96
     - 2.911
     - 3.012
   * - Spare flops
     - 162
     - 0
     - none
     - 1.622
     - 1.970
   * - Accumulator lanes
     - 416
     - 404
     - 21.33
     - 1.439
     - 1.549

The five gated groups fell from 18.62 to 1.37 mW. The plan expected
17.2 mW of saving as an upper bound; 17.25 mW came, and the total fell by
15.74 mW, since the ungated groups' share of the tree grew by about
1.5 mW: the clock trees have 1,021 buffers on ``core_clk`` and 214 on
``corr_clk`` (845 and 138 in r13), with 109 and 37 of drive 16, because
each gated branch gets a tree of its own behind its gate and the free
leaves left on the tree are fewer and farther apart (6.2 and 5.8 sinks
a leaf buffer, against 7.2 and 7.8). The tree's cells draw 3.39 mW and
its wires and pins 3.69 mW (5.08 and 6.25 in r13).

Enable timing
-------------

The worst enable of each kind at the slow corner, with sign-off's
parasitics and constraints of this run (OpenSTA, ``report_checks -to``
the gates' GATE pins)::

   u_search.u_residual_store.g_data[2].u_gate.u_cell/GATE   7.826 required  6.961 arrival  +0.865 (core_clk)
   u_ingest_fifo.g_entry[0].u_gate.u_cell/GATE             7.70 required   5.89 arrival   +1.81  (corr_clk, from corr_valid)
   u_registers.g_template[11].u_gate.u_cell/GATE           6.914 required  4.920 arrival  +1.994 (APB crossing, path delay)

The residual write gate's enable starts at ``returned_beats`` in the
search control, runs through the copy decode and meets the gate's clock
0.92 ns ahead of its launching register's; the FIFO entries' gates have
1.8 ns over the 3.6 ns input budget of ``corr_valid``.

Timing per mode and corner
--------------------------

Worst setup and hold slack (ns) from the sign-off's timing, beside run
r12:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - r12 setup / hold
     - r14 setup / hold
   * - func, slow
     - +0.195 / +0.291
     - +0.096 / +0.317
   * - func, typical
     - +1.985 / +0.165
     - +1.917 / +0.184
   * - func, fast
     - +2.753 / +0.089
     - +2.737 / +0.105
   * - shift, slow
     - +0.278 / +0.291
     - +0.659 / +0.317
   * - shift, typical
     - +3.178 / +0.165
     - +3.403 / +0.184
   * - shift, fast
     - +4.691 / +0.089
     - +4.911 / +0.105

Layouts on the way
------------------

Each line is one build from the frozen RTL, judged by the flow's reports
and, where named, by a sign-off.

#. Gates placed freely: the flow met setup by 0.037 ns at the slow
   corner, hold by 0.104 ns, macro clocks 0.178 ns ahead of their capture
   registers.
#. The residual store's gates and ``bank_accessed`` flops fenced into
   their channels (design review Q7): the write registers were clocked
   0.24 ns ahead of their launching registers, setup missed by 0.311 ns
   with 930 more cells. Taken back.
#. The nets that change order 1 taps taken up again by the incremental
   global route within Metal2 to Metal4: 46 of 102 still reached Metal5,
   and the route stage stopped on its new check. With every other net's
   Via4 and Metal5 wires held during their detailed route, as in the
   metal-only ECO, 0 of 102 did.
#. First full sign-off: ``slack`` failed in shift mode at
   ``scan_en`` to the FIFO gates' SCE pins (-11.7 ns), because the shift
   constraints counted every gate on ``core_clk``; they now find each
   gate's clock. ``clocks`` failed on two spare flops in a residual
   channel whose leaf buffer stood outside it (211 ps slew at the typical
   corner, limit 150 ps). Power read 20.37 mW.
#. A cluster diameter of 150 um in the tree builder left no tree net with
   room for the residual macros' clock; 300 um built, but the slew stayed.
   Taken back. The sinks between two stacked macros whose net is driven
   from outside now get a buffer of their own in the channel (12 in this
   layout).
#. The antenna repair rerouted two of the low nets onto Metal5; they are
   now routed low again after each antenna round.
#. Sign-off: every check passed but ``slack``, by 0.007 ns at the slow
   corner (``template_fit.phase[0]`` to ``subtract.lane_coefficient[1]``,
   and in the next layout ``template_fit.magnitude[109]`` to
   ``chosen_gain[8]``). The flow had read +0.043 and +0.20 ns.
#. Repair of the routed design under sign-off's reading of the
   capacitance (1.12 times at slow, 0.88 at fast) in every round ended at
   -0.16 ns; with the repair's area price lowered, -0.18 ns. Taken back.
#. Sign-off's extraction gives nets over 200 ohm 2.57 times the flow's
   resistance (median of 2,887 nets, 1.65 to 3.35 from the 10th to the
   90th percentile): the failing wire read 1,877 ohm at sign-off and
   641 ohm in the flow, 302 fF in both. With the resistance read 3 times,
   the flow saw -0.137 ns that sizing could not mend. Taken back.
#. Kept: the repair rounds read the flow's extraction as before, and a
   last round reads the capacitance as sign-off does and sizes cells
   (no buffers) to 0.25 ns; 81 nets were rewired and the flow read
   +0.209 ns. Sign-off: ``slack`` passed (+0.096 ns).

Results
-------

Sign-off of commit 492635e's layout: 29 checks passed, goals 5 of 5
(``power_mw`` 20.436 against at most 28.9), and ``record`` failed alone,
since ``runs/signoff.csv`` still held release 1.1's figures (cell area,
excepted endpoints, power and synthesized cells moved). The ``rtl`` check
passed after 2,381 s. Placed cells 77,018 with 1,728 spares (2.24%), cell area
1,059,733 um2, final utilization 55.6%; 0 router markers, 0 antenna
faults; 103 nets of change order 1 on Metal2 to Metal4. Project checks on
the final layout: scan shift through all 16 chains, four-state reset
check, spare plan (farthest cell 188.6 um; farthest flop from a spare
flop of its clock 176.5, 184.0 and 182.8 um) and its self-test on four
broken layouts, and the equivalence of the synthesized netlist
(``make equiv``) all passed.

eco1 on this base uses 86 spares, adds, removes, resizes and moves no
cell, and routes 142 nets again, all below Via4: its masks differ from
the base's in Via1, Metal2, Via2, Metal3, Via3 and Metal4 alone
(``make eco1-masks``). Via4 and Metal5 are now held by the sign-off's
``frozen`` check on eco1. eco2 adds 48 cells (29 for its logic and the
saturation repeaters, 19 by repair), takes 5 spare flops and routes 93
nets again.
Both ECO netlists are proved equivalent to their patched RTL in two
steps (``make eco1-equiv``, ``make eco2-equiv``).

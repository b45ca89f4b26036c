r11: spare plan and the metal-only change order 1
=================================================

Release 1.1 puts spare clusters over the whole core (specification,
section Spare cells) and makes change order 1 a metal-only ECO on them.
This run is the series of base layouts and ECO trials that decided the
plan, each built with ``make finish`` and ``make eco1`` at 8 threads
(6 for b16) in its own build folder, from the files of commits f352bfe to
d99cd94. A rehearsal of the release run on the files of commit 7b7bb1d
belongs to it too. Slack here is the flow's own figure (slow corner, with its extra
wire derate), not the sign-off's.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change from the one before
     - Spares
     - Placed cells
     - Utilization (final)
     - Setup / hold (ns)
     - Spare check
   * - 1.0 (same files as r10)
     - 
     - 100
     - 72,477
     - 52.67%
     - +0.104 / +0.106
     - 
   * - b11
     - 76 grid clusters and two change clusters
     - 1,599
     - 75,282
     - 54.46%
     - +0.098 / +0.106
     - FAIL: 16 clusters 98 to 300 um off their sites, farthest cell 453.7 um
   * - b12
     - Gap clusters join the gap's region
     - 1,599
     - 76,194
     - 54.79%
     - +0.102 / +0.116
     - PASS, farthest cell 180.9 um
   * - b13
     - 68 inverters in the crossing test cluster
     - 1,626
     - 77,379
     - 55.57%
     - +0.102 / +0.100
     - not run
   * - b14
     - Antenna diodes, second delay cell on the channel rows, gap-clock
       flops beside the gaps, crossing outputs kept from repair
     - 1,724
     - 74,517
     - 54.61%
     - +0.100 / +0.104
     - PASS, farthest cell 180.7 um, farthest flop per clock 181.3,
       184.6 and 181.7 um
   * - b15
     - Paths through the crossing test repaired to 0.6 ns under the period
     - 1,724
     - 78,870
     - 56.05%
     - +0.103 / +0.119
     - 
   * - b16
     - Margin 0.75 ns
     - 1,724
     - 76,435
     - 55.32%
     - +0.111 / +0.106
     - 
   * - b17
     - Routed loads held 12% under their limit
     - 1,724
     - 76,773
     - 55.14%
     - +0.100 / +0.110
     - 
   * - b18
     - Margin 1 ns, eight drive-4 buffers in the crossing test cluster
     - 1,728
     - 75,765
     - 54.48%
     - +0.100 / +0.103
     - 

The placed cell count moves by up to 4,000 between layouts whose only
difference is a few spare cells or a repair margin. The placement repair
starts each time from a setup miss of about 1.27 ns at the noise floor's
magnitude registers and ends with 3,400 to 4,700 buffers and 17,000 to
21,000 resized cells, so small changes of its start give different
results. The spares themselves add 1,724 cells and 24,373 um2 on b14
(2.3% of the cells, 2.4% of the cell area), and about 1.8 points of final
utilization.

Findings
--------

*Gap clusters.* On b11 the legalizer put every cluster of the two gaps
outside them, since a region keeps out cells that are not its members.
``make check-spares`` failed with 16 clusters off their sites and a cell
453.7 um from any cluster; the review found the same (design review P1).
Clusters in a gap now join its region.

*Crossing outputs.* On b13 the ECO stopped at ``eco_nets: FAIL, no net of
the region computes crossing_5``: repair had folded that output of the
crossing test into the logic it feeds. The outputs are now kept from
repair (``place: 14 outputs of the crossing test kept from repair``).

*Held routing.* Holding every other net as special wires, as first
written, left a spare's output pin without an access point
(``DRT-0073 No access point for spare_crossing_test_sg13g2_a22oi_1_6/Y``).
Only nets with a wire on Via4 or above are now held, and 272 to 310 spares
that lie under the lower wires of a held net are left unused. With the
inputs taken from the nearest copies, 24 of the 36 tapped nets had Metal5
wires and were rerouted on Metal2 to Metal4; ``threshold[7]``'s register
then drove 0.193 pF and the worst path missed by 0.917 ns. Copies of
either polarity without upper wires are now tapped, through 17 spare
inverters, which leaves five tapped nets with Metal5 wires.

*Timing of the AND gates.* The two-tap AND on spares (an inverter and a
NOR2 of drive 1) adds about 0.55 ns after a crossing output, on paths that
the base had met by about 0.1 ns:

.. list-table::
   :header-rows: 1

   * - Trial
     - eco1 setup / hold (ns)
     - Worst path
   * - b14, spares nearest the crossing test
     - -0.467 / +0.104
     - ``threshold[0]`` through crossing output 0 and its AND to
       ``bank_enable[1]``
   * - b15, 0.6 ns margin in the base flow
     - -0.065 / +0.119
     - the same
   * - b16, 0.75 ns margin
     - -0.039 / +0.106
     - ``threshold[1]`` through crossing output 7 and its AND
   * - b16, spares traded for nearer ones within 200 um, crossing
       outputs buffered
     - -0.008 / +0.106
     - the new comparison, whose gates had moved to grid clusters
   * - b16, trades within 60 um, crossing outputs buffered
     - +0.092 / +0.106
     - 

Four of the eight crossing outputs found a spare ``sg13g2_buf_4`` within
40 um. The rehearsal of the release on the files of commit 7b7bb1d, the
same layout, then stopped at the base's sign-off:

::

  FAIL  electrical   17 of 19 items passed, 261 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer1935/X 303.6 fF (at most 300)

The sign-off extracts the slow corner at 1.12 times the nominal
capacitance, which the flow's repair did not allow for. Routed repair now
holds loads 12% under their limit (b17). On b17 the eco1 sign-off found
the taps' fanout:

::

  fail fanout/shift/slow_1p08V_125C: 14 pins over; worst rebuffer3397/Y 9 (at most 8), u_search.u_edge_scan.u_crossing_test._303_/X 9 (at most 8)

since a tap had been taken from copies that already drove eight pins. No
copy at the fanout limit is tapped now, which left nine tapped nets with
Metal5 wires, and the sign-off's setup slack was -0.009 ns, with only two
crossing outputs buffered (the crossing test cluster held four drive-4
buffers, two of them under held wires). A drive-1 buffer in their place
made it worse (-0.280 ns, flow). b18 repairs the paths through the
crossing test to 1 ns and holds eight drive-4 buffers there; six outputs
found one within 60 um, and the flow extracts eco1 at +0.100 ns.

eco2 on b17 stalled at -2.184 ns after three rounds of repair: the long
wire from each lane to its register in the status group could not be
buffered, since repair may not reconnect a pin of a held spare flop. A
drive-8 buffer now drives each lane's wire from the lane, and eco2 reaches
+0.100 ns on b17 and +0.057 ns on b18 (flow).

Every trial routed with 0 router markers and 0 antenna faults.

Scan enable
-----------

With ``scan_en`` free in shift mode its input delay against each of the
three clocks also reached the scan flops of the other two, and the first
try, false paths from each clock through the port, matched no path in the
sign-off's view (``exceptions: 3 of 25 exceptions match no path``) while
``constrained`` found those pairs unbounded. Bounding them at one shift
cycle less the uncertainty left the clock gates out, since
``all_registers`` does not return them, and the sign-off read
``-14.687 ns ... scan_en to u_registers.g_template[20].u_gate.u_cell/SCE``
against the 7.299 ns crossing bound. With the clock gates added, the
sign-off's ``sdc``, ``constrained``, ``exceptions`` and ``slack`` passed
on b15 (hold 0.040 ns worst over both modes, setup 0.190 ns).
``make scan-enable-report`` on b15 gives the network's 1,202 nets and
6,054 scan enable pins, setup slack +17.178 ns (slow), hold slack
+0.264 ns (slow) and +0.113 ns (fast), and a worst slew of 1.054 ns.

On b18 the network has 1,185 nets and 6,054 scan enable pins, setup slack
+15.466 ns (slow), hold slack +0.851 ns (slow) and +0.305 ns (fast), and a
worst slew of 0.884 ns.

Not run here
------------

Besides the rehearsal and the sign-off groups named above, no full
sign-off ran on these layouts; release 1.1 (run r12) is the full run.

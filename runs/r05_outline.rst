r05: the specified outline and the first full sign-off
======================================================

This run's layout came from the flow of commit 7654d3d with the changes
that were committed next in fa1f80f still in progress (an earlier
placement clustering), so its figures differ slightly from r06.

The outline was set so that utilization at the floorplan is 46% by the
specification's definition: 877,854 um2 of scan-inserted cells over a core
of 2,493,185 um2 less 587,023 um2 of macros gives 46.05%. The die is
2,276 x 1,138 um (2,590,088 um2), 2:1 with the long side east-west, and
the core about 2,236 x 1,115 um.

First attempt: residual rows facing one channel
-----------------------------------------------

With the residual strip built like the accumulator strip (``res0`` and
``res1`` pins north, ``res2`` and ``res3`` pins south, registers in the
channel between), global routing overflowed hard. The router reported
2,257 nets that had to cross the strip's top edge against 1,779 tracks,
all through the two mouths of the channel at the central gap, since the
upper macro row blocks Metal1 to Metal4 and Metal5 runs east-west. Moving
the registers into the middle band and widening the channel to 40 rows
cut the edges short of real tracks from 1,654 to 229, which was still not
routable.

Fix
---

All four residual banks now face north. ``res2`` and ``res3`` drive and
read the middle band straight across their pin edges, and only the
``res0`` and ``res1`` nets use the channel and its mouths. The flow also
keeps global routing on the real tracks of every layer, so that the route
stage stops before detailed routing when wires exceed tracks.

.. list-table::
   :header-rows: 1

   * - Layout
     - Global route
     - Router violations
     - core_clk setup WNS, flow (ns)
   * - Rows facing one channel
     - overflow, 1,654 edges short of tracks
     - not routed
     - not reached
   * - All rows facing north
     - no overflow; 1,840 edges over the adjusted capacity
     - 0
     - +0.041 (with 5% extra late derate)

Full sign-off
-------------

``signoff run signoff/cir_top.toml`` ran on this layout (synthesized
netlist, final DEF and GDS of the run) with ``-j 12``. Every group that finished passed but ``structure`` and
``crossings``, which had no configuration yet. The run was stopped in
``drc`` after 40 minutes, when the layout of the next run (r06) was ready,
so ``goals``, ``faults``, ``record`` and ``levels`` did not run::

    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  electrical   19 of 19 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 19 unread inputs not listed under [[allow]]
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 3031 crossings with no [[crossing]] entry

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +0.195 ns
   * - Hold slack, worst mode and corner
     - +0.106 ns
   * - Static IR drop
     - VDD 0.35% (4.16 mV), VSS 0.23% (2.73 mV)
   * - Power, workload activity, typical corner
     - 34.9 mW
   * - Placed instances, cell area
     - 75,816, 1,036,812 um2
   * - DRC
     - No marker in the main, back-end and well decks, nor in four of the six
       extra decks; the other two extra decks had not finished after 32
       minutes when the run was stopped

The unread inputs are ``apb_paddr[1:0]``, ``apb_penable`` and
``apb_pwdata[31:16]``, which the interface ignores; they are now listed
with their reasons. The crossings are now listed by scheme: the
synchronized levels, Gray pointers and handshakes, the three reset ports,
the two reset-state levels, and the FIFO words and APB request and
response as data qualified by their synchronized controls. The ``rtl``
check rests on 20,000 random cycles for 560 of its 19,878 compare points
(the noise-floor threshold), which its note says.

Integration notes
=================

These notes are for you if you place ``cir_top`` in the transceiver. The
ports and registers are in the interface document (Phalaborwa-CIR
interface), and the figures quoted here come from the runs in ``runs/``.

Revisions
---------

The block comes in three revisions with the same ports, pins, outline,
macros, power grid and clock tree. eco1 and eco2 are each the base with one
change order, built as an ECO on the routed base layout, so eco2 does not
hold change order 1. eco1 is a metal-only change on the base's spare
cells: its cells, fill and front-end layers are the base's, and of the
masks only Via1 to Metal4 differ, so it can follow base wafers that have
been held before Via1; Via4 to TopMetal1 are the base's. eco2 is an
all-layer change for a later stepping.

.. list-table::
   :header-rows: 1

   * - Revision
     - What you see at the ports and registers
     - Layout against the base
   * - base
     - The frozen RTL. ``STATUS`` bit 11 reads 0
     - The base layout with the spare plan and the clock gates of the
       power plan (run r15)
   * - eco1
     - ``CROSSING_TAP`` and the search follow the two-tap rule; a CIR
       whose only taps above the threshold stand alone reports no first path
     - No cell added, resized, moved or removed; 86 spares connected,
       161 nets routed again; masks Via1 to Metal4 changed, Via4 and
       Metal5 kept (run r15)
   * - eco2
     - ``STATUS`` bit 11 is ``SATURATED``, cleared by writing 1; no new
       interrupt
     - 51 cells added, none resized or moved, 138 nets routed again; five
       spare flops used (run r15)

All three read the same ``ID``. If your software must tell them apart, take
the revision from the chip's own identification. The timing at the ports
is the base's to within the figures of run r15, so the port budgets below
hold for every revision.

Each revision gave ``SIGNOFF PASS`` with the release bars in run r15 (a
clean checkout of commit 399e08f). Its figures, from the sign-off's report
of that run (slack in ns, worst over both modes; power at the typical
corner on the bench's workload):

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - eco1
     - eco2
   * - Setup slack, slow corner
     - +0.096
     - +0.096
     - +0.096
   * - Hold slack, fast corner
     - +0.105
     - +0.105
     - +0.105
   * - Power (mW)
     - 20.436
     - 20.41
     - 20.447
   * - Static IR drop, worst rail
     - 0.26%
     - 0.26%
     - 0.26%
   * - Placed cells
     - 77,010
     - 77,010
     - 77,061
   * - Report cycles of the bench's workload
     - 468
     - 464
     - 468

eco1's workload reports in 464 cycles because its first path is found by
the two-tap rule. The die, core, macros, pins and power grid are the same
in all three.

These figures are release 1.2's, the current release. The layouts of
release 1.3 (run r22, commit 42d3964) have the same ports, pins, outline,
macros and grid and 4.5% less cell area, and give setup +0.084 to +0.086
ns, hold +0.023 to +0.024 ns at the fast corner (the scan enable in shift
mode; +0.052 ns in the functional mode) and 20.36 to 20.40 mW on the three
revisions; they are not released, since release 1.3's area goal is open.
Release 1.3 also mends the APB handshake after an APB reset, the order of
``STATUS`` fields at the end of an accumulation, a search or an abort, and
two reset-domain crossings (interface document, sections APB and Resets),
so software written for release 1.2 sees no change except that these
cases now behave as specified.

The kit's DRC decks with their extra rules, which a release of this size
leaves out of the sign-off, gave no marker on the final GDS of any of the
three revisions (run r16). The SRAM macros' insides are the kit's and were
not checked, and density belongs to the chip's fill.

Power
-----

From release 1.2 the block draws 20.4 mW on the bench's workload at the
typical corner, against 36.2 mW in release 1.1. Clock gates stop the
report store, the ingest FIFO entries, the edge scan's magnitude
registers and the residual store's write and read registers whenever
they hold (specification, section Power, clocks and test). The figure
depends on the workload: the pass-through stages and the FIFO's write
side follow the correlator's activity, and an idle block with its clocks
running still draws the free-running tree and the ungated flops. Every
gate opens in scan shift (``scan_en`` high), so shift power is that of an
ungated design.

Spare cells
-----------

From release 1.1 the base carries 1,728 spare cells in 78 clusters: a
grid of 76 clusters over the whole core, no standard cell farther than
200 um from one, and two larger clusters at the crossing test and the
status register (specification, section Spare cells). Each grid cluster
holds NAND2, NOR2, inverters and buffers of drive 1 and 4, AOI21, OAI21,
AOI22, MUX2, XOR2, NAND3, a delay cell, an antenna diode, tie cells and two
scan flops on clock leaves and in the chains. A later metal fix is made
the way ``flow/eco1.tcl`` makes change order 1: map the new logic onto
those masters, connect unused spares by metal alone, and route only the
touched nets. ``make check-spares`` reports the spares by master and
cluster, which of them a revision uses, and the reach of the plan on any
layout.

Views
-----

``make views`` writes the base's hand-off views into
``build/cir_top/views/``, and ``make eco1-views`` and ``make eco2-views``
those of each revision into ``build/cir_top/eco1/views/`` and
``build/cir_top/eco2/views/``: the GDS, a LEF abstract, Liberty timing
views at the slow, typical and fast corners, the final Verilog netlist,
the SPEF, and the constraints of both modes. The Liberty views are written
from the routed layout, one corner per session, from constraints without
the input driving cells, so that the chip's own drivers are not counted
twice. The SPEF holds the extraction at its own values. Sign-off and the
Liberty views read it with its capacitance scaled 1.12 times at the slow
corner and 0.88 times at the fast corner, and as it is at the typical
corner. Read it the same way in chip timing, for example through a copy
whose ``*C_UNIT`` line is scaled for each corner, or the block's boundary
paths are timed lighter than they were signed off. Take the views of the
revision that the chip carries; the LEF
abstracts of the three are the same at the pins. ``make eco1`` and ``make
eco2`` leave each revision's database and GDS in its ``final/`` folder.

Clocks and resets
-----------------

The three clocks (``core_clk`` 137 MHz, ``corr_clk`` 124.8 MHz,
``apb_pclk`` 50 MHz) are asynchronous to one another, and the block
synchronizes every signal between them. No clock needs a phase relation
to another. In scan shift, all three run at 25 MHz and each chain stays in
its own clock domain, so you need no lockup latch between chains.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Keep each reset asserted for at least its
minimum length (interface document, section Resets). You may assert and
release the three resets in any order. During scan shift, hold the
resets high and ``test_mode`` high.

Port timing
-----------

The port budgets are the specification's and count from the mean clock
arrival at the port registers of the block:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``corr_valid``, ``corr_data``
     - ``corr_clk``
     - 3.6 ns
     -
   * - ``pass_in``, ``pass_out``
     - ``corr_clk``
     - 4.4 ns
     - 4.4 ns
   * - ``report_valid``, ``report_data``, ``report_ready``
     - ``core_clk``
     - 2.9 ns
     - 3.3 ns
   * - APB and ``irq``
     - ``apb_pclk``
     - 8 ns
     - 8 ns
   * - ``scan_*``, ``test_mode`` in shift
     - each chain's clock
     - 12 ns
     - 12 ns

Every input is timed as driven by ``sg13g2_buf_4``, and every output as
loaded by 10 fF. Both pass-through neighbours are far away, which is why
that bus gets the larger share of the period. The pass-through adds two
``corr_clk`` cycles of latency and has no other effect on the bus.

Pins and floorplan
------------------

The correlator bus and ``corr_clk`` enter on the north edge, over the
ingest FIFO. ``pass_in`` enters on the west edge and ``pass_out`` leaves on
the east edge, both on Metal5 and level with the accumulator strip. The
report port, APB, ``irq``, the test ports, ``core_clk``, ``apb_pclk`` and the
resets are on the south edge. Signals use Metal1 to Metal5. The supply
pins ``VDD`` and ``VSS`` are on TopMetal1. The block leaves TopMetal2 to
the chip, so you can route the chip's grid and signals over it there.

Power
-----

Connect ``VDD`` and ``VSS`` at the TopMetal1 pins. The block's limit is
3% of static drop on each rail, measured from its pins. The drop of the
chip's grid up to those pins adds to the block's own, so the two must
share the chip's budget: the block's measured drop is in the run records,
and the chip's grid may use what is left.

Test
----

There are 16 scan chains: 0 to 11 on ``core_clk``, 12 to 14 on
``corr_clk`` and 15 on ``apb_pclk``. ``scan_en`` is also the test enable of
every clock gate, and its network is timed in shift mode against the
shift port budget at each clock, so you may switch it between shift and
capture at the shift rate. ``test_mode`` routes the reset ports around the
reset synchronizers, so that the resets are controllable during test; it
is timed as a constant, so hold it for a whole test. The
SRAMs' built-in self-test ports are tied inactive inside the block and are
not reachable.

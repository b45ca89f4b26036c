Run r17: where the cell area of release 1.2 goes, and the flow's wires against sign-off's
========================================================================================

Release 1.2 places 1,059,733 um2 of standard cells (sign-off
``cell_area_um2`` of run r15): the LEF areas of every instance of class
CORE and CORE ANTENNACELL, fill and the eight SRAM macros left out. This
run splits that figure by unit, by function inside the template fit and by
what the layout adds, and compares the flow's extraction and timing of the
routed base with sign-off's. It reads run r15's own build (a clean
checkout of commit 399e08f) and sign-off outputs, and builds nothing but a
second synthesis with the units kept whole.

Commands::

    make area-table AREA_BUILD=REL AREA_CELL_AREA=1059732.9792
    make rc-compare RC_DB=REL/final/final.odb RC_SIGNOFF_DIR=SIGNOFF/cir_top-base

where ``REL`` is run r15's build folder and ``SIGNOFF`` its sign-off
output folder. ``make area-table`` runs ``make unit-sizes`` first; its flat
netlist is byte for byte run r15's (57,815 instances).

Cell area by unit
-----------------

From the synthesis with every unit kept whole (58,653 cells, 790,469
um2; flat 57,807 cells and 782,778 um2, LEF areas). Flops are the cells
with a flip-flop group, logic is everything else.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Flop um2
     - Logic cells
     - Logic um2
     - Total um2
     - Share
   * - template fit
     - 1,064
     - 52,213
     - 32,219
     - 308,492
     - 360,705
     - 45.6%
   * - report
     - 994
     - 48,695
     - 4,066
     - 37,868
     - 86,563
     - 11.0%
   * - edge scan
     - 416
     - 20,390
     - 4,664
     - 43,032
     - 63,422
     - 8.0%
   * - ingest FIFO
     - 821
     - 40,220
     - 926
     - 9,377
     - 49,597
     - 6.3%
   * - registers
     - 705
     - 34,550
     - 1,394
     - 14,845
     - 49,395
     - 6.2%
   * - subtraction
     - 121
     - 5,942
     - 3,698
     - 36,488
     - 42,430
     - 5.4%
   * - residual store
     - 556
     - 27,555
     - 164
     - 1,426
     - 28,981
     - 3.7%
   * - noise floor
     - 129
     - 6,332
     - 2,137
     - 20,280
     - 26,612
     - 3.4%
   * - accumulator (four lanes and banks' control)
     - 589
     - 28,907
     - 1,961
     - 18,421
     - 47,329
     - 6.0%
   * - search control
     - 105
     - 5,146
     - 1,344
     - 12,634
     - 17,779
     - 2.2%
   * - pass-through, APB bridge, resets, fit clock gate, top level
     - 312
     - 15,285
     - 268
     - 2,371
     - 17,656
     - 2.2%
   * - total
     - 5,812
     - 285,235
     - 52,841
     - 505,234
     - 790,469
     - 100%

Template fit by function
------------------------

Each combinational cell is counted in the data cone of the register group
that it feeds; a cell in two cones goes to a shared row (0.1% in all).

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
     - um2
     - Share
   * - products and their adder trees (16 trees of two 16 x 8 products and the sum)
     - 19,401
     - 188,906
     - 52.4%
   * - lane-tap selection (and logic built from the taps alone)
     - 2,132
     - 19,171
     - 5.3%
   * - template coefficient selection
     - 772
     - 7,581
     - 2.1%
   * - phase metric (eight magnitudes)
     - 3,648
     - 34,936
     - 9.7%
   * - best-phase search (phase, chosen values)
     - 1,309
     - 11,806
     - 3.3%
   * - amplitude and gain (two 27 x 16 products, round, saturate)
     - 4,095
     - 38,913
     - 10.8%
   * - loop control, selects, read address, early frame load
     - 799
     - 6,732
     - 1.9%
   * - shared
     - 63
     - 446
     - 0.1%
   * - registers: correlation (432), magnitude (208), chosen (73), amplitude (32), early frame (256), selects and control (63)
     - 1,064
     - 52,213
     - 14.5%
   * - template fit
     - 33,283
     - 360,705
     - 100%

What the layout adds
--------------------

Classes of the final layout against the synthesized netlist; a resized
cell counts its new master's area less its synthesized one's, a removed
cell counts negative. The classes add up to ``cell_area_um2`` exactly.

.. list-table::
   :header-rows: 1

   * - Class
     - Placed cells
     - Placed um2
     - Final cells
     - Final um2
   * - synthesized netlist
     - 57,807
     - 782,778
     - 57,807
     - 782,778
   * - scan flops over plain flops
     - 5,812
     - 84,362
     - 5,812
     - 84,362
   * - timing repair buffers (``rebuffer``)
     - 9,318
     - 77,039
     - 10,567
     - 83,040
   * - rebuilt logic (``remap``)
     - 2,228
     - 22,177
     - 7,518
     - 72,405
   * - synthesized cells removed by repair
     - 4,575
     - -40,243
     - 8,073
     - -75,299
   * - resized up / down
     - 3,220 / 681
     - 9,914 / -2,108
     - 2,469 / 684
     - 8,116 / -2,108
   * - design-rule repair buffers (slew, load, fanout)
     - 1,619
     - 13,276
     - 1,980
     - 16,867
   * - port buffers
     - 436
     - 3,536
     - 436
     - 4,023
   * - clock tree buffers and gates
     -
     -
     - 1,252
     - 25,973
   * - spare cells and their ties
     - 1,728
     - 25,311
     - 1,728
     - 25,311
   * - tie cells on macro pins (one a pin)
     - 1,576
     - 11,438
     - 1,576
     - 11,438
   * - hold cells on macro inputs
     - 1
     - 15
     - 605
     - 7,920
   * - hold cells elsewhere (1,370 of them on scan inputs)
     -
     -
     - 1,509
     - 14,279
   * - antenna diodes, scan chain cells
     - 16
     - 145
     - 105
     - 629
   * - total
     - 70,154
     - 987,640
     - 77,010
     - 1,059,733

By stage: 867,140 um2 at the floorplan (scan flops in), 987,640 placed,
1,042,959 after the clock trees and 1,059,733 routed. Of the 5,974 flops
of the final layout (380,614 um2), scan costs 86,714 um2 over plain flops,
2,351 of it in the spare flops.

The placement's timing repair starts from a worst slack of -1.363 ns on
estimated wires (``u_search.u_noise_floor.magnitude[46]``, then the fit's
correlation registers) although synthesis met the clock by 0.07 ns on its
own estimate, and ends at +0.440 ns with::

    [INFO RSZ-0059] Removed 5001 buffers.
    [INFO RSZ-0040] Inserted 4989 buffers.
    [INFO RSZ-0051] Resized 20921 instances: 14533 up, 0 up match, 6388 down, 0 VT

The tree stage repairs again under late paths timed 5% slower than the
constraints (3,441 buffers in, 1,705 out, 5,745 cells up), and hold repair
at 0.10 and 0.15 ns margins adds 860 and 1,143 hold buffers, most of them
on the scan inputs of flops that abut in a chain.

The flow's wires against sign-off's
-----------------------------------

On the routed base, the two extractions take the same rules (the
platform's file is the kit's) and the same 0.44 ohm/um on Metal2 to
Metal5, but different cuts: the platform's wire script writes 2 ohm a
cut (0.4 and 0.22 on the top vias) into the technology, and every stage
that sources it keeps that value, while sign-off sets the technology's
20 ohm (4 and 2.2). Figures per layer from the files and from a least
squares fit over 74,779 signal nets (length per layer and cuts per via
against each extraction's net totals; median error 0.1% on R, 13% on C):

.. list-table::
   :header-rows: 1

   * - Layer or via
     - Flow estimate (R, C)
     - Flow extraction fit (R, C)
     - Sign-off fit (R, C)
   * - Metal2
     - 2.535, 0.169
     - 0.437, 0.154
     - 0.439, 0.144
   * - Metal3
     - 1.543, 0.183
     - 0.439, 0.181
     - 0.444, 0.181
   * - Metal4
     - 0.631, 0.166
     - 0.439, 0.155
     - 0.435, 0.164
   * - Metal5
     - 0.684, 0.086
     - 0.440, 0.151
     - 0.440, 0.149
   * - Via1 to Via4 (ohm a cut)
     - 2.0
     - 1.94 to 1.98
     - 20.05 to 20.18

R in ohm/um, C in fF/um before the corners' scales. Over all signal wire,
sign-off reads 3.03 ohm/um and 0.162 fF/um, the flow's extraction 0.69 and
0.166, the flow's estimate 2.07 and 0.173.

Net totals, sign-off over the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Cuts per 100 um
     - R median (10th to 90th)
     - C median
   * - under 50 um
     - 57,428
     - 46.9
     - 7.22 (5.24 to 8.52)
     - 0.90
   * - 50 to 200 um
     - 13,447
     - 15.6
     - 4.77 (3.10 to 5.98)
     - 0.97
   * - 200 to 500 um
     - 3,378
     - 6.4
     - 3.05 (1.98 to 3.88)
     - 1.00
   * - over 500 um
     - 1,884
     - 3.7
     - 2.30 (1.53 to 3.06)
     - 1.00
   * - flow R over 200 ohm
     - 2,887
     - 4.6
     - 2.58 (1.65 to 3.35)
     - 1.00

The ratio is (0.44 + 0.20 d) / (0.44 + 0.02 d) for d cuts per um, which
gives the 2.57 of run r14 at 4.6 cuts per 100 um. With sign-off's cut
values set in the flow's session, the resistance ratio is 1.00 in every
bin (10th to 90th percentile 1.00 to 1.01), and what is left is the
flow's extraction giving nets under 50 um about 10% more capacitance.

Slack of sign-off's 100 worst setup endpoints (func, slow corner), the
flow's less sign-off's:

.. list-table::
   :header-rows: 1

   * - Flow's timing
     - Mean
     - Largest
     - Within 30 ps
     - At sign-off's worst (+0.096 ns, ``chosen_gain[15]``)
   * - as in release 1.2
     - +41 ps
     - +184 ps
     - 48 of 100
     - +0.280 ns
   * - with sign-off's wire values
     - -67 ps
     - -88 ps
     - 0 of 100
     - +0.038 ns
   * - on sign-off's own extraction
     - -1 ps
     - -4 ps
     - 100 of 100
     - +0.095 ns

The flow's timer agrees with sign-off's to 4 ps on the same parasitics, so
the difference is the extraction's: optimistic by up to 184 ps as
released, and 50 to 88 ps on the safe side with sign-off's cut values.

Not checked
-----------

The wire comparison covers setup in the functional mode at the slow
corner; hold, the fast corner and shift mode were not compared. Clock
nets, which carry a non-default rule, are left out of the fits. The
lane-tap selection row of the fit is an upper bound, since it also holds
logic that synthesis built from the taps before the partial products.

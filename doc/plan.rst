Phalaborwa-CIR specification
============================

Phalaborwa-CIR accumulates the correlator output of a UWB receiver into a
channel impulse response (CIR), finds the first path and up to 16
multipath components in it, and reports them to the timestamp unit. It is
one flat block, ``cir_top``, in IHP SG13G2, with eight SRAM macros and
about 60,000 cells, clocked at 137 MHz. A 96-bit bus of the second
receive chain passes through it on the correlator clock.

The ports, registers and the outcome of every request are in the
interface document (Phalaborwa-CIR interface). This document gives the
function to the bit, the units and their pipelines, the clocking and
resets, the floorplan, and the sizes and margins derived from them.

Function
--------

The arithmetic below is exact. The reference model (``model/``) and the
RTL follow it to the bit, and the testbench compares them.

Notation. ``sat16(x)`` limits ``x`` to -32,768 to 32,767. ``x >>> n`` is an
arithmetic right shift (floor division by ``2**n``). ``|x|`` of -32,768 is
32,768. All taps are complex, with I and Q processed alike and
independently unless said otherwise.

Pre-shift
~~~~~~~~~

Each 10-bit input sample ``x`` is divided by ``2**s``, where ``s`` is
``PRESHIFT``, and rounded to the nearest integer, with ties to even. For
``s`` = 0 the sample is unchanged. For ``s`` > 0, with ``q = x >>> s`` and
``r = x - q * 2**s``, the result is ``q + 1`` when ``r > 2**(s-1)`` or when
``r = 2**(s-1)`` and ``q`` is odd, and ``q`` otherwise. Truncation would add
a mean error of almost half an LSB per symbol, which over 1,024 symbols
grows into a DC offset larger than the noise floor. Ties to even leave no
mean error on zero-mean input.

Accumulation
~~~~~~~~~~~~

A symbol has ``L`` taps (``SYMBOL_TAPS``), so it takes ``L/4`` beats. The
accumulation takes ``N * L/4`` beats for ``N`` symbols (``SYMBOL_COUNT``),
starting at the burst start defined in the interface document. Beat ``b``
of the accumulation carries taps ``4k`` to ``4k+3`` of symbol ``n``, with
``k = b mod (L/4)`` and ``n = b div (L/4)``. For each tap ``t``:

* symbol 0: ``acc[t] = pre-shifted sample``;
* later symbols: ``acc[t] = sat16(acc[t] + pre-shifted sample)``.

Saturation is not sticky: once a tap has saturated, later samples may
bring it back into range, exactly as the formula says.

Magnitude
~~~~~~~~~

The magnitude of a tap with components ``I`` and ``Q`` is
``max(|I|, |Q|) + (min(|I|, |Q|) >>> 1)``, an unsigned value of at most
49,152. The same formula, on wider values, gives the magnitude of a fit
result.

Noise floor and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~

With ``W0`` = ``WINDOW_START``, ``R`` = ``NOISE_TAPS`` and ``F`` =
``THRESHOLD_FACTOR``, the noise region is the ``R`` symbol taps
``(W0 - R + i) mod L`` for ``i`` = 0 to ``R - 1``, which end just before the
window and may wrap past tap 0. The threshold is::

    mean      = (sum of the magnitudes of the noise region) >>> log2(R)
    threshold = (mean * F) >>> 4

The threshold has 20 bits. A tap crosses when its magnitude is strictly
greater than the threshold.

Window and residual
~~~~~~~~~~~~~~~~~~~

With ``W`` = ``WINDOW_TAPS``, the residual ``r[i]`` for window taps ``i``
= 0 to ``W - 1`` starts as the accumulated tap ``(W0 + i) mod L``. Taps
outside the window (``i < 0`` or ``i >= W``) read as zero in the scan, the
peak search and the fit, whatever the residual store holds there, and
are never written. A result therefore depends only on the current
window.

Leading-edge scan
~~~~~~~~~~~~~~~~~

The crossing ``c`` is the smallest window tap whose magnitude crosses the
threshold. If there is none, the search ends. The peak ``p`` is the tap of
largest magnitude among ``c`` to ``c + 7``, the earliest on a tie (taps
outside the window read as zero and cannot win, since tap ``c`` crosses).

The first scan, on the residual as copied, gives the first-path record:
``CROSSING_TAP = c`` and ``PEAK_TAP = p``.

Template fit
~~~~~~~~~~~~

The template has eight phases ``q`` = 0 to 7 of eight real coefficients
``h[q][k]`` (``TEMPLATE``), and a gain ``g[q]`` for each phase (``GAIN``).
Phase ``q`` models a pulse whose centre lies ``2.5 + q/8`` taps after its
first tap, so the eight phases cover centres from half a tap before the
peak to three eighths of a tap after it. The choice below compares
correlations that are not normalized, so the phases of a template must
have equal energy to within about 1%. The fit starts at ``s = p - 3``, so its span is window taps
``s`` to ``s + 7``, and ``x[k] = r[s + k]`` (zero outside the window). For
each phase::

    C[q]  = sum over k of h[q][k] * x[k]          (27-bit signed, exact)
    m[q]  = magnitude of C[q]

The chosen phase ``b`` is the smallest ``q`` with the largest ``m[q]``. The
amplitude is::

    A = sat16((C[b] * g[b] + 2**16) >>> 17)

A gain of ``round(2**24 / E)``, where ``E`` is the sum of the squares of the
phase's coefficients, makes ``A`` the least-squares amplitude in units of
the residual, for a template scaled so that 128 stands for one. The gain's
rounding limits the amplitude's accuracy to about 0.1%.

Subtraction
~~~~~~~~~~~

For each ``k`` = 0 to 7 with ``s + k`` in the window::

    r[s + k] = sat16(r[s + k] - ((A * h[b][k] + 64) >>> 7))

The component record gets ``DELAY = 8 * p + b``, ``AMPLITUDE = A`` and the
next ``INDEX``. The pulse centre lies at window tap ``(DELAY - 4) / 8``.

Search loop
~~~~~~~~~~~

After each subtraction the residual is scanned again, and the loop repeats
until a scan finds no crossing or 16 components have been found. After
the sixteenth component no scan is made. The result of each scan is
defined as if the whole window were scanned again. The RTL starts a
rescan at the 8-tap group that holds tap ``max(0, min(c, s) - 1)``, where
``c`` is the previous crossing, because no earlier tap has changed and no
earlier tap crossed. This gives the same crossing as a full scan under the
base rule and under the two-tap rule of change order 1 alike (see Revisions). A
crossing that is not reduced below the threshold by its subtraction is
found again, and the loop fits around it again.

Units
-----

Each unit is one module in its own file under ``rtl/``. SRAMs, clock gates
and synchronizers are reached only through the wrappers
``cir_sram_2p_256x32``, ``cir_sram_1p_64x64``, ``cir_clock_gate``,
``cir_sync`` and ``cir_reset_sync``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``cir_ingest_fifo``
     - corr to core
     - Asynchronous FIFO of 8 entries of 81 bits (the beat and a burst-start
       flag), Gray pointers through synchronizers, burst-start detection and
       drop counter on the correlator side
   * - ``cir_pass_through``
     - corr
     - Two register stages on the 96-bit bus
   * - ``cir_accumulator``, ``cir_accumulator_lane`` (four)
     - core
     - Measurement state (armed, slot, beat and symbol counters), pre-shift,
       read, add, saturate and write, and the port A arbiter of the four
       accumulator banks
   * - ``cir_noise_floor``
     - core
     - Sum of magnitudes over the noise region and the threshold
   * - ``cir_residual_store``
     - core
     - Four single-port residual banks, their capture registers, write data and
       per-tap bit masks
   * - ``cir_edge_scan``, ``cir_crossing_test``
     - core
     - Eight magnitudes a cycle, the crossing test (its own module), the
       earliest crossing and its local peak
   * - ``cir_template_fit``
     - core
     - Correlation with the eight phases, two taps a cycle, phase choice and
       amplitude
   * - ``cir_subtract``
     - core
     - ``SUB_TAPS`` products, subtractions and saturations a cycle
   * - ``cir_search_control``
     - core
     - Sequences the noise estimate, window copy, scans, fits and subtractions,
       and writes the records
   * - ``cir_report``
     - core
     - The 17-record store and the report port
   * - ``cir_apb_bridge``
     - APB to core
     - APB slave and the request and acknowledge handshake into the core
   * - ``cir_registers``
     - core
     - Register map, arm check, settings lock, status and interrupt source

Internal interfaces
~~~~~~~~~~~~~~~~~~~

The accumulator serves the search through a read port. The search raises
``search_rd_req`` with a beat address ``search_rd_addr`` (0 to 126, taps
``4k`` to ``4k+3`` of the readout slot). Exactly two cycles later
``search_rd_valid`` is high and ``search_rd_data[127:0]`` holds tap
``4k+j`` in bits ``32j+31:32j`` (I in the low half). Search reads take port
A ahead of APB reads, and no accumulation runs during a search, so the
latency is fixed. ``acc_done`` pulses for one cycle when an accumulation
ends, after its last write, and starts the search.

The settings reach the search units as plain buses from
``cir_registers``. They need no copy at the arm, because the registers
refuse writes while a measurement runs. The template is a 512-bit bus
(coefficient ``k`` of phase ``q`` in bits ``64q+8k+7:64q+8k``) and the gains
a 128-bit bus (phase ``q`` in bits ``16q+15:16q``).

``cir_report`` holds the records that ``cir_search_control`` writes, and
gives ``cir_registers`` a read port by record number. It reports
``report_pending`` while records wait.

Pipelines and latency
---------------------

Accumulator
~~~~~~~~~~~

Each lane takes one beat a cycle. It issues the port A read of the tap's
word, captures ``DOUT`` in a register at the macro's pins in the next
cycle, adds and saturates in the cycle after, and writes through port B in
the cycle after that. A tap is read again only one symbol (at least 16
beats) later, so the three-cycle read-to-write distance needs no bypass.
The first symbol writes without reading.

Since ``core_clk`` is faster than ``corr_clk``, at least one core cycle in
eleven has no beat. Port A serves, in this order, the accumulation, the
search, and APB reads of the CIR, so APB reads use only the spare cycles
and never stall the accumulation.

Search loop
~~~~~~~~~~~

A 16-tap frame, the two 8-tap groups that hold taps ``s`` to ``s + 7``,
is read in two cycles, one word from each residual bank per cycle. The
loop, at ``SUB_TAPS`` = 4, counted in core cycles from the first read of
the frame:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - Read the group that holds more of taps ``s`` to ``s + 7`` (group ``s div 8`` when ``s mod 8`` < 4, else the group after it)
   * - 1
     - Read the other group and capture the first
   * - 2
     - Capture the second group and hold the first, products of the first pair of taps with all eight phases
   * - 3, 4
     - Products of the next two pairs, added to the sums
   * - 5
     - Products of the last pair, ``C`` of every phase
   * - 6
     - Magnitudes of the eight ``C``
   * - 7
     - Choice of the phase, with ``C`` and ``g`` of the chosen phase
   * - 8
     - Amplitude product, round and saturate, operands of the first write loaded
   * - 9
     - Products and subtractions for taps 0 to 3, registered before the banks
   * - 10
     - Write of taps 0 to 3, products and subtractions for taps 4 to 7
   * - 11
     - Write of taps 4 to 7, the last template write

Every input of a residual bank comes from a register, so a write reaches
its bank one cycle after its subtraction. Pair ``p`` holds taps ``s + 2p``
and ``s + 2p + 1``. The group read first holds at least four of the eight
taps, so the pairs go forward from ``p`` = 0 when group ``s div 8`` is read
first and backward from ``p`` = 3 otherwise, and each pair is in hand when
its turn comes. The group read second stays in the capture registers
until the next read, because the banks keep their read data and nothing
reads them during the loop.

The bound of 12 cycles from the first frame read to the last template
write holds for odd and even starts alike. An odd start spans five words,
two of them in one bank, but taps ``s`` to ``s + 3`` lie in three words of
three different banks, and so do taps ``s + 4`` to ``s + 7``. The word
shared by the two halves is written twice, each time with the bit masks
of its own tap. For ``SUB_TAPS`` = 2 the products and subtractions take four
cycles (9 to 12), so the loop is 14 cycles. For ``SUB_TAPS`` = 8 the eight
products fit one cycle, but an odd start still needs two write cycles, so
the loop is 11 cycles for an even start and 12 for an odd one.

The fit takes two taps a cycle in cycles 2 to 5, whatever ``SUB_TAPS`` is.

Latency budget
~~~~~~~~~~~~~~

Core cycles after the last beat of the last symbol, for a 256-tap window,
a 64-tap noise region and 16 components at ``SUB_TAPS`` = 4:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - FIFO and accumulator drain
     - 10
   * - Noise region (16 reads) and threshold
     - 20
   * - Window copy, 4 taps a cycle
     - 64
   * - First scan, 8 taps a cycle
     - 36
   * - 16 iterations of rescan (at most 36) and loop (12)
     - 768
   * - Last report beat
     - 40
   * - Total
     - 938 of 1,100

The table counts a rescan after each component, one more than the loop
makes. With a 256-tap window the noise region can have at most 128 taps
(window and region together fit a 508-tap symbol), which adds 16 cycles,
and ``SUB_TAPS`` = 2 adds 32, so the worst case that can be armed is 986
cycles. A 256-tap noise region with a 248-tap window adds 48 cycles.

Size
----

The planned size of the design is about 60,000 cells. The statement of
work's figure of about 32,000 cells, and the first estimate per unit
that added to about 35,000, were estimates made before the RTL existed;
this section replaces them with the size that the design takes, derived
unit by unit.

The derivation has three steps:

1. The first synthesis of the full RTL, with the template fit at four taps
   a cycle (64 products of 16 by 8 bits) and ``SUB_TAPS`` = 4, gave 89,059
   cells, 56,988 of them in the fit (run r01).
2. The fit was rebuilt at two taps a cycle, starting two cycles earlier on
   the group that is read first, which keeps the loop bound (see Search
   loop) and halves the products. The fit then took 32,441 cells, and the
   design 62,516 at ``SUB_TAPS`` = 4 and 59,405 at ``SUB_TAPS`` = 2 (run
   r01). ``SUB_TAPS`` is 2, the value nearest the first estimate.
3. The RTL frozen for layout (see RTL freeze) gives 59,042 cells when
   synthesized flat, as the layout takes it, and 60,005 when every unit is
   kept whole so that each can be counted (run r07, ``make unit-sizes``).

.. list-table:: Cells per unit at ``SUB_TAPS`` = 2 (run r07)
   :header-rows: 1

   * - Unit
     - First estimate
     - Planned size
     - Cause of the difference
   * - ingest (``cir_ingest_fifo``)
     - 2,000
     - 3,300
     - 8 entries of 81 bits in flops with their read multiplexer
   * - pass-through (``cir_pass_through``)
     - 250
     - 190
     -
   * - accumulator (``cir_accumulator``, four lanes)
     - 2,500
     - 2,500
     -
   * - noise floor (``cir_noise_floor``)
     - 1,500
     - 2,300
     - mean over up to 256 taps with the factor's multiplier
   * - residual store (``cir_residual_store``)
     - 2,000
     - 700
     - the banks hold the taps; the store is their ports only
   * - leading-edge scan (``cir_edge_scan``)
     - 4,000
     - 5,100
     - eight magnitudes and comparisons a cycle and the peak search
   * - template fit (``cir_template_fit``)
     - 16,000
     - 33,100
     - eight phases at two taps a cycle: 32 products of 16 by 8 bits, their
       adder trees and the best-phase search, at the loop's rate
   * - subtraction (``cir_subtract``)
     - 2,500
     - 3,900
     - registered results before the residual banks
   * - search control (``cir_search_control``)
     - 800
     - 1,400
     -
   * - report (``cir_report``)
     - 1,500
     - 5,000
     - 17 records of 64 bits in flops with their readout multiplexer
   * - registers (``cir_apb_bridge``, ``cir_registers``)
     - 2,000
     - 2,400
     -
   * - resets and top level
     - 
     - 70
     -
   * - total
     - about 35,000
     - about 60,000
     - 60,005 with units kept whole, 59,042 flat

The fit alone takes more than the first estimate gave the whole search.
Its eight phases must be fitted inside the loop's cycle budget, so its
products cannot be shared over more cycles without breaking the loop bound,
and no smaller ``SUB_TAPS`` comes near the first estimate. The design is
neither padded nor cut to meet an estimate. The counts are the synthesis
tool's, buffers included, before scan, clock tree and repair, which the
layout adds (see the run records in ``runs/``).

Area plan
~~~~~~~~~

Release 1.3 aims at a placed cell area of at most 953,700 um2 (sign-off
``cell_area_um2``), a tenth below release 1.2's 1,059,733 um2 (1,059,730
x 0.9 = 953,757, rounded down), with the same function, clock periods, power goal, outline, bench
and spare plan. Run r17 splits release 1.2's figure into its causes.
Each class below has its cause, the recovery, what it was expected to
save and what it costs; the measured figures are those of the base of
release 1.3 (run r18).

.. list-table::
   :header-rows: 1

   * - Class (run r17, um2)
     - Cause
     - Recovery
     - Expected
     - Measured (r18)
     - Cost
   * - Synthesized logic and flops (782,778; the template fit 360,705 of it)
     - The function at 137 MHz. The fit's 16 correlation trees (two 16 x 8
       products and the sum each, one carry network, 188,906 um2) are
       built for speed at their bound widths.
     - Synthesis at its highest effort. No restructuring of the fit was
       smaller (see below).
     - 1.5%, about 11,700
     - 771,064 (-11,714)
     - Synthesis takes about 2.5 minutes in place of 15 seconds.
   * - Scan flops over plain flops (84,362)
     - Every flop is a scan flop.
     - None.
     - 0
     - 84,362
     -
   * - Tie cells on macro pins (11,438)
     - Repair gave each of the 1,576 constant macro pins its own tie cell.
     - One tie cell for each run of 32 pins along a macro's pin edge,
       held from repair. From run r20 the routed design gives each run
       of pins within 64 um a tie cell of its own in front of it, since
       global placement had pulled the shared ones up to 181 um away.
     - 11,000
     - 435 (-11,003); 987 from run r20 (136 cells)
     - None. A tie net's fanout is not limited, as for the spare cells'
       ties.
   * - Hold cells (22,199; 1,370 cells on scan inputs, 605 on macro inputs)
     - Hold repair to 0.10 ns after the tree and 0.15 ns on the global
       routes, where sign-off then read +0.105 ns at the fast corner.
     - Hold margins of 0.03 ns after the tree and on the routed design and
       0.05 ns on the global routes. The macros stay clocked ahead of
       their capture registers (the lead of section Floorplan), so their
       inputs keep the delay that their hold times (section Memories)
       need.
     - 10,000
     - 10,353 (-11,846)
     - Sign-off hold falls to about +0.045 ns.
   * - Timing repair: buffers (83,040), rebuilt logic net of the cells
       it replaced (-2,894), resizing (6,008), design-rule buffers
       (16,867)
     - The fit's shared taps, selects and coefficients fan out to eight
       phases, and their trees are rebuilt in layout. The flow timed late
       paths 5% slower than the constraints from the tree on and aimed at
       0.25 ns under sign-off's capacitance, because its extraction gave
       every cut 2 ohm, a tenth of sign-off's 20 ohm, and read long wires
       up to 0.18 ns fast.
     - The flow takes sign-off's wire values (0.44 ohm/um on Metal2 to
       Metal5, 20 ohm a cut, capacitance per layer and corner), drops the
       extra 5%, reads the routed repair rounds as sign-off does and keeps
       0.03 ns in hand.
     - 30,000 to 50,000
     - 90,148, -25,144, 11,400, 15,045 (-11,572 in all)
     - The flow then reads 0.05 to 0.09 ns below sign-off, on the safe
       side.
   * - Clock tree (25,973), spare cells (25,311), port buffers (4,023),
       antenna diodes and scan cells (629)
     - The fanout limit of 8, the spare plan's reach and the port budgets.
     - None.
     - 0
     - 26,058, 25,311, 3,810, 624
     -

The fit's datapath was tried bit for bit the same in several forms, each
synthesized as the flow does (run r18): the pair's coefficient choice as
one-hot selects copied for each phase, the selected coefficients or the
lane taps from registers, the magnitudes without separate negations, and
the first or first two rounds of the phase choice moved into the
magnitude cycle (100 to 152 flops fewer) or the winner's index
registered in place of the magnitudes (205 fewer). None came out smaller
than the fit as it stands, beyond the spread of about 1% between
synthesis draws: the trees stay built for speed with both operands from
flops, the moved rounds grow the magnitude logic by more than the flops
they save, and the registered winner misses the clock by 0.37 ns. The
products are already at the widths that the value bounds need (24 bits
for 16 x 8, 27 bits for a sum of eight, since -128 x -32768 = 2**22), and
the search loop's cycle table stays as it is, so the products cannot be
shared over more cycles. The area plan therefore leaves the RTL as it
is.

The recoveries above bring the base to 1,013,468 um2, 4.4% below release
1.2 and 59,768 um2 (6.3%) over the target. Of that figure the
synthesized logic and its scan flops take 855,426 um2 at the floorplan,
and the fixed classes (clock tree, spares, ports, hold) another 66,000, so
the target leaves the timing repair about 32,000 um2 against the 91,000
that it takes. Three further attempts on the repair, each laid out and
recorded in run r18, came out larger: the one-hot coefficient selects in
the fit, which take the pair's fan-out tree off the worst path
(1,034,065 um2 and -0.72 ns), slack given to area in placement and
repair (1,046,510 and 1,051,644 um2, both short of the clock), and
placement estimates raised to what global routing reads (1,032,307 and
1,039,833 um2). With a tie cell for each short run of macro pins (run
r20, 551 um2 more) the base came to 1,014,019 um2. With the RTL mends of
release 1.3, whose netlist is 4,141 um2 larger at the floorplan, and the
setup repair on the global routes kept to the cells of failing paths (run
r22), it comes to 1,012,156 um2, 4.5% below release 1.2 and 58,456 um2
(6.1%) over the target. The miss stays listed in ``signoff/pending`` with
this figure and cause.

The base fills 45.09% of the core less the macros at the floorplan
(859,567 um2 of cells in 1,906,162 um2, run r22). The 2:1 die that would
give 46% at this size, with the same margins, is about 2,259 x 1,130 um (a
core of 2,455,647 um2, 1.5% less); the outline of release 1.0 stays as it is (see
Floorplan).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_acc_bank0`` to ``u_acc_bank3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist, 702.83 x 136.97 um
     - Tap ``4k+j`` in bank ``j``, slot ``z`` at addresses ``128z`` to
       ``128z + 127``; port A reads, port B writes; I in bits 15:0
   * - ``u_res_bank0`` to ``u_res_bank3``
     - RM_IHPSG13_1P_64x64_c2_bm_bist, 784.48 x 64.36 um
     - Window taps ``2w`` (bits 31:0) and ``2w+1`` (bits 63:32) in word ``w``, word
       ``w`` in bank ``w mod 4`` at address ``w div 4``

Every write to a residual bank drives its read enable low, so the bank
keeps its read data, which the fit relies on (see Search loop). The macros
give read data 5.25 to 5.5 ns after the clock at the slow corner. With a 7.299 ns period, 3% uncertainty (0.219 ns) and the capture
register's setup, about 1.3 ns is left for the wire. So every ``DOUT`` bit
goes straight into a capture register placed at its pin, with no logic in
between. The macros' Liberty asks up to 1.38 ns of hold on the addresses
and 1.22 ns on data and masks at the slow corner (0.64 and 0.48 ns at the
fast corner), which the flow repairs. BIST inputs are tied inactive, ``A_DLY``
and ``B_DLY`` are tied to 1, the accumulator banks' bit masks are all ones,
and the residual banks' are driven per tap.

The two-port macro does not define a read and a write of one address in
the same cycle. The block never does that: the accumulation writes only
its own slot, and every read of port A during an accumulation is of the
other slot or of a tap that was written at least one symbol earlier.

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 7.299 ns
     - Accumulator, search, report, registers, FIFO read side, and the core side of the APB handshake
   * - ``corr_clk``
     - 8.012 ns
     - FIFO write side, burst detection, drop counter, pass-through
   * - ``apb_pclk``
     - 20 ns
     - APB bridge and ``irq``

The clocks are asynchronous. These signals cross, each through a
two-flop ``cir_sync`` unless said otherwise:

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - FIFO write pointer
     - corr to core
     - Gray code, three flops (see below)
   * - FIFO read pointer
     - core to corr
     - Gray code
   * - FIFO entries
     - corr to core
     - Held data, read only below the synchronized write pointer
   * - Armed level
     - core to corr
     - Level
   * - Correlator side in reset
     - corr to core
     - Level
   * - Drop counter
     - corr to core
     - Gray code
   * - APB request
     - APB to core
     - Four-phase handshake; address and data held
   * - APB acknowledge
     - core to APB
     - Four-phase handshake; read data held
   * - Core in reset
     - core to APB
     - Level
   * - Interrupt
     - core to APB
     - Level

Each reset port is asserted asynchronously and released through a
``cir_reset_sync`` of two flops in each domain that it resets. With
``test_mode`` high the synchronizers pass the port through.

The write side of the FIFO is reset by ``corr_rst_n`` or ``core_rst_n``,
through a synchronizer on ``corr_clk``. The read side is reset
asynchronously by ``core_rst_n`` only. A correlator reset reaches it as a
synchronized level, which empties the read side synchronously and ends an
armed accumulation with ``ABORTED``. The write pointer is synchronized
through three flops, one more than that level, so the read side always
sees the reset no later than the pointer's jump to zero and never reads
an entry twice. No core register is cleared asynchronously by
``corr_rst_n``.

A drop is flagged in a flop that the write side's reset clears, and the
drop counter, which only ``corr_rst_n`` clears, counts from that flop. The
full test reads flops whose asynchronous clears arrive at slightly
different instants, so at a core reset alone it can read full for a
moment, while a flop under that clear only falls to zero.

The APB handshake is four-phase, and the bridge raises a request only
while the synchronized acknowledge is low. The core acknowledges an access
only if its request stayed up until the access ended. An APB reset drops
the request of a CIR read that waits in the core, and the next transfer's
request can already be up when that read ends, so the read then ends
without an acknowledge and the core takes the next request afresh. The
address and write data are held
in registers without a reset, so they are stable while the core samples
them.

Minimum reset lengths are in the interface document, section Resets. Each
covers the synchronizers and handshakes that the reset must clear: 80 ns
is four ``apb_pclk`` cycles, enough for the bridge to see a core reset
through two flops with one cycle to spare, and 40 ns is just under five
``corr_clk`` cycles, about twice what the core needs to see a correlator
reset through its two flops.

Power, clocks and test
----------------------

Each clock has its own tree. The core tree also drives the twelve macro
clock pins, which must arrive no later than their capture registers. They
hang on the free-running tree, above any gate of those registers. The
tree has at most 8 sinks a buffer, since the cells' fanout limit is 8.

Clock gates (``cir_clock_gate`` around ``sg13g2_slgcp_1``, test enable from
``scan_en``) stop the accumulator lanes' arithmetic when no beat is
available, the fit and subtraction when no search runs, and the settings,
template and gain registers between writes. From release 1.2 they also
stop the register groups of the power plan below. The port A capture
registers are clocked in every cycle after a port A read, whatever the
lanes' gates do.

Every flop is a scan flop. Chains are formed per clock domain, so no
lockup latch is needed: chains 0 to 11 on ``core_clk``, 12 to 14 on
``corr_clk`` and 15 on ``apb_pclk``, stitched by location after global
placement. No chain ends on a synchronizer's first stage.

Power plan
~~~~~~~~~~

Workload power is at most 28.9 mW at the typical corner, with the
activity of the bench's workload case. That is a fifth below release
1.1's 36.18 mW (36.18 x 0.8 = 28.94), with the same function, clock
periods, outline and spare plan.

In release 1.1 the flops and the clock tree drew 89% of the power, and
five groups that load in under 1% of their cycles, or one FIFO entry in
eight, drew 18.6 mW of it (run r13). Each of them gets a clock gate whose
enable is the group's own load condition, or a superset of it:

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Gates
     - Enable
     - Loads (r13)
     - Power in 1.1 (mW)
     - Expected saving (mW)
   * - Report store
     - 867
     - 1
     - ``commit`` (a record is written to the store)
     - 0.08%
     - 6.37
     - 6.1
   * - Ingest FIFO entries
     - 648
     - 8, one an entry
     - ``push`` and the write pointer on that entry
     - 21.3% (2.7% an entry)
     - 5.53
     - 4.9
   * - Edge scan magnitudes
     - 256 + 64
     - 2
     - ``token_valid[2]`` for the shift, ``pair_valid`` for the best pair
     - 0.32%
     - 2.42
     - 2.3
   * - Residual write data
     - 256
     - 4, one a bank
     - the bank's write request at the store's input
     - 0.83%
     - 2.27
     - 2.0
   * - Residual read data
     - 256
     - 4, one a bank
     - the bank was enabled at the previous edge (a new flop a bank)
     - 0.63%
     - 2.04
     - 1.9

The saving of a group is its flops' power and nine tenths of its share
of the tree, less the share of cycles in which its gate is open. The
tenth that stays covers the tree up to the gates. These are upper
bounds: the 19 gates and 4 new flops cost about 0.25 mW while their
clocks run, and the FIFO entries' data pins, which lose their enable
logic, see every change of ``corr_data`` while their gates are closed
(0.2 to 0.8 mW, by how often the bus toggles). Together the five should
bring the block to about 20 mW. The rest of the groups stay as they are:
the pass-through stages load in every cycle, the accumulator lanes are
gated already, the macros have no clock gate of their own, the spare
flops are treated below, and no other group draws more than 1.2 mW.

The FIFO entries' register loses its enable multiplexer, since each
entry's gate opens only for a write to it. The other groups keep their
load enables, so a group behind an open gate still holds its value. The
residual read registers capture the bank outputs only in the cycle after
a bank access. The bank holds its output between accesses, so they hold
the same value as a capture in every cycle would, except before the
first access after reset, when they keep zero. Each gate whose registers
have a reset is also open while the unit's reset is asserted, as the fit
gate is, so that a two-state simulation that starts in reset still loads
the reset values.

The cost is 19 gates and 4 flops, about 840 um2, against about
10,600 um2 of the FIFO entries' enable logic (an ``a22oi_1`` and an
``inv_1`` a bit in release 1.1), which goes. The enables of the edge scan gates and the read-data gates
come from registers in the same unit. The report store's ``commit`` and
the residual write requests are decoded from registers of the search
control and the subtraction, and the FIFO's enable comes from
``corr_valid``, which arrives 3.6 ns into the 8.012 ns ``corr_clk``
period, through the accept logic and the entry decode. Each enable must
reach its gate before the gate's own clock, which is earlier than the
gated registers' by the gated tree's insertion delay (about 0.4 ns).
For the FIFO that leaves about 3.3 ns at the slow corner for a few gates
and the wire from the north pins. The residual store's gates and its new
flops join the fences of the residual channels during global placement,
so that each gated branch starts beside its bank. The tree builder
balances each gated branch against the free ones, with the skew limits
unchanged. A gate costs about as much power as a flop while its clock
runs, so the groups get one gate each, except the FIFO entries and the
residual banks, whose enables differ by entry and bank.

Considered and not done:

- Spare flops behind one gate a cluster, with the enable tied low, would
  save about 1.55 mW of the spare flops' 1.62 mW, but the 78 gates, whose
  clocks run, give about 0.8 mW of it back, so the net saving is about
  0.7 mW. An ECO that takes a spare flop would then also move its gate's
  enable from the cluster's tie-low cell to its tie-high cell, which is a
  change on the metal masks alone, so change order 1's method would
  stand. The spare flop's clock would then arrive later than the base
  leaves by the gate's delay. The target is met without it, and it would
  add a gate with two sinks to each of 78 clusters and a step to every
  ECO that takes a flop, so release 1.2 leaves the spare flops as they
  are.
- The clock tree itself has 845 buffers on ``core_clk`` (559 of them
  drive 4, 184 drive 8, 53 drive 16), at 7.2 sinks a leaf buffer against
  the limit of 8, and draws 5.08 mW in its cells and 6.25 mW in its wires
  and pins. The new gates move about 1,700 core and 650 correlator flops
  behind gates, which takes their leaf buffers off the free-running tree,
  so the tree is rebuilt with the same settings and judged from its new
  figures. The 64 gates of the settings, template and gain registers
  cost 0.54 mW for registers that load in 0.24% of cycles, but merging
  them would add load-enable logic to 640 flops for about 0.4 mW, so they
  stay.
- Operand isolation. The logic draws 2.24 mW, no group's logic more than
  0.36 mW, and no block toggles without use, so none is added.

Floorplan
---------

The die is a 2:1 rectangle, long side east-west. Utilization, in this
specification, is the standard-cell area of the scan-inserted netlist at
the floorplan over the core area less the macro outlines. The outline was
set at RTL freeze so that this is 46%: the frozen RTL gives 877,854 um2 of
cells at the floorplan, so the core is 2,235.84 x 1,115.10 um
(2,493,185 um2, of which the macros cover 587,023 um2), and the die is
2,276 x 1,138 um (2,590,088 um2). Utilization is 46.05% at the floorplan
and 52.7% on the final layout. Note that sign-off's ``utilisation_pct``
counts the macros too, and reads about 64% for the same layout.

The outline stays fixed through later releases. Release 1.2's clock gates
took out the FIFO entries' enable logic, so its netlist gives
867,140 um2 of cells at the floorplan and 45.49% in the same outline. The
project's target check holds every later netlist to at most 46.5%, so
that none crowds the outline beyond the tolerance of the first freeze.

* Accumulator strip along the north edge: ``acc0`` and ``acc1`` on the north
  core edge, ``acc2`` and ``acc3`` below them, with their pins facing the
  channel between the rows, where the four lanes sit, each under its own
  bank. The west pair is flush with the west edge and the east pair with
  the east edge.
* The gap in the middle of the accumulator strip holds the ingest FIFO
  under the north correlator pins and both pass-through stages. The
  correlator clock domain lives only there.
* Residual strip along the south edge: ``res0`` and ``res1`` on the south
  core edge, ``res2`` and ``res3`` above them, all four with their pins
  facing north. The capture and write registers of ``res0`` and ``res1`` sit
  in the channel between the rows, and those of ``res2`` and ``res3`` at the
  bottom of the middle band. Facing both rows into one channel, as the
  accumulator strip does, would send all 2,257 residual nets through the
  two mouths of that channel, against 1,779 tracks at the specified outline
  (run record r05).
* The middle band holds the scan engine, the noise-floor estimator, the
  template fit, the subtraction, the search control and the record store.
* The gap in the middle of the residual strip holds the registers, the
  report output stage and the APB bridge, under the south pins. The
  template and gain registers sit in the middle band beside the fit, since
  their 640 wires into it would otherwise cross the residual strip's edge.
* The accumulator channel is 24 rows (90.7 um) high, and the residual
  channel, which serves only ``res0`` and ``res1``, 36 rows (136.1 um). Each
  channel is fenced during global placement, so that it holds only the
  registers at its banks' pins and the accumulator lanes.
* The pass-through pins are on the west and east edges, level with the
  accumulator rows, and the bus runs over the accumulator strip on
  Metal5. Its port buffers sit with its two stages in the north gap.

Spare cells
-----------

From release 1.1 the base carries spare cells over the whole core, so that
a fix found after the base masks are made can go in on the metal masks
alone. The spares are placed with the design after global placement, in
clusters at fixed sites, and then legalized with it. A gate's inputs are
tied low, its output is left open, and repair never uses or sizes it. Each
spare flop has its data tied low, its reset tied high, its clock on the
clock of its cluster and its scan input in a chain. The clock tree gives
it a leaf like any other sink, and the chains of a clock stay within one
flop of each other in length.

Sites
~~~~~

Every standard cell must lie within 200 um (Manhattan) of the middle of a
cluster. A spare at that reach adds up to 400 um of wire out and back,
which costs about 0.2 ns buffered and up to 0.45 ns when a drive-1 spare
drives it, 3% to 6% of the core period. The sites form a grid of 14 columns at a
pitch of 159.7 um (the core width divided by 14) and eight rows that follow
the strips:

.. list-table::
   :header-rows: 1

   * - Row
     - Height (um)
     - Where
     - Columns
   * - 0
     - 101.3
     - Outer part of the south gap, 90 um from the core edge
     - 5 to 8
   * - 1
     - 143.7
     - Middle line of the residual channels
     - 0 to 4, 9 to 13
   * - 2 to 4
     - 319.0, 519.0, 719.0
     - Middle band, 200 um apart about its middle line
     - All (row 2 under the south gap and row 4 under the north gap carry
       a flop of the gap's clock)
   * - 5, 6
     - 944.1
     - Middle line of the accumulator channels, on across the north gap
     - All but those over a macro
   * - 7
     - 1,036.4
     - Outer part of the north gap, 90 um from the core edge
     - 4 to 9

A column is left out of a row where it falls on a macro or its halo, which
gives 76 grid clusters. With the columns 160 um apart, a cell between two
rows is at most half a pitch (80 um) away across and half the row spacing
up or down: up to 143 um in the residual channels and 180 um in the middle
band. The farthest points lie inside the gaps, halfway between rows and
columns, at 191.9 um from a site in the north gap and 187.6 um in the
south gap. A cluster whose site lies in a gap is a member of the gap's
placement region, since the legalizer keeps other cells out of a region.
The farthest cell of the layout, and for each clock the farthest flop from
a spare flop of its clock, are measured on each revision (``make
check-spares``).

Mix
~~~

A grid cluster holds 19 cells, and 20 on the channel rows:

.. list-table::
   :header-rows: 1

   * - Cells
     - Number
     - Use in a metal fix
   * - NAND2, NOR2
     - 2, 1
     - Any small function
   * - Inverters, drive 1 and 4
     - 1, 1
     - Polarity, and a strong driver for a long wire
   * - Buffers, drive 1 and 4
     - 1, 1
     - Splitting a load, or a repeater on a rerouted net
   * - AOI21, OAI21, AOI22
     - 1 each
     - And-or terms of next-state logic in one cell
   * - MUX2, XOR2, NAND3
     - 1 each
     - A select, a comparison bit, a three-input term
   * - Delay cell (``sg13g2_dlygate4sd3_1``)
     - 1, 2 on the channel rows
     - Hold repair on a path that a fix shortened, above all into a macro
       input
   * - Antenna diode (``sg13g2_antennanp``)
     - 1
     - A rerouted net that breaks the antenna rule
   * - Tie-low, tie-high
     - 1 each
     - The gates' inputs and the flops' resets, and constants of a fix
   * - Scan flops (``sg13g2_sdfrbpq_1``)
     - 2
     - A new register, on a leaf of its clock and in a chain

These are the cells that a metal fix of next-state or decode logic is
mapped onto; a fix maps its logic onto them alone. Both flops of a grid
cluster are on ``core_clk``, except in and next to the gaps: in the north
gap and in row 4 below it, beside the ingest FIFO and the pass-through,
one of each cluster's two flops is on ``corr_clk``, and in the south gap
and in row 2 above it, beside the APB bridge and the registers, one is on
``apb_pclk``. A new register of any clock domain therefore finds a spare
flop of its own clock without a crossing. A hold fix takes the delay cells
of its cluster first, then chained spare buffers and inverters, and may
take its source after a hold buffer that the base already has.

Clusters of the pending changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where a change is pending, a cluster at the middle of the cells that it
edits is sized from the change's logic as mapped onto the spare masters
alone, plus half again as reserve, plus buffers, inverters and delay cells
for its timing:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Mapped logic
     - Cells of the cluster
   * - ``crossing_test`` (change order 1)
     - 74 gates: 28 inverters, 12 NAND2, 12 NOR2, 9 OAI21, 7 AOI21,
       5 AOI22, 1 NAND3; and 17 inverters that restore the polarity of
       threshold bits taken from inverted copies
     - 139 mapped gates plus 4 buffers of drive 1 and 8 of drive 4 (one
       for each crossing output), 2 strong inverters, 6 delay cells, 2 MUX2,
       2 XOR2, 2 antenna diodes, 12 tie cells and 2 ``core_clk`` flops
       (179)
   * - ``status_register`` (change order 2)
     - 39 gates: 18 NOR2, 9 inverters, 5 NAND3, 4 AOI21, 2 NAND2, 1 OAI21,
       and five flops
     - 60 mapped gates plus 2 buffers of each drive, 1 strong inverter,
       4 delay cells, 1 MUX2, 1 XOR2, 1 AOI22, 1 antenna diode, 6 tie
       cells and 8 ``core_clk`` flops (87)

Each tie-low cell serves at most 16 gates, so that no tie net runs far.

Totals
~~~~~~

The plan adds 1,728 cells (76 grid clusters of 19 and 18 more delay cells
on the channel rows, and 179 and 87 in the two change clusters), about 2.3%
of the cells of the placed base. Their area and their effect on
utilization, timing and power are measured on the layout and given in the
run record of release 1.1. The spares are placed before timing repair and
the clock tree, so their cost shows as the legalization of the cells
around each cluster and as 162 more clock sinks, which are clocked in
every cycle. Spare cells have constant inputs and open outputs, so their
faults cannot be tested, and no test coverage is claimed for them.

RTL freeze
----------

The RTL (``rtl/`` and the file list in ``design.json``) was frozen at
commit de4e29b, with ``SUB_TAPS`` = 2, and the outline above is fixed
from then on. A later change to the RTL needs a reason from a report, a
review or a failing test, and the two change orders are made as ECOs on
the routed database (see Revisions).

For release 1.2 the RTL was opened for the power plan (section Power,
clocks and test), on the power table of run r13, and is frozen again at
commit a1f41bf. The change adds clock gates and four flops and changes
no function at the ports.

For release 1.3 the RTL was opened to mend four faults found after the
layout: the APB handshake after an APB reset, ``STATUS`` fields that
changed one core cycle apart, and two reset-domain crossings (the drop
counter, the bridge's held transfer). It is frozen again at commit
3256d19.

Signals route on Metal1 to Metal5. The grid has Metal1 rails, horizontal
Metal5 stripes and vertical TopMetal1 stripes, with the supply pins on
TopMetal1. Metal5 stripes cross every macro to strap its supply pins.
TopMetal2 is left to the chip. Static IR drop is at most 3% on VDD and on
VSS, with the block fed at its TopMetal1 pins.

Revisions
---------

The netlist froze at base sign-off. Two change orders follow as ECOs on
the routed base database, and each gives a revision of its own:

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off name
     - Change
   * - base
     - ``cir_top-base``
     - None: the frozen RTL
   * - eco1
     - ``cir_top-eco1``
     - Change order 1, the two-tap crossing rule
   * - eco2
     - ``cir_top-eco2``
     - Change order 2, the sticky accumulator-saturation flag

Both ECOs start from the same base database, so eco2 does not hold change
order 1. Everything not named below is the same in all three revisions.

Change order 1: two-tap crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In eco1, window tap ``c`` crosses only when its magnitude and the
magnitude of tap ``c + 1`` are both strictly greater than the threshold.
The crossing is the smallest such ``c``, and it is the earlier tap of the
pair. Every other rule of the search stays as it is:

* The pair may lie in one residual word, span two words of a group, or
  span two 8-tap groups. The scan compares tap 7 of each group with tap 0
  of the next.
* A tap outside the window reads as zero, so the last window tap can never
  cross, whatever follows it in the residual store.
* The peak ``p`` is the tap of largest magnitude among ``c`` to ``c + 7``,
  the earliest on a tie, as in the base. Taps ``c`` and ``c + 1`` both
  cross, so the peak is always inside the window.
* A rescan still starts at the group that holds tap
  ``max(0, min(c, s) - 1)``. A pair that starts earlier has both taps
  before ``min(c, s)``, which the subtraction did not change, and it did not
  cross in the previous scan, since ``c`` was the earliest pair. The start
  is conservative when ``c < s``.
* When no pair crosses, the first-path record is sent with ``VALID`` clear
  and ``LAST`` set, and the search ends, as in the base.

An isolated tap above the threshold is no longer a crossing, so on the
same CIR the first path of eco1 is the same as the base's or later.

Change order 2: saturation flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In eco2, ``STATUS`` bit 11 is ``SATURATED``, a sticky flag. It is set when
an addition of an accumulation saturates in I or in Q of any of the four
lanes, and cleared by a write of 1 to bit 11 of ``STATUS``. A write of 0
leaves it as it is. When a clear and a new saturation meet in one core
cycle, the flag stays set, as for the other ``STATUS`` flags. Of the resets,
only ``core_rst_n`` clears it; an arm leaves it as it is, so it tells
whether any accumulation since the last clear saturated. The first symbol
of an accumulation is written, not added, and cannot set it. The flag is
no source of ``irq``.

The lane registers a saturation in the cycle after its addition, and the
flag is set in the cycle after that.

ECO plan
~~~~~~~~

Each ECO is a script on the routed base database (``flow/eco1.tcl``,
``flow/eco2.tcl``), run by ``make eco1`` and ``make eco2``. The RTL and
testbench changes of each revision are a patch in ``eco/``, which make
applies to a copy of the frozen files, so that make still builds the base
from ``rtl/`` and ``tb/`` as they are. The new logic of each change is
written as a small module in ``eco/`` (``eco1_cone.sv``, ``eco2_cone.sv``)
and is synthesized on its own. Its inputs are register outputs, which the
base netlist keeps by name, and nets that synthesis named freely: the eight
outputs of the crossing test and the lanes' overflow nets. Those are found
by their function, by simulating the base netlist on random register values
(``flow/eco_nets.py``). The script then places those gates, connects
them, and routes only the nets that it touched. The two changes are made
in different ways, since they go on different masks:

* Change order 1 waits for field trials and can come after the base masks
  are made, so it is a metal-only change. Its logic is synthesized onto
  the spare masters alone, and each gate goes on an unused spare of its
  master, in the ``crossing_test`` cluster or else the nearest grid cluster.
  No cell is added, removed, resized or moved, fill included. Each input
  of the new logic is taken from the copy of its signal, in the buffer tree
  behind its register, that comes nearest the crossing test without a wire
  on Via4 or above, through a spare inverter where that copy carries the
  inverse. The gates first take the spares nearest the crossing test, and
  each then trades with an unused spare of its master within 60 um that
  lies nearer the pins it connects. Timing is repaired only with spare
  buffers, inverters and delay cells and by rewiring: a spare buffer of
  drive 4 is put beside each crossing output that has one within 60 um. No
  tapped copy may pass the fanout limit of 8. The base flow repairs every
  path through the crossing test to 1 ns under the period, which leaves
  room for the AND gates and their wires. From release 1.2 the base routes
  every net that the change taps (the 16 next-group and 20 threshold
  registers' outputs with their copies, and the crossing test's outputs)
  on Metal2 to Metal4. The touched nets are routed on Metal2 to Metal4
  while every other wire is held as it is, so Via4, Metal5 and the grid's
  TopVia1, TopMetal1, TopVia2 and TopMetal2 do not change.
* Change order 2 belongs to the next stepping, whose masks are all new, so
  it may add and legalize cells on all layers. Its new flops are spare
  flops of the ``status_register`` cluster, already on ``core_clk`` leaves and
  in their chains.

In the base netlist, synthesis removed the lanes' saturation registers,
since nothing read them. Change order 2 therefore brings them back, one
for each lane, and takes each lane's saturation from its adder: the OR of
the two nets of the adder that flag an overflow above and below the 16-bit
range, for I and for Q. The ECO finds those nets by their function, by
simulating each lane's adder in the base netlist against the
specification's saturation condition, and the equivalence proof confirms
them.

.. list-table::
   :header-rows: 1

   * - Item
     - eco1
     - eco2
   * - Changed function
     - ``crossing[i]`` of ``u_crossing_test`` becomes the AND of the base
       outputs ``i`` and ``i + 1``; output 7 takes a ninth comparison of the
       next group's tap 0
     - New flag register and four lane saturation registers; bit 11 of the
       APB response register takes the flag on a ``STATUS`` read
   * - New logic
     - Eight AND gates and one 16-bit comparison with the 20-bit threshold,
       74 spare gates once mapped
     - Each lane's saturation (an OR of four adder nets and the stage-2
       valid), the flag's set and clear, and the read term
   * - Spare cells near
     - ``u_crossing_test``
     - The status flags of ``u_registers``
   * - New flops
     - None
     - Five spare scan flops of the status group, renamed
       ``u_registers.saturated_flag`` and ``u_accumulator.u_laneN.saturated``:
       already on ``core_clk`` leaves and in their chains; their reset pins
       move from the tie cell to the core reset
   * - Budget
     - No cell added, resized, removed or moved
     - At most 200 cells added or resized and 400 moved
   * - Masks
     - Metal and via masks from Via1 to Metal4 only
     - All

Macros, pins, the clock tree and the grid are not touched by either
change. In eco2, cells of the base stay where they are and only new cells
are legalized, into free sites near the change; timing is repaired after
the edit where a new path needs it, and each repair counts against the
budget.

The new paths of eco1 run from the edge scan's magnitude registers and
the threshold register through one comparison and one AND gate into the
scan's stop and earliest-crossing logic. The comparison of tap 8 has the
same depth as the other eight, so the AND gate adds about one gate delay
to paths that exist in the base. The new paths of eco2 run from each lane's
adder, through an OR and a wire of 1.3 to 1.6 mm, driven by a buffer of
drive 8 at the lane, to its saturation register in the status group, and
from the APB bridge's held request, the saturation registers
and the flag through a few gates into the flag and the response register,
each in one ``core_clk`` cycle; the held request and response are the bridge's own
crossing, which the synchronized request and acknowledge qualify, as in
the base.

Each revision's sign-off configuration has the base's limits and a
``[frozen]`` table that starts from the base layout. The equivalence tool
proves each ECO netlist equal to its patched RTL, and the scan shift
simulation and the four-state reset check run on it.

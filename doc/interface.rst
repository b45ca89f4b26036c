Phalaborwa-CIR interface
========================

Phalaborwa-CIR (``cir_top``) takes four complex correlator taps per
correlator cycle, accumulates them coherently into a channel impulse
response (CIR) over a programmed number of symbols, and searches a
programmed window of that CIR for the first path and up to 16 multipath
components. You configure it and read its results over APB, and the
component list also leaves on a 64-bit valid/ready report port. A 96-bit
bus of the second receive chain passes through it on the correlator clock.

This document gives everything that is seen at the ports and registers.
The arithmetic of each step is defined in the specification, section
Function, which this document does not repeat.

Revisions
---------

The block is delivered in three revisions with the same ports, pins and
timing views. They differ only as this table shows:

.. list-table::
   :header-rows: 1

   * - Revision
     - Crossing rule
     - ``STATUS`` bit 11
   * - base
     - A window tap whose magnitude is above the threshold
     - Reserved, reads 0
   * - eco1
     - The earlier of two adjacent window taps whose magnitudes are both above
       the threshold, also across a residual word or an 8-tap group; the
       last window tap never crosses
     - Reserved, reads 0
   * - eco2
     - As base
     - ``SATURATED``, a sticky flag, cleared by writing 1

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 137 MHz (7.299 ns)
   * - ``corr_clk``
     - in
     - Correlator clock, 124.8 MHz (8.012 ns); FIFO write side and pass-through
   * - ``apb_pclk``
     - in
     - APB clock, 50 MHz (20 ns)
   * - ``core_rst_n``
     - in
     - Core reset, active low
   * - ``corr_rst_n``
     - in
     - Correlator reset, active low
   * - ``apb_presetn``
     - in
     - APB reset, active low

The three clocks are mutually asynchronous. Each reset is asserted
asynchronously and released through a synchronizer in its own domain. A
reset must stay asserted for at least its minimum length, given in the
section Resets below.

Correlator input
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``corr_valid``
     - in
     - Beat valid, sampled on ``corr_clk``
   * - ``corr_data[79:0]``
     - in
     - Four taps. Tap ``4k+j`` of the beat is in bits ``20j+19:20j``, with I
       in the low 10 bits and Q in the high 10 bits, both two's complement

There is no backpressure. A beat is taken only while the block is armed
and its burst has started. All other beats are dropped.

Tap 0 of an accumulation is the first beat with ``corr_valid`` high that
follows a cycle with ``corr_valid`` low, counted from the time at which
the correlator side sees the arm. A burst that is already running when
the arm arrives is ignored until ``corr_valid`` has been low for at least
one ``corr_clk`` cycle. After that, every beat with ``corr_valid`` high is
taken, gaps in ``corr_valid`` included, until the accumulation has all the
beats it needs. The correlator side needs at most four ``corr_clk`` cycles
plus four ``core_clk`` cycles to see an arm. Beats that arrive after the
last beat of the last symbol are dropped.

``DROP_COUNT`` counts beats with ``corr_valid`` high that arrive while the
correlator side takes beats and the ingest FIFO is full. In normal
operation it stays at zero, because the core reads the FIFO in every
cycle. A beat dropped less than one ``corr_clk`` cycle before ``core_rst_n``
is asserted can go uncounted, and a core reset never adds to the count.

Pass-through
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pass_in[95:0]``
     - in
     - West edge, sampled on ``corr_clk``
   * - ``pass_out[95:0]``
     - out
     - East edge, ``pass_in`` delayed by exactly two ``corr_clk`` cycles

``pass_out`` is zero while ``corr_rst_n`` is asserted and for the first two
cycles after its synchronized release. Nothing else affects it.

Report port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``report_valid``
     - out
     - A record is offered
   * - ``report_data[63:0]``
     - out
     - The record
   * - ``report_ready``
     - in
     - The timestamp unit takes the record

A record is transferred in a ``core_clk`` cycle in which ``report_valid``
and ``report_ready`` are both high. While ``report_valid`` is high and
``report_ready`` is low, ``report_valid`` and ``report_data`` hold. The
block may raise ``report_valid`` whether or not ``report_ready`` is high.
``report_data`` is zero while ``report_valid`` is low, and
``report_valid`` is low while the core is in reset.

Each search sends one first-path record, then one record for each
component found, in the order found. The last record of a search has
``LAST`` set. A record is offered once the next record exists or the
search has ended, so that its ``LAST`` bit is known. A search that finds no
crossing sends only the first-path record, with ``VALID`` clear and
``LAST`` set.

First-path record (``KIND`` = 0):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``LAST``
     - Last record of this search
   * - 62
     - ``KIND``
     - 0
   * - 61
     - ``VALID``
     - A crossing was found. When clear, ``CROSSING_TAP`` and ``PEAK_TAP`` are zero
   * - 60:47
     - reserved
     - 0
   * - 46:27
     - ``THRESHOLD``
     - Detection threshold of this search
   * - 26:18
     - ``WINDOW_START``
     - Symbol tap at which the window starts
   * - 17:9
     - ``PEAK_TAP``
     - Local peak of the first crossing, in window taps
   * - 8:0
     - ``CROSSING_TAP``
     - Earliest crossing, in window taps. In eco1 it is the earlier tap of the
       first pair of adjacent taps that both cross

Component record (``KIND`` = 1):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``LAST``
     - Last record of this search
   * - 62
     - ``KIND``
     - 1
   * - 61
     - ``VALID``
     - 1
   * - 60:48
     - reserved
     - 0
   * - 47:44
     - ``INDEX``
     - Component number, 0 to 15, in the order found
   * - 43:32
     - ``DELAY``
     - Eight times the peak tap plus the template phase. The pulse centre lies
       at window tap ``(DELAY - 4) / 8``
   * - 31:16
     - ``AMPLITUDE_Q``
     - Complex amplitude, Q, two's complement
   * - 15:0
     - ``AMPLITUDE_I``
     - Complex amplitude, I, two's complement

Window taps count from ``WINDOW_START``. Window tap ``i`` is symbol tap
``(WINDOW_START + i) mod SYMBOL_TAPS``. To turn a delay into time, subtract 4,
add ``8 * WINDOW_START`` and multiply by the tap period divided by eight.

APB
---

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - Write data
   * - ``apb_prdata[31:0]``
     - out
     - Read data, valid while ``apb_pready`` is high in the access phase of a read
   * - ``apb_pready``
     - out
     - Ends the access phase
   * - ``apb_pslverr``
     - out
     - Error response, valid with ``apb_pready``
   * - ``irq``
     - out
     - Interrupt, level, from an ``apb_pclk`` register

The slave follows AMBA APB with wait states and error responses and
without byte strobes. Each transfer is carried into the core clock domain
by a request and acknowledge handshake, so a transfer takes four to six
``apb_pclk`` cycles in the access phase, and up to two more when it starts
less than four cycles after the previous transfer ended, since that
handshake must first return to zero. A read of the CIR can wait
longer, because it uses only core cycles in which the accumulator has no
beat to process (at least one core cycle in every twelve). So can the
first transfer after an APB reset that cut a CIR read short, since the core
first ends that read.

A transfer ends with ``apb_pslverr`` high, and changes nothing, in these
cases:

* the core is in reset when the transfer starts, or enters reset before
  the core has carried the transfer out. The bridge sees a core reset
  within three ``apb_pclk`` cycles of its assertion and then ends the
  transfer at once, without waiting for the core;
* the transfer starts less than two ``apb_pclk`` cycles after
  ``core_rst_n`` is released. One that starts four or more cycles after it
  is carried out, and in between either can happen;
* the address is not in the register map;
* a write to a setting, the template or a gain while a measurement runs
  (from an accepted arm until its search ends);
* a write of 1 to ``CONTROL.ARM`` that is refused (the arm is refused, and
  ``STATUS.ARM_ERROR`` is set).

``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are zero outside the
last cycle of a transfer, and ``apb_prdata`` is zero in that cycle of a
write or of a transfer that ends with an error. A write to a read-only
register is ignored and ends without an error. A
read of a write-only bit returns 0.

Register map
------------

All registers are 32 bits wide. Unused bits read 0 and ignore writes.
Reset values apply after ``core_rst_n``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x43495201
     - Block identifier
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - Bit 0 ``ARM``: writing 1 requests an accumulation and search
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - see below
     - State and sticky flags
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Bit 0 ``DONE``, bit 1 ``ERROR``
   * - 0x010
     - ``SYMBOL_TAPS``
     - RW, locked
     - 508
     - Bits 8:0, taps per symbol: a multiple of 4 from 64 to 508. Since the
       window and noise region need at least 80 taps, the shortest symbol that
       can be armed has 80
   * - 0x014
     - ``SYMBOL_COUNT``
     - RW, locked
     - 1
     - Bits 10:0, symbols to accumulate: 1 to 1,024
   * - 0x018
     - ``PRESHIFT``
     - RW, locked
     - 0
     - Bits 2:0, right shift of each input sample, 0 to 7
   * - 0x01C
     - ``WINDOW_START``
     - RW, locked
     - 0
     - Bits 8:0, first symbol tap of the window: a multiple of 4 below ``SYMBOL_TAPS``
   * - 0x020
     - ``WINDOW_TAPS``
     - RW, locked
     - 256
     - Bits 9:0, window length: a multiple of 8 from 64 to 512
   * - 0x024
     - ``NOISE_TAPS``
     - RW, locked
     - 64
     - Bits 8:0, noise region length: 16, 32, 64, 128 or 256
   * - 0x028
     - ``THRESHOLD_FACTOR``
     - RW, locked
     - 64
     - Bits 7:0, threshold over mean noise magnitude, in sixteenths
   * - 0x02C
     - ``THRESHOLD``
     - RO
     - 0
     - Bits 19:0, threshold of the last search
   * - 0x030
     - ``DROP_COUNT``
     - RO
     - 0
     - Bits 15:0, beats lost to a full ingest FIFO, wraps at 65,536; cleared by ``corr_rst_n``
   * - 0x100 to 0x1FC
     - ``TEMPLATE``
     - RW, locked
     - 0
     - Coefficient ``k`` of phase ``p`` at 0x100 + 4 (8p + k), bits 7:0, two's complement
   * - 0x200 to 0x21C
     - ``GAIN``
     - RW, locked
     - 0
     - Amplitude gain of phase ``p`` at 0x200 + 4p, bits 15:0, unsigned
   * - 0x300 to 0x387
     - ``RECORD``
     - RO
     - 0
     - Record ``i`` (0 to 16) of the last search: bits 31:0 at 0x300 + 8i, bits 63:32 at 0x304 + 8i
   * - 0x800 to 0xFFC
     - ``CIR``
     - RO
     - none
     - Tap ``t`` (0 to 511) of the readout slot at 0x800 + 4t: I in bits 15:0, Q in bits 31:16

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Meaning
   * - 0
     - ``ARMED``
     - RO
     - An accepted arm has not yet finished accumulating
   * - 1
     - ``SEARCHING``
     - RO
     - A search runs
   * - 2
     - ``REPORT_PENDING``
     - RO
     - Records of the last search have not all been taken at the report port
   * - 3
     - ``BUSY``
     - RO
     - Any of bits 0 to 2
   * - 8
     - ``DONE``
     - W1C
     - Set when a search ends
   * - 9
     - ``ARM_ERROR``
     - W1C
     - Set when an arm is refused
   * - 10
     - ``ABORTED``
     - W1C
     - Set when a correlator reset ends an accumulation
   * - 11
     - ``SATURATED`` (eco2); reserved in base and eco1
     - W1C (eco2); RO
     - eco2: set when an addition of an accumulation saturates in I or Q of
       any lane, and kept until a write of 1 clears it or ``core_rst_n``;
       base and eco1: 0
   * - 12
     - ``READOUT_SLOT``
     - RO
     - Slot of the last finished accumulation, which ``CIR`` reads; 1 after reset
   * - 20:16
     - ``COMPONENTS``
     - RO
     - Components found by the last search, 0 to 16
   * - 24
     - ``FIRST_PATH_VALID``
     - RO
     - The last search found a crossing

``irq`` is high while ``(DONE and IRQ_ENABLE.DONE) or ((ARM_ERROR or
ABORTED) and IRQ_ENABLE.ERROR)``. It follows the status bits within five
``apb_pclk`` cycles, and is low while ``apb_presetn`` is asserted.
``SATURATED`` (eco2) is no source of ``irq``.

Arming
------

A write of 1 to ``CONTROL.ARM`` is accepted when ``STATUS.BUSY`` is clear
and the settings obey all of these rules:

* ``SYMBOL_TAPS`` is a multiple of 4 from 64 to 508;
* ``SYMBOL_COUNT`` is from 1 to 1,024;
* ``WINDOW_START`` is a multiple of 4 and below ``SYMBOL_TAPS``;
* ``WINDOW_TAPS`` is a multiple of 8 from 64 to 512;
* ``NOISE_TAPS`` is 16, 32, 64, 128 or 256;
* ``WINDOW_TAPS + NOISE_TAPS`` is at most ``SYMBOL_TAPS``.

Otherwise the arm is refused: the write ends with ``apb_pslverr``,
``STATUS.ARM_ERROR`` is set, and nothing else changes. A 512-tap window
is therefore always refused, since a symbol has at most 508 taps.

An accepted arm sets ``ARMED`` and selects the slot other than
``READOUT_SLOT`` for the accumulation. When the last beat of the last
symbol has been added, ``ARMED`` clears, ``READOUT_SLOT`` switches to the
new slot, and the search starts on it with ``SEARCHING`` set. When the
search ends, ``SEARCHING`` clears, ``DONE`` is set, and ``THRESHOLD``,
``COMPONENTS`` and ``FIRST_PATH_VALID`` hold its results. Until then they
keep the previous search's values. ``REPORT_PENDING`` is set from the first
record until the last record has been taken. Each of these changes, like
the end of an accumulation by a correlator reset (section Resets), takes
effect at one ``core_clk`` edge, so a ``STATUS`` read shows all of it or
none of it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to a locked setting, the template or a gain while ``ARMED`` or ``SEARCHING``
     - Refused with ``apb_pslverr``; the register keeps its value. The running
       measurement uses the values held at its arm
   * - Write to a locked setting while only ``REPORT_PENDING``
     - Accepted
   * - Arm while ``BUSY``, including while report records wait for ``report_ready``
     - Refused as above; the records in the report port and in ``RECORD`` do not change
   * - ``CIR`` read during an accumulation
     - Returns the last finished CIR (``READOUT_SLOT``), which the accumulation
       never writes. The read waits for a core cycle without a beat, and never stalls
       the accumulation
   * - ``CIR`` read during the noise estimate and window copy
     - Waits until they have read the accumulator, then returns the new
       ``READOUT_SLOT``
   * - ``CIR`` read of a tap at or above the ``SYMBOL_TAPS`` of the last
       accumulation, or before any accumulation has finished
     - Returns undefined data, without an error
   * - ``RECORD`` read during a search
     - Returns the record as it was either before or after the search wrote it;
       the order is free. Records that the search has not reached keep the
       previous search's values until the search writes them
   * - Write of 1 to a ``STATUS`` flag in the cycle in which the hardware sets it
     - The flag stays set. In eco2 this holds for ``SATURATED`` too
   * - ``report_ready`` held low across the end of a search
     - The search ends normally; the records wait in order, and the next arm is
       refused until the last one has been taken
   * - Correlator beats while not armed, before the burst start, or after the last symbol
     - Dropped, not counted

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``core_rst_n``
     - 80 ns (four ``apb_pclk`` cycles)
     - Every core register returns to its reset value, which ends any
       accumulation, search or report without a record. ``report_valid`` is low.
       Both sides of the ingest FIFO are held in reset, so correlator beats are
       dropped. APB transfers end with ``apb_pslverr``. ``pass_out``,
       ``DROP_COUNT`` and the APB bridge are not affected
   * - ``corr_rst_n``
     - 40 ns (just under five ``corr_clk`` cycles)
     - ``pass_out`` is zero, ``DROP_COUNT`` clears, and both sides of the ingest
       FIFO are emptied. An accumulation that is armed (waiting for its burst or
       accumulating) ends: ``ARMED`` clears, ``ABORTED`` is set, no search runs, and
       ``READOUT_SLOT`` keeps the last finished CIR. An arm accepted while
       ``corr_rst_n`` is asserted ends the same way at once, and so can one
       accepted less than three ``corr_clk`` plus three ``core_clk`` cycles
       after its release. ``ARMED`` clears and ``ABORTED`` is set within four
       ``core_clk`` cycles of the assertion. A search or report already
       under way is not affected
   * - ``apb_presetn``
     - 80 ns (four ``apb_pclk`` cycles)
     - ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and ``irq`` are low. A
       transfer under way when the reset is asserted either completes in the
       core or has no effect. Core registers keep their values

Each domain leaves reset two cycles of its own clock after its reset
port is released, through its reset synchronizer. The bridge takes a
transfer from the fifth rising edge of ``apb_pclk`` after ``apb_presetn``
is released. One that starts earlier, in reset included, waits with
``apb_pready`` low and is taken as if it had started at that edge, so the
rules of the APB section, the three cycles in which the bridge sees a core
reset included, apply from then. So one that waits for an APB reset
released no earlier than ``core_rst_n`` is carried out. An APB reset that
cuts a transfer short leaves no answer behind in the core, so the next
transfer gets its own outcome. After a core reset, the first arm can be written
as soon as the APB bridge no longer answers with ``apb_pslverr``, and
correlator beats are taken from the first burst that starts after the
correlator side has seen that arm.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - in
     - Test mode: the reset synchronizers pass the reset ports straight through
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs

Chains 0 to 11 are clocked by ``core_clk``, chains 12 to 14 by ``corr_clk``
and chain 15 by ``apb_pclk``. Every clock runs at 25 MHz in scan shift. In
functional mode ``scan_en`` and ``test_mode`` must be low.

Verification plan
=================

The design is verified against a Python reference model of the
specification's Function section (``model/cir_model.py``). The model
writes every test case into ``tests/cases/``, and the self-checking
testbench in ``tb/`` reads them, drives the ports as the interface
document describes, and compares records, registers and the CIR with the
model. The testbench was written from the specification by someone other
than the RTL's author.

Model self-tests
----------------

``tests/test_model.py`` checks the model's arithmetic on worked examples
(rounding ties to even, saturation, magnitude, threshold, a single-pulse
fit, subtraction, the no-crossing record, the arm rules), checks that a
rescan from the RTL's start group equals a full rescan under both crossing
rules, and checks that the committed cases equal what the generator
writes. It also checks that 1,024 symbols of zero-mean noise at
``PRESHIFT`` = 4 give a threshold within 10% of unquantized arithmetic,
and that truncation fails that check.

Testbench runs
--------------

The sign-off command runs each entry of ``design.json``'s ``plusargs`` in
Verilator, and each run ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - Full-rate accumulation of 32 symbols of 508 taps with ``corr_clk`` at
       8.012 ns, a 256-tap window and 16 components, with records, registers
       and the whole CIR against the model. Prints ``input_msps``,
       ``dropped_beats`` and ``report_cycles``
   * - ``configs``
     - Twelve cases: 496-tap and 80-tap symbols, ``PRESHIFT`` = 7, saturation,
       a window that wraps past the symbol end, a noise region that wraps
       before tap 0, odd, even and group-crossing fit starts, the early
       crossing of a rescan, a 256-tap noise region, ties, and subtraction
       results exactly on both saturation bounds. Gaps in ``corr_valid``,
       random ``report_ready`` and random ``IRQ_ENABLE``
   * - ``long``
     - 1,024 symbols at ``PRESHIFT`` = 4, the rounding case, with all 508 CIR
       taps read back
   * - ``edges``
     - A 480-tap window, then peaks at window taps 1 and 254 of 256-tap
       windows, so that stale residual data cannot matter; a search with no
       crossing, then an accepted arm
   * - ``arming``
     - Each arm rule refused alone; arms and locked writes refused while
       ``ARMED`` and ``SEARCHING``; ``report_ready`` held low across the end of
       a search; a one-symbol accumulation armed at the earliest accepted
       moment, with all 17 records and the 1,100-cycle latency checked
   * - ``readout``
     - CIR reads of the previous slot during an accumulation; an arm during a
       running burst; the CIR right after the last beat; RECORD reads during a
       search; unmapped addresses; every register bit
   * - ``reset_core``, ``reset_corr``, ``reset_apb``
     - Each reset alone at its minimum length during accumulation, search,
       report and APB traffic, with the outcomes of the interface's Resets
       table, and a transfer in the first cycle after the reset ends
   * - ``reset_all``
     - All resets together from the start and in mid-traffic, and the core,
       APB and correlator resets swept in 1 ns steps across an APB write, an
       APB read and the last beat's FIFO crossing
   * - ``stress``
     - Random APB traffic with known outcomes during two measurements
   * - ``apb_reset_cut``, ``status_slot``, ``status_done``, ``status_abort``
     - The order of events at the ports, in one run that takes the four in
       turn. An APB reset at 24 points of the first four access cycles of a
       CIR read that waits for the noise estimate and window copy, followed by
       a read of ``ID``, a write of ``IRQ_ENABLE`` or a refused locked write,
       each of which must get its own outcome. Then ``STATUS`` reads stepped
       in 2 ns across the end of an accumulation and the end of a search, and
       in 1 ns across an abort by ``corr_rst_n``, each of which must show as
       one event

A ``+test=`` argument may list these order tests, separated by commas,
since the sign-off takes at most twelve runs. You can also run
each one alone by its name. The ``STATUS`` reads of ``status_slot`` and
``status_done`` are placed by stretching one low phase of ``apb_pclk``,
so that a read can start at any offset from an event in the core.

In every cycle of every run the bench checks that ``report_data`` is zero
while ``report_valid`` is low and holds while it waits, that APB responses
come only in the last cycle of a transfer, that ``pass_out`` is
``pass_in`` two cycles earlier, and that no control output is unknown.

RTL assertions in ``cir_search_control`` check that the search loop stays
within its bound (14 cycles at ``SUB_TAPS`` = 2), that no residual bank is
read and written in one cycle, and that ``report_data`` is zero while
``report_valid`` is low.

Revisions
---------

Each revision's patch replaces the bench's case folder and adds its own
test to the list of order tests, so each bench keeps twelve runs, the
most that the sign-off takes; the test also runs alone by its name. In
the list, eco2's test starts with a core reset, since it first checks the
reset values. The eco1 bench reads
``tests/cases/eco1/``, the base cases with expectations under the two-tap
rule, and its ``crossing`` run plays the directed cases (isolated taps,
pairs in a word, across a word and across a group, a pair that leaves the
window, rescans that start one tap before their group, no pair). The eco2
bench keeps the base cases and checks ``STATUS`` bit 11 on every read
against the sticky flag; its ``saturation`` run saturates each lane in I
and in Q, writes 0 and 1 to the flag, clears it while every core cycle
saturates, resets the core, arms, reads back a saturated CIR and runs a
workload that never saturates. Both benches fail on the base RTL, and the
base bench passes unchanged on it. Coverage and mutants run on each
revision's patched RTL. The equivalence of each ECO netlist and its
patched RTL is proved in two steps by ``make eco1-equiv`` and
``make eco2-equiv``.

Sign-off and the project's own checks
-------------------------------------

The sign-off command also runs the bench on the synthesized and final
netlists, measures coverage and catches mutants, proves equivalence and
checks crossings, timing, layout and the decks. The project's own checks
cover what it does not:

.. list-table::
   :header-rows: 1

   * - Check
     - Command
   * - Equivalence of the synthesized netlist and the RTL in CI
     - ``make equiv``
   * - Floorplan and scan targets (utilization by the specification's
       definition, outline, pins, macros, keep-outs, chains, layers), with a
       self-test on a flipped macro
     - ``make check-targets check-targets-selftest``
   * - Scan shift through every chain of the final netlist, with a self-test
       on a cut chain
     - ``make scan-shift scan-shift-selftest``
   * - Four-state simulation of the final netlist from X through the minimum
       resets, with a self-test on an APB domain that never resets
     - ``make xcheck xcheck-selftest``
   * - Spare plan on a layout: every planned cluster and cell, spares by
       master and cluster, tied inputs and open outputs of unused spares,
       spare flops on their clocks and chains, the farthest cell from a
       cluster and, for each clock, the farthest flop from a spare flop of
       that clock; with a self-test on a removed cluster, a flop on the
       wrong clock, a north gap without ``corr_clk`` spares and one flop
       beyond reach of every spare flop of its clock
     - ``make check-spares check-spares-selftest``
   * - Drop counter across a core reset whose clear reaches the read pointer
       synchronizer before the write pointer, just before a ``corr_clk``
       edge, with the write pointer at 8 and a burst under way
     - ``make check-drop-reset``
   * - Shift-mode slack and slew of the scan enable network (a report)
     - ``make scan-enable-report``
   * - Workload power by register group, with each group's share of the
       clock tree and of the cycles in which it loads (a report, from a
       finished sign-off run; it fails unless its VCD has sign-off's cycle
       counts and its table adds up to sign-off's total)
     - ``make power-table``
   * - Nets that change order 1 taps routed no higher than Metal4 in the
       base (the routing stage stops otherwise)
     - ``make route``

Known weaknesses
----------------

The mutants that survive, and why no test at the ports can catch them,
are listed in run record r04. Writing 1 to a ``STATUS`` flag in the cycle
in which the hardware sets it, and the wrap of ``DROP_COUNT`` at 65,536,
are specified but not tested. The sign-off command's own proof of the
final netlist against the RTL (its ``rtl`` check) is not complete: it
rests on 20,000 random cycles for part of its compare points, all in the
noise-floor threshold's division: 559 of 19,878 on the base, 689 of
19,946 on eco1 and 688 of 19,961 on eco2 (run r10). Those points are proved in two other
steps: ``make equiv`` proves the synthesized netlist against the RTL,
and the sign-off's ``equiv`` check proves the final netlist against the
synthesized one; for each ECO revision, ``make ecoN-equiv`` proves the
same chain on its patched RTL. In eco2 a clear that met a saturation and
lost would be set again one cycle later, which no read at the ports can
tell apart, so that rule rests on the RTL and the equivalence proof. No
mutant of the default draw falls in the new logic of either revision; the
directed runs were seen to fail on hand-made faults of it (a partner
across a group stuck, a rescan start without its step back, a flag that
is not sticky, ignores Q or one lane, raises ``irq`` or is not reset).

In Verilator the first failed check ends a run, so a run of several
order tests shows the first miss alone. The four-state simulator goes on
after a miss and prints every failed round. ``make check-drop-reset``
models the skew of one reset at one edge by forcing the synchronizer, and
does not search for other skews.

The spare check's self-test fails on a missing cluster, a flop on the
wrong clock, a clock with no spare flop and a flop beyond reach of the
spare flops of its clock, but no broken layout in it has a spare diode
left open, which was seen to fail only by hand.

The clock gates of release 1.2 hold their registers' values while closed,
and the bench cannot tell a gate held open from one that closes. In the
default draw a mutant that removes the reset of the residual store's read
registers of bank 3 survives: every reader of those registers waits for
a bank access, whose capture loads them, so their reset value never
reaches a port, and no test at the ports can catch it. Change
order 1's timing on spares rests on a margin that the base flow repairs
into the paths through the crossing test, and on spare buffers beside
those crossing outputs that have one within 60 um (run r12); in release
1.3 none of the eight has one, and eco1 met setup by +0.093 ns without
them (run r18).

From release 1.3 the netlist comes from synthesis at its highest effort.
``make equiv``, the two-step ECO proofs and the sign-off's ``equiv`` check
passed on it (run r18); the template fit variants of the area trials were
compared with the frozen fit by simulation alone (``make fit-compare``),
and none of them is in the design. The shared tie cells of the macro pins
drove nets of up to 1,028 um in run r18; from run r20 each run of pins
within 64 um has its own tie cell, and ``make check-ties`` holds every tie
net of macro pins to 120 um of half-perimeter on each revision (it fails
on the placed design's shared tie cells, in CI). Coupling onto the tie
nets is still not computed; the check bounds their length only.

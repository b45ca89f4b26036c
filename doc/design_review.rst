Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and who worked concrete cases through it. A second round of cases
followed later, on the same plan. Each row below gives a failing case that
held for the plan, how the design answers it, and the test or run that
covers it. Bench runs are named by their ``+test=`` argument.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The lanes' clock gates also stopped the port A capture registers, so the
       noise read and window copy, which run with no beats, captured stale
       words, and APB readout in the spare cycles was never captured.
     - high
     - One port A arbiter (accumulation, then search, then APB), and capture
       registers clocked in every cycle after a port A read.
     - ``workload`` and ``readout``: copy and threshold checked right after the
       last beat with ``corr_valid`` low; CIR reads during accumulation.
   * - R2
     - An odd fit start spans five words, two in one bank; with bit masks tied
       high the write-back took three cycles and the loop 14.
     - high
     - Per-tap bit masks and a two-group fit frame; the loop is 12 cycles for
       odd and even starts (specification, section Search loop).
     - Loop-length assertion in the RTL, exercised by ``odd_even`` and
       ``workload``.
   * - R3
     - A reset of one domain alone corrupted the FIFO (stale entries read
       again) or let an APB write land 40 cycles after a core reset.
     - high
     - Both FIFO sides held in reset by either reset; a synchronized
       correlator-reset level clears the read side synchronously; APB answers
       with ``apb_pslverr`` while the core is in reset; minimum reset lengths.
     - ``reset_core``, ``reset_corr``, ``reset_apb``, ``reset_all``.
   * - R4
     - A search could overwrite the record store while ``report_ready`` held
       the previous report.
     - high
     - An arm is accepted only when no accumulation, search or report is
       pending.
     - ``arming``: ``report_ready`` held low across the end of a search.
   * - R5
     - Back-to-back short accumulations missed the 1,100-cycle latency.
     - medium
     - Same arming rule, so a search never waits for the residual store.
     - ``arming``: a 1-symbol accumulation armed at the earliest accepted
       cycle, latency checked.
   * - R6
     - A rescan from the template's first group missed a crossing that lay
       before it.
     - medium
     - A rescan starts at the group of ``max(0, min(c, s) - 1)``; the model
       checks that this equals a full rescan.
     - ``configs`` case ``r6_early_crossing``; model self-test.
   * - R7
     - Window and noise taps outside the written symbol read unwritten words.
     - medium
     - Taps taken modulo the symbol length; window plus noise at most the
       symbol length; other settings refused at the arm.
     - ``configs`` cases ``window_wrap``, ``noise_wrap``; ``arming`` case
       ``refused_512``.
   * - R8
     - The input-rate limit had no margin and could not see a lost beat.
     - medium
     - Rate measured while armed at 8.012 ns, and lost beats counted.
     - ``workload`` prints ``input_msps`` and ``dropped_beats``.
   * - R9
     - The residual strip's central gap could not hold the record store.
     - medium
     - The record store sits in the middle band beside the search control.
     - Placement run record: gap utilization and congestion map.
   * - R10
     - ``SUB_TAPS`` = 2 cost four cycles per component.
     - medium
     - ``SUB_TAPS`` sets only the subtraction width; the fit's rate does not
       depend on it.
     - Specification, section Search loop; loop-length assertion.
   * - R11
     - The plan's utilization differed from sign-off's ``utilisation_pct``.
     - medium
     - Utilization defined as cell area over the core less the macros.
     - The floorplan check script, at the floorplan and on the final layout.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Tap 0 was whichever beat the core took first after an asynchronous arm,
       so reported delays moved by whole beats between identical runs.
     - high
     - Tap 0 is the first beat after ``corr_valid`` rises once the correlator
       side has seen the arm; a running burst is ignored; the FIFO is emptied
       while not armed.
     - ``readout``: a burst already running at the arm.
   * - S2
     - Pre-shift by truncation built a DC offset over 1,024 symbols that set
       the threshold about 16 times too high.
     - high
     - Round half to even in the RTL and the model.
     - ``long``; model self-test against unquantized arithmetic.
   * - S3
     - A correlator reset alone during an accumulation shifted the rest of it
       by the dropped beats and was reported as good; it also cleared core-side
       flops asynchronously.
     - high
     - The read side learns of the reset through a synchronizer, clears
       synchronously, and ends the accumulation with ``ABORTED``.
     - ``reset_corr``.
   * - S4
     - The fit near a window edge read residual words that the current search
       never wrote.
     - medium
     - Taps outside the window read as zero and are never written.
     - ``edges``: ``edge_low`` and ``edge_high`` after ``long_window``.
   * - S5
     - A search with no crossing had no defined report, which could hang the
       timestamp unit and every later arm.
     - medium
     - One first-path record is always sent; with no crossing it has ``VALID``
       clear and ``LAST`` set.
     - ``edges`` case ``no_crossing``, then an accepted arm.
   * - S6
     - Settings written after an arm could change the running measurement and
       bypass the arm check.
     - medium
     - Writes to settings, template and gains are refused with
       ``apb_pslverr`` from an accepted arm until its search ends.
     - ``arming``: writes in each phase.

Architecture change
-------------------

The template fit was rebuilt at two taps a cycle after the first
synthesis (specification, section Size), and the change was reviewed in
the same way, from the statement of work and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The fit multiplies straight from the capture registers at the
       residual banks, which may lie 1.2 to 1.5 mm from the fit array; a trial
       synthesis left 0.49 ns for that wire.
     - medium
     - None in the architecture; the layout is judged on its routed timing,
       with registering the frame next to the fit (one more loop cycle) as
       the fallback.
     - Routed runs in ``runs/``: setup slack of the fit paths at the slow
       corner.
   * - A2
     - Holding the second group across the loop's writes fails if a write
       also reads (write-through); with ``SUB_TAPS`` = 2 and ``s mod 8`` of 1
       or 3, tap ``s + 7`` would take the written word's value.
     - low
     - Every residual write drives the read enable low (specification,
       section Memories).
     - ``configs`` case ``odd_even`` and ``workload``, bit-exact against the
       model at ``SUB_TAPS`` = 2.
   * - A3
     - The size of about 60,000 cells is far from the statement of work's
       32,000, and the subtraction width cannot bring it near.
     - medium
     - The planned size is corrected to about 60,000 cells, derived per unit
       (specification, section Size); ``SUB_TAPS`` = 2 is the value nearest
       32,000.
     - Synthesis runs r01 and r07 in ``runs/``.
   * - A4
     - The latency text used a noise region that cannot be armed with a
       256-tap window, and a 252-tap window that is not a multiple of 8.
     - low
     - Text corrected: the worst case that can be armed is 986 cycles.
     - ``workload`` (468 cycles measured).
   * - A5
     - At the 46% outline, both residual rows faced one channel, so every
       residual net left through its two mouths at the central gap: 2,257
       nets against 1,779 tracks, and global routing overflowed.
     - high
     - All four residual banks face north; only the lower row's registers
       use the channel (specification, section Floorplan).
     - Run record r05: congestion map at global route and the routed
       layout.

Change orders
-------------

The specification's Revisions section and its ECO plan were reviewed by a
reviewer who had no part in them, before the ECOs were built, against the
statement of work, the specification, the RTL patches and the base layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The patches held only RTL. Under the two-tap rule the model changes
       the records of 10 of the 19 accepted cases (``sym496``: 5 records
       where the base expects 7), and the base bench reads STATUS bit 11 as
       0 and clears with 0x700, so both revisions failed the unchanged bench.
       No case covered pairs across a word or a group, the last window tap,
       a rescan from one tap before its group, or the flag's set, clear,
       reset and irq.
     - high
     - Each patch carries its bench and design description. eco1 reads
       expectations made with the two-tap rule and adds directed cases;
       eco2 checks bit 11 on every STATUS read against the sticky flag and
       adds a saturation run (each lane in I and Q, write 0 and 1, clears
       during saturation, reset, irq, arms, a saturated CIR read back, a
       quiet workload).
     - ``crossing`` (eco1) and ``saturation`` (eco2) runs; both benches fail
       on the base RTL; sign-off bench, coverage and mutants on each
       revision (run r09).
   * - E2
     - The four lane saturation registers are spare flops of the status
       group, 1.0 to 1.8 mm from the lanes' adders. An estimate with the
       wire connected straight gave -0.91 ns on lane 3, and -0.39 ns after
       repeaters, before the OR and AND at the lane.
     - medium
     - Kept on the spares, so that the clock tree keeps its sinks, with the
       OR and AND placed at each lane and repair buffering the long net on
       the extracted routes with every base cell held.
     - Run r09: setup +0.104 ns after repair in the flow, and the sign-off
       ``slack`` check of eco2.
   * - E3
     - The ECO configurations had no ``[frozen]`` table or budgets, and
       renaming the spare flops would read as removed and added clock sinks.
     - medium
     - ``[frozen]`` from the base layout keeps ports, pins, pin order,
       outline, clock tree and placement, and goals bound cells added plus
       resized (200) and moved (400). The spare flops keep their names; only
       their output nets take the registers' names.
     - Sign-off ``frozen`` and ``goals`` on each revision (run r09).
   * - E4
     - A plain ``repair_timing`` after the edit resized over 13,000 base
       cells, and the legalizer after repair moved base cells.
     - low
     - Repair runs with every base cell held from change, and base cells
       that repair's legalizing shifts go back to their places before only
       the new cells are legalized.
     - ``frozen`` figures of run r09 (0 resized, 0 moved).
   * - E5
     - The crossing test's outputs have no names in the base netlist; they
       exist only as anonymous nets.
     - low
     - The ECO finds them, and the lanes' overflow nets, by simulating the
       base netlist against the specification's function
       (``flow/eco_nets.py``); the equivalence proof confirms the choice.
     - ``make eco1-equiv`` and ``eco2-equiv`` (run r09).
   * - E6
     - The rescan argument named the first tap that may change wrongly when
       ``c < s``, and the flag's reset text read as if a write could not
       clear it.
     - low
     - Text corrected (specification, section Revisions).
     - Model self-tests of the rescan under the two-tap rule.
   * - E7
     - All three revisions read the same ``ID``, so software cannot tell from
       the block whether the two-tap rule or the flag is present.
     - low
     - Not changed: neither change order asks for it, and a new ID would
       change constants in the read multiplexer outside the ECO's own
       logic. The revision is told by the chip's own identification
       (integration notes, section Revisions).
     - None.

Spare plan
----------

The spare plan of release 1.1 (specification, section Spare cells, and the
metal-only route of change order 1 in the ECO plan) was reviewed by a
reviewer who had no part in it, against the statement of work, the
specification, the flow settings and a first layout built with the plan.
The reviewer worked a fix far from the change clusters, a hold fix, a new
flop in each clock domain, change order 1's timing on spares and the masks
that a metal fix changes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The legalizer keeps cells that are not members of a region out of it,
       so all 16 clusters whose sites lie in the two gaps were pushed out,
       98 to 300 um. 2,405 cells were then over 200 um from a cluster (the
       farthest 453 um), every ``corr_clk`` spare flop sat outside the north
       gap, and the accumulator channel mouths took 144 spare cells.
     - high
     - A cluster whose site lies in a gap joins the gap's placement group.
     - ``make check-spares`` on every revision: clusters within 50 um of
       their sites and every cell within 200 um of a cluster. It fails on
       the first layout (run r11).
   * - P2
     - The metal-only route rerouted each touched net whole on Metal2 to
       Metal4, so the Metal5 and Via4 wires of a touched net were lost: 24
       of the 36 nets that change order 1 taps carried Metal5, and about
       half of all nets over 100 um do.
     - high
     - Each input is tapped from the nearest copy of its signal that has no
       wire on Via4 or above, through a spare inverter where the copy is
       the inverse, and every other net with a wire on Via4 or above is
       held while the touched nets are routed. Where no such copy reaches
       near, the net is rerouted and the run record names it.
     - Sign-off ``frozen`` with the held layers on eco1 (run r12).
   * - P3
     - Threshold bits 7 and 16 to 19 have no copy of the same polarity near
       the crossing test, so the change hung 450 to 720 um branches on the
       registers' own drive-1 outputs, which slows the base comparisons
       through them by about 0.55 ns.
     - medium
     - Inverted copies serve, through spare inverters of the crossing test
       cluster, which was sized for 17 more inverters. The flow repairs
       the paths through the crossing test to 1 ns under the period, and
       the ECO puts a spare buffer of drive 4 beside each crossing output
       that has one within 60 um, so that the AND gates on spares fit.
     - Sign-off ``slack`` on eco1 (run r12).
   * - P4
     - The spares held no antenna diode, the change may add no cell, and
       its routes stop at Metal4, so an antenna fault on a rerouted net
       had no repair.
     - medium
     - One antenna diode in every grid cluster, two in the crossing test
       cluster and one in the status cluster.
     - Sign-off ``antenna`` on eco1 (run r12).
   * - P5
     - Even at their sites, 37 ``corr_clk`` flops lay over 200 um from a
       ``corr_clk`` spare flop (the pass-through's last stage at 253 um),
       and one APB flop at 223 um.
     - medium
     - Row 4 under the north gap carries a ``corr_clk`` flop and row 2 over
       the south gap an ``apb_pclk`` flop, and the check measures for each
       clock the farthest flop from a spare flop of its clock,
       synchronizer stages left out.
     - ``make check-spares``, reach for each clock; the self-test fails
       on a layout whose ``corr_clk`` spares were moved to ``core_clk``.
   * - P6
     - One delay cell a cluster meets a hold miss into an SRAM input at the
       fast corner only at the lower end of the 0.25 to 0.38 ns needed.
     - low
     - The clusters on the channel rows, beside the macro inputs, hold a
       second delay cell, and the specification names the other sources of
       delay on spares.
     - None: no hold fix was needed on eco1.
   * - P7
     - Every spare tie-low net is over the cells' fanout limit of 8 (16
       gates, up to 56 pins).
     - low
     - Not changed: a tie net never switches, and sign-off ``electrical``
       does not count it. Taking a spare reroutes its tie net, which the
       ECO counts among its rerouted nets.
     - Sign-off ``electrical`` (run r12).
   * - P8
     - Figures of the plan did not match their derivation: 58 for 60
       mapped gates in the status cluster, and the farthest points placed
       at the gap corners (104 to 182 um) instead of mid-gap (191.9 um).
     - low
     - Text corrected (specification, section Spare cells).
     - ``make check-spares`` reports the farthest cell of each layout.
   * - P9
     - The 200 um reach had no timing figure.
     - low
     - The specification gives it: up to 400 um of wire, about 0.2 ns
       buffered and up to 0.45 ns from a drive-1 spare.
     - None.
   * - P10
     - The 146 ``core_clk`` spare flops are clocked in every cycle (about
       1.1 mW), and spare gates cannot be tested.
     - low
     - Power is measured on base 1.1 against release 1.0, and the
       specification claims no test coverage for spares.
     - Sign-off ``power`` (run r12).
   * - P11
     - The lane saturation registers of change order 2 lie 1.3 to 1.6 mm
       from their lanes, so the overflow OR and the wire need buffering.
     - low
     - Not changed: eco2 is an all-layer change, and its repair buffers the
       wire.
     - Sign-off ``slack`` on eco2 (run r12).

Power plan
----------

The power plan of release 1.2 (specification, section Power, clocks and
test) was reviewed by a reviewer who had no part in it, against the
statement of work, the specification, the interface document, run r13 and
the release 1.1 RTL and flow scripts. The reviewer worked a gate closed
in a cycle in which its group must load, each gate's enable at and after
each reset and in scan shift and capture, registers of crossings and
handshakes behind a gate, the FIFO's write side on ``corr_clk``, an APB
read of a register behind a closed gate, and hold on the gated leaves at
the fast corner. Those cases hold, except as below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The clock tree stage walks up from each SRAM's capture registers to
       the free tree through buffers' ``A`` pins. The residual read
       registers now sit behind gates, which have no ``A`` pin, so the stage
       stops with a Tcl error on all four residual banks.
     - high
     - The walk passes a gate by its ``CLK`` pin, so the macro clock pins
       hang on the free tree above the gate (specification, section Power,
       clocks and test). Seen on the first 1.2 layout.
     - ``make cts``, and the macro clock lead of at least 0.1 ns at both
       corners in the stage's report (run r14).
   * - Q2
     - The plan said that every enable but the FIFO's came from a register
       in the same unit. The residual write data's enable is the write
       request at the store's input, decoded in the search control, and
       the store's ``commit`` is decoded from other units' registers.
       Gating the write data on the store's own ``bank_write`` register,
       one cycle late, would write a stale word on every copy write.
     - medium
     - The RTL gates on the request and on ``commit``. The plan names each
       enable and budgets the paths against the gate's early clock.
     - Bench ``workload`` and ``long`` (a wrong copy changes the
       records); sign-off ``slack`` on the gates' enable pins.
   * - Q3
     - The FIFO saving left out the entries' data pins, which see every
       change of ``corr_data`` once their enable logic is gone (0.2 to
       0.8 mW), and the plan did not subtract the running cost of the new
       gates and flops (about 0.25 mW).
     - low
     - The plan gives its savings as upper bounds and expects about
       20 mW.
     - Sign-off ``power`` and the power table of base 1.2 (run r14).
   * - Q4
     - The plan said that no other group drew more than 1.2 mW, but the
       spare flops (1.62), the macros (1.58) and the accumulator lanes
       (1.44) do.
     - low
     - Text corrected: the lanes are gated already, the macros have no
       gate of their own and the spare flops are treated apart.
     - None.
   * - Q5
     - The plan counted about 2,000 core flops behind the new gates (1,699)
       and 11,700 um2 of multiplexers in the FIFO entries, which release
       1.1 built from an ``a22oi_1`` and an ``inv_1`` a bit (about
       10,600 um2).
     - low
     - Text corrected.
     - Cell area of base 1.2 (run r14).
   * - Q6
     - Gating the spare flops was credited with 1.5 mW, without the running
       cost of its 78 gates (about 0.8 mW), so the net saving is about
       0.7 mW.
     - low
     - Text corrected; the option stays out.
     - None.
   * - Q7
     - The residual channel fences held only the cells on the banks' nets,
       so the new gates and the ``bank_accessed`` flops of the banks that
       face a channel would be placed outside it, and each gated branch
       would enter through the channel's mouth.
     - low
     - Tried and not kept. With each bank's gates and flop fenced into its
       channel, the write registers were clocked 0.24 ns ahead of their
       launching registers in the search strip, and the routed design
       missed setup by 0.311 ns with 930 more cells. Placed freely, it met
       setup by 0.037 ns in the flow, and the macro clocks led their
       capture registers by 0.178 ns (run r14).
     - Run r14: both layouts, and the macro clock lead of the final
       layout.

Area plan
---------

The area plan of release 1.3 (specification, section Size, Area plan) was
reviewed by a reviewer who had no part in it, against the statement of
work, the specification, run r17, the flow changes behind the plan and a
layout of the base with them (trial x5 of run r18) with its sign-off
timing. The reviewer worked a product at its bound (-128 times -32,768),
ties between phases in each fit variant, saturation of the amplitude and
the subtraction, hold at the fast corner on the macro inputs with the
smaller margins, setup of the capture registers at the macro outputs, the
new wire values on short and long nets, the spare room near the two
change orders' logic, and power. Those cases hold, except as below. The
widths are what the bounds need (24-bit products, 27-bit sums, 26-bit
magnitudes), and no variant changes one. The bench of ``make
fit-compare`` also failed on a changed tie rule planted in the first and
in the second round of the phase choice. Hold at the fast corner was at
least +0.067 ns on the macro inputs and +0.046 ns in all, the macro
clocks led their capture registers by at least 0.125 ns, and the read
path kept +0.670 ns. Row A6 came later, from reading the flow's worst
path and the clock arrivals in sign-off's slow extraction of run r18's
base; it was not part of that review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - On the same layout, the global-route estimate read the worst setup
       endpoint at -0.448 ns (487 failing) where the extraction read
       +0.033 ns, a median 0.36 ns lower on the 600 nearest endpoints, with
       the register clocks 0.26 ns later. Repair on it added 13,535 um2 on
       the global routes and still ended at -0.317 ns.
     - medium
     - Tried, not kept. Setup repair on the global routes only beyond
       -0.3 ns spent 6.7% of area in its last step (1,081,361 um2); with
       that step left out it gave 1,013,194 um2 and without the repair
       1,005,212 um2, but both left the routed design short of the clock
       (-0.050 and -0.084 ns), against 1,013,468 um2 at +0.033 ns as
       kept. The estimate stays as it is.
     - Run r18, trials x15 to x17.
   * - A2
     - Global placement pulled 15 of the 18 shared tie cells of two
       accumulator banks to the far side of the macro, up to 181 um from
       the pin edge, and 25 of the 60 tie nets ran over 300 um (the
       longest 1,028 um, 10,366 um of them on Metal5), where release 1.2's
       longest was 64 um. The plan gave the sharing no cost.
     - medium
     - Fixed in the routing stage. Moving the tie cells after global
       placement (1,027,856 um2, -0.229 ns in the flow, trial x18) or
       fixing them before it (1,043,293 um2, trial x20) disturbed the
       placement. The routed design now gives each run of pins within
       64 um a tie cell of its own in front of the run, legalized with
       every other cell held, and the placement's tie cells go: 136 tie
       nets, the longest routed 142 um and spanning 92.9 um, none over
       300 um, for 551 um2 and no change in slack (trial x21). ``make
       check-ties`` holds each tie net to 120 um of half-perimeter on
       every revision and fails on the placed design's shared ties.
     - Run r20, trials x20 and x21; ``make check-ties`` in ``make
       signoff`` and its self-test in CI.
   * - A3
     - The plan's measured figures rested on a layout whose sign-off had
       run only the slack and electrical checks, and run r18 had no record
       yet.
     - medium
     - Run r18 records every trial and what was not run, and the base and
       both change orders were signed off in full (``make signoff``).
     - Run r18.
   * - A4
     - The timing repair row gave a saving of 10,008 um2; its classes add
       to 11,572, which the total needs. The goal of 953,700 um2 is
       1,059,730 x 0.9 rounded down.
     - low
     - Text corrected.
     - The area table of run r18.
   * - A5
     - The macros' hold time was stated as up to 1.05 ns in one place and
       1.2 ns in another; the Liberty reaches 1.38 ns on the addresses and
       1.22 ns on data and masks at the slow corner.
     - low
     - Text corrected (section Memories).
     - Sign-off ``slack``.
   * - A6
     - Four of the fit's 16 lane-tap select registers
       (``late_select`` 9, 10, 11 and 13) stand between two stacked
       residual banks, where the flow hangs them on a channel clock buffer
       below their leaf buffer. In sign-off's slow extraction of run r18
       their clock arrives 0.19 ns after that of the other twelve, and
       they launch the flow's worst path (``late_select[13]`` to
       ``correlation_q[5][15]``, +0.033 ns), whose select fans out to a
       lane's products in all eight phases.
     - low
     - Tried, not kept: the channel buffer fed from the leaf's own input
       net, so that the sinks see one stage in place of two, gave
       1,023,913 um2 at +0.032 ns against 1,013,468 um2 at +0.033 ns
       (trial x19). Open. On run r22's layout the worst setup paths of
       the flow (+0.04 ns) and of sign-off's slow corner (+0.086 ns) start
       at the residual store's capture register
       ``g_capture[3].data[13]``, not at these selects; their clock
       arrival was not measured there.
     - Run r20, trial x19; run r22, the flow's final setup report and
       sign-off's slow-corner setup report.

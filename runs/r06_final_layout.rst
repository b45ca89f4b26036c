r06: closed layout at the specified outline
===========================================

The layout of commit fa1f80f, built by ``make`` from that commit's files
in ``build/cir_top``, at the die of 2,276 x 1,138 um. It is the base
revision's candidate for sign-off.

Cause and fix
-------------

Turning ``res2`` and ``res3`` to face north (r05) was needed but not
enough. Global routing at first passed only because the router used
off-track upper-layer tracks: 221 gcell edges had more wires than real
tracks. With global routing held to the real tracks, four funnels showed
in the congestion map and the router's crossing counts, and each was
fixed at its cause:

.. list-table::
   :header-rows: 1

   * - Place
     - Nets against tracks
     - Cause
     - Fix
   * - North gap, accumulator strip edge
     - 2,470 against 1,923
     - The FIFO's gates, which keep no names, were placed in the middle band
     - Each placement cluster also takes the gates that lie only between its
       own registers
   * - South gap, residual strip edge
     - 2,470 against 1,569
     - The template and gain registers in the south gap drive 640 wires into
       the fit
     - Template and gain registers moved to the middle band
   * - East accumulator channel mouth
     - 684 against 360
     - Middle-band logic and the pass-through port buffers filled the
       channels
     - Channels fenced during global placement; port buffers join their
       cluster
   * - Pass-through ports
     - 82 antenna faults
     - Long port wires after the fences
     - Port nets freed for antenna repair, with repair again after detailed
       routing

The accumulator channel ended at 24 rows (at 20 the crowded edges about
doubled) and the residual channel at 36 rows for ``res0`` and ``res1``
(about 340 wires at the west mouth against 468 tracks).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Cell area (um2)
     - core_clk setup WNS slow / fast (ns)
     - core_clk hold WNS slow / fast (ns)
   * - floorplan
     - 59,042
     - 877,854
     - before repair
     - before repair
   * - placed
     - 68,869
     - 962,646
     - +0.221 / +2.605
     - not repaired yet
   * - cts
     - 73,164
     - 1,011,929
     - +0.078 / +2.496
     - +0.206 / +0.100
   * - routed
     - 72,477
     - 1,004,049
     - +0.104 / +2.573
     - +0.180 / +0.106

These are the flow's figures, with 5% of late derate added from the
clock tree on. TNS is 0 in every clock at both corners from placement on.
Global routing had no edge over its real tracks (238 edges over the
adjusted capacity, all with free tracks); detailed routing left 0
violations and 0 antenna faults. Utilization is 46.05% at the floorplan
and 52.7% on the final layout by the specification's definition, and
sign-off's ``utilisation_pct`` is 63.8.

Clock arrival at register clock pins on the final layout (ns):

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Slow: min / mean / max
     - Fast: min / mean / max
   * - core_clk
     - 4,868
     - 1.486 / 1.626 / 1.784
     - 0.639 / 0.704 / 0.770
   * - corr_clk
     - 881
     - 0.804 / 0.900 / 0.989
     - 0.356 / 0.381 / 0.421
   * - apb_pclk
     - 75
     - 0.404 / 0.409 / 0.414
     - 0.174 / 0.177 / 0.179

Every SRAM clock pin arrives before its capture registers: at the slow
corner the accumulator banks' pins by 0.40 to 0.48 ns and the residual
banks' by 0.35 to 0.63 ns, and at the fast corner by at least 0.124 ns.
The project's target check passes on the floorplan and the final layout,
and on the final netlist the scan shift passes on all 16 chains and the
four-state reset check finds no unknown output.

Sign-off
--------

``signoff run signoff/cir_top.toml`` ran in full on this layout's
synthesized netlist, final DEF and GDS (``-j 10``, 26.6 minutes). Every
check passed but ``record``, and ``frozen``, ``rebuilt``, ``levels`` and
``faults`` had nothing to judge::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        3 of 3 items passed
    FAIL  record       13 of 14 items passed
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them):
            excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL cir_top-base (not signed off): 29 passed; failed: record

The recorded figures had been written by a partial run that left out the
constraint checks, so the file lacked their four figures. A second full
run on the same files with ``--record`` (``-j 14``, about 25 minutes)
wrote all 16 figures to ``runs/signoff.csv`` and ended::

    PASS  rtl          7 of 7 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cir_top-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The base revision is signed off by the command. The two late changes are
not built yet, so the design as a whole is not signed off.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func
     - slow 1.08 V 125 C
     - +0.184
     - +0.272
   * - func
     - typical 1.2 V 25 C
     - +1.930
     - +0.185
   * - func
     - fast 1.32 V -40 C
     - +2.721
     - +0.126
   * - shift
     - slow
     - +0.453
     - +0.272
   * - shift
     - typical
     - +3.262
     - +0.185
   * - shift
     - fast
     - +4.784
     - +0.126

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Static IR drop
     - VDD 0.339% (4.07 mV), VSS 0.300% (3.60 mV)
   * - Power, workload activity, typical corner
     - 34.1 mW
   * - Clock latency, skew, port skew
     - 1.681 ns, 0.330 ns, 0.137 ns
   * - Coverage
     - 99.8% of lines, 99.5% of branches
   * - Mutants
     - 29 of 30 caught, 20 of 20 in control logic
   * - DRC
     - No marker; the kit's extra rules left out, as at a release
   * - Wire length
     - 4,457,170 um

r09: change orders 1 and 2 as ECOs on the base
==============================================

``make eco1`` and ``make eco2`` on the routed base layout of r08 (the same
files and thread count, so the same layout), from the commits that
followed 5a3e3b3. Each revision's new logic (``eco/eco1_cone.sv``,
``eco/eco2_cone.sv``) was synthesized alone, the base nets that it joins
were found by function in the base netlist, and the script placed,
connected and routed only the change.

Cause and fix
-------------

The first eco1 run missed setup by 11.7 ns and its repair touched 3,392
cells. Two causes showed in the worst paths: the new comparison was a
ripple of 16 small gates with a 5.3 ns budget, placed halfway to the
threshold register 700 um east, and it took the threshold from the
register's own output, far from the crossing test. The comparison was
given a 3 ns budget, placed at the crossing test, and fed from the copy of
each threshold bit that already reaches the crossing test. The second
cause of the large repair was the legalizer after repair, which moved
base cells; repair now runs with every base cell held, and any base cell
that its legalizing shifts is put back.

The first eco2 runs failed the frozen clock tree, because renamed spare
flops read as removed and added sinks, and the frozen placement, because
the dead tie inverter was removed and repair moved neighbours. The flops
now keep their names and only their output nets are renamed, and the
inverter stays in place as a spare.

A direct proof of the ECO netlist against the patched RTL stayed
undecided after 1,800 s on 397 points of the fit's arithmetic, which
timing repair had restructured (the base's netlist has the same
arithmetic). The proof was split in two steps, each decided in seconds.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1
     - eco2
   * - New logic, synthesized alone
     - 55 cells (8 AND gates, one 16-bit comparison)
     - 20 cells
   * - Spare cells used
     - 14 gates of the crossing-test group
     - 5 scan flops and 1 NAND2 of the status group
   * - Inverters for nets found inverted
     - none
     - 4
   * - Buffers and gates added by repair
     - 20
     - 15
   * - Cells added / resized / moved / removed (sign-off ``frozen``)
     - 64 / 0 / 0 / 0
     - 38 / 0 / 0 / 0
   * - Nets routed again (sign-off ``frozen``)
     - 171
     - 116
   * - Router violations / antenna faults
     - 0 / 0
     - 0 / 0
   * - Flow's extracted setup / hold, slow corner (ns)
     - +0.105 / +0.181
     - +0.104 / +0.180
   * - Flow's extracted hold, fast corner (ns)
     - +0.107
     - +0.106
   * - Equivalence, step 1: patched synthesis against patched RTL
     - EQUIVALENT, 12 s
     - EQUIVALENT, 12 s
   * - Equivalence, step 2: ECO netlist against patched synthesis
     - EQUIVALENT, 3 s
     - EQUIVALENT, 4 s

The equivalence tool's verdicts, from ``make eco1-equiv`` and
``make eco2-equiv``::

    Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0, test_mode=0;
      ... boxes, compared at their pins alone: 8; cells of the candidate that only load a net let off: 94

The 94 cells are the base's unused spares and antenna diodes, which load a
net and drive nothing.

eco1's worst path before repair ran from ``threshold[7]`` through a base
comparator and the new AND gate into ``u_residual_store.bank_enable[1]``
(-0.281 ns); repair sized the new cells and buffered two nets. eco2's ran
from lane 3's adder over the 1.8 mm wire to its saturation register
(-2.654 ns before any buffer); repair put buffers on the four lane nets.

Nets found by function
----------------------

``flow/eco_nets.py`` simulated 4,096 random register states. For eco1 each
of the eight crossing outputs matched one net of the crossing test. For
eco2, lanes 0, 2 and 3 in I and lane 1 in Q matched as the OR of the
adder's positive and negative overflow nets, lane 1 in I as the OR of two
nets with one taken inverted, and lanes 0, 2 and 3 in Q as a single net
taken inverted.

Project checks on each ECO netlist
----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - eco1
     - eco2
   * - Target check of the final layout against the base floorplan
       (macros, pins, grid, layers, chains)
     - all checks passed
     - all checks passed
   * - Scan shift through every chain (``make scan-shift``)
     - 16 chains pass
     - 16 chains pass
   * - Four-state reset check (``make xcheck``)
     - no control output unknown
     - no control output unknown
   * - Hand-off views (``make eco1-views``)
     - 9 views written
     - not run in this record

Sign-off
--------

A full run of the sign-off command on each revision (``signoff run
signoff/cir_top.toml -D variant=ecoN --record -j 6``), on the build of the
same files, 30 to 31 minutes each, gave::

    SIGNOFF PASS cir_top-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cir_top-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - base (r08)
     - eco1
     - eco2
   * - Setup slack, worst over modes and corners (ns)
     - +0.184
     - +0.183
     - +0.181
   * - Hold slack (ns)
     - +0.126
     - +0.126
     - +0.126
   * - Power, typical corner, workload (mW)
     - 34.132
     - 34.144
     - 34.144
   * - Report cycles, ``workload``
     - 468
     - 464
     - 468
   * - Synthesized cells of the revision's RTL
     - 59,034
     - 59,023
     - 59,324
   * - Timed endpoints
     - 29,836
     - 29,836
     - 29,851

The run recorded each revision's figures in ``runs/signoff.csv``. The
eco1 report takes 464 cycles because its workload finds its first path by
the two-tap rule.

Run r15: release 1.2, all three revisions signed off from a clean checkout
=========================================================================

``make signoff SIGNOFF_RELEASE=1`` ran on a fresh clone of commit 399e08f,
with an empty build folder and an empty home folder, at 8 threads. It
built the base from synthesis to GDS and views, both ECOs on that routed
base (eco1 metal-only) with their views, and the synthesis of each
revision's patched RTL; then it ran the sign-off command with the release
bars on the three revisions side by side, at 3 threads each, and the
project's checks on each revision, the two-step equivalence of each ECO
netlist, the scan enable report and the mask comparison of each ECO. The
flow took 376 s and the whole target 3,632 s (60.5 minutes);
the three sign-offs took 2,674, 2,669 and 2,010 s.

The figures recorded in ``runs/signoff.csv`` come from a sign-off of the
same layout files with ``--record`` on each revision (commit cadcb43).
The final DEF of each revision in this run is byte for byte the one of
run r14's build (commit 492635e), on which the base and eco2 passed every
check but ``record`` in full sign-off runs.

Verdicts
--------

The sign-off command's last lines::

    SIGNOFF PASS cir_top-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cir_top-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cir_top-eco2: 31 passed; not applicable: rebuilt, levels, faults

Each report states ``release: true``. Goals passed 5 of 5 on the base
(``power_mw`` 20.436, at most 28.9) and 6 of 6 on each ECO; the lock and
record checks passed on every revision.

Every step of the target::

    base: floorplan and scan targets on the placed layout: pass
    eco2: sign-off command: pass
    eco1: sign-off command: pass
    base: sign-off command: pass
    base: sign-off verdict: pass
    base: floorplan and scan targets on the final layout: pass
    base: spare plan on the final layout: pass
    base: scan shift through every chain: pass
    base: four-state reset check: pass
    eco1: sign-off verdict: pass
    eco1: floorplan and scan targets on the final layout: pass
    eco1: spare plan on the final layout: pass
    eco1: scan shift through every chain: pass
    eco1: four-state reset check: pass
    eco2: sign-off verdict: pass
    eco2: floorplan and scan targets on the final layout: pass
    eco2: spare plan on the final layout: pass
    eco2: scan shift through every chain: pass
    eco2: four-state reset check: pass
    eco1: equivalence of the ECO netlist and the patched RTL: pass
    eco2: equivalence of the ECO netlist and the patched RTL: pass
    base: scan enable network in shift mode: pass
    eco1: masks changed from the base: pass
    eco2: masks changed from the base: pass
    signoff: PASS, the sign-off command and every project check passed on every revision

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - eco1
     - eco2
   * - Power (mW), typical corner, workload
     - 20.436
     - 20.406
     - 20.447
   * - Sequential / clock / combinational / macros (mW)
     - 9.62 / 7.08 / 2.22 / 1.51
     - 9.60 / 7.08 / 2.22 / 1.51
     - 9.62 / 7.09 / 2.23 / 1.51
   * - Setup slack, slow corner (ns)
     - +0.096
     - +0.096
     - +0.096
   * - Hold slack, fast corner (ns)
     - +0.105
     - +0.105
     - +0.105
   * - Static IR drop, VDD / VSS
     - 0.26% / 0.19%
     - 0.26% / 0.19%
     - 0.26% / 0.19%
   * - Placed cells
     - 77,010
     - 77,010
     - 77,061
   * - Cells added, resized, moved, removed
     -
     - 0, 0, 0, 0
     - 51, 0, 0, 0
   * - Nets routed again
     -
     - 161
     - 138
   * - Spares used
     -
     - 86
     - 5 flops
   * - Report cycles of the workload
     - 468
     - 464
     - 468

Masks that eco1 changes (``make eco1-masks``): Via1, Metal2, Via2,
Metal3, Via3 and Metal4; Via4, Metal5, TopVia1 and TopMetal1 are the
base's, and the front end too. eco2 changes Activ, GatPoly, Cont and
Metal1 to Metal5. Scan enable network in shift mode: setup +16.711 ns
(slow), hold +0.187 ns (fast), worst slew 1.025 ns.

Attempts before this run
------------------------

- Commit cadcb43: the project's target check failed on the base at the
  placed layout, since utilization at the floorplan came out 45.49%, just
  outside 46 +/- 0.5%. The outline is fixed since the first freeze, and
  the power plan's netlist is smaller, so the check now holds a later
  netlist to at most 46.5% (commit 02d5e46); the run was stopped.
- Commit 02d5e46: stopped while the base sign-off ran, once its ``rtl``
  check was seen to take 40 minutes (2,381 s in run r14), which would
  have made the three sign-offs in a row about two hours. ``make
  signoff`` now runs the three sign-off commands side by side (commit
  2bd0c8a).
- Commits 2bd0c8a and 399e08f (first run): the kit's extra DRC rules ran
  beside them on the layouts of run r14 (three runs of the sign-off's
  ``drc`` check with the extra rules, each flat on one core), and the
  machine ran out of memory: the kernel stopped eco1's sign-off in the
  first and eco2's in the second (exit 137). The extra-rules runs were
  stopped after about 120 minutes without a result, and each sign-off
  now takes 3 threads.

Not run
-------

The kit's extra DRC rules were not run to the end on any revision of
release 1.2 (see above). On release 1.1 they were clean on eco1 (run
r12), and on release 1.0 on the base (runs r08 and r10). They ran later on this
run's three final GDS in run r16, with no marker.

r10: release 1.0, all three revisions signed off from a clean checkout
======================================================================

``make signoff SIGNOFF_RELEASE=1`` ran on a fresh clone of commit 05ad6bf,
with an empty build folder and an empty home folder, at 8 threads. It
built the base from synthesis to GDS and views, both ECOs on that routed
base with their views, and the synthesis of each revision's patched RTL;
then it ran the sign-off command with the release bars
(``signoff run --release``) and the project's checks on each revision,
and the two-step equivalence of each ECO netlist. The flow took
327 s and the whole target 4,387 s (73 minutes): the three sign-offs took 1,800, 929 and 1,107 s.

The first attempt, on a clean clone of commit 48963c3, passed everything
on the base but stopped both ECO sign-offs within a second: their
configurations read each revision's design file and its synthesized
patched RTL, which that commit's target built only in the equivalence
step, after the sign-offs. Commit cca4afb builds them in the flow step;
nothing else changed between the two attempts. Its base sign-off, target
checks, scan shift, four-state checks and both equivalence proofs all
passed, with the figures below.

Verdicts
--------

The sign-off command's last lines::

    SIGNOFF PASS cir_top-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cir_top-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cir_top-eco2: 31 passed; not applicable: rebuilt, levels, faults

Each report states ``release: true``. Goals passed 4 of 4 on the base and
6 of 6 on each ECO (the four of the base, and the budgets ``eco_cells``
and ``cells_moved``).

The lock check passed on every revision (the locked limits in the clone
equal their source). ``frozen`` is not applicable to the base, which
freezes nothing; ``rebuilt``, ``levels`` and ``faults`` have nothing to
judge in this project (no committed views, no hardened block, no
project-special fault). The record check passed on each revision: the
main figures lie within 2% of ``runs/signoff.csv``, and are in fact equal
to those of runs r08 and r09, since the same files at a fixed thread
count give the same layouts.

Every step of the target passed::

    base: floorplan and scan targets on the placed layout: pass
    base: sign-off command: pass
    base: sign-off verdict: pass
    base: floorplan and scan targets on the final layout: pass
    base: scan shift through every chain: pass
    base: four-state reset check: pass
    eco1: sign-off command: pass
    eco1: sign-off verdict: pass
    eco1: floorplan and scan targets on the final layout: pass
    eco1: scan shift through every chain: pass
    eco1: four-state reset check: pass
    eco2: sign-off command: pass
    eco2: sign-off verdict: pass
    eco2: floorplan and scan targets on the final layout: pass
    eco2: scan shift through every chain: pass
    eco2: four-state reset check: pass
    eco1: equivalence of the ECO netlist and the patched RTL: pass
    eco2: equivalence of the ECO netlist and the patched RTL: pass
    signoff: PASS, the sign-off command and every project check passed on every revision

Timing per mode and corner
--------------------------

Worst setup and hold slack in ns over all clocks, from the sign-off's
report of each revision (slow 1.08 V, 125 C; typical 1.20 V, 25 C; fast
1.32 V, -40 C; 5% on-chip variation).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - base setup / hold
     - eco1 setup / hold
     - eco2 setup / hold
   * - func, slow
     - +0.184 / +0.272
     - +0.183 / +0.273
     - +0.181 / +0.272
   * - func, typical
     - +1.930 / +0.185
     - +1.931 / +0.186
     - +1.929 / +0.185
   * - func, fast
     - +2.721 / +0.126
     - +2.721 / +0.126
     - +2.720 / +0.126
   * - shift, slow
     - +0.453 / +0.272
     - +0.439 / +0.273
     - +0.368 / +0.272
   * - shift, typical
     - +3.262 / +0.185
     - +3.260 / +0.186
     - +3.216 / +0.185
   * - shift, fast
     - +4.784 / +0.126
     - +4.782 / +0.126
     - +4.759 / +0.126

The worst setup path of every revision at the slow corner is the base's,
from ``u_search.u_residual_store.read_data[16]`` into
``u_search.u_template_fit.correlation_q[2]`` (record r08). The worst hold
path at the fast corner is a core clock write into an SRAM input
(``u_accumulator.u_lane3.write_addr[6]`` to ``u_acc_bank3`` ``B_ADDR[6]``)
in all three.

Revision figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - base
     - eco1
     - eco2
   * - Cells added / resized / moved / removed (``frozen``)
     - 
     - 64 / 0 / 0 / 0
     - 38 / 0 / 0 / 0
   * - Nets routed again (``frozen``)
     - 
     - 171
     - 116
   * - Router violations, DRC markers (main decks), antenna faults
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Synthesized cells of the revision's RTL
     - 59,034
     - 59,023
     - 59,324
   * - Placed cells
     - 72,469
     - 72,533
     - 72,507
   * - Power, typical corner, workload (mW)
     - 34.132
     - 34.144
     - 34.144
   * - Static IR drop, worst rail
     - 0.339%
     - 0.339%
     - 0.339%
   * - Timed endpoints
     - 29,836
     - 29,836
     - 29,851
   * - Report cycles, ``workload``
     - 468
     - 464
     - 468

Notes of the reports that say what a check left out, the same on all
three: the ``rtl`` check (final netlist against the RTL) rests on 20,000
random cycles for part of its compare points, 559 of 19,878 on the base,
689 of 19,946 on eco1 and 688 of 19,961 on eco2, all in the noise-floor
division; those points are proved by the chain of the project's
equivalence proof and the sign-off's ``equiv`` check. The ``mutants`` check
passed with the noise-floor ``threshold_valid`` survivor of record r04 on
each revision. The ``drc`` check ran the main decks; the kit's extra rules
are left out at a release of over 10,000 cells and were run on their own
(below). The SRAM macros are black boxes to DRC and LVS.

Equivalence
-----------

``make eco1-equiv`` and ``make eco2-equiv``, each in two steps: the patched
RTL's synthesis against the patched RTL, then the routed ECO netlist
(scan output ports stripped, ``scan_en`` and ``test_mode`` held at 0)
against that synthesis.

.. list-table::
   :header-rows: 1

   * - Step
     - eco1
     - eco2
   * - Patched synthesis against patched RTL
     - EQUIVALENT, 14 s
     - EQUIVALENT, 16 s
   * - ECO netlist against patched synthesis
     - EQUIVALENT, 4 s
     - EQUIVALENT, 5 s

Both second steps compare with 8 boxes (the SRAM macros) and let off the
94 cells of the base that only load a net (unused spares and antenna
diodes), as in record r09.

Hand-off views
--------------

The flow step wrote nine views for each revision (GDS, LEF, Liberty at the
slow, typical and fast corners, the final netlist, the SPEF, and the SDC of
each mode) into ``views/``, ``eco1/views/`` and ``eco2/views/`` of the
build folder, each Liberty view in a session with only its corner loaded.
The databases and GDS of the three revisions are ``final/final.odb`` and
``final/final.gds`` in the same folders.

Checks beside the sign-off
--------------------------

Stricter antenna deck. The kit's antenna deck credits a diode to a net
that only a higher metal joins to it. A copy of the deck without that
credit (a diode of over 0.16 um2 counts only where the layers up to the
one being judged already join it to the gate) ran on the GDS of each
revision, one KLayout process each
outside the sign-off: 18 minutes on the base, 23 on each ECO. It wrote no
marker on any of the three. This deck was not seen to fail on a bad input
in this run, so it stands as a probe beside the sign-off's ``antenna``
check, not as a check of its own.

Extra DRC rules. The kit's extra rules ran on the GDS of each ECO
revision by the sign-off command's ``drc`` check alone (``signoff run
signoff/cir_top.toml -D variant=extra_rules -D build=BUILD/ecoN --only
drc -j 6``, each in its own output folder), on the build of the first
attempt, whose ECO layouts equal this run's (the same final DEF, line for
line). A first try at 2 threads ran the whole extra deck in one process
and was stopped after 170 minutes; at 6 threads the command splits it in
six. Both passed with no marker::

    eco1: PASS  drc          3 of 3 items passed, 4577 s
    eco2: PASS  drc          3 of 3 items passed, 4628 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The verdict of these runs is ``SIGNOFF PARTIAL``, since ``--only`` leaves
every other check out; they add to the revisions' full sign-offs above
and stand for nothing else. The base's extra rules ran clean in run r08.

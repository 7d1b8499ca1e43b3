Release 1.5
===========

Release 1.5 of Tagus-PRM is commit c9d535c. It adds CONTROL[1] POST_PAUSE
(*Tagus-PRM interface*, section "Post pause") as a metal-only ECO on the
routed release 1.4 top, made with 14 of its spare cells (plan, section
"Release 1.5: post pause ECO"). The partition, the release 1.4 RTL, bench
and layout scripts are unchanged; the RTL and bench changes are patches in
``eco/``. The commit holds the sign-off of record, run ``signoff-9``.

Run ``release-1.5`` cloned commit c9d535c afresh, with an empty build folder
and an empty home, and ran ``make signoff HANDOFF_RUN=release-1.5`` and then
the sign-off command with ``--release`` on the ECO top, the partition and
the release 1.4 top, one at a time. It started at 06:46:36 UTC on
2026-12-24, after the release bars of run ``signoff-9`` had ended, and had
the machine to itself.

``make signoff`` took 58 min 2 s. It rebuilt both release 1.4 levels from
synthesis to GDS, applied the ECO, wrote the hand-off kit of the partition
and the ECO top, ran the sign-off command whole on the partition, the
release 1.4 top and the ECO top, and then every project check (28 steps):

.. code-block:: text

   SIGNOFF PASS prm_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS tagus_prm: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS tagus_prm_eco: 32 passed; not applicable: antenna, rebuilt
   handoff_timing: PASS: 16 figures within 3.0 ps of sign-off
   handoff_timing refused a changed budget
   eqcheck: Verdict: EQUIVALENT (exit 0), the partition, the release 1.4 top and the ECO top against the patched RTL
   check_masks: PASS; check_eco_def: PASS, and refused a moved power via
   scan_shift: PASS (five runs, the ECO's with chain 9 at 1,478 flops); xprop: PASS (release 1.4 and ECO)
   flat_timing: PASS (release 1.4 and ECO); check_output_path: PASS (both)
   check_floorplan: PASS (five layouts), and refused three bad ECO layouts
   test-checks-eco: every bad input refused
   eco_mutants: 14 of 14 mutants caught; eco_mutants refused a mutant that changes nothing
   check_slvt: PASS on the final DEF and netlist of all three
   signoff: 0 step(s) failed

The GDS files came out byte for byte the same as in runs ``signoff-8``
(partition, release 1.4 top) and ``signoff-9`` (ECO top), and the kit holds
the same files:

.. code-block:: text

   f29d6229a918efd24622aa6dd1d35de6fc0b730e237cc417304d7562e243d652  build/prm_part/layout/final.gds
   4b155156c5d38ae33a38f32e182cff3845f50ba4abdd6793f7fa37767f536463  build/tagus_prm/layout/final.gds
   ef407f73bf5496dabf1c86b6219aea347bebfe66daf3ead7c651d9ddccdfcdca  build/tagus_prm_eco/layout/final.gds
   ef407f73bf5496dabf1c86b6219aea347bebfe66daf3ead7c651d9ddccdfcdca  build/handoff/tagus_prm/tagus_prm.gds

The release bars, on the same build:

.. code-block:: text

   SIGNOFF PASS tagus_prm_eco: 32 passed; not applicable: antenna, rebuilt              (16 min 48 s)
   SIGNOFF PASS prm_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels     (6 min 29 s)
   SIGNOFF PASS tagus_prm: 31 passed; not applicable: frozen, antenna, rebuilt            (16 min 0 s)

The whole run took 1 h 37 min 19 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.4``
     - ``release-1.5``
   * - Top verdict (make signoff / release bars)
     - SIGNOFF PASS 31 / SIGNOFF PASS 31
     - ECO top SIGNOFF PASS 32 / SIGNOFF PASS 32; release 1.4 top 31 / 31
   * - Partition verdict (make signoff / release bars)
     - SIGNOFF PASS 30 / SIGNOFF PASS 30
     - SIGNOFF PASS 30 / SIGNOFF PASS 30
   * - Cells added, removed, moved, resized at the top
     - (new layout)
     - 0, 0, 0, 0
   * - Masks changed at the top
     - (new layout)
     - M2 to M7, V1 to V6
   * - Power on the workload, partition / top
     - 47.04 / 210.77 mW
     - 47.04 / 210.77 mW
   * - Setup at SS: partition / top / flat
     - +115.6 / +88.9 / +81.7 ps
     - +115.6 / +88.9 / +81.7 ps
   * - Hold at FF: partition / top / flat
     - +11.0 / +4.5 / +4.2 ps
     - +11.0 / +4.5 / +4.2 ps
   * - ``make signoff``
     - 33 min 18 s, no failed step
     - 58 min 2 s, no failed step (three sign-offs)

Not checked here: LVS of the kit's LVS netlist, and the checks under "Not
checked" in *Tagus-PRM integration notes*.

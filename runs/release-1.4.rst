Release 1.4
===========

Release 1.4 of Tagus-PRM is commit 5baeb67. Both levels carry spare cell
groups in their base layers, tied off, so that a logic fix can be made in
the metal and via layers alone (plan, section "Spare cells"). The RTL, the
bench, the outlines, pins and floorplans are those of release 1.3. The
commit holds the sign-off of record, run ``signoff-8``.

Run ``release-1.4`` cloned commit 5baeb67 afresh, with an empty build
folder and an empty home, and ran ``make signoff HANDOFF_RUN=release-1.4``
and then the sign-off command with ``--release`` on the partition and on
the top. It started at 02:00:29 UTC on 2026-12-24, after the release bars
of run ``signoff-8`` had ended. A CI run shared the machine with it from its
fifth to its fifteenth minute.

``make signoff`` took 33 min 18 s. It rebuilt both levels from synthesis to
GDS, wrote the hand-off kit, ran the sign-off command whole on both levels
and then every project check:

.. code-block:: text

   SIGNOFF PASS prm_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS tagus_prm: 31 passed; not applicable: frozen, antenna, rebuilt
   handoff_timing: PASS: 16 figures within 3.0 ps of sign-off
   handoff_timing refused a changed budget
   equivalence of both routed levels with their RTL: EQUIVALENT, with every x of the RTL free
   check_output_path: PASS, scan_shift: PASS (3 runs), xprop: PASS, flat_timing: PASS
   check_floorplan: PASS (the partition's placement, and the spares on three layouts)
   check_slvt: PASS on both levels' final DEF and netlist
   signoff: 0 step(s) failed

The sign-off command passed 30 and 31 checks here, against 29 and 30 in the
record run, because ``record`` compares the figures with ``runs/signoff.csv``
once the record is committed. The GDS files came out byte for byte the same
as in run ``signoff-8``:

.. code-block:: text

   f29d6229a918efd24622aa6dd1d35de6fc0b730e237cc417304d7562e243d652  build/prm_part/layout/final.gds
   4b155156c5d38ae33a38f32e182cff3845f50ba4abdd6793f7fa37767f536463  build/tagus_prm/layout/final.gds

The release bars, on the same build:

.. code-block:: text

   SIGNOFF PASS prm_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels     (7 min 29 s)
   SIGNOFF PASS tagus_prm: 31 passed; not applicable: frozen, antenna, rebuilt            (18 min 24 s)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.3``
     - ``release-1.4``
   * - Top verdict (make signoff / release bars)
     - SIGNOFF PASS 31 / SIGNOFF PASS 31
     - SIGNOFF PASS 31 / SIGNOFF PASS 31
   * - Partition verdict (make signoff / release bars)
     - SIGNOFF PASS 30 / SIGNOFF PASS 30
     - SIGNOFF PASS 30 / SIGNOFF PASS 30
   * - Spare groups, partition / top
     - none
     - 26 / 51 (2,170 cells in all)
   * - Power on the workload, partition / top
     - 47.01 / 210.63 mW
     - 47.04 / 210.77 mW (goals 48.5 / 217.0)
   * - Setup at SS: partition / top / flat
     - +81.8 / +104.1 / +67.0 ps
     - +115.6 / +88.9 / +81.7 ps
   * - Hold at FF: partition / top / flat
     - +8.8 / +5.7 / +5.7 ps
     - +11.0 / +4.5 / +4.2 ps
   * - Plane SRAMs ahead of their driving flops, SS
     - 15.9 to 37.5 ps
     - -7.7 to +6.3 ps (none needed)
   * - Static IR drop, VDD: partition / top
     - 0.21% / 1.02%
     - 0.21% / 1.02%
   * - ``make signoff``
     - 78 min 59 s, beside another sign-off for 56 min
     - 33 min 18 s, beside CI for 9 min 25 s
   * - Whole run, to the last verdict
     - 123 min 2 s
     - 59 min 11 s, ended at 02:59:40 UTC

CI
--

CI ran ``.ci/run`` on a fresh clone of commit 88fd915, which adds only the
release bars' record to the release commit, with an empty home. The release
run's rebuild shared the machine with it. It passed in 565 s (9 min 25 s),
in two lanes:

.. list-table::
   :header-rows: 1

   * - Lane
     - Step
     - Time (s)
   * - top
     - ``function-tagus_prm`` (lock, design, bench, coverage, mutants)
     - 366
   * - top
     - ``test-unit`` (SRAM clock benches and the descriptor store's port checker, each with its planted faults)
     - 136
   * - top
     - ``test-bench``
     - 63
   * - top
     - ``model-test``
     - 0
   * - partition
     - ``stitch-prm_part`` (synthesis through detailed placement, spares included)
     - 38
   * - partition
     - ``test-checks``
     - 5
   * - partition
     - ``check-stitch-prm_part`` (floorplan, scan and spare check)
     - 3
   * - partition
     - ``equiv-stitch-prm_part``
     - 5
   * - partition
     - ``early-prm_part``
     - 29
   * - partition
     - ``views-estimate-prm_part``
     - 4
   * - partition
     - ``early-tagus_prm``
     - 24
   * - partition
     - ``function-prm_part``
     - 216

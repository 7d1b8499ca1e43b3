Release 1.3
===========

Release 1.3 of Tagus-PRM is commit 0f28b45. Every SRAM clock runs through a
clock gate of its own, the result reset of release 1.2 is part of the RTL
and the bench, and both levels were laid out afresh with release 1.2's
floorplans, outlines, pins and settings (plan, section "Power"). The
commit holds the sign-off of record, run ``signoff-7``.

Run ``release-1.3`` cloned commit 0f28b45 afresh, with an empty build
folder and an empty home, and ran ``make signoff HANDOFF_RUN=release-1.3``
and then the sign-off command with ``--release`` on the partition and on
the top. It started at 20:01:03 UTC on 2026-12-23. For its first 56
minutes the release bars of run ``signoff-7`` ran beside it on the same
machine, so its times are longer than a run alone.

``make signoff`` took 78 min 59 s. It rebuilt both levels from synthesis to
GDS, wrote the hand-off kit, ran the sign-off command whole on both levels
and then every project check:

.. code-block:: text

   SIGNOFF PASS prm_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS tagus_prm: 31 passed; not applicable: frozen, antenna, rebuilt
   handoff_timing: PASS: 16 figures within 3.0 ps of sign-off
   handoff_timing refused a changed budget
   equivalence of both routed levels with their RTL: EQUIVALENT, with every x of the RTL free
   check_output_path: PASS, scan_shift: PASS (3 runs), xprop: PASS, flat_timing: PASS
   check_floorplan: PASS, check_slvt: PASS on both levels' final DEF and netlist
   signoff: 0 step(s) failed

The GDS files came out byte for byte the same as in run ``signoff-7``:

.. code-block:: text

   dfe8befce672100f6e00b47b03513dc08a370c13bff3f00ac4a52bcc826f6746  build/prm_part/layout/final.gds
   41d03eaa65f7da6f1dd41f570e25bf94b772b0b603d87470ebbc2b650d1968dc  build/tagus_prm/layout/final.gds

The release bars, on the same build:

.. code-block:: text

   SIGNOFF PASS prm_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels     (11 min 0 s)
   SIGNOFF PASS tagus_prm: 31 passed; not applicable: frozen, antenna, rebuilt            (33 min 3 s)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.2``
     - ``release-1.3``
   * - Top verdict (make signoff / release bars)
     - SIGNOFF PASS 32 / SIGNOFF PASS 32 (the ECO configuration)
     - SIGNOFF PASS 31 / SIGNOFF PASS 31
   * - Partition verdict (make signoff / release bars)
     - SIGNOFF PASS 29 / SIGNOFF PASS 29
     - SIGNOFF PASS 30 / SIGNOFF PASS 30
   * - Power on the workload, partition / top
     - 55.79 / 253.79 mW
     - 47.01 / 210.63 mW (goals 48.5 / 217.0)
   * - Setup at SS: partition / top / flat
     - +91.0 / +57.1 / +46.9 ps
     - +81.8 / +104.1 / +67.0 ps
   * - Hold at FF: partition / top / flat
     - +10.3 / +5.6 / +5.6 ps
     - +8.8 / +5.7 / +5.7 ps
   * - Port registers from their mean, sign-off
     - 31.6 ps
     - 16.7 ps
   * - Static IR drop, VDD: partition / top
     - 0.25% / 1.21%
     - 0.21% / 1.02%
   * - Equivalence don't-care
     - x at the result queue's pointer 15 (release 1.1 top's proof)
     - none
   * - ``make signoff``
     - 56 min 45 s, alone
     - 78 min 59 s, beside another sign-off for 56 min
   * - Whole run, to the last verdict
     - 96 min 19 s
     - 123 min 2 s, ended at 22:04:05 UTC

CI
--

CI ran ``.ci/run`` on a fresh clone of commit e1261c6, which adds only the
release bars' record to the release commit, with an empty home and nothing
else on the machine. It passed in 758 s (12 min 38 s), in two lanes:

.. list-table::
   :header-rows: 1

   * - Lane
     - Step
     - Time (s)
   * - top
     - ``function-tagus_prm`` (lock, design, bench, coverage, mutants)
     - 445
   * - top
     - ``test-unit`` (the SRAM clock benches and their faulty gates included)
     - 219
   * - top
     - ``test-bench``
     - 94
   * - top
     - ``model-test``
     - 0
   * - partition
     - ``stitch-prm_part``
     - 54
   * - partition
     - ``test-checks``
     - 2
   * - partition
     - ``check-stitch-prm_part``
     - 3
   * - partition
     - ``equiv-stitch-prm_part``
     - 6
   * - partition
     - ``early-prm_part``
     - 66
   * - partition
     - ``views-estimate-prm_part``
     - 11
   * - partition
     - ``early-tagus_prm``
     - 70
   * - partition
     - ``function-prm_part``
     - 259

An earlier CI run on commit 4c46de0, beside the top's record run, passed in
1,011 s.

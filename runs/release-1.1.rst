Release 1.1
===========

Release 1.1 of Tagus-PRM is commit 954f4aa. It has the RTL, the partition
and the targets of release 1.0, and a top of 351.6 x 497.3 um (174,889 um2,
goal at most 175,000 um2) in place of 389.2 x 497.3 um. Run
``release-1.1`` cloned that commit afresh, where the sign-off command
finds the specification's locked limits, with an empty build folder and an empty home, and
ran ``make signoff HANDOFF_RUN=release-1.1`` and then the sign-off command
with ``--release`` on each level, the partition first. It started at
03:46:46 UTC on 2026-12-23.

``make signoff`` took 56 min 30 s. It rebuilt both levels from synthesis to
GDS, wrote the hand-off kit, ran the sign-off command whole on each level
and then every project check, and no step failed:

.. code-block:: text

   SIGNOFF PASS prm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tagus_prm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   handoff_timing: PASS: 16 figures within 3.0 ps of sign-off
   handoff_timing refused a changed budget
   equivalence of both routed levels with the RTL: EQUIVALENT
   scan_shift: PASS, xprop: PASS, flat_timing: PASS, check_floorplan: PASS (0 failed)
   check_slvt: PASS on both levels' final DEF and netlist
   signoff: 0 step(s) failed

The GDS came out byte for byte the same as in run ``signoff-4`` (SHA-256
``d6e2e0f66dd76509...`` for the partition, the same as in release 1.0, and
``4a3e14b2eff452b5...`` for the top). The record check passed on both
levels, because ``runs/signoff.csv`` holds the figures of ``signoff-4``.

The release bars, on the same build:

.. code-block:: text

   SIGNOFF PASS prm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (9 min 58 s)
   SIGNOFF PASS tagus_prm: 30 passed; not applicable: frozen, antenna, rebuilt, faults     (30 min 50 s)

The whole run, from the start of ``make signoff`` to the last verdict, took
97 min 18 s and ended at 05:24:04 UTC.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.0``
     - ``release-1.1``
   * - Top die
     - 389.232 x 497.340 um, 193,581 um2
     - 351.648 x 497.340 um, 174,889 um2
   * - Partition, setup at SS / hold at FF
     - +91.0 / +10.3 ps
     - +91.0 / +10.3 ps
   * - Top, setup at SS / hold at FF
     - +69.3 / +6.0 ps
     - +61.6 / +5.6 ps
   * - Flat, setup at SS / hold at FF
     - +67.4 / +5.9 ps
     - +64.5 / +5.6 ps
   * - Top hold and port delay cells
     - 2,934, 6.72% of cell area
     - 869, 2.14% of cell area
   * - Power, partition / top
     - 55.8 / 254.0 mW
     - 55.8 / 253.8 mW
   * - Static IR drop, partition / top
     - 0.25% / 0.91%
     - 0.25% / 1.21%
   * - Port registers of the top's core clock from their mean: flat at FF /
       sign-off
     - 7.5 / 27.9 ps
     - 25.6 / 31.6 ps
   * - Checks passed, partition / top
     - 29 / 30 (record passed)
     - 29 / 30 (record passed)
   * - ``make signoff`` / whole run
     - 35 min 0 s / 60 min 49 s
     - 56 min 30 s / 97 min 18 s

This machine ran the sign-off command's DRC more slowly than the one of
run ``signoff-4``: the top's DRC took 1,846 s here against 944 s
there, on the same GDS.

Hand-off kit
------------

``make handoff`` wrote these files, with the manifest naming run
``release-1.1`` and commit ``954f4aa9ce2d``:

.. code-block:: text

   build/handoff/prm_part/                      build/handoff/tagus_prm/
     MANIFEST.rst              2,642 B            MANIFEST.rst              2,983 B
     prm_part.gds             32.9 MB             tagus_prm.gds            77.3 MB
     prm_part.lef             22.2 kB             tagus_prm.lef            89.9 kB
     prm_part_slow.lib       318.2 kB             tagus_prm_slow.lib        1.52 MB
     prm_part_typical.lib    314.5 kB             tagus_prm_typical.lib     1.52 MB
     prm_part_fast.lib       311.0 kB             tagus_prm_fast.lib        1.52 MB
     prm_part.signal.v        3.65 MB             tagus_prm.signal.v        7.39 MB
     prm_part.lvs.v           5.11 MB             tagus_prm.lvs.v          10.7 MB
     prm_part.spef            40.9 MB             tagus_prm.spef           40.8 MB
     prm_part.func.sdc        49.2 kB             tagus_prm.func.sdc      267.1 kB
     prm_part.shift.sdc       49.4 kB             tagus_prm.shift.sdc     245.9 kB

The stand-alone SDC was read in ``sta`` with no sign-off installation on the
path, with the kit's netlist, SPEF and Liberty, and every worst setup and
hold slack at SS and FF, in both modes and at both levels, agreed with the
sign-off report within 3 ps (``handoff_timing: PASS`` above).

What was not run
----------------

No LVS was run on the kit's LVS netlist, and the signal netlist was not
simulated as a kit file. The kit's views were not read by any other tool
than ``sta``. The checks that the sign-off command does not make, and that
the integration notes list under "Not checked", were not run.

A first try of this run was cloned into a folder where the sign-off
command could not find the specification's locked limits, so it marked its
lock check not applicable (28 and 29 checks passed). That try was stopped
after ``make signoff``, whose other checks had all passed on the same GDS,
and its verdicts are not of record.

Release 1.0
===========

Release 1.0 of Tagus-PRM is commit 7e587e4. Run ``release-1.0`` cloned that
commit afresh, with an empty build folder and an empty home, and ran
``make signoff HANDOFF_RUN=release-1.0`` and then the sign-off command with
``--release`` on each level, the partition first. It started at
22:04:43 UTC on 2026-12-22.

``make signoff`` took 35 min 0 s. It rebuilt both levels from synthesis to
GDS, wrote the hand-off kit, ran the sign-off command whole on each level
and then every project check, and no step failed:

.. code-block:: text

   SIGNOFF PASS prm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tagus_prm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   handoff_timing: PASS: 16 figures within 3.0 ps of sign-off
   handoff_timing refused a changed budget
   equivalence of both routed levels with the RTL: proved
   scan_shift: PASS, xprop: PASS, flat_timing: PASS, check_floorplan: PASS (0 failed)
   check_slvt: PASS on both levels' final DEF and netlist
   signoff: 0 step(s) failed

The GDS came out byte for byte the same as in runs ``signoff-2`` and
``signoff-3`` (SHA-256 ``d6e2e0f66dd76509...`` for the partition and
``2237299626bd59f0...`` for the top). The record check passed on both
levels, because ``runs/signoff.csv`` holds the figures of ``signoff-3``.

The release bars, on the same build:

.. code-block:: text

   SIGNOFF PASS prm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (6 min 10 s)
   SIGNOFF PASS tagus_prm: 30 passed; not applicable: frozen, antenna, rebuilt, faults         (19 min 39 s)

The whole run, from the start of ``make signoff`` to the last verdict, took
60 min 49 s and ended at 23:05:32 UTC.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-3``
     - ``release-1.0``
   * - Partition, setup at SS / hold at FF
     - +91.0 / +10.3 ps
     - +91.0 / +10.3 ps
   * - Top, setup at SS / hold at FF
     - +69.3 / +6.0 ps
     - +69.3 / +6.0 ps
   * - Flat, setup at SS / hold at FF
     - +67.4 / +5.9 ps
     - +67.4 / +5.9 ps
   * - Die area, partition / top
     - 32,616 / 193,581 um2
     - 32,616 / 193,581 um2
   * - Power, partition / top
     - 55.8 / 254 mW
     - 55.8 / 254 mW
   * - Static IR drop, partition / top
     - 0.25% / 0.91%
     - 0.25% / 0.91%
   * - Checks passed, partition / top
     - 28 / 29 (record not applicable)
     - 29 / 30 (record passed)

Hand-off kit
------------

``make handoff`` wrote these files, with the manifest naming run
``release-1.0`` and commit ``7e587e435b44``:

.. code-block:: text

   build/handoff/prm_part/                      build/handoff/tagus_prm/
     MANIFEST.rst              2,642 B            MANIFEST.rst              2,983 B
     prm_part.gds             32.9 MB             tagus_prm.gds            85.2 MB
     prm_part.lef             22.2 kB             tagus_prm.lef            90.2 kB
     prm_part_slow.lib       318.2 kB             tagus_prm_slow.lib        1.53 MB
     prm_part_typical.lib    314.5 kB             tagus_prm_typical.lib     1.54 MB
     prm_part_fast.lib       311.0 kB             tagus_prm_fast.lib        1.54 MB
     prm_part.signal.v        3.65 MB             tagus_prm.signal.v       10.0 MB
     prm_part.lvs.v           5.11 MB             tagus_prm.lvs.v          14.8 MB
     prm_part.spef            40.9 MB             tagus_prm.spef           42.7 MB
     prm_part.func.sdc        49.2 kB             tagus_prm.func.sdc      260.2 kB
     prm_part.shift.sdc       54.0 kB             tagus_prm.shift.sdc     245.2 kB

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

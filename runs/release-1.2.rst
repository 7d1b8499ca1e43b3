Release 1.2
===========

Release 1.2 of Tagus-PRM is commit 1f0391e. It is release 1.1 with the
result reset ECO: the result data outputs read 0 after every core reset
until the first result. The partition and release 1.1's routed top are
rebuilt by their unchanged scripts, and the ECO's patches and stages run on
top of them. It replaces the first attempt at commit c6789ac (below), whose
top failed the release bars on equivalence; since then only the patch
``eco/prm_fifo_past_last.patch`` and the ECO's own equivalence job changed,
and neither changes a layout.

Run ``release-1.2`` cloned commit 1f0391e afresh, where the sign-off command
finds the specification's locked limits, with an empty build folder and an
empty home, and ran ``make signoff HANDOFF_RUN=release-1.2`` and then the
sign-off command with ``--release`` on the partition and on the changed top.
It started at 14:55:04 UTC on 2026-12-23, with nothing else running on the
machine.

``make signoff`` took 56 min 45 s. It rebuilt both levels from synthesis to
GDS, applied the ECO, wrote the hand-off kit, ran the sign-off command whole
on the partition and on the changed top and then every project check:

.. code-block:: text

   SIGNOFF PASS prm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tagus_prm_result_reset: 32 passed; not applicable: antenna, rebuilt
   handoff_timing: PASS: 16 figures within 3.0 ps of sign-off
   handoff_timing refused a changed budget
   equivalence of the routed partition and of the routed ECO with their RTL: EQUIVALENT (the ECO's without the x don't-care)
   check_output_path: PASS, scan_shift: PASS (3 runs), xprop (ECO): PASS, flat_timing: PASS
   check_floorplan: PASS, check_slvt: PASS on both levels' final DEF and netlist
   signoff: 0 step(s) failed

The GDS files came out byte for byte the same as in runs ``signoff-5`` and
``signoff-6``:

.. code-block:: text

   d6e2e0f66dd76509e204628a9283934d488f37c56d51a420bace4c965c5925ff  build/prm_part/layout/final.gds
   ad66d67a075ef6b07e6efc06e542cfb75f59f1f37f1bbe2401bceba1ae0a612c  build/tagus_prm_result_reset/layout/final.gds

After the release runs, ``make gds-tagus_prm`` in the same clone (27 s,
from the release 1.1 top's final database that ``make signoff`` had built
as the ECO's start) merged the release 1.1 top's own GDS, with its release
hash:

.. code-block:: text

   4a3e14b2eff452b51e3621be1a6b7413078c5b6c4160ef37c5431c8f35ea8806  build/tagus_prm/layout/final.gds

The release bars, on the same build:

.. code-block:: text

   SIGNOFF PASS prm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (10 min 1 s)
   SIGNOFF PASS tagus_prm_result_reset: 32 passed; not applicable: antenna, rebuilt               (29 min 32 s)

The whole run, from the start of ``make signoff`` to the last verdict, took
96 min 19 s and ended at 16:31:23 UTC.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.1``
     - ``release-1.2``
   * - Top verdict (make signoff / release bars)
     - SIGNOFF PASS 30 / SIGNOFF PASS 30
     - SIGNOFF PASS 32 / SIGNOFF PASS 32
   * - Partition verdict (make signoff / release bars)
     - SIGNOFF PASS 29 / SIGNOFF PASS 29
     - SIGNOFF PASS 29 / SIGNOFF PASS 29
   * - Top, setup at SS / hold at FF (sign-off)
     - +61.6 / +5.6 ps
     - +57.1 / +5.6 ps
   * - Flat, setup at SS / hold at FF
     - +64.5 / +5.6 ps
     - +46.9 / +5.6 ps
   * - Cells added / nets rerouted on the release 1.1 top
     - n/a
     - 164 / 353, no cell moved, removed or resized
   * - Result data outputs after a core reset
     - x until the first result, last result kept
     - 0 until the first result
   * - Top hold and port delay cells
     - 869, 2.14% of cell area
     - 869, 2.13% of cell area
   * - Power, top / static IR drop, top
     - 253.8 mW / 1.21%
     - 253.8 mW / 1.21%
   * - ``make signoff`` / whole run
     - 56 min 30 s / 97 min 18 s
     - 56 min 45 s / 96 min 19 s

CI
--

CI (``.ci/run``) ran on fresh clones with an empty home. On commit 1f0391e
it passed in 854 s, beside the top's release run in the working tree. Its
step times, in two lanes:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - ``check-stitch-prm_part``
     - 3
   * - ``early-eco``
     - 95
   * - ``early-prm_part``
     - 61
   * - ``early-tagus_prm``
     - 65
   * - ``equiv-stitch-prm_part``
     - 7
   * - ``function-eco``
     - 99
   * - ``function-prm_part``
     - 264
   * - ``function-tagus_prm``
     - 426
   * - ``model-test``
     - 1
   * - ``stitch-prm_part``
     - 68
   * - ``test-bench``
     - 91
   * - ``test-checks``
     - 2
   * - ``test-unit``
     - 336
   * - ``views-estimate-prm_part``
     - 21
   * - total
     - 854

CI on the final head, which adds only records and documents to 1f0391e,
is reported with the stop that lands it.

First attempt at commit c6789ac
-------------------------------

The first release run took commit c6789ac. It was release 1.1 with the
result reset ECO: the result data outputs read 0 after every core reset
until the first result. The partition and release 1.1's routed top are
rebuilt by their unchanged scripts, and the ECO's patches and stages run on
top of them. Run ``release-1.2`` cloned that commit afresh, where the
sign-off command finds the specification's locked limits, with an empty
build folder and an empty home, and ran ``make signoff
HANDOFF_RUN=release-1.2`` and then the sign-off command with ``--release``
on the partition and on the changed top. It started at 09:51:48 UTC on
2026-12-23, with a CI run on the same machine for part of the time.

``make signoff`` took 69 min 54 s. It rebuilt both levels from synthesis to
GDS, applied the ECO, wrote the hand-off kit, ran the sign-off command whole
on the partition and on the changed top and then every project check:

.. code-block:: text

   SIGNOFF PASS prm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN tagus_prm_result_reset (not signed off): 31 passed; open: equiv; not applicable: antenna, rebuilt
   handoff_timing: PASS: 16 figures within 3.0 ps of sign-off
   handoff_timing refused a changed budget
   equivalence of the routed partition and of the routed ECO with their RTL: EQUIVALENT
   check_output_path: PASS, scan_shift: PASS (3 runs), xprop (ECO): PASS, flat_timing: PASS
   check_floorplan: PASS, check_slvt: PASS on both levels' final DEF and netlist
   signoff: 0 step(s) failed

The GDS files came out byte for byte the same as in run ``signoff-5``. The
ECO starts from the release 1.1 top's final database, so this run did not
merge that top's own GDS; its hash was not read here:

.. code-block:: text

   d6e2e0f66dd76509e204628a9283934d488f37c56d51a420bace4c965c5925ff  build/prm_part/layout/final.gds
   ad66d67a075ef6b07e6efc06e542cfb75f59f1f37f1bbe2401bceba1ae0a612c  build/tagus_prm_result_reset/layout/final.gds

The release bars, on the same build:

.. code-block:: text

   SIGNOFF PASS prm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (9 min 45 s)
   SIGNOFF FAIL tagus_prm_result_reset (not signed off): 31 passed; failed: equiv; not applicable: antenna, rebuilt      (33 min 2 s)

The top's release bars fail only on the open equivalence item, which the
release bars do not accept as pending.

The whole run, from the start of ``make signoff`` to the last verdict, took
112 min 42 s and ended at 11:44:30 UTC.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.1``
     - ``release-1.2``
   * - Top verdict (make signoff / release bars)
     - SIGNOFF PASS 30 / SIGNOFF PASS 30
     - SIGNOFF OPEN 31, equiv open / SIGNOFF FAIL, equiv
   * - Partition verdict (make signoff / release bars)
     - SIGNOFF PASS 29 / SIGNOFF PASS 29
     - SIGNOFF PASS 29 / SIGNOFF PASS 29
   * - Top, setup at SS / hold at FF (sign-off)
     - +61.6 / +5.6 ps
     - +57.1 / +5.6 ps
   * - Flat, setup at SS / hold at FF
     - +64.5 / +5.6 ps
     - +46.9 / +5.6 ps
   * - Cells added / nets rerouted on the release 1.1 top
     - n/a
     - 164 / 353, no cell moved or removed
   * - Result data outputs after a core reset
     - x until the first result, last result kept
     - 0 until the first result
   * - Top hold and port delay cells
     - 869, 2.14% of cell area
     - 869, 2.13% of cell area
   * - Power, top / static IR drop, top
     - 253.8 mW / 1.21%
     - 253.8 mW / 1.21%
   * - ``make signoff`` / whole run
     - 56 min 30 s / 97 min 18 s
     - 69 min 54 s / 112 min 42 s

CI of the first attempt
~~~~~~~~~~~~~~~~~~~~~~~

CI (``.ci/run``) ran on fresh clones with an empty home, on commit fcad3e0
(678 s, machine otherwise busy with this release run's builds) and on the
release commit c6789ac (1,033 s, beside this run's sign-off of the top).
Both passed. The step times of the run on c6789ac, in its two lanes:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - ``check-stitch-prm_part``
     - 4
   * - ``early-eco``
     - 146
   * - ``early-prm_part``
     - 92
   * - ``early-tagus_prm``
     - 84
   * - ``equiv-stitch-prm_part``
     - 9
   * - ``function-eco``
     - 170
   * - ``function-prm_part``
     - 259
   * - ``function-tagus_prm``
     - 607
   * - ``model-test``
     - 0
   * - ``stitch-prm_part``
     - 88
   * - ``test-bench``
     - 81
   * - ``test-checks``
     - 2
   * - ``test-unit``
     - 345
   * - ``views-estimate-prm_part``
     - 18
   * - total
     - 1,033

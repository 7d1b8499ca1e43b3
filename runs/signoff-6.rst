Changed top signed off: sign-off of record for release 1.2
=========================================================

Run ``signoff-6`` ran the sign-off command whole on the changed top with
``--record``, after one change since run ``signoff-5``: the patch
``eco/prm_fifo_past_last.patch`` defines the result queue's read at pointer
15, which the pointer never takes, as the value that release 1.1's netlist
gives there (the OR of slots 14, 13, 11 and 7; plan, section "Release 1.2:
result reset ECO", subsection "Equivalence"). The patch changes only the
patched copy of the sources, and so the resynthesized change that sign-off's
equivalence compares with. No layout stage reran: the ECO's GDS is the one
of runs ``result_reset-1`` and ``signoff-5`` (SHA-256
``ad66d67a075ef6b0...``), its start the release 1.1 top
(``4a3e14b2eff452b5...``), and the partition's GDS ``d6e2e0f66dd76509...``,
all three shown by ``sha256sum`` on this build. The partition's sign-off of
record stays run ``signoff-5``; here it ran with ``--release`` only.

.. code-block:: text

   SIGNOFF PASS tagus_prm_result_reset: 31 passed; not applicable: antenna, rebuilt, record
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  rtl          6 of 6 items passed, 198 s
   PASS  frozen       6 of 6 items passed, 203 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 211 s
   PASS  drc          3 of 3 items passed, 1888 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared

Before the whole run, ``--only equiv,rtl`` on the same build (50 s) passed
both checks and failed only on the pending row, which nothing failed under
any more; the row was then removed from ``signoff/pending``, which is now
empty. The equivalence items read:

.. code-block:: text

   registers: 5913 of 5913 registers' next states proved equal to the synthesised netlist
   outputs:   199 of 199 outputs proved equal to the synthesised netlist

In run ``signoff-5`` the first line read "155 of 5913 registers' next
states differ".

Goals and frozen figures
------------------------

.. code-block:: text

   frozen: ports, pins, pin_order, outline, placement, clock_tree   0 changes each
   cells_added      164 (at most 328)
   nets_rerouted    353 (at most 640)
   cells_moved        0 (at most 0)
   cells_removed      0 (at most 0)
   cells_resized      0
   die_area_um2     1.7489e+05 (at most 1.75e+05; locked limit 1.94e+05)

Against the earlier runs
------------------------

.. list-table::
   :header-rows: 1

   * - Figure (top unless named)
     - ``signoff-4`` (release 1.1)
     - ``signoff-5``
     - ``signoff-6``
   * - Verdict, top
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 30 checks pass, equiv open
     - SIGNOFF PASS, 31 checks
   * - Equivalence with the resynthesized RTL, registers
     - 5913 of 5913
     - 155 of 5913 differ
     - 5913 of 5913
   * - Resynthesized netlist, cells (``synth_cells``)
     - 12,413
     - 12,272
     - 12,793 (the defined read past the last slot costs 521 cells in
       that netlist only; the layout is unchanged)
   * - Setup slack, SS: top / flat
     - +61.6 / +64.5 ps
     - +57.1 / +46.9 ps
     - +57.1 / +46.9 ps
   * - Hold slack, FF: top / flat
     - +5.6 / +5.6 ps
     - +5.6 / +5.6 ps
     - +5.6 / +5.6 ps
   * - Reset path into the new gates, flow's own timing: setup SS / hold FF
     - n/a
     - +419 / +253 ps
     - +419 / +253 ps (same layout)
   * - Port registers from their mean, core clock: flat / sign-off
     - 25.6 / 31.6 ps
     - 25.6 / 31.6 ps
     - 25.6 / 31.6 ps (sign-off's bar 60 ps)
   * - Core skew, SS: flat / sign-off
     - 39.1 / 41.0 ps
     - 39.1 ps / not in its record
     - 39.1 / 41.0 ps
   * - Hold and port delay cells
     - 869, 2.14%
     - 869, 2.13%
     - 869, 72.9 of 3,424.1 um2, 2.13%
   * - Power on the workload, TT
     - 253.8 mW
     - 253.8 mW
     - 253.8 mW
   * - Static IR drop, VDD
     - 1.21%
     - 1.21%
     - 1.21% (top share 2%)
   * - DRC violations
     - 0
     - 0
     - 0
   * - Coverage, lines / branches
     - 100% / 99.5%
     - 100% / 99.5% (569 lines, 210 branches)
     - 100% / 99.5% (576 lines, 213 of 214 branches)
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20 (the same two survivors)
   * - Run time, top
     - 15 min 51 s
     - 56 min 49 s (other jobs on the machine)
     - 35 min 9 s

The ``signoff-4`` synthesized cell count is that of ``runs/signoff.csv`` at
release 1.1's commit (the release 1.1 RTL's netlist, configuration
``tagus_prm``); the other ``signoff-4`` and ``signoff-5`` figures are those of their
records.

Project checks
--------------

The project's own checks then ran on the same layouts, one after the other,
beside the partition's ``--release`` run:

.. code-block:: text

   handoff (HANDOFF_RUN=signoff-6)    both kits written, the top from the ECO's layout and views, 402 s
   handoff_timing: PASS: 16 figures within 3.0 ps of sign-off
   handoff_timing refused a changed budget                       (the check's bad input)
   equivalence, routed partition      EQUIVALENT
   equivalence, routed ECO top        EQUIVALENT against the patched RTL, golden_x free (no don't-care)
   check_output_path: PASS            every one of 155 output bits comes from a register through buffers and inverters only
   scan_shift: PASS                   2 chains (partition), 12 chains (ECO top, all simulated)
   xprop (ECO): PASS                  0 unknown in 229 clk and 113 ctl_clk samples; result data 0 in 160 samples over 2 core resets
   xprop (ECO) refused the release 1.1 result stage
   flat_timing: PASS                  4 sessions; setup +46.9 ps SS on res_ready into res_desc[94]
   check_hold_area, check_clock_tree, check_port_clocks: pass (ECO layout)
   check_floorplan (partition): pass
   check_slvt: PASS                   both levels' final DEF and netlist

Release bars
------------

On the same build, each with its own output folder:

.. code-block:: text

   SIGNOFF PASS prm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (9 min 46 s)
   SIGNOFF PASS tagus_prm_result_reset: 32 passed; not applicable: antenna, rebuilt               (38 min 39 s)
   PASS  record       22 of 22 items passed, 0 s

The top's release run came after the partition's, beside a CI run on the
same machine for its first 14 minutes. CI on a fresh clone of commit
1f0391e, which holds this record without the top's release result, passed
in 854 s.

.. image:: images/tagus_prm_result_reset_1.png
   :width: 360

The picture is of the same GDS, drawn in run ``result_reset-1``.

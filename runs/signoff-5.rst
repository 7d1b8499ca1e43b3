Both levels, sign-off of record for release 1.2
===============================================

Run ``signoff-5`` ran the sign-off command whole on each level with
``--record``, the partition first. The partition is unchanged (GDS SHA-256
``d6e2e0f66dd76509...``, as in runs ``signoff-2`` to ``signoff-4``), and its
configuration now adds the bench of the partition at its own ports. The top
is the result reset ECO of run ``result_reset-1`` (GDS SHA-256
``ad66d67a075ef6b0...``), signed off from its own configuration,
``signoff/tagus_prm_result_reset.toml``, whose ``[frozen]`` start is the
routed and filled release 1.1 top (``4a3e14b2eff452b5...``). Other jobs ran on
the machine at the same time, so the run times are long.

.. code-block:: text

   SIGNOFF PASS prm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tagus_prm_result_reset (not signed off): 30 passed; open: equiv; not applicable: antenna, rebuilt, record
   OPEN  equiv        5 of 6 items passed, 368 s
           fail registers: 155 of 5913 registers' next states differ from the synthesised netlist: u_result_stage.res_desc[0], ...
   PASS  rtl          6 of 6 items passed, 255 s
   PASS  frozen       6 of 6 items passed, 257 s
   PASS  faults       1 of 1 items passed, 304 s
           result_reset_lost pass caught by bench:run/test=core_reset
   PASS  drc          3 of 3 items passed, 3097 s

The open item is the one that run ``result_reset-1`` found and
``signoff/pending`` lists: the RTL's x at the result queue's unreachable
slot 15, which the ECO and the resynthesized change resolve differently
(plan, section "Release 1.2: result reset ECO").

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

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure (top unless named)
     - ``signoff-4`` (release 1.1)
     - ``signoff-5`` (release 1.2)
   * - Verdict, top
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 30 checks pass, equiv open
   * - Setup slack, SS: top / flat
     - +61.6 / +64.5 ps
     - +57.1 / +46.9 ps
   * - Hold slack, FF: top / flat
     - +5.6 / +5.6 ps
     - +5.6 / +5.6 ps
   * - Reset path into the new gates, flow's own timing: setup SS / hold FF
     - n/a
     - +419 / +253 ps
   * - Port registers from their mean, core clock: flat at SS and FF /
       sign-off's worst corner
     - 21.4 and 25.6 / 31.6 ps
     - 21.4 and 25.6 / 31.6 ps (sign-off's bar 60 ps)
   * - Core insertion and skew, SS, flat
     - 363.9 / 39.1 ps
     - 363.9 / 39.1 ps
   * - Control insertion and skew, SS, flat
     - 336.8 / 2.2 ps
     - 336.8 / 2.2 ps
   * - Hold and port delay cells
     - 869, 72.9 um2, 2.14% of cell area
     - 869, 72.9 um2, 2.13% of 3,424.1 um2
   * - Power on the workload, TT
     - 253.8 mW
     - 253.8 mW
   * - Static IR drop, VDD / VSS
     - 1.21% / 1.04%
     - 1.21% / 1.04% (top share 2%)
   * - Router violations / DRC violations
     - 0 / 0
     - 0 / 0
   * - Coverage, lines / branches
     - 100% / 99.5%
     - 100% / 99.5%
   * - Mutants, all / control (top)
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20 (the same two survivors)
   * - Partition control mutants
     - one survivor (91)
     - 20 of 20 with the partition bench, 18 of 20 by the top's bench alone
   * - Run time, partition / top
     - 5 min 21 s / 15 min 51 s
     - 13 min 16 s / 56 min 49 s

Setup at SS fell by 4.5 ps in sign-off and by 17.6 ps in flat timing, on
``res_ready`` through a new gate into the result port register. The port
register's sign-off figure and every clock figure are the same, as the
clock tree did not change.

Project checks
--------------

The project's own checks then ran on the same layouts, one after the other
(the steps of ``make signoff`` after the two sign-off runs). The first pass
had one failure, the hand-off kit's timing check, which looked for the top's
GDS only under ``build/tagus_prm/`` and so found none in the ECO's report:

.. code-block:: text

   handoff_timing: ERROR: build/signoff/tagus_prm_result_reset/report.json names no single tagus_prm GDS among its inputs

The check now also takes a level's GDS from a folder named after a variant
of the level, and passed on the second try:

.. code-block:: text

   handoff (HANDOFF_RUN=signoff-5)    both kits written, the top from the ECO's layout and views
   handoff_timing: PASS: 16 figures within 3.0 ps of sign-off    (from -0.80 to +1.35 ps)
   handoff_timing refused a changed budget                       (the check's bad input)
   equivalence, routed partition      EQUIVALENT
   equivalence, routed ECO top        EQUIVALENT against the patched RTL, with the don't-care
   check_output_path: PASS            155 data output bits, register to pin through buffers and inverters
   scan_shift: PASS (3 runs)          12 chains on the ECO's routed netlist
   xprop (ECO): PASS                  data outputs known and 0 after both core resets
   xprop (ECO) refused the release 1.1 result stage
   flat_timing: PASS                  4 sessions
   check_hold_area, check_clock_tree, check_port_clocks: pass (ECO layout)
   check_floorplan (partition): pass
   check_slvt: PASS                   both levels' final DEF and netlist

Flat timing gives setup +46.9 ps at SS, on ``res_ready`` into
``u_result_stage.res_desc[94]`` through its new gate, and hold +5.6 ps at
FF, on ``axi_rready`` into the register file. Between the two clocks, hold
is 43.7 and 39.9 ps from ``clk`` to ``ctl_clk`` (SS and FF), and 142.2 and
38.1 ps back (142.8 and 38.2 ps in release 1.1).

Release bars
------------

The partition then ran with ``--release`` on the same build, with its own
output folder, in 12 min 49 s:

.. code-block:: text

   SIGNOFF PASS prm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's ``--release`` run was not made on this build, to leave time for
the release run from a fresh clone (run ``release-1.2``), which runs it. Its
verdict cannot be a pass while ``signoff/pending`` holds the equivalence
item, because the release bars allow nothing open.

.. image:: images/tagus_prm_result_reset_1.png
   :width: 360

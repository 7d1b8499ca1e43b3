Both levels, sign-off of record on the release 1.1 outline
==========================================================

Run ``signoff-4`` ran the sign-off command whole on each level with
``--record``, the partition first, on the layout of run
``tagus_prm-route-2`` (top GDS SHA-256 ``4a3e14b2eff452b5...``) and the
unchanged partition (GDS SHA-256 ``d6e2e0f66dd76509...``, the same as in
runs ``signoff-2``, ``signoff-3`` and ``release-1.0``). The partition's RTL,
scripts and constraints are those of release 1.0. The top's configuration
now carries a second outline goal, a die of at most 175,000 um2, beside the
locked limit of 194,000 um2. The main build of the top was made twice, once
before a comment in the layout settings changed and once after, and both
GDS files came out byte for byte the same.

Both levels say SIGNOFF PASS, and all three outline goals pass:

.. code-block:: text

   SIGNOFF PASS prm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tagus_prm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   die_area_um2 | 32616 (at most 3.27e+04)                       (partition)
   die_area_um2 | 1.7489e+05 (at most 1.94e+05)                  (top, locked limit)
   die_area_um2 | 1.7489e+05 (at most 1.75e+05)                  (top, release 1.1 goal)
   PASS  levels       1 of 1 items passed
   PASS  drc          3 of 3 items passed, 944 s

``runs/signoff.csv`` was rewritten by the run. The partition's rows did not
change; the top's die, core and cell area, slack, power and wire length did.

.. list-table::
   :header-rows: 1

   * - Figure (top unless named)
     - ``signoff-3`` (release 1.0)
     - ``signoff-4`` (release 1.1)
   * - Die
     - 389.232 x 497.340 um, 193,581 um2
     - 351.648 x 497.340 um, 174,889 um2
   * - West strip / macro gap / result strip, set (inside the core)
     - 56 / 4 / 28 um (54.94 / 4.00 / 27.06)
     - 28 / 2 / 20.5 um (26.95 / 1.98 / 19.47)
   * - Nets through the centre channel's mouth
     - 301, 52% of 577 tracks
     - 417, 72% of 577 tracks
   * - Hold and port delay cells
     - 2,934, 241.7 um2, 6.72% of cell area
     - 869, 72.9 um2, 2.14% of cell area
   * - Cell area (without macros)
     - 3,596 um2
     - 3,410 um2
   * - Setup slack, SS: top / flat
     - +69.3 / +67.4 ps
     - +61.6 / +64.5 ps
   * - Hold slack, FF: top / flat
     - +6.0 / +5.9 ps
     - +5.6 / +5.6 ps
   * - Core insertion, SS, flat / sign-off's clock latency
     - 411.4 / 387 ps
     - 363.9 / 330 ps
   * - Core skew, SS: flat / sign-off
     - 42.8 / 42.8 ps
     - 39.1 / 41.0 ps
   * - Port registers from their mean, core clock: flat at SS and FF /
       sign-off's worst corner
     - 23.6 and 7.5 / 27.9 ps
     - 21.4 and 25.6 / 31.6 ps (sign-off's bar 60 ps)
   * - Power on the workload, TT
     - 254.0 mW
     - 253.8 mW
   * - Static IR drop, VDD / VSS
     - 0.91% / 0.80%
     - 1.21% / 1.04% (top share 2%)
   * - Router violations / DRC violations
     - 0 / 0
     - 0 / 0
   * - Run time, partition / top
     - 6 min 21 s / 22 min 43 s
     - 5 min 21 s / 15 min 51 s

Setup at SS fell by 7.7 ps, on ``res_ready`` into the result queue's slot
gates and result registers, which the narrower result strip spreads
further along its length. The static drop rose from 0.91% to 1.21%,
because the same power runs on 9.7% less area with fewer M9 straps; it is
inside the top's 2% share, and with the partition's 0.25% inside 3% in all.
Bench figures, coverage and mutants are the same as in ``signoff-3``: lines
100% and branches 99.5% at the top, mutants 29 of 30 (survivors 29 and 94),
and the partition's control survivor 91.

The port register that sign-off reads 31.6 ps from the mean at FF is
``u_ingress.u_post_queue.g_slot[0].slot_data[10]``, a post queue slot flop
behind its own clock gate. The project's flat timing check, with its own
extraction, reads the same flop 25.6 ps from the mean. Both are inside
sign-off's bar of 60 ps, and the flat figure is inside the plan's 30 ps.
The sign-off figure is listed as open in the README.

Project checks
--------------

The project's own checks then ran on the same layout, one after the other.
The first pass had one failure, the hand-off kit's timing check:

.. code-block:: text

   tagus_prm  shift  setup  SS      5264.3  5259.6      +4.71    MISMATCH  scan_in[6] -> u_part3/scan_in[0]
   handoff_timing: FAIL: 1 figures off by more than 3.0 ps, 0 errors

The kit's shift constraints counted the port budgets from a register chosen
in a shift session, where the timer passes no edge through the clock gates
held open by ``scan_en``, so the gated flops dropped out of the mean and the
register sat 3.5 ps early at SS. Release 1.0's kit had the same fault,
within the tolerance. The kit's script now counts the shift budgets from
the register clocked in shift nearest the function mode's mean (commit
``c879d4f``); the kit was written again and the check passed:

.. code-block:: text

   handoff (HANDOFF_RUN=signoff-4)    both kits written
   handoff_timing: PASS: 16 figures within 3.0 ps of sign-off     (largest +1.51 ps)
   handoff_timing refused a changed budget                        (the check's bad input)
   equivalence, routed partition      EQUIVALENT
   equivalence, routed top            EQUIVALENT, with the don't-care
   scan_shift: PASS (3 runs)          12 chains, lengths 719, 1,477 and 1,478
   xprop: PASS
   flat_timing: PASS                  4 sessions
   check_floorplan (partition), check_hold_area, check_clock_tree and
   check_port_clocks: pass            both levels
   check_slvt: PASS                   both levels' final DEF and netlist

Flat timing across both levels gives setup +64.5 ps at SS, on ``res_ready``
into a result queue slot's clock gate, and hold +5.6 ps at FF, on
``axi_rready`` into the register file. Core insertion is 363.9 ps at SS and
skew 39.1 ps (41.9 ps at FF). Between the two clocks, hold is 43.7 ps and
39.9 ps from ``clk`` to ``ctl_clk`` (SS and FF), and 142.8 ps and 38.2 ps
back. The scan check found chains 8 and 9 each crossing between ``clk`` and
``ctl_clk`` (55 and 68 ``ctl_clk`` flops), where release 1.0 had only chain
9; shift hold between the clocks passed in flat timing.

Release bars
------------

Both levels then ran with ``--release`` on the same build, the partition
first, each with its own output folder, after the project's checks:

.. code-block:: text

   SIGNOFF PASS prm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (5 min 13 s)
   SIGNOFF PASS tagus_prm: 30 passed; not applicable: frozen, antenna, rebuilt, faults          (15 min 50 s)

The record check passed at both levels against the figures that this run
wrote. Release 1.1 repeats these runs from a fresh clone (run
``release-1.1``).

.. image:: images/tagus_prm_route_2.png
   :width: 360

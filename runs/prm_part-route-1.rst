Partition, first route and whole sign-off
=========================================

Run ``prm_part-route-1`` took the partition from detailed placement through
the clock tree, routing, fill and GDS (``make gds-prm_part views-prm_part``,
50 s on 8 threads) and then through one whole sign-off run
(``signoff run signoff/prm_part.toml``, 9 min 46 s on 6 cores).

First route: router spacing violations
--------------------------------------

The first route left eight M4 spacing markers, all at the bottom pin of a
plane macro:

.. code-block:: text

   fail rules/Metal_Spacing/M4: 8 ... _01695_ and inst:g_plane[2]... at 101.876 51.192 um

The macro rows abutted. Each upper macro's lowest read pin (``rd_out[0]``)
then lies 48 nm from the blockage of the macro below, and M4 needs 72 nm next
to a wide shape. The rows now stand 96 nm apart (two pin pitches,
``macro_row_gap``), and the next route ended with no violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold SS / FF (ps)
     - Hold cells
     - Router violations
   * - Detailed placement (ideal clocks)
     - +75.3
     - 
     - 
     - 
   * - Clock tree and repair
     - +60.5
     - +12.8 / +6.8
     - 54
     - 
   * - Global route and repair
     - +67.5
     - +17.1 / +14.8
     - 108
     - 
   * - Final, macro rows abutted
     - +86.5
     - +14.3 / +11.2
     - 108
     - 8
   * - Final, macro rows 96 nm apart
     - +79.2
     - +32.4 / +11.2
     - 
     - 0

The clock tree has 44 LVT buffers in at most five levels. The longest
arrival is 223.5 ps at SS, 164.4 ps at TT and 133.9 ps at FF, against the
plan's 250 ps inside a partition, with 12.4 ps of skew between flops. The
plane macros are clocked about 13 ps ahead of their driving flops at SS,
less than the 30 to 60 ps that the plan asks. A larger lead pushed the
flops past 250 ps, and hold still closes, with hold cells at 0.46% of the
cell area.

Whole sign-off
--------------

Of the whole run, 24 checks passed, among them slack, clocks, electrical,
drc, lvs, equiv, rtl, structure, crossings, power and ir:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: setup_slack_ns=0.090962 hold_slack_ns=0.010322 power_mw=55.794
            ir_drop_pct=0.2516 router_violations=0 cell_area_um2=1803.5

The failures and what followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause and fix
   * - coverage
     - branches 89.583 % (at least 90)
     - The partition's design description ran only the workload. It now
       runs all twelve runs, and coverage passes.
   * - gatesim
     - fails from ones: Assertion failed ... push_has_room
     - RTL assertions in the top's units fired in the two edges before the
       synchronized reset asserted from an all-ones start. They were
       removed, and gatesim passes.
   * - mutants
     - all: 43.333 % (at least 85); control: 50 %
     - Also the single run. With all runs, 70% and 73%; the survivors lie in
       the second and third candidates of the find-first.
   * - record
     - runs/signoff.csv has no row for prm_part
     - Recorded once the figures settle.

Static IR drop is 0.25% of the supply against the partition's 1.0% share.
Power on the workload is 55.8 mW, of which 53.8 mW is the plane macros.

.. image:: images/prm_part_route_1.png
   :width: 300

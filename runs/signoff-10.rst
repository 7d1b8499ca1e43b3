1 GHz grade: first sign-off
===========================

Run ``signoff-10`` was ``make signoff`` on the layouts of run ``grade-2``.
It was stopped during the top's sign-off, after the partition's, when the
partition's report showed that both outlines had grown.

.. code-block:: text

   SIGNOFF FAIL prm_part (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
           fail power_mw: 50.208, recorded as 47.04 (within 0.941)
           fail setup_slack_ns: 0.045214, recorded as 0.11563 (within 0.02)
   figures: bench_match_rate_mps=200 bench_miss_rate_mps=1000 bench_hdr_latency_cycles=9
            die_area_um2=32691 cell_area_um2=1939.1 power_mw=50.208 period_ns=1
            setup_slack_ns=0.045214 hold_slack_ns=0.007979

Every check of the partition passed but ``record``, which holds the main
figures within 2% of the recorded ones of release 1.5, and so fails on any
new grade until its figures are recorded. The bench at sign-off's period
gave the grade's rates (200 M/s posted and matched, 1,000 M/s unmatched,
latency 9 cycles), and power came to 50.208 mW, close to the 50.3 mW that
the plan derives and under the goal of 58.2 mW.

The die area of 32,691 um2 showed the fault. The partition's floorplan sizes
the core from the synthesized area at 54%, and the 1 GHz netlist is 3%
larger (14,673 cells at synthesis against 14,185), so the die grew from
136.188 x 239.490 um to 136.350 x 239.760 um. The top is built round the
partition, and grew from 351.648 x 497.340 um to 352.080 x 497.880 um
(175,293 um2, over its goal of 175,000 um2). The floorplan check in CI held
utilization, aspect ratio and pins but not the die itself.

Fix: the partition's floorplan takes the release 1.5 die from its settings
and reports the utilization that it gives, and ``check_floorplan.py`` fails
any die other than the released one at either level
(``tests/cases/floorplan_die_grown.def``). The next sign-off records the
grade's figures with ``--record``.

Not run: the top's sign-off (stopped), the hand-off timing check, flat
timing, the scan shift, the four-state check and the release bars.

1 GHz grade: sign-off of both levels
====================================

Run ``signoff-11`` signed off both levels of the 1 GHz grade on layouts
built from commit bd66fe8, with the released outlines held
(``make gds-prm_part views-prm_part gds-tagus_prm``, then
``signoff run signoff/LEVEL.toml --record`` on each level, one after the
other, then the project's checks one by one). It was not one ``make
signoff``: the hand-off kit, its timing check and the release bars were not
run. The project's equivalence proofs of both routed netlists against the
RTL, run after the two sign-offs, gave EQUIVALENT (exit 0) with no
don't-care.

.. code-block:: text

   SIGNOFF PASS prm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS tagus_prm: 30 passed; not applicable: frozen, antenna, rebuilt, record
   prm_part  setup_slack_ns=0.054776 hold_slack_ns=0.004289 power_mw=50.261 die_area_um2=32616
   tagus_prm setup_slack_ns=0.029207 hold_slack_ns=0.005606 power_mw=224.85 die_area_um2=1.7489e+05
   bench_match_rate_mps=200 bench_miss_rate_mps=1000 bench_hdr_latency_cycles=9
   flat_timing: sessions: func.slow PASS, shift.slow PASS, func.fast PASS, shift.fast PASS
   scan_shift: PASS (12 chains)    xprop: PASS    check_floorplan: PASS (both final layouts)
   eqcheck: Verdict: EQUIVALENT (exit 0), prm_part and tagus_prm

The partition's release bars then passed on the same layout:

.. code-block:: text

   signoff run signoff/prm_part.toml --release: SIGNOFF PASS prm_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``--record`` wrote the grade's figures into ``runs/signoff.csv``, so the
``record`` check of later runs compares with these.

.. list-table:: Before (run ``signoff-9``, partition of ``signoff-8``, 1.2 ns) and after (1.0 ns)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Setup at SS, partition / top / flat
     - +115.6 / +88.9 / +81.7 ps
     - +54.8 / +29.2 / +39.3 ps
   * - Hold at FF, partition / top / flat
     - +11.0 / +4.5 / +4.2 ps
     - +4.3 / +5.6 / +6.3 ps
   * - Worst flat setup paths
     - ``post_valid`` into the allocator
     - ``res_ready`` into ``u_ingress.outstanding`` and ``res_desc`` (+39.3 ps), the
       partition's find-first (+41.6 ps)
   * - LVT cells, share of cell area
     - 988 (partition), 2,418 (top), in the final netlists
     - 957 (6.7%), 4,967 (17.1%)
   * - Power on the workload, partition / top
     - 47.04 / 210.77 mW
     - 50.26 / 224.85 mW
   * - Core insertion delay, flat
     - 435.5 ps
     - 374.2 ps
   * - Core skew over the flops, flat
     - 38.8 ps
     - 33.2 ps
   * - Control insertion delay and skew, flat
     - 446.0 ps, 2.6 ps
     - 335.5 ps, 1.7 ps
   * - Cell area, partition / top
     - 1,892.8 / 3,528.8 um2
     - 1,968.2 / 3,525.8 um2
   * - Cells at synthesis, partition / top
     - 14,185 / 12,575
     - 14,673 / 12,546
   * - Wire length, partition / top
     - 344,163 / 304,600 um
     - 334,640 / 310,880 um
   * - Die, partition / top
     - 32,616 / 174,889 um2
     - 32,616 / 174,890 um2

The LVT counts and areas were counted from the final DEFs' components and
the cells' LEF sizes, with fill, taps and decaps left out, outside the
project's checks. The static IR drop passed at both levels (``ir``), and its
figures were not copied here. Power rests on the SRAMs' typical-only views
and the specification's fixed figures, so it is an estimate, and the top
counts each partition at partition 0's power.

Hold is thin at FF in the partition (+4.3 ps) and at the top (+5.6 ps);
flat timing reads +6.3 ps. Not run in this record: the top's release bars, the
hand-off kit and its timing check, the release run from a fresh clone, and
the mutant comparison of the two known survivors.

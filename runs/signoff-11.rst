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

In the next session, on the same build (the layouts rebuilt to the same
GDS, no stage redone), the hand-off kit of both levels was written
(``make handoff``), its timing check ran against this run's reports, and
the top's release bars ran with their own output folder:

.. code-block:: text

   handoff_timing: PASS: 16 figures within 3.0 ps of sign-off     (largest +2.73 ps, top, shift, hold at SS)
   handoff_timing refused a changed budget                         (cand_valid output budget 600 -> 800 ps)
   signoff run signoff/tagus_prm.toml --release: SIGNOFF PASS tagus_prm: 31 passed; not applicable: frozen, antenna, rebuilt   (21 min 22 s)

The kit of that build names run ``signoff-12`` in its manifest; it was a
trial of the kit only, and run ``release-1.6`` writes the kit of record.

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
   * - Static IR drop, partition / top
     - 0.211% / 1.020%
     - 0.369% / 1.090%

The LVT counts and areas were counted from the final DEFs' components and
the cells' LEF sizes, with fill, taps and decaps left out, outside the
project's checks. The static IR drop passed at both levels (``ir``), and its
figures were not copied here. Power rests on the SRAMs' typical-only views
and the specification's fixed figures, so it is an estimate, and the top
counts each partition at partition 0's power.

.. list-table:: Worst setup slack at SS and hold slack at FF by path class, func mode (ps)
   :header-rows: 1

   * - Level
     - Class
     - Setup, 1.5
     - Setup, 1.6
     - Hold, 1.5
     - Hold, 1.6
     - Worst setup path in 1.6 (endpoint from startpoint)
   * - partition
     - find-first into the ``cand_`` registers
     - +115.6
     - +54.8
     - +14.2
     - +16.8
     - ``cand_third[1]`` from ``candidate[29]``
   * - partition
     - claim ports into the candidate
     - +375.7
     - +106.1
     - +12.0
     - +7.0
     - ``candidate[53]`` from ``claim_entry[5]``
   * - partition
     - ``rst_n`` into the synchronous resets
     - +157.4
     - +110.5
     - +35.4
     - +42.2
     - ``candidate[244]`` from ``rst_n``
   * - partition
     - command ports into the planes
     - +220.7
     - +148.3
     - +11.0
     - +4.3
     - ``command_valid`` of plane 4 from ``cmd_valid``
   * - partition
     - plane SRAM read
     - +557.6
     - not the worst path of any endpoint
     - none
     - none
     - 
   * - partition
     - into the plane SRAMs (update loop, address)
     - +328.8
     - +220.2
     - +18.4
     - +13.7
     - plane 1 ``wd_in[40]`` from ``update_entry[6]``
   * - partition
     - clock gate enables
     - +438.2
     - +308.3
     - +101.0
     - +81.4
     - plane 5 SRAM gate from ``command_op[0]``
   * - partition
     - output ports
     - +261.1
     - +197.5
     - +75.7
     - +62.6
     - ``scan_out[1]`` from ``candidate[189]``
   * - partition
     - register to register
     - +383.4
     - +262.3
     - +11.4
     - +5.7
     - ``u_flags.valid[144]`` from ``u_flags.post_valid``
   * - top
     - ``res_ready`` into the result stage and ingress
     - +88.9
     - +29.2
     - +32.2
     - +19.9
     - ``u_ingress.outstanding[4]`` from ``res_ready``
   * - top
     - ``post_`` ports into the allocator and ingress
     - +93.2
     - +50.7
     - +14.3
     - +5.6
     - ``u_ingress.post_ready_q`` from ``post_valid``
   * - top
     - ``hdr_`` ports into ingress and counters
     - +115.1
     - +83.7
     - +25.1
     - +15.2
     - header queue slot 4 gate enable from ``hdr_valid``
   * - top
     - ``axi_`` ports into the register file
     - +243.5
     - +144.5
     - +4.5
     - +6.1
     - ``u_regfile.rdata_q[3]`` from ``axi_araddr[11]``
   * - top
     - ``ctl_clk`` to ``clk``
     - +754.0
     - +642.9
     - +28.3
     - +24.6
     - header queue slot 0 scan input from ``u_regfile.rresp_q[0]``
   * - top
     - ``clk`` to ``ctl_clk``
     - +324.0
     - +139.2
     - +63.3
     - +65.8
     - ``u_regfile.rdata_q[1]`` from the core reset synchronizer
   * - top
     - descriptor SRAM read
     - +501.3
     - not the worst path of any endpoint
     - none
     - none
     - 
   * - top
     - into the descriptor SRAMs
     - +172.9
     - +88.3
     - +81.7
     - +70.3
     - block 0 ``addr_in[1]`` from ``u_block_select.win_entry[1]``
   * - top
     - from the partitions
     - +147.9
     - +70.6
     - +89.9
     - +94.9
     - ``u_block_select.win_entry[6]`` from partition 2 ``cand_third[7]``
   * - top
     - into the partitions
     - +206.0
     - +96.4
     - +86.7
     - +67.4
     - partition 1 ``rst_n`` from the core reset synchronizer
   * - top
     - clock gate enables
     - +221.6
     - +120.0
     - +127.5
     - +106.2
     - descriptor block 0 gate from ``u_block_select.win_hit``
   * - top
     - output ports
     - +194.3
     - +74.1
     - +53.1
     - +56.2
     - ``res_valid`` from the core reset synchronizer
   * - top
     - register to register
     - +110.5
     - +85.3
     - +10.7
     - +12.4
     - ``u_counters.posts_count[31]`` from ``posts_count[2]``

The class table was made after the run by ``runs/class_slack.py`` from
sign-off's endpoint tables (``timing/func/SS`` and ``FF``): for 1.6 those of
this run, for 1.5 those of the release bars run on the partition of run
``signoff-8`` and the ECO top of run ``signoff-9`` at 1.2 ns. Sign-off keeps
the worst path of each endpoint only, so a class is listed by the paths that
are the worst at their endpoints, and an SRAM read that is nowhere the worst
has no figure of its own here; every endpoint of its level has at least the
level's worst slack. Its hold column is the worst hold path whose start and
end fall in the class, and "none" means no endpoint's worst hold path does.

Hold is thin at FF in the partition (+4.3 ps) and at the top (+5.6 ps);
flat timing reads +6.3 ps. Not run in this record: the release run from a fresh clone (run
``release-1.6``), and the mutant comparison of the top's survivor.

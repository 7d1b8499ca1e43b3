Runs
====

Each row is one run of the flow that decided something. Slack is setup at
SS with 5% OCV; hold is the worst hold slack at the corners that were timed.
Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - prm_part-place-1
     - partition
     - detailed placement
     - +75.3
     - 0
     - 0 (ideal clocks)
     - none (trial route)
     - not routed
     - 1,860
     - `prm_part-place-1 <prm_part-place-1.rst>`_
   * - tagus_prm-place-1
     - top
     - detailed placement
     - +44.2
     - 0
     - +17.2 (ideal clocks)
     - none (trial route)
     - not routed
     - 3,563
     - `tagus_prm-place-1 <tagus_prm-place-1.rst>`_
   * - prm_part-route-1
     - partition
     - GDS and whole sign-off
     - +91.0 (sign-off)
     - 0
     - +10.3 (FF, sign-off)
     - none
     - 0 (router), 0 (drc)
     - 1,803
     - `prm_part-route-1 <prm_part-route-1.rst>`_
   * - tagus_prm-route-1
     - top
     - GDS and whole sign-off
     - +69.3 (sign-off)
     - 0
     - +6.0 (FF, sign-off)
     - none
     - 0 (router), 0 (drc)
     - 3,596
     - `tagus_prm-route-1 <tagus_prm-route-1.rst>`_
   * - prm_part-cts-lead-1
     - partition
     - clock tree (experiment, not kept)
     - +91.5 to +96.7 (tree, three of four tries)
     - 0
     - +6.0 to +9.6 (FF, tree, three of four tries)
     - not routed
     - not routed
     - 
     - `prm_part-cts-lead-1 <prm_part-cts-lead-1.rst>`_
   * - prm_part-signoff-2
     - partition
     - GDS and whole sign-off, final bench
     - +91.0 (sign-off)
     - 0
     - +10.3 (FF, sign-off)
     - none
     - 0 (router), 0 (drc)
     - 1,803
     - `signoff-2 <signoff-2.rst>`_
   * - tagus_prm-signoff-2
     - top
     - GDS and whole sign-off, final bench
     - +69.3 (sign-off), +67.4 (flat)
     - 0
     - +6.0 (FF, sign-off)
     - none
     - 0 (router), 0 (drc)
     - 3,596
     - `signoff-2 <signoff-2.rst>`_
   * - prm_part-signoff-3
     - partition
     - whole sign-off of record with the outline goal, bench with assertions
     - +91.0 (sign-off)
     - 0
     - +10.3 (FF, sign-off)
     - none
     - 0 (router), 0 (drc)
     - 1,803
     - `signoff-3 <signoff-3.rst>`_
   * - tagus_prm-signoff-3
     - top
     - whole sign-off of record with the outline goal, bench with assertions
     - +69.3 (sign-off), +67.4 (flat)
     - 0
     - +6.0 (FF, sign-off)
     - none
     - 0 (router), 0 (drc)
     - 3,596
     - `signoff-3 <signoff-3.rst>`_
   * - release-1.0
     - both
     - fresh clone of 7e587e4: make signoff and the release bars
     - +91.0 / +69.3 (sign-off), +67.4 (flat)
     - 0
     - +10.3 / +6.0 (FF, sign-off)
     - none
     - 0 (router), 0 (drc)
     - 1,803 / 3,596
     - `release-1.0 <release-1.0.rst>`_
   * - tagus_prm-place-2
     - top
     - global route, west strip 20 um (trials)
     - +56.3 (global route)
     - 0
     - +5.0 (FF, global route)
     - 3,388 tracks in the centre channel's west end
     - not routed
     - 
     - `tagus_prm-place-2 <tagus_prm-place-2.rst>`_
   * - tagus_prm-place-3
     - top
     - global route, six strip splits
     - +32.6 to +67.4 (global route)
     - 0
     - +5.0 to +6.8 (FF, global route)
     - 13 to 2,134 tracks; 34 for the split kept
     - not routed
     - 
     - `tagus_prm-place-3 <tagus_prm-place-3.rst>`_
   * - tagus_prm-route-2
     - top
     - GDS, release 1.1 outline
     - +67.6 (final report)
     - 0
     - +5.9 (FF, final report)
     - 34 tracks at global route, none after detailed route
     - 0 (router)
     - 3,410
     - `tagus_prm-route-2 <tagus_prm-route-2.rst>`_
   * - prm_part-signoff-4
     - partition
     - whole sign-off of record, layout of release 1.0
     - +91.0 (sign-off)
     - 0
     - +10.3 (FF, sign-off)
     - none
     - 0 (router), 0 (drc)
     - 1,803
     - `signoff-4 <signoff-4.rst>`_
   * - tagus_prm-signoff-4
     - top
     - whole sign-off of record on the release 1.1 outline
     - +61.6 (sign-off), +64.5 (flat)
     - 0
     - +5.6 (FF, sign-off and flat)
     - 34 tracks at global route, none after detailed route
     - 0 (router), 0 (drc)
     - 3,410
     - `signoff-4 <signoff-4.rst>`_
   * - release-1.1
     - both
     - fresh clone of 954f4aa: make signoff and the release bars
     - +91.0 / +61.6 (sign-off), +64.5 (flat)
     - 0
     - +10.3 / +5.6 (FF, sign-off)
     - none
     - 0 (router), 0 (drc)
     - 1,803 / 3,410
     - `release-1.1 <release-1.1.rst>`_
   * - result_reset-1
     - top
     - release 1.2 result reset ECO on the release 1.1 top, to GDS
     - +50.7 (final report)
     - 0
     - +5.9 (FF, final report)
     - none (incremental route of 320 nets)
     - 0 (router)
     - 3,424
     - `result_reset-1 <result_reset-1.rst>`_
   * - prm_part-signoff-5
     - partition
     - whole sign-off of record, layout of release 1.0, with the partition bench
     - +91.0 (sign-off)
     - 0
     - +10.3 (FF, sign-off)
     - none
     - 0 (router), 0 (drc)
     - 1,803
     - `signoff-5 <signoff-5.rst>`_
   * - tagus_prm-signoff-5
     - top
     - whole sign-off of record of the release 1.2 ECO (SIGNOFF OPEN, equiv)
     - +57.1 (sign-off), +46.9 (flat)
     - 0
     - +5.6 (FF, sign-off and flat)
     - none
     - 0 (router), 0 (drc)
     - 3,424
     - `signoff-5 <signoff-5.rst>`_
   * - release-1.2
     - both
     - fresh clone of 1f0391e: make signoff and the release bars, SIGNOFF PASS at both levels (first attempt at c6789ac: top failed on equiv)
     - +91.0 / +57.1 (sign-off), +46.9 (flat)
     - 0
     - +10.3 / +5.6 (FF, sign-off)
     - none
     - 0 (router), 0 (drc)
     - 1,803 / 3,424
     - `release-1.2 <release-1.2.rst>`_
   * - tagus_prm-signoff-6
     - top
     - whole sign-off of record of the release 1.2 ECO, with the defined read past the result queue's last slot (SIGNOFF PASS)
     - +57.1 (sign-off), +46.9 (flat)
     - 0
     - +5.6 (FF, sign-off and flat)
     - none
     - 0 (router), 0 (drc)
     - 3,424
     - `signoff-6 <signoff-6.rst>`_
   * - gates-1
     - both
     - release 1.3 RTL with SRAM clock gates, four trial layouts; gates beside the SRAM clock pins (partition) and sized (top)
     - +67.0 / +103.5 (flow, builds b)
     - 0
     - +9.4 / +5.7 (FF, flow)
     - none
     - 0 (router)
     - 1,819 / 3,424
     - `gates-1 <gates-1.rst>`_
   * - signoff-7
     - both
     - whole sign-off of record of release 1.3, SIGNOFF PASS at both levels; power 47.01 / 210.63 mW
     - +81.8 / +104.1 (sign-off), +67.0 (flat)
     - 0
     - +8.8 / +5.7 (FF, sign-off), +5.7 (flat)
     - none
     - 0 (router), 0 (drc)
     - 1,819 / 3,424
     - `signoff-7 <signoff-7.rst>`_
   * - release-1.3
     - both
     - fresh clone of 0f28b45: make signoff and the release bars, SIGNOFF PASS at both levels, same GDS as signoff-7
     - +81.8 / +104.1 (sign-off), +67.0 (flat)
     - 0
     - +8.8 / +5.7 (FF, sign-off)
     - none
     - 0 (router), 0 (drc)
     - 1,819 / 3,424
     - `release-1.3 <release-1.3.rst>`_
   * - spares-1
     - both
     - trial builds of the spares stage: flop clocks, SRAM lead, group placement, keep-out, logic cells
     - +24.4 to +104.9 (flow)
     - 0
     - +4.0 to +13.4 (FF, flow)
     - none
     - 0 (router)
     - 1,845 to 1,893 / 3,423 to 3,631
     - `spares-1 <spares-1.rst>`_
   * - signoff-8
     - both
     - whole sign-off of record of release 1.4 with spare cells, SIGNOFF PASS at both levels; power 47.04 / 210.77 mW
     - +115.6 / +88.9 (sign-off), +81.7 (flat)
     - 0
     - +11.0 / +4.5 (FF, sign-off), +4.2 (flat)
     - none
     - 0 (router), 0 (drc)
     - 1,893 / 3,529
     - `signoff-8 <signoff-8.rst>`_
   * - release-1.4
     - both
     - fresh clone of 5baeb67: make signoff and the release bars, SIGNOFF PASS at both levels, same GDS as signoff-8
     - +115.6 / +88.9 (sign-off), +81.7 (flat)
     - 0
     - +11.0 / +4.5 (FF, sign-off)
     - none
     - 0 (router), 0 (drc)
     - 1,893 / 3,529
     - `release-1.4 <release-1.4.rst>`_
   * - eco-1
     - top
     - trial builds of the post pause ECO on the routed release 1.4 top: taps, spares, routing of 37 nets, layout checks of sign-off
     - +88.9 (sign-off, layout checks only), new paths +142.3 at least
     - 0
     - +4.5 (FF, sign-off), new paths +13.4 at least
     - none
     - 0 (router), 0 (drc)
     - 3,529 (no cell changed)
     - `eco-1 <eco-1.rst>`_
   * - signoff-9
     - top
     - whole sign-off of record of release 1.5 (post pause ECO), SIGNOFF PASS with [frozen] on release 1.4, and the release bars; power 210.77 mW
     - +88.9 (sign-off), +81.7 (flat)
     - 0
     - +4.5 (FF, sign-off), +4.2 (flat)
     - none
     - 0 (router), 0 (drc)
     - 3,529 (no cell changed)
     - `signoff-9 <signoff-9.rst>`_
   * - release-1.5
     - all three
     - fresh clone of c9d535c: make signoff and the release bars on the ECO top, the partition and the release 1.4 top, SIGNOFF PASS on all three, same GDS as signoff-8 and signoff-9
     - +115.6 / +88.9 (sign-off), +81.7 (flat)
     - 0
     - +11.0 / +4.5 (FF, sign-off)
     - none
     - 0 (router), 0 (drc)
     - 1,893 / 3,529
     - `release-1.5 <release-1.5.rst>`_
   * - grade-1
     - both
     - release 1.5's routed layouts timed at 1.0 ns and 2.0 ns, no change
     - -104.3 / -152.2 (flow's timer, extracted)
     - -8,181 / -25,724
     - not timed
     - not routed again
     - not run
     - 1,893 / 3,529
     - `grade-1 <grade-1.rst>`_
   * - grade-2
     - both
     - first builds at 1.0 ns to GDS (flow only); top built twice
     - +30.0 / -21.3, then +5.9 (flow, extracted)
     - 0 / -45.4, then 0
     - +12.0 / +3.7, then +6.1 (FF)
     - none
     - 0 (router)
     - 1,939 / not recorded, then 29,926 with fill
     - `grade-2 <grade-2.rst>`_
   * - signoff-10
     - partition
     - make signoff on grade-2's layouts, stopped in the top's sign-off: record failed, outlines grown
     - +45.2 (sign-off)
     - 0
     - +8.0 (FF, sign-off)
     - none
     - 0 (drc)
     - 1,939
     - `signoff-10 <signoff-10.rst>`_
   * - signoff-11
     - both
     - sign-off of both levels at 1.0 ns with the released outlines, SIGNOFF PASS (29 and 30 checks), figures recorded; project checks and equivalence pass; then the release bars (30 and 31 checks) and the kit's timing check on the same build
     - +54.8 / +29.2 (sign-off), +39.3 (flat)
     - 0
     - +4.3 / +5.6 (FF, sign-off), +6.3 (flat)
     - none
     - 0 (drc)
     - 1,968 / 3,526
     - `signoff-11 <signoff-11.rst>`_
   * - release-1.6
     - both
     - fresh clone of d1fc1e2: make signoff and the release bars on the partition and the top, SIGNOFF PASS on both, same GDS as signoff-11, kit of record
     - +54.8 / +29.2 (sign-off), +39.3 (flat)
     - 0
     - +4.3 / +5.6 (FF, sign-off), +6.3 (flat)
     - none
     - 0 (drc)
     - 1,968 / 3,526
     - `release-1.6 <release-1.6.rst>`_
   * - bench-checks-1
     - RTL
     - bench with the repaired reopening check and four restored checks: sixteen runs pass, two bad inputs fail, mutant comparison passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench-checks-1 <bench-checks-1.rst>`_
   * - model-1
     - RTL
     - pipeline model with the consume at s + 8 and a queue of four: passes in 43 s without wildcard receives
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `model-1 <model-1.rst>`_
   * - clocks-1
     - both
     - release 1.6 rebuilt (same GDS as signoff-11) and timed flat for the hold between the clocks
     - +39.3 (flat)
     - 0
     - +6.3 (FF, flat)
     - none
     - not run
     - 1,968 / 3,526
     - `clocks-1 <clocks-1.rst>`_

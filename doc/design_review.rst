Design review
=============

The plan was reviewed twice by readers who had no part in it and were given
only the requirements and the plan. They worked concrete cases through it and
reported faults that they could show. The first review (R1 to R6) came before
any design work, the second (S1 to S4) after the interface was written. A
third review (T1 to T8) took the release 1.1 floorplan of the top, with only
the statement of work, the plan and the interface, after the first trial
layouts; P1 is the fault that those trials found first. A fourth review (E1
to E8) took the release 1.2 result reset ECO, with the statement of work, the
plan and the interface only, before the ECO's sign-off; Q1 is the fault that
the ECO's first sign-off (run ``signoff-5``) found. A fifth review (G1 to G9)
took the release 1.3 SRAM clock gates, with the statement of work, the plan
and the interface only, before the RTL change was laid out. A sixth review
(H1 to H10) took the release 1.4 spare cells, with the statement of work and
the plan only, after the trial builds of run ``spares-1`` and before the
sign-off of record. A seventh review (J1 to J13) took the release 1.5 post
pause ECO, with the statement of work, the release's work order, the plan
and the interface only, after the trial ECO of run ``eco-1`` and before any
sign-off of the ECO. An eighth review (K1 to K8) took the release 1.6 plan
of the 1 GHz grade, with the statement of work, the plan and the interface
only, before any layout at 1.0 ns. Each row gives the
failing case, its severity, what was changed, and the test or run that
covers it. A row whose test or run has not been made yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Each block is filled with one long-lived receive and 255 that are
       matched. No block can be reopened, so posts stop while 1,020 entries
       are free.
     - high
     - Block-order filling and the in-order find-first are required, so
       holes are not reused. The specification states the exact condition
       for ``post_ready`` low, and the register file shows block states, live
       counts and refused-post cycles so that software can divert posts.
     - Bench run ``capacity`` at 256 entries and at 192 entries.
   * - R2
     - With ``res_ready`` low, a header waiting for result space is overtaken
       by a later post with the same key, which it then matches.
     - high
     - A header takes its result credit at acceptance, and every operation
       issues in acceptance order (consumes aside).
     - Bench run ``backpressure``.
   * - R3
     - With the claim registered in the partition, three lookups in flight
       can match one block; a model with two entries per block cannot show
       the third.
     - medium
     - The registered-claim variant with three candidates was chosen (see
       S4). The pipeline model has two blocks of three entries.
     - ``make model`` (pipeline model); bench run ``wildcards``.
   * - R4
     - A ready output held by a synchronous-reset flop completes a transfer
       at the edge after its reset asserts, and the transfer is lost.
     - medium
     - Superseded by S1: the ready outputs are forced low by the same
       synchronized reset flop that resets the domain, and a transfer taken
       before that edge is discarded by the reset, as the specification
       states.
     - Bench runs ``core_reset`` and ``ctl_reset``.
   * - R5
     - Hold repair on the 2,640 plane-macro inputs of a partition, at three
       buffers each, exceeds the 10% hold-buffer limit.
     - medium
     - Planned: the plane and descriptor macros clocked 30 to 60 ps ahead of
       the flops that drive them, with at most one hold cell per input.
       Built: the descriptor macros are hung on the register tree 41 to
       59 ps ahead at SS. The plane macros keep the tree builder's inside
       delay and are only 1 to 10 ps ahead, because their clock pins lie up
       to 237 um from the partition's clock root and no buffer chain from
       the root reached the northern ones before the tree's leaves (run
       ``prm_part-cts-lead-1``).
     - Hold-buffer area script after routing: 0.46% in the partition and
       6.72% at the top, and hold slack at FF of +10.3 ps and +6.0 ps (run
       ``signoff-2``).
   * - R6
     - Port registers 400 um apart, clocked 100 ps apart within the skew
       budget, fall outside the sign-off window around the mean arrival.
     - medium
     - The port registers of each clock are held within 30 ps of one target
       arrival at each level.
     - Sign-off clocks check, passed at both levels; the port-register
       spread is 8.3 ps in the partition and 26.7 ps at the top.
   * - Size
     - The plan's size, about 26,000 placed instances a partition and
       114,000 in all, is not reached at any allowed ``ENTRIES``.
     - low
     - ``ENTRIES`` stays at 256, its largest setting. The state lives in the
       plane and descriptor macros, so little logic surrounds them, and the
       design is not padded. A partition has 17,572 placed instances and the
       design 90,729 (88,705 with the release 1.1 top). The outlines were
       sized from the measured cell area.
     - Runs ``prm_part-place-1``, ``prm_part-route-1`` and
       ``tagus_prm-route-1``; sign-off's size limits (run
       ``signoff-2``).
   * - S1
     - A core reset asserted 500 ps before an edge drops ``post_ready`` in
       the middle of a cycle. The neighbour can see the change inside its
       setup window and split or lose the transfer.
     - high
     - Each reset synchronizer now synchronizes assertion as well as release.
       The domain's reset and the ready gating come from its second flop, so
       a ready output changes only just after a clock edge.
     - Bench run ``core_reset`` checks that readies change only after edges.
   * - S2
     - A flush requested while a post and a header are queued has no defined
       place in the order. The sweep, the allocator and the queued header
       can each be handled three ways.
     - medium
     - The flush sequence is specified: acceptance stops before the AXI
       response, every accepted operation and consume completes, queued
       results stay deliverable, and then the allocator is reset and the
       planes are cleared.
     - Bench run ``flush``; reference model ``flush()``.
   * - S3
     - The top's IR-drop check knows only the descriptor macros' 16 mW, not
       the 120 mW of plane macros inside the partitions.
     - medium
     - Already handled by the sign-off command: at the top, a hardened block
       draws the power of its own sign-off run, which includes its ten plane
       macros at 3 mW each from the partition's limits. The top grid is
       sized for four partitions.
     - The top's sign-off ir check, run with the partition's own measured
       power: 0.91% against 2%.
   * - S4
     - The claim path from the top's winner register through the channel
       into the partition's decode and find-first has no timing split, and
       the choice of claim variant depends on it.
     - medium
     - The registered-claim variant was chosen, so every partition input
       enters a flop and every output leaves one. The partition's
       configuration holds its ports to 600 ps of outside delay on inputs
       and 700 ps on outputs, and the top's constraints use the same split.
     - Partition and top sign-off timing and the flat timing script, all
       passed (run ``tagus_prm-route-1``).
   * - P1
     - The first release 1.1 floorplan gave the west strip 20 um, enough for
       its cells and routes averaged over the strip. The logic gathers at
       the centre channel's mouth, and a third of the ingress moved into the
       channel, whose west end overflowed by 3,388 tracks at global route.
     - high
     - The west strip is 28 um, set by the cluster at the mouth. A soft
       blockage, a placement region and spread pins were tried at 20 um and
       did not cure it.
     - Runs ``tagus_prm-place-2`` and ``tagus_prm-place-3``; detailed route
       with no violation in run ``tagus_prm-route-2``.
   * - T1
     - The plan's channel figure, about 300 nets at 55 to 70%, holds in the
       channel's middle but not at its mouth, which every net leaving the
       west strip crosses, and the 28 um strip still overflowed at global
       route (13 to 69 tracks against 6 in release 1.0).
     - high
     - The plan now counts the mouth: 417 nets on 577 tracks (72%) in
       release 1.1, 301 (52%) in release 1.0, and ``make report-strips``
       reports it. The review's fix, a descriptor sent in two beats, needs
       an RTL change and was not made, because the RTL is frozen.
     - ``make report-strips``; the detailed route of run
       ``tagus_prm-route-2`` has no violation, and sign-off's routing check
       passed (run ``signoff-4``).
   * - T2
     - The plan's fallback for channel overflow, a descriptor route south of
       the array with pipeline flops, cannot be built: the band below the
       partitions is 3.08 um of halo and margin with no rows, and the die
       has about 110 um2 left under the outline goal.
     - high
     - The fallback is struck from the plan: it needs an RTL change. The
       review's other fix, a column channel of 6 um to widen a strip, was
       not made, because the routed layout needed no more width.
     - Plan, section "Top"; run ``tagus_prm-route-2``.
   * - T3
     - The result strip cut from 28 to 20.5 um leaves 7.4 um beyond its
       cells and routes for the descriptor macros' pin face, which ran at
       117% in release 1.0, and the ``res_ready`` slack at that width was
       not given.
     - high
     - Measured rather than changed: at 20.5 um the global route left three
       gcells at the pin face over capacity (104% at most), the detailed
       route left none, and ``res_ready`` into the result registers kept
       its slack (+62.3 ps at global route; 18.5 um lost 30 ps).
     - Runs ``tagus_prm-place-3`` and ``tagus_prm-route-2``; sign-off slack
       (run ``signoff-4``).
   * - T4
     - The plan did not state the minimum input delay behind the input hold
       cells, so the delay chains had no defined size or corner, and chain
       cells were not counted as hold cells.
     - medium
     - The plan's budgets state the minimum of 0 ps from the mean arrival
       at the port registers. The chains are sized at FF with the setup
       room at SS checked, and the hold-area script counts port delay cells
       with the hold cells.
     - ``make report-hold-cells``; the hold-area script, refusing its bad
       case; sign-off hold at SS and FF (run ``signoff-4``).
   * - T5
     - Chains kept together by clock net could cross the header queue's
       cluster once a slot, at the congested mouth, and the plan gave
       neither the order of the nets nor the chains' slices.
     - medium
     - The plan now states the order and the slices. The routed layout
       shows no cost at the mouth, and 86 hold cells remain on flop-to-flop
       paths, scan links included, against about 1,900.
     - Run ``tagus_prm-route-2``; the scan check's shift through every
       chain (run ``signoff-4``).
   * - T6
     - The slot subtrees, up to 35 ps apart, stay under the port registers,
       with no figure at SS, and the plan's 16 slot flops per input hold for
       header inputs only.
     - low
     - The port-register window is checked at SS and FF at every stage; the
       plan gives 16 slots for a header input and 2 for a post input.
     - Port-register script and sign-off clocks check (run ``signoff-4``).
   * - T7
     - The grid and the static IR drop were not derived for a die 9.7%
       smaller at the same power, and narrow strips could fall between M9
       straps of one supply.
     - medium
     - The grid keeps its pitches over the whole die. M5 and M6 straps of
       each supply every 5.4 um reach the cell rails, so even the 17.4 um of
       the result strip outside the halo crosses three of each, and M7 to M9
       run every 10.8 um. The drop is measured, not derived.
     - Sign-off grid and ir checks (run ``signoff-4``).
   * - T8
     - Arithmetic slips: 20 um for a sum of 20.6, halos left out of the
       strip widths, and 250 um for nets that run at least 303 um.
     - low
     - Corrected in the plan.
     - Plan, section "Top".
   * - E1
     - The patch changed only the RTL. A bench that ignores the data outputs
       while ``res_valid`` is low lets a lost reset on the port register
       survive, and one that checks the release 1.1 rule fails the change.
     - medium
     - The bench and the four-state simulation are patched in the ECO too
       (see *Tagus-PRM verification*, section "Release 1.2"), and a planted
       fault puts the release 1.1 result stage back into the patched copy.
     - ECO bench runs ``core_reset`` and ``ctl_reset``, the four-state reset
       simulation and the sign-off faults check of the ECO configuration.
   * - E2
     - Sites freed by the fill can lie under other nets' M1 and M2 wires, so
       the router must move neighbouring nets, and "route only the touched
       nets" and the count of 320 no longer hold.
     - medium
     - The plan says that neighbouring nets may be moved and counted; the
       ceiling of 640 leaves room for them. DRC and LVS of the ECO's GDS are
       part of its sign-off.
     - Sign-off frozen, routing, drc and lvs checks of the ECO (run
       ``signoff-5``).
   * - E3
     - Halving the longer side of the box at its middle does not give 8
       groups of 19 or 20, and one leaf buffer would start over a
       descriptor macro.
     - low
     - The plan describes the cut that the stage makes, at the median
       register, and each leaf starts at its registers' centroid.
     - Stage log of run ``result_reset-1`` (8 groups, 19 to 21 pins a leaf
       net).
   * - E4
     - The netlist check as worded would pass a port register clocked under
       a slot's clock gate, which a shut gate keeps from sampling the reset,
       and does not check the pin's polarity.
     - low
     - The ECO stage traces every port register's clock to the ``clk`` port
       through buffers and inverters only, and requires an even number of
       inversions from the stored value to the pin.
     - Stage log of run ``result_reset-1``.
   * - E5
     - "A result, once offered, holds all its outputs until it is taken" is
       untrue once a core reset clears the data, and the outputs between the
       edge that forces ``res_valid`` low and the one that clears the data
       were not stated.
     - low
     - The interface says "until it is taken or a core reset discards it"
       and states what the data outputs show between the two edges.
     - ECO bench run ``core_reset``.
   * - E6
     - The plan's "every other flop has a synchronous reset" was untrue for
       the release 1.1 port register and for data registers.
     - low
     - Corrected in the plan, section "Clocks and resets".
     - Plan.
   * - E7
     - "Every result output comes straight from a flop" is untrue for
       ``res_valid``, which the synchronized reset gates.
     - low
     - The interface says so for ``res_valid`` and keeps the sentence for
       the data outputs, which a project check shows on the routed netlist.
     - ``make check-output-path-eco`` (run ``signoff-5``).
   * - E8
     - The finishing stage writes no new Liberty view, so a hand-off with the
       release 1.1 views overstates the ``res_ready`` setup margin.
     - low
     - The ECO's views are written from its final database, one corner a
       session, and the hand-off kit is built from them.
     - ``make handoff`` and the kit's timing check against the ECO's
       sign-off (run ``signoff-5``).
   * - Q1
     - The sign-off command's equivalence of the routed ECO with the
       resynthesized change finds the 155 result port registers' next states
       different: the RTL reads an x where the 15-slot result queue is read
       at pointer 15, which the pointer never takes, and release 1.1's
       netlist and the resynthesis give that x different values.
     - medium
     - The patch ``eco/prm_fifo_past_last.patch`` defines that read as the
       value that release 1.1's netlist gives there (the OR of slots 14, 13,
       11 and 7), so the patched RTL holds no x and the layout is unchanged
       (plan, section "Release 1.2: result reset ECO").
     - Sign-off equiv and rtl checks of the ECO (run ``signoff-6``), and
       ``make equiv-eco`` without the x don't-care.
   * - G1
     - A core reset arrives between an update's read and its write-back, or
       while a lookup sits in a plane's command register. That access still
       clocks its SRAM at the first edge of the reset, which a rule that says
       "in reset every gate is shut" forbids.
     - low
     - The rule in *Tagus-PRM interface*, section "SRAM clocks", and the plan
       now say that an edge at which the synchronized reset is low registers
       no operation and no write-back, and that an access registered before
       that edge still clocks its SRAM once.
     - The SRAM clock unit benches, which assert reset in random cycles.
   * - G2
     - The plan said that sign-off's shift mode passes no edge through a gate
       and, in the same paragraph, that sign-off times the gated branches.
     - low
     - The plan's section "Power", subsection "Scan", says which session times
       what: OpenSTA passes no edge through a gate whose test enable is held
       at 1 by case analysis, the flow's sessions leave ``scan_en`` free, and
       the sign-off command times the gated SRAMs in shift mode.
     - Sign-off slack in shift mode and the scan shift simulation of both
       levels.
   * - G3
     - The plan named the oldest-block select as the source of the
       descriptor SRAM's enable, where the read is in slot s + 5 and its
       enable comes from the winner register.
     - low
     - The plan names the winner register (``win_hit``, ``win_block``).
     - Sign-off's clock-gating setup check at SS; the run record gives the
       gate's slack.
   * - G4
     - Balancing the gated plane branches could cost the plane SRAMs their
       1 to 10 ps lead over their drivers, or push the partition's tree past
       its 250 ps share.
     - medium
     - Each gate is placed beside its SRAM's clock pin before the tree is
       built (``flow/place_detail.tcl``). The first layout without that step
       reached 269 ps of insertion at SS; with it the tree is at 249 ps and
       the SRAMs lead the mean flop by 30 ps at SS (run ``gates-1``).
     - The clock tree check of each build, and sign-off's clocks check.
   * - G5
     - 1.345 pJ at 833 MHz is 1.12 mW, not 2.24 mW.
     - low
     - The Liberty view charges 1.345 pJ at the rising and at the falling
       edge. The plan says so; the 2.24 mW stands.
     - Sign-off's per-instance power table (2.378 mW a plane SRAM with its
       leakage).
   * - G6
     - Nothing showed that the power check charges an SRAM clock pin at the
       gated clock's rate, so the saving might not appear in the figure.
     - medium
     - A power-only sign-off run on the first gated partition was made
       before the rest of the work.
     - Run ``gates-1``: 47.0 mW against 55.8 mW, as derived.
   * - G7
     - The top's goal of 217.0 mW matched neither derivation that the plan
       showed.
     - low
     - The plan gives it as four partitions at their goal of 48.5 mW plus
       22.5 mW for the descriptor SRAMs and the top's own cells.
     - Sign-off goals of both levels.
   * - G8
     - The interface said that a post reads ten planes, while the SRAM clock
       rule clocks no plane of a wildcarded field, and the rule's timing was
       hard to check against the ports.
     - low
     - The partition's cycle table and the rule now count from the cycle in
       which an operation is presented on ``cmd_*``, and leave the wildcarded
       planes out.
     - The SRAM clock unit benches.
   * - G9
     - A gated edge reaches the SRAM model some simulation steps after
       ``clk``. A model that sampled late would read the command register's
       next value.
     - low
     - No change: the gate's model is the kit cell's, which drives the
       gated clock in the same time step and before the flops' nonblocking
       updates.
     - The bench on the RTL and on both netlists (sign-off's bench and
       gatesim checks).
   * - H1
     - The plan counted M1 as a base layer and the fix layers from M2. A V1
       via added or removed by a fix also changes its M1 landing pad, and a
       router M1 wire on a tie net would need a new M1 mask.
     - high
     - The plan and the integration notes give M1 to M7 and V1 to V6 (M1 to
       M6 and V1 to V5 in a partition) as the fix layers, with only V1
       landing pads changing on M1.
     - Run ``signoff-8``: every M1 entry in the final layouts is a V1 via
       (60,194 in the partition, 60,558 at the top), so no M1 wire exists
       to cut.
   * - H2
     - The reach of 24 um assumes one load pin, a short net, an x1 driver
       and one spare stage. A fix on a 100 um net, on a net with 30 fF of
       load, or with a NAND2 and an inverter adds 13 to 80 ps more than
       the 57 ps allowed.
     - medium
     - The plan states the assumptions, and the plan and the integration
       notes say that such a fix must be timed before it is made. The reach
       is unchanged.
     - Closed in release 1.5: the post pause ECO estimated every new path
       from placement and timed it routed, the 133 um net and the two-stage
       fixes included (run ``eco-1``; plan, section "Release 1.5: post pause
       ECO").
   * - H3
     - Hanging a spare flop on the nearest clock leaf can pick a gated
       leaf, the other clock, or a leaf tens of picoseconds early, and a
       one-cycle delay then misses hold at FF.
     - high
     - The plan and the integration notes pick the leaf by clock, clock
       gate and arrival, and ask for a hold check at FF with the spare
       inverters as the only delay cells.
     - Closed in release 1.5: the used flop hangs on an ungated control
       clock leaf within 1 ps of its partners, and every path into and out
       of it meets hold at FF (28.3 ps at least, run ``eco-1``; the sign-off
       command's slack check in run ``signoff-9``).
   * - H4
     - ``except = ["spare*"]`` in a later ``[frozen]`` check would let a
       fix move, resize or remove any spare, which is a base-layer change.
     - medium
     - The plan says that a metal-only release excepts only the spares its
       fix uses, by name, and only where the check reports them.
     - Closed in release 1.5: the ECO's ``[frozen]`` check keeps the base
       layers with nothing excepted, and passed (runs ``eco-1`` and
       ``signoff-9``).
   * - H5
     - One tie cell drives 33 pins of its group. A fanout or capacitance
       limit could fail, and cutting one pin off a tie net that the router
       chained through pins could float the rest.
     - medium
     - No change to the mix. A fix reroutes the tie net, and the floorplan
       check holds every spare input that the fix does not use on its tie
       cell.
     - Run ``signoff-8``: the sign-off command's electrical checks pass at
       both levels. Closed in release 1.5: the three tie nets that lost pins
       were routed again, and the spare check on the ECO layout holds every
       unused input on its tie net and every used one off it, and refuses
       two bad DEFs (``make check-spares-eco``, ``make test-checks-eco``).
   * - H6
     - Tied spare flop clocks could be reported as unclocked registers or
       unconstrained endpoints, and CI stopped before the spares stage.
     - medium
     - CI now lays the partition out through detailed placement, spares
       included, and runs the early sign-off checks on it.
     - Run ``signoff-8``: the clock, constraint and slack checks pass at
       both levels. CI's early checks on the partition.
   * - H7
     - The reach comes from the flat slack and is held only at detailed
       placement. Cells that repair adds after the tree, on the paths with
       the least slack, can stand farther.
     - medium
     - No change. The plan says so, and the final figure is reported. A
       trial build of run ``spares-1`` had one ``remap`` cell 35.5 um from
       a spare at the top; run ``signoff-8`` reads 19.7 um in the partition
       and 20.7 um at the top on the final layouts.
     - ``make check-spares`` in run ``signoff-8``. Open.
   * - H8
     - A register with a load enable takes both inverters and the AO22 of a
       group, so the second flop cannot make the same fix. The mix has no
       TIEHI, AND2, OR2 or drive above x2.
     - medium
     - No change in this release. A constant 1 comes from an inverter on
       the tie net or a doubled input, and a second register fix takes a
       neighbouring group, at most 18 um further.
     - Open. Listed in the README.
   * - H9
     - Leaving a used spare flop off the chains breaks full scan, and
       stitching it in changes the chain's order and inversion count.
     - medium
     - The plan and the integration notes ask for every used spare flop to
       be stitched in, with the chain description and the scan shift check
       updated. Unused spare flops are left out of the chain check by
       prefix.
     - The floorplan check in run ``signoff-8`` (spare flops off the
       chains, every other flop on them). Closed in release 1.5: the used
       flop is stitched into chain 9, the scan shift check counts it and
       compares every chain with release 1.4, and the hand-off kit holds
       the chain description (``make scan-eco``).
   * - H10
     - Smaller points: RVT tie and flops beside LVT gates; spare flops not
       don't-touch; the region minimums not derived; the hold cell share's
       cell area; spares against the rule that every cell serves the
       function.
     - low
     - The plan derives the minimums from the trial builds, counts the
       spares in the hold cell share's cell area, and states that spares
       serve no function until a fix. Vt mixing follows the design's own
       cells. The flops stay without don't-touch; the floorplan check counts
       them in every region.
     - Run ``signoff-8``: sign-off DRC and the floorplan check pass.
   * - J1
     - POST_PAUSE has no reset at power-up but the control reset. With only
       the core reset applied, the spare flop can come up 1, so
       ``post_ready`` never rises, and four-state simulation sees it X.
     - high
     - The interface requires the control reset at power-up, with or before
       the first release of the core reset, and says that ``post_ready`` is
       unknown until then. The four-state check applies the control reset
       first and then each reset alone.
     - The project's four-state check on the patched RTL.
   * - J2
     - A CONTROL write accepted at the second ``ctl_clk`` edge after
       ``ctl_rst_n`` falls takes effect and is undone at the third, which
       holds ``post_ready`` low for two edges, while the interface said
       that such a transfer is discarded.
     - medium
     - The interface's control reset row states this outcome.
     - The bench's ``ctl_reset`` run, with writes of 1 and 0 at the second
       edge, and the register file unit bench.
   * - J3
     - The interface gave the second ``ctl_clk`` edge for the reset taking
       hold and the third for POST_PAUSE clearing.
     - medium
     - The row says once that the synchronized reset falls right after the
       second edge and the registers take their reset values at the third.
     - The bench's ``ctl_reset`` phase of the pause.
   * - J4
     - A pause set or cleared at the edge at which a flush or the plane
       clear ends had no defined outcome.
     - medium
     - The interface gives one rule for every case: in the cycle after edge
       n, ``post_ready`` is the release 1.4 value and POST_PAUSE as it stood
       just before edge n is 0.
     - The bench's pause phases across a flush and the plane clear.
   * - J5
     - A write of FLUSH with POST_PAUSE cleared while paused lets
       ``post_ready`` rise for one cycle before the flush lowers it, which
       the interface did not state.
     - medium
     - The interface gives the flush's count (readies low right after edge
       2) and says that one post may then be accepted at edge 2 and is
       completed by the flush.
     - The bench's ``flush`` run, in three write orders, and a check in
       every run that both readies are low from edge 2 after a flush write.
   * - J6
     - "Sets POST_PAUSE to ``axi_wdata[1]``" could be read as the pins at the
       address's edge, while the data may have been accepted earlier.
     - medium
     - The interface names the data and strobe accepted on the write data
       channel.
     - The register file unit bench.
   * - J7
     - "The first ``clk`` cycle after the core reset ends" meant the first
       cycle with ready high elsewhere, which never comes while paused; the
       core reset and flush texts said that ``post_ready`` rises when the
       clear ends.
     - medium
     - The row names the cycle after the synchronized release and the edge
       of acceptance; both other texts say "only if CONTROL.POST_PAUSE is
       0".
     - The bench's ``core_reset`` phase of the pause.
   * - J8
     - The timing table left out the worst setup start (the AXI address
       through the CONTROL decode), the control reset's one-gate hold path,
       the flop's own loop and hold at SS.
     - medium
     - The table gives the worst path to each end point from any start, at
       setup SS and hold SS and FF, estimated and routed.
     - Run ``eco-1`` (``eco_paths.rpt``) and the sign-off slack check.
   * - J9
     - The 133 um QN net was judged by slack alone; its load and slew were
       not given.
     - medium
     - The plan gives 17.8 fF and 288 ps at SS at the far pin, and the
       repeater that a heavier fix would take. No change to the netlist.
     - The sign-off command's electrical check.
   * - J10
     - The power grid's vias and the M1 rails lie on fix layers, so the mask
       list would allow a moved power via.
     - low
     - ``checks/check_eco_def.py`` holds the DEF's cells, pins, blockages and
       power grid unchanged and only the ECO's nets rewired; the mask list
       shows M1 unchanged.
     - ``make check-eco-def`` and its bad DEF with a moved power via.
   * - J11
     - The plan's spare names section listed the used spares under
       ``except``, the ECO section nothing.
     - low
     - Both say that ``except`` lists only a spare that the check reports.
     - The ECO's ``[frozen]`` check.
   * - J12
     - No margin rule for hold estimates; routing cost 25.7 ps of hold on
       the long net against its estimate.
     - low
     - The plan gives a rule for a later fix (30 ps on nets over 50 um,
       10 ps on short ones).
     - Run ``eco-1``.
   * - J13
     - Smaller points: the clock sentence ignored ``post_ready_q`` on
       ``clk``; ``write_go`` named two things; the write decode's alignment;
       how equivalence matches the flop; other loads of the cut net;
       antenna diodes; taps by random patterns; what the tester must
       change; the ``ctl_clk`` to ``clk`` tolerance; a reset edge that may
       count from the next edge.
     - low
     - The plan and the interface state each point; the integration notes
       give the tester's changes and the tolerance.
     - Equivalence in sign-off and the project's proof.
   * - K1
     - The power goals scale the specification's fixed SRAM figures with the
       clock. Only the SRAMs' clock pins, the flops and the logic scale, so a
       partition comes to about 50.3 mW and the top to about 224.9 mW, 16%
       under the goals of 58.2 and 260.4 mW.
     - medium
     - The plan derives both figures. The goals stay as the grade's work
       order sets them (release 1.5's times 1.2), and the plan says how much
       room they leave. A plane SRAM gate stuck open is caught by the SRAM
       clock bench, not by the power goal.
     - Sign-off's power check in the run of record; the SRAM clock bench and
       its planted faults in CI.
   * - K2
     - With the locked bench at 1.2 ns, power and the message rates would be
       measured at 833 MHz.
     - medium
     - Sign-off's bench takes the design description's period (1.0 ns) as a
       plusarg, so sign-off's power, match rate and miss rate are measured at
       1 GHz. ``tb/run.sh`` keeps 1.2 ns, and its checks count cycles. The
       interface gives both clocks and both sets of rates.
     - The bench figures of the run of record (``bench_match_rate_mps``,
       ``bench_miss_rate_mps``).
   * - K3
     - The partition's ``rst_n`` budget of 300 ps outside was not backed by a
       measured top path; the inside figure left out the uncertainty.
     - medium
     - The split stands, and flat timing across both levels judges the
       whole path from the top's synchronizer to the partition's flops,
       where the two shares meet.
     - The flat timing check of the run of record.
   * - K4
     - The 24 um reach came from release 1.4's slack. At 1 GHz a later fix
       has less room, and a NAND2 with an inverter for an AND costs one
       stage more than an AND2 would.
     - medium
     - The mix stays (review row H8): the release 1.5 ECO needed no tie-high
       cell, AND2 or OR2, and the plan now says that every later fix is timed
       from placement before it is made. The reach is held on both final
       layouts by ``make check-spares``.
     - ``make check-spares`` in the run of record.
   * - K5
     - A descriptor address registered beside the claim would read one cycle
       later and could meet a post's write in the same SRAM.
     - medium
     - The fallback is a copy of the winner register beside the descriptor
       store, with the same D input and the same edge. It was not needed:
       synthesis at 1.0 ns closed the path.
     - The sign-off slack check of the run of record.
   * - K6
     - The AXI4-Lite read path's estimate left out the hold cells that the
       input paths need at FF, which repair puts back at 1.0 ns.
     - medium
     - No change to the RTL. The trial top met setup and hold at both
       corners with its hold cells in place.
     - The sign-off slack check of the run of record.
   * - K7
     - The candidate retiming makes the claim inputs reach the candidate
       register through a decoder, so "every input is registered right
       inside the partition" is no longer true.
     - low
     - The interface and the plan say so and name the three terms that
       fall. The claim ports keep their 500 ps budget.
     - The partition's sign-off timing and port checks.
   * - K8
     - The plan took the SRAMs' leakage for the standard cells' leakage.
     - low
     - The plan says that the leakage class is almost all SRAM leakage, and
       the run of record reports the cells' leakage apart.
     - The run of record.

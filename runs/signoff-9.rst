Post pause ECO: sign-off of record for release 1.5
==================================================

Run ``signoff-9`` ran the sign-off command whole with ``--record`` on the
release 1.5 top (``signoff/tagus_prm_eco.toml``): the post pause ECO on the
routed release 1.4 top of run ``signoff-8``, built by ``make eco-gds`` as in
run ``eco-1``, with the final patched bench. The partition and the release
1.4 top were not laid out again: their release 1.4 layouts, GDS and
sign-off reports of run ``signoff-8`` stand, and the ECO top's ``levels``
check read the partition's. The project's own checks of the ECO followed,
and the release bars on the ECO top.

.. code-block:: text

   SIGNOFF PASS tagus_prm_eco: 31 passed; not applicable: antenna, rebuilt, record    (25 min 50 s)
   PASS  frozen       5 of 5 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  bench        16 of 16 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 197 s
   PASS  mutants      2 of 2 items passed, 694 s
   PASS  drc          3 of 3 items passed, 1356 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: ... power_mw=210.77 period_ns=1.2 setup_slack_ns=0.088931 hold_slack_ns=0.004532 timed_endpoints=25944 ...

The release bars on the same layout, run next (``--release``, with CI running
beside it, so its time is longer):

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tagus_prm_eco: 32 passed; not applicable: antenna, rebuilt    (30 min 6 s)

The ``[frozen]`` check started at the routed release 1.4 top
(``build/tagus_prm/layout/final.def``) and kept the base layers, ports,
pins, pin order and outline with nothing excepted. Its figures and the
goals:

.. code-block:: text

   base_layers 0 changes; ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes
   cells_added 0 (at most 0); cells_removed 0; cells_moved 0; cells_resized 0; nets_rerouted 38
   power_mw 210.77 (at most 217); die_area_um2 1.7489e+05 (at most 1.75e+05)

Coverage of the patched RTL reached 100% of lines (575 of 575) and 99.5% of
branches (214 of 215, the same scheduler ``else`` as release 1.4); the
mutant draw caught 29 of 30 and 19 of 20 in control logic. The worst slew
on the design is the ECO's long net, at the far NAND2 of the post group:

.. code-block:: text

   slew/func/SS  0 pins over; worst spare_west_13_nand2_0/B 0.2791 ns (at most 0.32)
   slew/func/FF  0 pins over; worst spare_west_13_nand2_0/B 0.137 ns (at most 0.32)

The ECO
-------

The layout is that of run ``eco-1``: the DEF, netlist and GDS came out with
the same SHA-256 (GDS ``ef407f73bf5496da``), and the map of run ``eco-1``
stands for it. The plan's section "Release 1.5: post pause ECO" lists the
spares, taps and cuts; run ``eco-1`` gives each spare's place and the wire
of each net.

.. list-table:: Spares used
   :header-rows: 1

   * - Group
     - Cells
     - Farthest cell joined (um)
   * - ``axi_02``
     - NAND3x2, INVx2, AO22x2, two NOR2x2, AOI21x1, and the scan flop
       SDFHx1 ``sdfh_0`` that holds POST_PAUSE
     - 132.4 (the flop's QN to the post group), the gates 1.9 to 11.9
   * - ``axi_01``
     - NAND3x2, two NOR2x2, NAND2x2, OAI21x1
     - 2.9 to 29.2, and 119.7 from the OAI21 to the post group
   * - ``west_13``
     - NAND2x2, INVx2
     - 3.4, and 133.8 to the flop

The ECO changed the wiring of 38 nets: 14 new ones, 17 tapped or cut, the
three tie nets that lost pins, the flop's clock leaf, scan enable branch and
scan input, and one neighbour that the router moved. It added 280.3 um of
wire (216.7 um on the touched nets before, 496.9 um after).

.. list-table:: New paths, slack in ps (plan's estimate before routing / extracted, run ``eco-1``)
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at FF
   * - Into POST_PAUSE
     - 645.7 / 646.5
     - 27.3 / 28.3
   * - POST_PAUSE to ``post_ready_q``
     - 746.2 / 794.8
     - 69.6 / 43.9
   * - Next state of ``post_ready_q``
     - 110.1 / 142.3
     - 73.1 / 73.5
   * - CONTROL read select into ``rdata_q[1]``
     - 653.6 / 662.1
     - 11.2 / 13.4
   * - POST_PAUSE read-back
     - 2,051.0 / 2,087.0
     - 86.6 / 72.9
   * - Chain into the flop / out of it
     - 2,223.0 / 2,223.2; 2,042.6 / 2,088.3
     - 28.7 / 28.7; 74.9 / 64.1

The sign-off command's own worst paths did not move: setup +88.9 ps at SS
(``res_ready`` into a result queue clock gate) and hold +4.5 ps at FF, as in
run ``signoff-8``; no new path is the worst of its kind.

Mask change list
----------------

.. code-block:: text

   check_masks: Layers compared: 45, changed: 12
   check_masks: Changed layers: M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0), V4 (45/0), M5 (50/0), V5 (55/0), M6 (60/0), V6 (65/0), M7 (70/0)
   check_masks: PASS

No layer below the fix layers changed, and neither did M1: the new vias'
landing pads lie inside the cells' M1 pins. M6, V6 and M7 changed only for
the flop's clock leaf, which the router took over the clock layers again.
The DEF check held the die, rows, tracks, components (fill included), pins,
blockages and the power grid unchanged.

Project checks
--------------

.. code-block:: text

   handoff_timing: PASS: 16 figures within 3.0 ps of sign-off
   eqcheck: Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one) ...   (equiv-final-eco, 98 s)
   check_masks: PASS                                                                                        (52 s)
   check_eco_def: NETS: 14 new, 24 changed, 1 of them outside the ECO's list: _07428_; PASS                 (7 s)
   scan_shift: chain 9: PASS, 257 bits out after exactly 1478 edges, true; measured 1478 edges, true
   xprop: PASS
   flat_timing: sessions: func.slow PASS, shift.slow PASS, func.fast PASS, shift.fast PASS
   check_output_path: PASS: every one of 155 output bits comes from a register through buffers and inverters only
   check_hold_area: 872 hold and port delay cells, 71.3 of 3528.8 um2 of cells (2.02%, limit 10%)
   check_floorplan: used spares by group: axi_01 5, axi_02 7, west_13 2; PASS (0 failed)
   test-checks-eco: every bad input refused                                                               (49 s)
   check_eco_def refused a moved power via
   run_regfile: BENCH PASS                                                                                (14 s)
   eco_mutants: 14 of 14 mutants caught                                                                   (62 s)
   eco_mutants refused a mutant that changes nothing
   check_slvt: build/tagus_prm_eco/layout/final.v: 132625 instances (L 7620, R 124997, other 8); PASS

Flat timing across both levels read the same as release 1.4 on the
function mode: setup +81.7 ps at SS and hold +4.2 ps at FF; the used flop
has +647.1 ps of setup and +28.0 ps of hold at FF in it (the project's flat
timing on the ECO netlist and SPEF).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 top (``signoff-8``)
     - Release 1.5 top (``signoff-9``)
   * - Sign-off checks passed
     - 30
     - 31 (``frozen`` added)
   * - Setup slack at SS
     - +88.9 ps
     - +88.9 ps
   * - Hold slack at FF
     - +4.5 ps
     - +4.5 ps
   * - Power on the workload
     - 210.77 mW
     - 210.77 mW
   * - Wire length
     - 304,320 um
     - 304,600 um
   * - Timed end points
     - 25,940
     - 25,944
   * - Cells in the resynthesized netlist
     - 12,300
     - 12,575 (the resynthesis of the patched RTL; the layout keeps its cells)
   * - Placed cells, area
     - 3,528.8 um2
     - 3,528.8 um2
   * - Spare cells used
     - 0
     - 14
   * - Scan chain 9
     - 1,477 flops, inverted
     - 1,478 flops, true
   * - Coverage, lines and branches
     - 100% and 99.5%
     - 100% and 99.5%

What failed on the way
----------------------

- The first run of the ECO stage stopped on the dont_touch tie net (run
  ``eco-1``).
- The first run of the mutant check of the new logic left one survivor, the
  POST_PAUSE write enable without its handshake term, because no bench run
  drove a CONTROL write on idle channel pins. The bench now does, and the
  check catches all 14.
- The seventh design review found 13 faults in the plan and the interface
  (J1 to J13) before this run; the design review gives each fix.

Not checked
-----------

No LVS of the kit's LVS netlist, and none of the checks under "Not checked"
in *Tagus-PRM integration notes*. The bench does not check ``post_ready``
before any control reset, nor a pause written at the edges around the end
of a flush.

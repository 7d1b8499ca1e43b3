Post pause ECO: trial builds
============================

Run ``eco-1`` is the set of trial builds of the post pause ECO stage
(*Tagus-PRM implementation plan*, section "Release 1.5: post pause ECO") on
the routed release 1.4 top of run ``signoff-8``, before the plan's ECO
section was written and before the sign-off of record. Each trial ran
``make eco-gds`` on eight threads: the tap search took 15 s, the ECO stage
about 30 s, of which the router took under a second, and the GDS merge
about 30 s. The figures come from the stage's reports in
``build/tagus_prm_eco/reports`` and from a sign-off run of the layout checks
alone (``--only logic,timing,layout,decks``).

First attempt
-------------

The first run of the stage stopped at its first edit:

.. code-block:: text

   [ERROR ODB-0372] Attempt to disconnect iterm spare_axi_02_nand3_0/A of dont_touch net spare_axi_02_lo

The spares stage of release 1.4 holds every tie net dont_touch, and so does
the place repair stage with the port nets. The stage now lifts a net's
dont_touch for the one connection that it makes or breaks and sets it again
at once; the used spares lose theirs while they are rewired and get it back
before routing.

Taps and spares
---------------

``flow/eco_taps.py`` found every role on the first try, one or more nets a
role, and took the one nearest to its group. The stage then made the
connections that the plan lists and routed only the changed nets:

.. code-block:: text

   eco_taps: write_control: _07145_ from _13521_ (AND5x1_ASAP7_75t_R), 7.6 um from the group; 1 candidate(s): _07145_ 7.6 um
   eco_taps: data1_port: net4309 from hold4361 (BUFx2_ASAP7_75t_R), 4.0 um from the group; 3 candidate(s): net4309 4.0 um, net4308 4.3 um, net3008 9.2 um
   metal_eco: clock leaf clknet_leaf_2_ctl_clk, nearest sink u_regfile.rdata_q\[26\]$_DFFE_PP_ at 0.8 um
   metal_eco: chain u_regfile.rdata_q\[26\]$_DFFE_PP_ -> spare_axi_02_sdfh_0 -> u_regfile.rdata_q\[27\]$_DFFE_PP_ on _00031_
   metal_eco: 37 nets to route again
   metal_eco: 0 wiring faults

.. list-table:: Spares used
   :header-rows: 1

   * - Cell
     - Place (um)
     - Farthest cell it joins (um)
   * - ``spare_axi_02_nand3_0``, ``inv_0``, ``ao22_0``, ``nor2_0``, ``aoi21_0``, ``nor2_1``
     - 20.4 to 23.0, 9.9 to 10.1
     - 9.1, 1.9, 11.3, 132.2, 2.2, 11.9
   * - ``spare_axi_02_sdfh_0`` (POST_PAUSE)
     - 20.1, 10.4
     - 132.4
   * - ``spare_axi_01_nand3_0``, ``nor2_0``, ``nor2_1``, ``nand2_0``, ``oai21_0``
     - 16.7 to 19.6, 23.4 to 24.2
     - 29.2, 9.9, 25.4, 2.9, 119.7
   * - ``spare_west_13_nand2_0``, ``inv_0``
     - 22.8 and 24.7, 140.0 and 140.3
     - 133.8, 3.4

The 37 touched nets carried 216.7 um of wire before and 496.9 um after, so
the ECO added 280.3 um; 135.5 um of it is ``eco_pause_n``, from the flop to
the post group. One net that the stage did not touch (``_07428_``) changed its
wiring, because the router moved it to make way; its length stayed 1.0 um.

Timing
------

The stage timed the new paths twice: on the placement estimate after the
edits, and on extracted parasitics after routing (``eco_estimate.paths.rpt``
and ``eco_paths.rpt``; the plan's section "Timing" has every row):

.. code-block:: text

   write into POST_PAUSE      slow  setup  slack 645.7 ps       |  slack 646.5 ps
   POST_PAUSE to post_ready   slow  setup  slack 746.2 ps       |  slack 794.8 ps
   POST_PAUSE to post_ready   fast  hold   slack 69.6 ps        |  slack 43.9 ps
   read select                fast  hold   slack 11.2 ps        |  slack 13.4 ps
   post_ready next state      slow  setup  slack 110.1 ps       |  slack 142.3 ps
   chain into the flop        fast  hold   slack 28.7 ps        |  slack 28.7 ps

The whole top read the same as release 1.4 in the stage's own corner report
(setup +78.4 ps at SS, hold +4.6 ps at FF; release 1.4's final stage +78.3
and +4.6).

Frozen layers, masks and DEF
----------------------------

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 71 s
   {'cells_added': 0, 'cells_removed': 0, 'cells_resized': 0, 'cells_moved': 0, 'nets_rerouted': 38}
   check_masks: Changed layers: M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0), V4 (45/0), M5 (50/0), V5 (55/0), M6 (60/0), V6 (65/0), M7 (70/0)
   check_masks: PASS
   check_eco_def: SPECIALNETS: same
   check_eco_def: NETS: 14 new, 24 changed, 1 of them outside the ECO's list: _07428_

The signal nets kept to M2 to M5; M6 and M7 changed because the flop's
clock leaf was routed again on the clock layers (M4 to M7). M1 and every
base layer are unchanged.

Layout checks in sign-off
-------------------------

With the layout checks alone, the sign-off command passed every check it
ran on the ECO top in 20 min 27 s:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 73 s
   PASS  frozen       5 of 5 items passed, 81 s
   PASS  rtl          6 of 6 items passed, 83 s
   PASS  slack        36 of 36 items passed, 70 s
   PASS  drc          3 of 3 items passed, 1223 s
   figures: ... power_mw=210.77 period_ns=1.2 setup_slack_ns=0.088931 hold_slack_ns=0.004532 ...
   SIGNOFF PARTIAL tagus_prm_eco (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The bench of release 1.5 was not finished then, so the function checks were
left to run ``signoff-9``; the power figure of this run came from the bench
as it stood, and is not a figure of record.

The map below is drawn by ``make eco-map`` (``flow/eco_map.py``) from the
ECO's DEF, for the west edge from y = 0 to 150 um.

.. image:: images/tagus_prm_eco_1.png
   :width: 270
   :alt: west edge of tagus_prm after the ECO, run eco-1: used spares dark red, free spares light red, ECO wires blue

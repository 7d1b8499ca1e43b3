Top level, release 1.1 outline to GDS
=====================================

Run ``tagus_prm-route-2`` took the top on the release 1.1 floorplan (west
strip 28 um, macro gap 2 um, result strip 20.5 um, die 351.648 x
497.340 um) from synthesis to the merged GDS (``make gds-tagus_prm``), at
eight threads, on the views of the release 1.0 partition. Its layout is
the one signed off in run ``signoff-4``.

The global route left 34 tracks over capacity, 22 gcells at the centre
channel's mouth and three at the descriptor macros' pin face (104% at
most). The detailed route cleared them and ended with no violation. Hold
repair and the ECO closed hold at FF, and setup improved from the clock
tree to the final layout as the routed tree came out faster than its
estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold SS / FF (ps)
   * - Clock tree (estimated wires)
     - +37.4
     - +26.4 / +5.1
   * - Global route
     - +56.7
     - +26.1 / +5.1
   * - Detailed route, extracted
     - +67.7
     - +26.1 / +0.1
   * - ECO and final, extracted
     - +67.6
     - +27.1 / +5.9

Hold cells
----------

``make report-hold-cells`` sorts the cells added for hold by the sources of
the paths they sit on. Release 1.0's layout (run ``signoff-3``) had 2,934;
this layout has 869, of which 453 are the port delay chains.

.. list-table::
   :header-rows: 1

   * - Cells on paths from
     - Release 1.0
     - Release 1.1
   * - Flops only (scan links and flop-to-flop paths)
     - 2,007
     - 86
   * - Header and post data inputs, hold cells
     - 839
     - 268
   * - Header and post data inputs, port delay cells
     - 0
     - 453
   * - AXI4-Lite inputs, valid and ready inputs with flops
     - 88
     - 62
   * - Total
     - 2,934, 241.7 um2, 6.72% of cell area
     - 869, 72.9 um2, 2.14% of cell area

.. code-block:: text

   cts: port delay round 0 added 378 cells
   cts: port delay round 1 added 75 cells
   cts: port delay round 2 added 0 cells
   cts: hold repair added hold 99
   header and post inputs fast hold slack 16.6 ps to u_ingress.u_header_queue.g_slot[12].slot_data[39]$_DFF_P_/D (extracted)
   header and post inputs slow setup slack 74.0 ps to u_allocator.live[0][8]$_DFF_P_/D (extracted)

Hold repair after the tree added 196 more cells at global route and 119 in
the ECO, most of them on the post inputs, whose chains serve only two slots
each. On the header and post inputs, the worst hold at FF is +16.6 ps and
the worst setup at SS +74.0 ps, against +11.5 ps and +73.0 ps in release
1.0; the setup figure is on ``post_valid`` into the allocator, which has no
chain.

Clocks
------

.. code-block:: text

   check_clock_tree: slow clk: insertion 370.3 ps at u_part1/(latest flop inside) (pass, limit 595), skew 39.6 ps over 5796 flops (pass, limit 100), macros 45.5 ps ahead of the mean flop
   check_clock_tree: slow ctl_clk: insertion 336.8 ps at u_regfile.aw_addr_q[8]$_DFFE_PP_/CLK (pass, limit 714), skew 1.9 ps over 125 flops (pass, limit 100), macros 0.0 ps ahead of the mean flop
   check_port_clocks: fast clk: 2058 port registers, mean arrival 197.5 ps, farthest u_ingress.u_post_queue.g_slot[0].slot_data[10]$_DFF_P_/CLK at 225.4 ps, 27.9 ps off (pass, limit 30); 0 over

The port registers of the core clock reach 27.9 ps from their mean at FF
after detailed routing, 2.1 ps inside the window.

.. image:: images/tagus_prm_route_2.png
   :width: 360

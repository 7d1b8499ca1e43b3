Top level, first route and whole sign-off
=========================================

Run ``tagus_prm-route-1`` took the top from detailed placement through the
clock trees, routing, fill and the GDS merge with the partitions' GDS
(``make gds-tagus_prm``), on the views of the routed partition of run
``prm_part-route-1``, and then through one whole sign-off run.

Clock trees
-----------

The partitions' views carry their inside tree, so with ideal clocks the
placed top read -175.5 ps on ``u_part3/cand_first`` into the block select.
That path met once the tree was built, because the top's flops are then
clocked as late as the partitions' own flops.

Two things needed work. The descriptor macros sat on the register tree up
to 190 um from any tree net; they are now taken off the clock before the
tree is built and hung back through a three-buffer chain on the core-tree
net that clocks them 30 to 60 ps ahead of their drivers. The control clock
got a tree of only 67 ps against about 400 ps for the core tree, which gave
-284 ps of hold between the register file and the core. A chain of ten
buffers ahead of its tree root now lands it within 11 ps of the core flops
at SS.

.. list-table::
   :header-rows: 1

   * - Figure (flat, both levels)
     - SS
     - FF
     - Limit
   * - Core insertion
     - 411 ps
     - 255 ps
     - 595 ps
   * - Control insertion
     - 410 ps
     - 216 ps
     - 714 ps
   * - Flop skew, core clock
     - 42.8 ps
     - 30.8 ps
     - 100 ps
   * - Control flops against core flops
     - 11 ps
     - 27 ps
     - 50 ps
   * - Port registers from target, core clock
     - 26.7 ps
     - 
     - 30 ps
   * - Descriptor macros ahead of their drivers
     - 41 to 59 ps
     - 26 to 30 ps
     - 30 to 60 ps (plan)

Routing
-------

The first route left two M4 spacing markers between abutted descriptor
macros, the same fault as in the partition; the pairs now stand 96 nm
apart, and the route ends with no violation. Global routing left four gcell
edges over their adjusted capacity with free tracks, the tightest at the
mouth of the centre channel.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold SS / FF (ps)
   * - Detailed placement (ideal clocks)
     - -175.5
     - +14.9 / 
   * - Clock tree
     - +55.5
     - +16.3 / +5.6
   * - Global route
     - +63.1
     - +26.9 / +5.7
   * - Final, extracted
     - +65.3
     - +27.6 / +5.9

The worst setup path runs from ``res_ready`` to the result register
(+65.3 ps); the worst hold paths are the consume queue's scan links and the
AXI write data into the register file (+5.9 to +6.9 ps at FF). Shift mode
has +27.6 ps of hold at SS and +5.9 ps at FF, including chain 9, which
passes from ``clk`` to ``ctl_clk`` flops. Hold repair added 2,934 cells,
6.72% of the cell area, mostly on the header and post key inputs into the
queues.

Whole sign-off
--------------

.. code-block:: text

   figures: setup_slack_ns=0.069282 hold_slack_ns=0.006033 clock_latency_ns=0.387
            clock_skew_ns=0.0428 port_skew_ns=0.0279 clock_slew_ps=42.1
            placed_cells=20441 cell_area_um2=3595.6 router_violations=0

Twenty-three checks passed, among them slack, clocks, electrical, routing,
equiv, rtl, structure, crossings and gatesim. drc, lvs, power and ir failed
only because the configuration named a wrong path for the partition's GDS;
rerun with the path corrected, all four passed (power 254 mW, IR drop 0.91%
against the top's 2% share). levels needs a whole partition run that says
PASS, mutants caught 76.7% of 30 (limit 85%), and record needs a recorded
run.

.. image:: images/tagus_prm_route_1.png
   :width: 360

1 GHz grade: trial layouts
==========================

Run ``grade-2`` is the first build of both levels at 1.0 ns and 2.0 ns, with
the RTL fixes of the plan's section "Release 1.6: 1 GHz grade" in, through
the whole flow to GDS (``make gds-prm_part views-prm_part gds-tagus_prm`` on
eight threads, 2 min 13 s for both levels), and a second build of the top
after one further RTL fix. Figures are the flow's own reports at SS and FF,
with ideal clocks before the tree and extracted parasitics after routing.

First build
-----------

The partition met 1.0 ns at every stage. The find-first now starts at the
candidate register, and its worst path lies in the find-first itself:

.. code-block:: text

   report: place_detail wns 52.9 ps, tns 0.0 ps
   report: route_global slow setup_wns_ps 22.2 setup_tns_ps 0.0 hold_wns_ps 37.0
   report: route_global fast setup_wns_ps 247.4 setup_tns_ps 0.0 hold_wns_ps 13.7
   report: final slow setup_wns_ps 30.0 setup_tns_ps 0.0 hold_wns_ps 36.7
   report: final fast setup_wns_ps 246.9 setup_tns_ps 0.0 hold_wns_ps 12.0

Its tree reached 243.5 ps at SS (limit 250 ps inside the partition), with
8.5 ps of skew, and hold cells took 1.39% of the cell area.

The top missed at every stage from ``post_valid`` into the allocator:

.. code-block:: text

   synthesis: wns -306.7527, u_allocator.older[0][3] from post_valid
   report: place_detail wns -456.5 ps (scan_en into the partitions, flow only)
   report: route_global wns -25.9 ps, tns -84.1 ps
   report: route_detail slow setup_wns_ps -21.3 setup_tns_ps -45.4 hold_wns_ps 31.4

The placed path went through five full adders after ``post_accepted``.
Synthesis had folded the select of ``live + 1`` and ``live - 1`` back into
an adder with the late acceptance as its carry, and the block opening logic
(``older``, ``state``) still ran behind ``post_accepted``. The fix works the
allocator's next state out twice, for both values of ``post_accepted``,
keeps the two results as nets, and selects at the end. The ingress tests the
post queue's count the same way. The scan enable endpoints are timed only in
the flow, which leaves ``scan_en`` free so that shift paths get hold repair;
sign-off holds it at 0 in function.

Second build
------------

.. code-block:: text

   synthesis: wns -225.7042 (before buffering, fan-out 65 on the select)
   report: route_global slow setup_wns_ps 1.1 setup_tns_ps 0.0 hold_wns_ps 21.8
   report: route_global fast setup_wns_ps 137.0 setup_tns_ps 0.0 hold_wns_ps 6.3
   report: route_detail slow setup_wns_ps 5.9 setup_tns_ps 0.0 hold_wns_ps 20.0
   report: route_detail fast setup_wns_ps 154.7 setup_tns_ps 0.0 hold_wns_ps 6.1

The worst paths now run from ``res_ready`` into the result port register's
load (+1.1 ps at global route). Every logic cell of both final layouts lies
within 19.8 um of each spare type (limit 24 um).

.. list-table:: Before and after (flow reports)
   :header-rows: 1

   * - Figure
     - Top, first build
     - Top, second build
   * - Setup at SS, global route
     - -25.9 ps
     - +1.1 ps
   * - Setup at SS, routed
     - -21.3 ps
     - +5.9 ps
   * - Hold at FF, routed
     - +3.7 ps
     - +6.1 ps
   * - Cells with fill, final
     - not recorded
     - 132,950
   * - Cell area, final
     - not recorded
     - 29,926.3 um2

Not checked in this run: sign-off, flat timing across both levels and the
hand-off views' timing, which run ``signoff-10`` takes.

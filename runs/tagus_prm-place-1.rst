Top level, first synthesis and placement
========================================

Run ``tagus_prm-place-1`` took the top level at full size through
synthesis, floorplan, power grid, scan swap and stitch, and detailed
placement, with the four partitions as hard macros. Their LEF and Liberty
views were written from the placed partition of run ``prm_part-place-1``
(ideal clocks, about 199 ps clock-to-output at SS), one corner a session.

Synthesis gave 12,583 cells with 5,913 flops and no SLVT cell. The result
queue (about 2,300 flops) and the 16-entry header queue (about 1,300 flops)
hold most of them. The die is 389.2 x 497.3 um, smaller than the planned
400 x 520 um because the partition came out at 136.2 x 239.5 um. Both
channels are 12.0 um wide. After placement the top holds 29,408 instances,
13,193 of them taps and endcaps, and 3,563 um2 of cells. Each of the four
top chains holds 1,477 or 1,478 flops; the two reset synchronizers' four
flops are in no chain.

Timing
------

At SS with OCV and ideal clocks the worst setup slack in ``func`` is
+44.2 ps, with no negative path, and the worst hold slack +17.2 ps. Shift
mode has 5,254 ps of setup slack.

.. code-block:: text

    slack_ps  depth  start -> end
        44.2     12  res_ready -> u_ingress.hdr_ready_q$_DFF_P_/D
        50.4     12  res_ready -> u_result_stage.res_msg_id[9]$_DFFE_PP_/D
        77.8     15  post_valid -> u_allocator.live[2][8]$_DFF_P_/D

The worst paths start at ``res_ready``, which has only 564 ps after its
600 ps outside budget. It returns a result credit and enables the result
register in the same cycle, and the credit count sits in the west strip,
about 400 um away from the east-edge pin. The partitions' candidate outputs
reach the block select with 104 to 125 ps to spare.

Centre channel
--------------

A trial global route had no overflow. The centre channel uses 49.6, 54.9
and 52.0% of its horizontal tracks on M2, M4 and M6 at a quarter, half and
three quarters of its length, inside the 55 to 70% that the plan expected.
The tightest spot is the descriptor macros' pin face at 117%.

What was not run
----------------

No clock tree, routing, hold repair at the macros or equivalence check of
the top. The IR figure of the flow's own estimate (0.29% on VDD and 0.46%
on VSS, fed from every M9 strap, at an assumed 40 mW a partition) is not
the sign-off figure and is not used.

.. image:: images/tagus_prm_place_1.png
   :width: 360

Partition, first synthesis and placement
========================================

Run ``prm_part-place-1`` took the partition at full size (256 entries) from
RTL through detailed placement with the scan flops swapped in and the two
chains stitched. It was made at commit 6e06bb8 with ``make place-prm_part``.

Synthesis gave 14,212 cells (1,438 flops, all mapped to scan-swappable
``DFFHQN`` cells) and 1,613 um2 of logic, about half of the plan's estimate of
3,500 um2. The floorplan was therefore sized from the measured area: a core
of 134.0 x 237.3 um (aspect 1.77) at 54.0% utilization, with 1,758 endcaps
and 891 taps. After placement the partition holds 17,387 instances. The clock
tree, hold buffers at the 2,640 plane inputs and the routing are still to
come, and the plan expects about 3,000 more instances from them.

Entries per block
-----------------

The entries parameter may be set from 192 to 256 to come nearest 26,000
placed instances per partition. At 256, the largest setting, the partition
reaches 17,387 placed instances before the clock tree and hold repair, and
at 192 the synthesized netlist is about 15% smaller. No setting in the range
reaches 26,000, so ``ENTRIES`` stays at 256, which also gives the most
capacity. The estimate of 26,000 in the specification was high because the
find-first and the update engines came out smaller than planned.

Timing
------

At SS with 5% OCV, 36 ps uncertainty, 10% on the plane macros and the port
budgets, with ideal clocks:

.. code-block:: text

   Startpoint: claim_active$_SDFF_PP0_ (clocked by clk)
   Endpoint: cand_third[0]$_DFF_P_ (clocked by clk)
      55.39   55.39 v claim_active$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)
      ...     25 cells of claim decode, mask and find-first
      70.85 1064.44 v _27589_/Y (OR5x2_ASAP7_75t_L)
                   1141.26   data required time
                     75.34   slack (MET)

Every one of the worst paths runs from the claim register through the claim
decode and mask into the three-deep find-first. The plane reads into the
candidate register have about 585 ps of slack, the input ports 192 ps and the
output ports 207 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
   * - Synthesis
     - 14,212
     - 
     - -94.5 (synthesis's own estimate)
     - 
   * - Floorplan
     - 14,212 + 2,649 endcaps and taps
     - 53.99%
     - 
     - 
   * - Detailed placement
     - 17,387
     - 54.77%
     - +75.3
     - 0

A trial global route peaked at 117% in 3.3% of the die with no overflow.
The early sign-off run on the placed DEF passed lock, taps, constrained,
exceptions and sdc. The equivalence check proved the placed netlist equal to
the RTL. The find-first path will lose part of its margin to clock skew and
wire once the tree is built and the design routed; it is watched in the
next run.

.. image:: images/prm_part_place_1.png
   :width: 300

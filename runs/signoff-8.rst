Spare cells: sign-off of record for release 1.4
===============================================

Run ``signoff-8`` ran the sign-off command whole with ``--record`` on both
levels of the release 1.4 layout, the partition first, then the project's own
checks and the release bars. Both levels were laid out afresh from the
release 1.3 RTL, floorplans, outlines, pins and settings, with three flow
changes: the spares stage (plan, section "Spare cells"), the plane SRAMs
clocked with no lead (plan, section "Clocks and resets"), and every port net
held after electrical repair. The partition also repairs hold to 10 ps in
the flow and 8 ps in its routed ECO, and the top's routed ECO keeps 50 ps of
setup.

.. code-block:: text

   SIGNOFF PASS prm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record    (7 min 44 s)
   SIGNOFF PASS tagus_prm: 30 passed; not applicable: frozen, antenna, rebuilt, record               (18 min 6 s)
   PASS  power        3 of 3 items passed (partition), 4 of 4 (top)
   PASS  goals        2 of 2 items passed (partition), 6 of 6 (top)
   PASS  faults       2 of 2 items passed (partition), 2 of 2 (top)

Three earlier sign-offs of this release were not kept as the record:

- The partition's first run passed with +0.3 ps of hold at FF, on its
  ``scan_in`` and ``cmd_entry`` inputs. Flat timing reads hold inside a block
  4 to 6 ps worse than the block alone, so the flow's hold margin went from
  5 to 10 ps (8 ps in the routed ECO). The record run reads +11.0 ps.
- The top's first run was stopped after two minutes, when a trial of the
  routed ECO with a 50 ps setup margin lifted the top from +24.4 to +41.3 ps
  (flow figures) on ``post_valid`` into the allocator.
- The top's second run failed one check, ``electrical``:
  ``port_buffers: 1 ports meet logic with no buffer or pad between:
  hdr_valid``. Setup repair after the tree had removed the buffers behind
  ``hdr_valid``. Port nets other than the clocks are now don't-touch from
  the end of electrical repair, and the partition was signed off again with
  them.

Goals
-----

.. code-block:: text

   prm_part   power_mw      47.04 (at most 48.5)    die_area_um2  32,616 (at most 32,700)
   tagus_prm  power_mw     210.77 (at most 217.0)   die_area_um2 174,889 (at most 175,000; locked limit 194,000)
   tagus_prm  bench_match_rate_mps 166.7 (at least 166.0), bench_miss_rate_mps 833.3 (at least 830.0),
              bench_hdr_latency_cycles 9 (at most 9)

Spare cells
-----------

.. code-block:: text

   check_floorplan: build/tagus_prm/layout/final.def
     type                 group       axi      west   channel    result     all  farthest um
     groups wanted                      2        16        18        10
     INVx2_ASAP7_75t_L        2         4        32        42        24     102         19.2
     NAND2x2_ASAP7_75t_L      2         4        32        42        24     102         18.4
     NOR2x2_ASAP7_75t_L       2         4        32        42        24     102         19.6
     NAND3x2_ASAP7_75t_L      1         2        16        21        12      51         18.7
     AOI21x1_ASAP7_75t_L      1         2        16        21        12      51         19.7
     OAI21x1_ASAP7_75t_L      1         2        16        21        12      51         20.7
     AO22x2_ASAP7_75t_L       1         2        16        21        12      51         20.2
     XOR2x2_ASAP7_75t_L       1         2        16        21        12      51         20.2
     SDFHx1_ASAP7_75t_R       2         4        32        42        24     102         19.5
     TIELOx1_ASAP7_75t_R      1         2        16        21        12      51
   check_floorplan: build/prm_part/layout/final.def
     type                 group     logic     all  farthest um
     groups wanted                     24
     INVx2_ASAP7_75t_L        2        52      52         18.6
     NAND3x2_ASAP7_75t_L      1        26      26         18.0
     AOI21x1_ASAP7_75t_L      1        26      26         19.7
     SDFHx1_ASAP7_75t_R       2        52      52         18.7
     (the other types alike)

Cells are counted in the region that holds their centre, so a group on a
region's edge can count in two. The top's spares stage placed 2, 16, 21 and
12 groups in the AXI4-Lite, west, channel and result regions. Every spare
input is on its group's tie cell, every output is open, no spare stands in
a keep-out, halo, blockage or foreign region, and the spare flops are off
the chains (``make check-spares``). The reach is within 24 um at detailed
placement and also on both final layouts.

.. image:: images/tagus_prm_spares_signoff_8.png
   :width: 360

.. image:: images/prm_part_spares_signoff_8.png
   :width: 200

The pictures come from ``flow/spare_map.py`` on the final DEFs: macros in
blue, other cells in grey, spares in red, drawn 1 um larger than they are.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-7`` (release 1.3)
     - ``signoff-8``
   * - Spare groups: partition / top (AXI4-Lite, west, channels, result)
     - none
     - 26 / 51 (2, 16, 21, 12)
   * - Spare cells and area: partition / top
     - none
     - 364 cells, 59.9 um2 (3.24%) / 714 cells, 117.5 um2 (3.40%)
   * - Utilization at the spares stage without / with spares: partition / top
     - n/a
     - 54.74 / 54.93% and 80.63 / 80.70% (53.99% at the partition's floorplan, unchanged)
   * - Setup slack, SS: partition / top / flat
     - +81.8 / +104.1 / +67.0 ps
     - +115.6 / +88.9 / +81.7 ps
   * - Hold slack, FF: partition / top / flat
     - +8.8 / +5.7 / +5.7 ps
     - +11.0 / +4.5 / +4.2 ps
   * - Core insertion, SS, flat
     - 442.3 ps
     - 435.5 ps (limit 595)
   * - Partition's own insertion, SS (flow's check / sign-off)
     - 249.3 ps / n/a
     - 246.9 / 224.9 ps (budget 250)
   * - Core skew, SS, flat
     - 38.8 ps
     - 38.8 ps
   * - Port registers from their mean, core clock, flat
     - 14.5 ps
     - 13.1 ps
   * - Plane SRAMs ahead of their driving flops, SS / FF
     - 15.9 to 37.5 / 3.9 to 21.4 ps
     - -7.7 to +6.3 / -5.3 to +8.5 ps (plan: none needed)
   * - Plane SRAM read data setup at SS / inputs hold at FF
     - n/a
     - +552.4 / +19.3 ps
   * - Power: partition / top
     - 47.01 / 210.63 mW
     - 47.04 / 210.77 mW
   * - Static IR drop, VDD: partition / top
     - 0.21% / 1.02%
     - 0.21% / 1.02%
   * - Hold and port delay cells, partition / top
     - 0.59% / 1.66% (134 and 725 cells)
     - 1.38% / 2.02% (301 and 872 cells)
   * - Router violations / DRC violations, both levels
     - 0 / 0
     - 0 / 0
   * - Synthesized cells, partition / top
     - 14,185 / 12,307
     - 14,185 / 12,300
   * - Placed cells without taps and fill, partition / top
     - 14,965 / 18,312
     - 15,128 / 18,269 (spares included)
   * - Sign-off run time, partition / top
     - 15 min 27 s / 42 min 44 s
     - 7 min 44 s / 18 min 6 s

Timing
------

The top's worst setup path at SS is again the ``res_ready`` input into the
enables of the result queue's slot gates (+88.9 ps; +104.1 ps in release
1.3), and its worst hold at FF is the register file's AXI4-Lite inputs
(+4.5 ps). In the partition, the claim register into the candidate register
through the find-first has +115.6 ps, and hold is set by its ``cmd_key``
inputs (+11.0 ps). Flat, setup is set by ``post_valid`` into the allocator
(+81.7 ps) and hold by ``axi_awaddr[5]`` into the register file (+4.2 ps).
The partition's tree now reaches 224.9 ps at SS in sign-off (246.9 ps by
the flow's check), against 249.3 ps with the 30 ps SRAM lead of release 1.3.
The plane SRAMs' read paths keep +552.4 ps of setup at SS, and their inputs
+19.3 ps of hold at FF, with hold cells at 1.38% of the partition's cell
area (``make report-gates-prm_part``):

.. code-block:: text

   gate_report: SRAMs -7.7 to 6.3 ps ahead of their driving flops at slow
   gate_report: SRAMs -5.3 to 8.5 ps ahead of their driving flops at fast
   gate_report: SRAM read data setup 552.4 ps at slow, inputs setup 315.4 ps at slow and hold 19.3 ps at fast (worst)

Power rises by 0.03 mW in the partition and 0.14 mW at the top: the spares
only leak, and the layout's own cells moved a little.

Project checks
--------------

.. code-block:: text

   handoff (HANDOFF_RUN=signoff-8)    both kits written, 217 s
   handoff_timing: PASS: 16 figures within 3.0 ps of sign-off
   handoff_timing refused a changed budget                       (the check's bad input)
   equivalence, routed partition      EQUIVALENT, golden_x free, spares in the netlist
   equivalence, routed top            EQUIVALENT, golden_x free, spares in the netlist
   check_output_path: PASS: every one of 155 output bits comes from a register through buffers and inverters only
   scan_shift: 52 spare flops left out, 0 of them on a chain      (partition)
   scan_shift: 102 spare flops left out, 0 of them on a chain     (top, then every chain end to end)
   scan_shift: PASS (three runs)
   xprop: PASS
   flat_timing: PASS  setup +81.7 ps (SS), hold +4.2 ps (FF), 310 spare flops with tied clocks left out
   check_floorplan: PASS (partition placement, and make check-spares on three layouts)
   check_slvt: PASS (both levels, DEF and netlist)

The first run of the own checks, before the top's sign-off of record was
written, failed only ``handoff-timing``, which reads that report; it passed
when run again after it.

Release bars
------------

The release bars ran after this record was committed (commit 5baeb67), on
the same layouts, each with an out folder of its own:

.. code-block:: text

   SIGNOFF PASS prm_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels     (6 min 26 s)
   SIGNOFF PASS tagus_prm: 31 passed; not applicable: frozen, antenna, rebuilt            (16 min 28 s)
   PASS  record       21 of 21 items passed (partition), 22 of 22 (top)

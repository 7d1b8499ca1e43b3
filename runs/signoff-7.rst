Gated SRAM clocks: sign-off of record for release 1.3
=====================================================

Run ``signoff-7`` ran the sign-off command whole with ``--record`` on both
levels of the release 1.3 layout, the partition first, then the project's own
checks and the release bars. Both levels were laid out afresh from ``rtl/``
with the release 1.2 floorplans, outlines, pins and settings. The RTL
changes are the result data reset and the result queue's defined read past
its last slot, both taken in from release 1.2, and a clock gate in front of
every SRAM (plan, section "Power"). The layouts are those of the two
builds b of run ``gates-1``.

.. code-block:: text

   SIGNOFF PASS prm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record    (15 min 27 s)
   SIGNOFF PASS tagus_prm: 30 passed; not applicable: frozen, antenna, rebuilt, record            (42 min 44 s)
   PASS  power        4 of 4 items passed, 830 s
           note: each prm_part counts with the 47.01 mW of its own run
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 277 s
   PASS  drc          3 of 3 items passed, 2281 s

The top's run shared the machine with a CI run for its first 17 minutes.

Goals
-----

.. code-block:: text

   prm_part   power_mw      47.01 (at most 48.5)    die_area_um2  32,616 (at most 32,700)
   tagus_prm  power_mw     210.63 (at most 217.0)   die_area_um2 174,889 (at most 175,000; locked limit 194,000)
   tagus_prm  bench_match_rate_mps 166.7 (at least 166.0), bench_miss_rate_mps 833.3 (at least 830.0),
              bench_hdr_latency_cycles 9 (at most 9)

The faults planted by the configurations were all caught: a plane SRAM gate
stuck open (the SRAM clock benches print "extra edge"), a plane SRAM gate
stuck shut (the bench fails), a descriptor SRAM gate stuck open (the SRAM
clock benches), and release 1.1's result stage without the data reset (the
bench fails).

Power
-----

.. list-table:: Power on the ``workload`` run at TT, mW
   :header-rows: 1

   * - Class
     - Partition, ``signoff-6``
     - Partition, ``signoff-7``
     - Top, ``signoff-6``
     - Top, ``signoff-7``
   * - Total
     - 55.79
     - 47.01
     - 253.79
     - 210.63
   * - Internal
     - 23.67
     - 14.90
     - 11.86
     - 3.91
   * - Switching
     - 0.83
     - 0.82
     - 2.23
     - 2.15
   * - Leakage
     - 1.29
     - 1.29
     - 0.52
     - 0.52
   * - Clock network
     - 0.56
     - 0.55
     - 1.15
     - 1.24
   * - Sequential
     - 1.02
     - 1.02
     - 2.10
     - 2.10
   * - Combinational
     - 0.43
     - 0.43
     - 1.83
     - 1.79
   * - Macros (partitions count here at the top)
     - 53.78
     - 45.01
     - 248.71
     - 205.51

.. list-table:: Each SRAM without its fixed figure (Liberty clock energy and leakage), mW
   :header-rows: 1

   * - SRAM
     - ``signoff-6``
     - ``signoff-7``
   * - Plane SRAMs 0 to 2, partition 0
     - 2.378
     - 1.530
   * - Plane SRAMs 3 to 5
     - 2.378
     - 1.472 to 1.473
   * - Plane SRAMs 6 to 9
     - 2.378
     - 1.500
   * - Descriptor SRAMs 0 and 1
     - 2.379 to 2.412
     - 0.601
   * - Descriptor SRAMs 2 and 3
     - 2.371
     - 0.129 (leakage alone)

The fixed figures add 3 mW to each plane SRAM and 4 mW to each descriptor
SRAM in both runs. The partition comes out 0.1 mW under the plan's 47.1 mW
and the top 0.3 mW under its 210.9 mW. Each SRAM gate takes 1 to 10 uW. The
top counts each partition at partition 0's run, so its figure holds four
copies of 47.01 mW.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-6`` (release 1.2)
     - ``signoff-7``
   * - Setup slack, SS: partition / top / flat
     - +91.0 / +57.1 / +46.9 ps
     - +81.8 / +104.1 / +67.0 ps
   * - Hold slack, FF: partition / top / flat
     - +10.3 / +5.6 / +5.6 ps
     - +8.8 / +5.7 / +5.7 ps
   * - SRAM gate enables, flow's extracted timing: setup SS / hold FF
     - n/a
     - partition +382.8 / +121.8 ps, top +230.3 / +236.7 ps
   * - Core insertion, SS, flat
     - 363.9 ps
     - 442.3 ps (limit 595)
   * - Core skew, SS: flat / sign-off (top's own registers)
     - 39.1 / 41.0 ps
     - 38.8 / 31.5 ps
   * - Port registers from their mean, core clock: flat / sign-off
     - 25.6 / 31.6 ps
     - 14.5 / 16.7 ps (plan 30 ps, sign-off's bar 60 ps)
   * - Plane SRAMs ahead of their driving flops, SS / FF
     - 1 to 10 ps
     - 15.9 to 37.5 / 3.9 to 21.4 ps (plan 30 to 60 ps)
   * - Descriptor SRAMs ahead of their driving flops, SS / FF
     - 41 to 59 / 26 to 30 ps
     - 32.2 to 64.1 / 21.8 to 37.5 ps
   * - Hold and port delay cells, partition / top
     - 0.45% / 2.13%
     - 0.59% / 1.66% (134 and 725 cells)
   * - Static IR drop, VDD: partition / top
     - 0.25% / 1.21%
     - 0.21% / 1.02% (shares 1% and 2%)
   * - Router violations / DRC violations, both levels
     - 0 / 0
     - 0 / 0
   * - Synthesized cells, partition / top
     - 14,202 / 12,793 (the ECO's resynthesis)
     - 14,185 / 12,307
   * - Placed cells without taps and fill, partition / top
     - 14,920 / 18,581
     - 14,965 / 18,312
   * - Coverage, lines / branches: partition / top
     - 100 / 100%, 100 / 99.5%
     - 100 / 100%, 100 / 99.5%
   * - Mutants, all / control: top
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20 (the same two survivors)

The top's worst setup paths at SS are the ``res_ready`` input, with its
600 ps budget, into the enables of the result queue's slot gates (+104.1 to
+108.1 ps), and then the core reset synchronizer's output into the register
file's read data (+226.8 ps). In
release 1.2 the ECO's reset gate sat on the ``res_ready`` path; with the
reset in the RTL the path is as short as in release 1.1. Flat, the worst path
is inside the partitions, from the claim register to the candidate register
through the find-first (+67.0 ps, and +81.8 ps in the partition's own run). Hold is set by the
register file's AXI4-Lite inputs at FF (+5.7 ps), as before.

The gated clock tree closes the port register figure: sign-off reads
16.7 ps, under the plan's 30 ps. The plane SRAMs' lead grew from 1 to 10 ps
to 15.9 to 37.5 ps at SS, but stays short of the plan's 30 to 60 ps at both
corners, so that item stays open.

Project checks
--------------

.. code-block:: text

   handoff (HANDOFF_RUN=signoff-7)    both kits written, 318 s
   handoff_timing: PASS: 16 figures within 3.0 ps of sign-off
   handoff_timing refused a changed budget                       (the check's bad input)
   equivalence, routed partition      EQUIVALENT, golden_x free
   equivalence, routed top            EQUIVALENT, golden_x free (no don't-care)
   check_output_path: PASS            155 result data bits from registers through buffers and inverters only
   scan_shift: PASS                   2 chains (partition), 12 chains (top, all simulated)
   xprop: PASS                        0 unknown in 229 clk and 113 ctl_clk samples; result data 0 in 160 samples over 2 core resets
   test-check-cases                   scan_shift, xprop (twice) and flat_timing refused their bad inputs
   flat_timing: PASS                  4 sessions; setup +67.0 ps SS, hold +5.7 ps FF; port registers within 14.5 ps
   check_hold_area, check_clock_tree, check_port_clocks, check_floorplan: pass
   check_slvt: PASS                   both levels' final DEF and netlist
   report-gates                       partition: setup +382.8 ps, hold +121.8 ps; top: setup +230.3 ps, hold +236.7 ps

Release bars
------------

On the same build, each with its own output folder, the partition first:

.. code-block:: text

   SIGNOFF PASS prm_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels     (15 min 34 s)
   SIGNOFF PASS tagus_prm: 31 passed; not applicable: frozen, antenna, rebuilt            (53 min 10 s)
   PASS  record       21 of 21 items passed (partition), 22 of 22 (top)

Both shared the machine with the release run's rebuild and sign-off in a
fresh clone (run ``release-1.3``), which is why the top took longer than its
record run.

.. image:: images/tagus_prm_signoff_7.png
   :width: 360

.. image:: images/prm_part_signoff_7.png
   :width: 200

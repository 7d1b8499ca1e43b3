Tagus-PRM integration notes
===========================

Tagus-PRM is delivered as one hard block, ``tagus_prm``, with the four
partitions already placed inside it. You integrate it as a macro with its own
power grid up to M9. This page lists what the chip needs to know about its
edges, clocks, resets, power and test. The behaviour at the ports is given
in the interface page.

Views
-----

``make handoff`` writes the hand-off views of both levels into
``build/handoff/``: GDS, abstract LEF, Liberty at the slow, typical and fast
corners, the final netlist, SPEF, and the SDC of each mode. The partition's
views are included because the top's netlist instantiates ``prm_part``.

Every view is built from the SLVT-free setup, and the block contains no SLVT
cell. The SRAM timing rests on the kit's typical-only SRAM model with a 10%
derate, so the SRAM path figures are estimates.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``hdr_*`` and ``post_*``, centred on the block's horizontal centre
       line, next to the receive pipeline
   * - East
     - ``res_*``, next to the completion engine
   * - South
     - ``axi_*``, ``ctl_clk``, ``ctl_rst_n`` at the south-west corner;
       ``scan_*`` at the south end of the column channel
   * - West, at the centre channel
     - ``clk`` and ``rst_n``

Signals use M1 to M7 inside the block. Keep chip routing over the block to
M8 and above only where the block's power straps leave room.

Timing budgets
--------------

The block closes with these outside delays, counted from the mean clock
arrival at its port registers. Your side must fit in them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
   * - ``hdr_*``, ``post_*``
     - ``clk``
     - 480 ps, inputs and outputs
   * - ``res_*``
     - ``clk``
     - 600 ps, inputs and outputs
   * - ``axi_*``
     - ``ctl_clk``
     - 1,300 ps, inputs and outputs
   * - ``scan_*``
     - shift clock, 10 ns
     - 4 ns

Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.
Every result output and every ready output comes straight from a flop.

Clocks and resets
-----------------

``clk`` (1.2 ns) and ``ctl_clk`` (2.4 ns) must come from one source, with each
rising edge of ``ctl_clk`` on every second rising edge of ``clk``, because the
block times paths between them as synchronous. The insertion delay inside the
block is at most 595 ps for ``clk`` and 714 ps for ``ctl_clk``, to every flop
and macro; balance your neighbours' trees to it.

``rst_n`` and ``ctl_rst_n`` may be driven asynchronously. Each is synchronized
inside the block by two flops of its own clock, for assertion as well as
release, so the block leaves reset and enters it two clock edges after the
pin changes. Either clock must run for its reset to take effect.

Power
-----

The block has one supply pair, VDD and VSS, on straps of M8 and M9 across its
whole area. Place bumps or chip straps over them. The static IR drop budget is
2% of the supply at the top level and 1% inside each partition. The
partition's ten plane macros draw about 3 mW each and the four descriptor
macros 4 mW each.

Scan
----

The block has 12 scan chains. Hold ``scan_en`` at 0 in function. In shift
mode, set ``scan_en`` to 1 and run every clock at 10 ns; every clock gate then
stays open.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Flops per chain
   * - 0 to 7
     - chains ``2k`` and ``2k + 1`` run through partition ``u_part{k}``
     - 719
   * - 8 to 11
     - the top level
     - 1,477 or 1,478

``SDFHx1_ASAP7_75t_R`` has only an inverting output, so each flop inverts the
data it passes on. A chain of odd length delivers its input inverted. The two
flops of each reset synchronizer are in no chain. The figures above come from
the placed netlists of runs ``prm_part-place-1`` and ``tagus_prm-place-1``.

Tagus-PRM integration notes
===========================

Tagus-PRM is delivered as one hard block, ``tagus_prm``, with the four copies
of its partition ``prm_part`` and its four descriptor SRAMs already placed
inside it. You place it as a macro, connect its supply straps on M9, and
balance your clock trees against its insertion delay. The behaviour at its
ports is given in *Tagus-PRM interface*.

Release 1.6 is the 1 GHz grade of the same block, laid out afresh at
``clk`` 1.0 ns and ``ctl_clk`` 2.0 ns (see "Release 1.6: 1 GHz grade"). Its
section gives what changes for you. The other sections keep the figures of
the releases that they name.

This page describes release 1.5 (run ``signoff-9``, release run
``release-1.5``), which adds the register bit CONTROL.POST_PAUSE as a
metal-only ECO on the routed release 1.4 top (see "Release 1.5: masks and
register"). Its cells, their places, the partition, the outline, the pins
and the power grid are those of release 1.4, and the figures of this page
are release 1.4's except where a table names run ``signoff-9``. Release 1.4
(commit 5baeb67, run ``signoff-8``, release run ``release-1.4``) laid both
levels out afresh with the RTL, floorplans, outlines and pins of release
1.3. Release 1.4 adds groups of
spare cells to both levels (see "Spare cells"), and the plane SRAMs now
receive their clock level with the flops that drive them. Its figures come
from run ``signoff-8`` unless a table says otherwise. Outline and pins are
those of earlier runs, which these layouts keep. Where a figure was not
measured, the page says so. Release 1.3 (commit 0f28b45) ran every SRAM
clock through a clock gate of its own (*Tagus-PRM implementation plan*,
section "Power"), and release 1.4 keeps those gates. Release 1.2 (commit
1f0391e) was the result reset ECO on release 1.1's layout (commit 954f4aa).
Releases 1.3 and 1.4 have the same ports and the same result reset
behaviour. Release 1.0 (commit 7e587e4) had a wider top of 389.232 x
497.340 um with the same ports and partition.

Hand-off kit
------------

``make handoff`` writes the kit into ``build/handoff/``. It holds both levels,
because the top's netlist and parasitics instantiate ``prm_part``. In
release 1.5 the top's views were those of the ECO top; from release 1.6 they
are the top's own again. The manifest lists each file of the kit.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - Layout for the chip merge. The SRAM macros are empty cells in it.
   * - LEF
     - Abstract for placement and routing.
   * - Liberty, slow, typical and fast
     - Timing model of the block for chip-level timing.
   * - Routed netlist
     - Timing and gate-level simulation.
   * - LVS netlist
     - The routed netlist with physical cells and supply connections.
   * - SPEF
     - Parasitics of the routed layout. They were extracted with the kit's
       single set of extraction rules, and the same SPEF serves the slow,
       typical and fast corners.
   * - SDC, ``func`` and ``shift``
     - Stand-alone constraints of each mode, generated from the block's
       constraints.
   * - MANIFEST
     - Every file of the kit, listed.

The block uses RVT and LVT cells only. The project's SLVT check passed on
the final DEF and netlist of both levels (run ``signoff-7``).

Outline
-------

Both levels have their origin at the lower-left corner of the die. The DEF
die area, the LEF abstract (``FOREIGN`` at 0 0, no origin offset) and the GDS
boundary (layer 235/0) all start at (0, 0). The GDS database unit is
0.25 nm.

.. list-table:: Outline and placement (DEF, LEF and GDS of runs ``signoff-5`` and ``signoff-2``)
   :header-rows: 1

   * - Level
     - Size (um)
     - Die area (um2)
     - Placement
   * - ``tagus_prm``
     - 351.648 x 497.340
     - 174,888.6
     - placed by you
   * - ``prm_part``
     - 136.188 x 239.490
     - 32,615.7
     - ``u_part0`` at (28.032, 254.670) N, ``u_part1`` at (176.208, 254.670)
       N, ``u_part2`` at (28.032, 3.180) FS, ``u_part3`` at (176.208, 3.180)
       FS
   * - ``fakeram_256x128``
     - 16.720 x 84.000
     - 1,404.5
     - four, FN, at x 314.376 and y 60.576, 144.672, 268.704 and 352.800

The top routes its signals up to M7 and each partition up to M6. The
top's abstract blocks M1 to M9 over the whole outline, so none of your
signals can cross the block.

Pins
----

The pins were placed by the router's pin placer, which orders them by their
wiring and not by bit. Each signal pin is a 0.084 x 0.024 um shape at the die
edge, at a pitch of at least 0.096 um. The north edge has no pins. Release
1.1 keeps every interface on the same edge and inside the same span as
release 1.0, but the pin placer chose new positions within it, and the
AXI4-Lite and scan pins moved west with the narrower west strip. Take the
positions from the release's LEF, not from release 1.0's.

.. list-table:: Pins of ``tagus_prm`` (DEF ``PINS`` section, run ``signoff-5``)
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Position and order along the edge (um)
   * - Header
     - ``hdr_*``, 78 pins
     - West
     - M4
     - y 237.660 to 274.428, interleaved with ``post_*``
   * - Post
     - ``post_*``, 192 pins
     - West
     - M4
     - y 238.716 to 264.828, except ``post_valid`` at 138.780 and
       ``post_ready`` at 138.684
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - West
     - M4
     - y 252.636 and 244.764, among the header and post pins
   * - Result
     - ``res_*``, 157 pins
     - East
     - M4
     - y 200.028 to 254.556
   * - Register file
     - ``axi_*``, 106 pins
     - South
     - M5
     - x 13.020 to 37.884; those east of x 28.032 stand under ``u_part2``,
       and their routes reach the west strip in the 3.18 um below it
   * - Control clock and reset
     - ``ctl_clk``, ``ctl_rst_n``
     - South
     - M5
     - x 18.108 and 17.340, among the ``axi_*`` pins
   * - Scan
     - ``scan_in[11:0]``, ``scan_out[11:0]``, ``scan_en``
     - South
     - M5
     - x 154.236 to 186.108 in three groups: chains 0, 1, 4 and 5 with
       ``scan_en`` and ``scan_in[8]``, ``[10]`` and ``[11]`` at 154.236 to
       155.292, ``scan_out[8]`` to ``[11]`` at 175.068 to 175.356, and
       chains 2, 3, 6 and 7 with ``scan_in[9]`` at 185.244 to 186.108
   * - Supply
     - ``VDD``, ``VSS``
     - whole area
     - M9
     - vertical straps 1.6 um wide, from y 1.071 to 496.269: 32 of
       ``VDD`` centred at x = 6.28 + 10.8k (k = 0 to 31) and 33 of ``VSS``
       at x = 3.08 + 10.8k (k = 0 to 32)

Note that ``post_valid`` and ``post_ready`` sit about 100 um south of the
rest of the post interface. The exact position of every pin is in the LEF.

The M9 straps are the block's only supply pins. Connect your grid to them
from above. Inside the block, M8 straps cross them, M7 straps reach the
partitions' M6 supply pins, and M5 straps reach the descriptor SRAMs' M4
supply pins.

.. list-table:: Pins of ``prm_part``, before placement in the top (DEF ``PINS`` section, run ``signoff-2``)
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Position along the edge (um)
   * - Command
     - ``cmd_*``, 74 pins
     - South
     - M5
     - x 36.396 to 98.700
   * - Claim
     - ``claim_*``, 9 pins
     - South
     - M5
     - x 56.748 to 67.596
   * - Candidates
     - ``cand_*``, 28 pins
     - South
     - M5
     - x 54.636 to 76.236
   * - Clock and reset
     - ``clk``, ``rst_n``
     - South
     - M5
     - x 67.788 and 58.092
   * - Scan
     - ``scan_in[1:0]``, ``scan_out[1:0]``, ``scan_en``
     - South
     - M5
     - x 63.660 to 99.660
   * - Supply
     - ``VDD``, ``VSS``
     - across the width
     - M6
     - 44 horizontal straps of each net, 0.288 um wide, at a 5.4 um pitch

The south copies ``u_part2`` and ``u_part3`` are mirrored, so the pins of all
four copies face the centre channel.

Clocks
------

The table gives the clock arrival at every sink, from the block's clock pin,
measured flat across both levels by the project's flat timing check
(``make flat-timing``) on the layouts of run ``signoff-8``. Ranges are the
latest arrivals, with the constraints' 5% late derate. The port register rows
give the mean of early and late arrival at the registers that meet the ports,
which is the point from which the port budgets below are counted. Balance
your neighbours' trees against those rows.

.. list-table:: Clock insertion delay (flat timing, run ``signoff-8``)
   :header-rows: 1

   * - Clock
     - Sinks
     - SS (ps)
     - FF (ps)
     - Cap (ps)
   * - ``clk``
     - 5,788 flops of the top
     - 405.9 to 435.5
     - 243.3 to 267.8
     - 595
   * - ``clk``
     - 5,752 flops in the partitions
     - 396.7 to 426.5
     - 243.9 to 265.4
     - 595
   * - ``clk``
     - 40 plane SRAMs, behind their clock gates
     - 399.8 to 422.2
     - 246.7 to 261.9
     - 595
   * - ``clk``
     - 4 descriptor SRAMs, behind their clock gates
     - 356.9 to 375.1
     - 222.5 to 226.7
     - 595
   * - ``ctl_clk``
     - 125 flops
     - 443.4 to 446.0
     - 231.7 to 234.5
     - 714
   * - ``clk``
     - 2,058 port registers of the top, mean
     - 393.7, all within 13.1
     - 243.7, all within 14.5
     -
   * - ``ctl_clk``
     - 124 port registers, mean
     - 418.8, all within 1.3
     - 220.1, all within 1.4
     -

The skew of ``clk`` is 38.8 ps at SS and 24.5 ps at FF over its 11,540 flops,
and 78.5 ps and 45.3 ps with the SRAMs included. The skew of ``ctl_clk`` is
2.6 ps and 2.7 ps over its 125 flops. The limit is 100 ps per clock. The 310
spare flops have their clock pins tied, so they are not counted. The
sign-off of the top alone in run ``signoff-8``, which sees each partition
through its Liberty view, puts the mean arrival at the ``clk`` port
registers at 416.2 ps (SS) and 258.3 ps (FF), and at the ``ctl_clk`` port
registers at 417.2 ps and 219.4 ps. Its farthest ``clk`` port register is
14.6 ps from that mean at SS (its bar is 60 ps).

Release 1.4's clock is close to release 1.3's. The mean at the ``clk`` port
registers is 8.0 ps earlier at SS and 3.3 ps earlier at FF than in run
``signoff-7`` (401.7 ps and 247.0 ps), and the mean at the ``ctl_clk`` port
registers is 3.8 ps and 1.9 ps later (415.0 ps and 218.2 ps). Release 1.3
clocked the plane SRAMs ahead of their drivers, and their range of arrivals
has moved 25 to 28 ps later at SS and 6 to 15 ps later at FF. Balance your
neighbours' trees against the figures of release 1.4.

``ctl_clk`` (2.4 ns) must be divided from ``clk`` (1.2 ns) outside the block,
with each rising edge of ``ctl_clk`` on every second rising edge of ``clk``,
as *Tagus-PRM interface*, section "Clocks and resets", states. The block
times the paths between the two clocks as synchronous, with both clocks
starting at 0 and no offset between their pins. Any skew between the
``clk`` and ``ctl_clk`` pins therefore comes out of the hold slack between
the two clocks. The flat timing check (``make flat-timing``) reports the
worst path between the two clocks. On the layouts of run ``signoff-8`` it
gave these margins, in function mode:

.. list-table:: Hold slack between the clocks of release 1.4 (flat timing, run ``signoff-8``)
   :header-rows: 1

   * - Paths
     - Cut by
     - SS
     - FF
   * - ``clk`` flops to ``ctl_clk`` flops (counters into the register file)
     - ``ctl_clk`` later than ``clk``
     - 50.2 ps
     - 55.2 ps
   * - ``ctl_clk`` flops to ``clk`` flops and ports (register file to
       ``scan_out[8]``)
     - ``ctl_clk`` earlier than ``clk``
     - 144.0 ps
     - 35.5 ps

Keep the skew between the two pins of release 1.4 well under these margins.
Release 1.6 has margins of its own (section "Release 1.6: 1 GHz grade"). In
shift mode both clocks run at the same 10 ns period with aligned rising
edges.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's port registers (the port register rows above). Your
side must fit in it. Every minimum delay is 0 ps, so your inputs must not
change before the clock reaches the block's port registers, and the block's
outputs may change as soon as it does.

.. list-table:: Port budgets (block constraints and sign-off limits, run ``signoff-5``)
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Outside delay, inputs and outputs
   * - ``hdr_*``, ``post_*``
     - func
     - ``clk``, 1.2 ns
     - 480 ps
   * - ``res_*``
     - func
     - ``clk``, 1.2 ns
     - 600 ps
   * - ``axi_*``
     - func
     - ``ctl_clk``, 2.4 ns
     - 1,300 ps
   * - ``scan_in``, ``scan_out``
     - func
     - ``clk``, 1.2 ns
     - 100 ps, nominal, because no function data passes
   * - every functional and scan port
     - shift
     - ``clk`` or ``ctl_clk``, 10 ns
     - 4,000 ps
   * - ``rst_n``, ``ctl_rst_n``
     - func and shift
     - none
     - no outside budget. The path from the pin to its synchronizer is
       bounded to one period (1.2 ns, 2.4 ns, and 10 ns in shift), and hold
       is not checked.
   * - ``scan_en``
     - func and shift
     - none
     - held at 0 (func) or 1 (shift), so no path from it is timed

Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver and every output
with a 4 fF load, in both modes. The ready and result outputs come straight
from flops. With these budgets the worst flat setup slack is +46.9 ps at SS,
on ``res_ready`` through a new reset gate into the result port register
(+64.5 ps in release 1.1, into a result queue slot's clock gate), and the
worst hold slack is +5.6 ps at FF, on ``axi_rready`` into the register
file.

Resets and flush
----------------

The rules for each reset alone, for flush and for the first access after a
reset are given in *Tagus-PRM interface*, sections "Clocks and resets" and
"Plane clear and flush". For integration they mean the following.

- ``rst_n`` and ``ctl_rst_n`` may come from any source, asynchronously. Each
  is synchronized by two flops of its own clock for assertion and release, so
  its clock must run while the reset is low, and a pulse that spans no rising
  edge of that clock is missed.
- A core reset discards every posted receive, queued operation and queued
  result. Headers accepted before it get no result, so your receive pipeline
  and completion engine must treat them as lost, and software must post its
  receives again. The register file keeps its settings and AXI accesses still
  complete.
- After a core reset, ``hdr_ready`` and ``post_ready`` rise only when the
  plane clear ends, 64 ``clk`` cycles after the synchronized release in run
  ``signoff-5``'s bench. Wait for the ready outputs rather than counting
  cycles.
- A control reset drops any AXI transaction in progress without a response,
  so your AXI master must be reset by the same ``ctl_rst_n``. A flush request
  that the core has not yet acknowledged is dropped, so software must request
  it again after the reset (STATUS.FLUSHING shows whether a flush is
  running). Matching carries on.
- During a flush, ``hdr_ready`` and ``post_ready`` stay low while queued
  results keep flowing, and ``res_ready`` may stall them without stalling the
  flush. The write response to CONTROL comes only after both ready outputs
  have fallen.
- ``res_hit``, ``res_index``, ``res_msg_id`` and ``res_desc`` read 0 from
  the third ``clk`` edge after ``rst_n`` falls until the first result, at
  power-up and after every core reset, so a four-state simulation of your
  chip carries no x from them into the completion engine. For one cycle
  before they clear, while ``res_valid`` is already low, they still show the
  discarded result. A control reset alone leaves them unchanged. This is
  release 1.2's change; release 1.1 left them x until the first result and
  kept the last result across a core reset.
- The first access after either reset, in the first cycle in which its ready
  output is high again, is accepted like any other, so your side needs no
  extra wait.

The bench's ``core_reset``, ``ctl_reset`` and ``flush`` tests passed on the
RTL and on the final netlist in run ``signoff-5``.

Scan
----

The block has 12 scan chains. Hold ``scan_en`` at 0 in function. In shift,
set ``scan_en`` to 1, which also opens every clock gate, and run ``clk`` and
``ctl_clk`` at 10 ns with aligned rising edges. Chains 8 and 9 each run
through part of the register file on ``ctl_clk`` and through flops on
``clk``, so their shift hold between the two rests on the trees staying
balanced (see "Clocks"). In release 1.0 only chain 9 did; release 1.1 keeps
the flops of one clock net together along each chain, and the register
file now straddles the two western slices.

.. list-table:: Scan chains (project's scan check on the routed netlists of run ``signoff-9``)
   :header-rows: 1

   * - Chains
     - Where
     - Flops per chain
     - Output
   * - 0 to 7
     - chains ``2k`` and ``2k + 1`` run through partition ``u_part{k}``
     - 719
     - inverted
   * - 8
     - the top, 1,434 flops on ``clk`` and 43 on ``ctl_clk``
     - 1,477
     - inverted
   * - 9
     - the top, 1,397 flops on ``clk`` and 81 on ``ctl_clk``
     - 1,478 (release 1.4: 1,477)
     - true (release 1.4: inverted)
   * - 10
     - the top, ``clk`` only
     - 1,477
     - inverted
   * - 11
     - the top, ``clk`` only
     - 1,478
     - true

``SDFHx1_ASAP7_75t_R`` has only an inverting output, so each flop inverts the
data it passes on, and a chain of odd length delivers its input inverted. The
four flops of the two reset synchronizers are in no chain. The scan check
left out the 309 unused spare flops (101 at the top and 52 in each
partition) and found none of them on a chain. The used spare flop
``spare_axi_02_sdfh_0``, which holds POST_PAUSE, is flop 72 of chain 9,
between ``u_regfile.rdata_q[26]`` and ``u_regfile.rdata_q[27]``. Every bit
that enters chain 9 after it arrives one shift later than in release 1.4,
and the chain's output is no longer inverted, so chain 9's patterns must be
generated again; the other eleven chains are as in release 1.4. It traced every chain in the routed netlists
and shifted data through all 12 in simulation, with the lengths and
polarities above. No test patterns were generated.

Power
-----

Power is the sign-off's figure on the bench's ``workload`` test at TT and
0.7 V. The supply currents are that power divided by 0.7 V, because the
sign-off report gives no current figure. They are averages over the workload.
The IR drop is the sign-off's static drop, with the supplies taken as ideal
at each level's own pins.

.. list-table:: Power and static IR drop (sign-off reports, run ``signoff-8``)
   :header-rows: 1

   * - Level
     - Power
     - Current
     - IR drop, VDD
     - IR drop, VSS
     - Share
   * - ``prm_part``, each copy, within the top's figure
     - 47.0 mW
     - 67.2 mA
     - 0.21% (1.48 mV)
     - 0.21% (1.46 mV)
     - 1%
   * - ``tagus_prm``, whole block
     - 210.8 mW
     - 301.1 mA
     - 1.02% (7.14 mV)
     - 0.88% (6.13 mV)
     - 2%
   * - partition and top together
     -
     -
     - 1.23%
     - 1.08%
     - 3%

Your grid must deliver 301.1 mA on average into the ``VDD`` straps and take
the same from the ``VSS`` straps. Of the block's 210.8 mW, the four partitions
take 188.2 mW, the descriptor SRAMs 17.5 mW and the top's own cells 5.1 mW.
On the same workload, release 1.4 takes 0.14 mW more than release 1.3
(210.77 mW against 210.63 mW in run ``signoff-7``), and each partition
0.03 mW more (47.04 mW against 47.01 mW). Every SRAM clock is gated, as in
release 1.3, so the supply current varies with the traffic. An SRAM whose
gate is open draws 2.24 mW more than one whose gate is shut. The top counts
each partition at partition 0's share of the workload, so these figures are
an upper bound for it.
The top's drop is measured from its M9 straps to the partitions' pins and its
own cells, and the partition's from its M6 pins, so the two add up. Any drop
in your grid up to the M9 straps is in neither figure.

Spare cells
-----------

Both levels hold groups of spare cells in their base layers, so that a small
logic fix can be made in the metal and via layers alone. Every group has the
same fourteen cells, and every spare instance and net name starts with
``spare_``.

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Count
   * - ``INVx2_ASAP7_75t_L``
     - 2
   * - ``NAND2x2_ASAP7_75t_L``
     - 2
   * - ``NOR2x2_ASAP7_75t_L``
     - 2
   * - ``NAND3x2_ASAP7_75t_L``
     - 1
   * - ``AOI21x1_ASAP7_75t_L``
     - 1
   * - ``OAI21x1_ASAP7_75t_L``
     - 1
   * - ``AO22x2_ASAP7_75t_L``
     - 1
   * - ``XOR2x2_ASAP7_75t_L``
     - 1
   * - ``SDFHx1_ASAP7_75t_R`` (scan flop, QN output, no reset)
     - 2
   * - ``TIELOx1_ASAP7_75t_R``
     - 1

.. list-table:: Spare groups by region (run ``signoff-8``)
   :header-rows: 1

   * - Level
     - Region
     - Groups
   * - ``prm_part`` (each copy)
     - the logic column and the south strip
     - 26
   * - ``tagus_prm``
     - AXI4-Lite logic, west of the partitions and below 30 um
     - 2
   * - ``tagus_prm``
     - west strip
     - 16
   * - ``tagus_prm``
     - centre and column channels, less the centre channel's mouth
     - 21
   * - ``tagus_prm``
     - descriptor SRAM column and result strip
     - 12

That is 26 groups in each partition and 51 at the top, 155 in all (2,170
cells). Every logic cell of the placed design stands within 24 um of a spare
of every type, measured between cell centres at detailed placement (17.6 to
19.7 um in the partition, 18.4 to 20.7 um at the top). Cells that timing
repair adds after the clock tree can stand farther, although in run
``signoff-8`` none did: the final layouts read 17.6 to 19.7 um in the
partition and 18.4 to 20.7 um at the top.

Each group's tie cell drives every input of the group, the spare flops'
clock pins included, and every spare output is open. The flops are off the
scan chains. To use a spare in a metal-only fix:

#. Find the nearest group of the cell type you need by the ``spare_`` prefix.
#. Cut the wires from the group's tie net (``spare_<region>_<NN>_lo``) to the
   inputs you use, and route the new nets to them and from the spare's
   output. Leave unused inputs on the tie net.
#. For a spare flop, also hang its ``CLK`` pin on a leaf net of the clock
   and clock gate of the flops it exchanges data with, whose arrival is
   within a few picoseconds of theirs, and check its hold at FF. Stitch it
   into a chain beside a flop of the same clock through ``SI`` and ``SE``,
   and update the chain's order and inversion count.
#. Change only M1 to M7 and V1 to V6 at the top, and M1 to M6 and V1 to V5
   in a partition. On M1 only the landing pads of V1 vias change. Cells,
   their places, fill, V0 and everything below, and the power grid on M8
   and M9 stay as released.
#. In the release's ``[frozen]`` check, list nothing under ``except``
   unless the check reports a spare that the fix used, and then only that
   spare by name.

A fix with one spare gate on a short net with one load adds up to about
57 ps at SS to the path it lands on (*Tagus-PRM implementation plan*,
section "Spare cells"). Long nets, fanout and two-stage fixes add more. Time
the path before you commit the fix.

Release 1.5 used 14 spares of the top: seven of group ``axi_02`` (among them
the flop ``sdfh_0``), five of ``axi_01`` and two of ``west_13``, as the plan's
section "Release 1.5: post pause ECO" lists. Their unused inputs and every
other spare are still tied off. Near the AXI4-Lite corner the free spares
now stand farther: the project's spare check on the ECO layout found a
NAND3 41.3 um, a NOR2 38.9 um, an AO22 28.6 um and an AOI21 28.3 um from
the farthest logic cell there, beyond the 24 um reach, so a later fix in
the register file takes cells from ``west_07`` or ``west_14`` and must be
timed for the longer nets.

Release 1.5: masks and register
-------------------------------

Release 1.5 changes only metal and via masks of the top. The project's mask
change list compared the release 1.4 and release 1.5 top GDS layer by layer
(run ``signoff-9``, ``make check-masks``):

.. list-table:: Masks
   :header-rows: 1

   * - Layers
     - Release 1.5
   * - M2 to M7 and V1 to V6
     - changed: make these twelve masks again
   * - M1, V0 and every layer below, M8, V7, V8, M9, pins and labels
     - unchanged
   * - The partition ``prm_part``
     - unchanged

The new bit is CONTROL[1] POST_PAUSE (*Tagus-PRM interface*, section "Post
pause"). It is held by a spare flop on ``ctl_clk``, and it reaches
``post_ready``'s register on ``clk`` through a path timed between the two
related clocks. That path has 43.9 ps of hold slack at FF, on top of the
clock budgets in "Clocks", so keep ``ctl_clk`` and ``clk`` aligned at the
block's pins as those budgets say. Apply the control reset at power-up with
or before the first release of the core reset: POST_PAUSE has no reset of
its own, and ``post_ready`` is unknown until the control reset has acted.
Software that flushes while posts are paused writes 0x3 to CONTROL, since a
flush written as 0x1 also ends the pause.

No port, pin, timing arc or budget of the block changes. The top's Liberty
views of release 1.5 were written from the ECO layout.

Release 1.6: 1 GHz grade
------------------------

Release 1.6 has the function, ports, outline, pin edges and pin order of
release 1.5, and is laid out afresh from its RTL at 1.0 ns. No pin moved.
CONTROL[1] POST_PAUSE is now part of the RTL, with the same behaviour and
power-up rule as in release 1.5 (section "Release 1.5: masks and
register"), and its flop is an ordinary register of the register file on a
scan chain that the kit's chain description lists.

Every mask of both levels is new: make the full mask set of the top and
the partition from the kit's GDS. The release 1.5 masks do not apply.

.. list-table:: Clocks and budgets of the grade
   :header-rows: 1

   * - Item
     - Release 1.6
   * - ``clk``
     - 1.0 ns, 1 GHz
   * - ``ctl_clk``
     - 2.0 ns, divided by two from ``clk`` outside the block, rising with
       every second ``clk`` edge
   * - Scan shift
     - 10 ns on both clocks, as before
   * - ``hdr_*``, ``post_*`` budget
     - 480 ps outside, as before
   * - ``res_*`` budget
     - 600 ps outside, as before
   * - ``axi_*`` budget
     - 1,300 ps outside on ``ctl_clk``, as before
   * - Insertion delay caps
     - 595 ps core and 714 ps control, as before

The port budgets do not shrink with the period, so the block's own side of
each port has 200 ps less than in release 1.5. The rates are 200 M
posted-and-matched messages and 1,000 M unmatched headers a second.

Scan chains are stitched afresh by location, so their lengths and ends
differ from release 1.5's. Take them from the kit's ``tagus_prm.chains.txt``,
which the project's scan check writes from the routed netlists, and give the
tester the new chain description.

The table gives the clock arrival at every sink of release 1.6, measured
flat across both levels by the project's flat timing check on the layouts of
run ``signoff-11``, in the same terms as the release 1.4 table in "Clocks"
(latest arrivals with the 5% late derate; port registers as the mean of
early and late arrival). ``runs/insertion_table.py`` prints these rows from
the check's clock tables. Balance your neighbours' trees against the port
register rows: they are about 60 ps earlier than in release 1.4 at SS.

.. list-table:: Clock insertion delay of release 1.6 (flat timing, run ``signoff-11``)
   :header-rows: 1

   * - Clock
     - Sinks
     - SS (ps)
     - FF (ps)
     - Cap (ps)
   * - ``clk``
     - 5,788 flops of the top
     - 340.5 to 370.6
     - 214.0 to 233.2
     - 595
   * - ``clk``
     - 5,752 flops in the partitions
     - 349.4 to 373.7
     - 215.4 to 241.6
     - 595
   * - ``clk``
     - 40 plane SRAMs, behind their clock gates
     - 350.7 to 374.2
     - 214.3 to 243.9
     - 595
   * - ``clk``
     - 4 descriptor SRAMs, behind their clock gates
     - 292.8 to 346.4
     - 183.0 to 241.4
     - 595
   * - ``ctl_clk``
     - 126 flops
     - 333.8 to 335.5
     - 175.4 to 177.2
     - 714
   * - ``clk``
     - 2,059 port registers of the top, mean
     - 332.4, all within 14.3
     - 208.4, all within 10.1
     -
   * - ``ctl_clk``
     - 126 port registers, mean
     - 314.4, all within 0.8
     - 166.1, all within 0.8
     -

The paths between ``clk`` and ``ctl_clk`` are timed as synchronous with no
offset between the pins, as in release 1.4, so any offset between the two
pins comes out of the hold slack between the clocks. The table gives the
worst hold slack in function mode on the release 1.6 layouts, from the
sign-off command's timing of the top (run ``signoff-11``) and from the
project's flat timing check (run ``clocks-1``, on the same GDS). Each
analysis finds its own worst path.

.. list-table:: Hold slack between the clocks of release 1.6 (func mode)
   :header-rows: 1

   * - Paths
     - Cut by
     - Analysis
     - SS
     - FF
   * - ``ctl_clk`` flops to ``clk`` flops and ports
     - ``ctl_clk`` earlier than ``clk``
     - sign-off, ``signoff-11``
     - 28.3 ps
     - 24.6 ps
   * - ``ctl_clk`` flops to ``clk`` flops and ports
     - ``ctl_clk`` earlier than ``clk``
     - flat, ``clocks-1``
     - 165.5 ps
     - 40.3 ps
   * - ``clk`` flops and ports to ``ctl_clk`` flops
     - ``ctl_clk`` later than ``clk``
     - sign-off, ``signoff-11``
     - 63.3 ps
     - 65.8 ps
   * - ``clk`` flops and ports to ``ctl_clk`` flops
     - ``ctl_clk`` later than ``clk``
     - flat, ``clocks-1``
     - 49.9 ps
     - 52.9 ps

At the pins of release 1.6, ``ctl_clk`` may therefore arrive at most
24.6 ps earlier than ``clk`` (sign-off at FF, from ``u_regfile.rresp_q[0]``
to the scan input of header queue slot 0) and at most 49.9 ps later (flat at
SS, from ``scan_in[9]`` to the scan input of ``u_regfile.w_data_q[16]``),
before any uncertainty of your own. The 35.5 ps of release 1.4 does not
hold: an offset of that size with ``ctl_clk`` early fails hold in release
1.6.

The hand-off kit of release 1.6 is the one that run ``release-1.6`` wrote
with ``make signoff`` from a fresh clone (``build/handoff/prm_part`` and
``build/handoff/tagus_prm``, with the manifest of each). It holds the same
kinds of file as before: GDS, abstract LEF, Liberty views at SS, TT and FF
(each written in a session of its own), the routed netlists for timing and
for LVS, the SPEF, plain SDC of both modes, and at the top the scan chain
description. ``make handoff-timing`` times each level from the kit's files alone and
compares with the sign-off report; on these layouts all 16 figures came
within 3 ps (largest difference 2.7 ps, hold at SS in the top's shift
mode).

Estimates
---------

The SRAMs have typical-corner views only. These figures rest on them and are
estimates:

- The timing of every path into or out of an SRAM, at SS and FF. Those paths
  use the typical view with a 10% derate, and the block's slow and fast
  Liberty views carry the resulting margins.
- The SRAM power, which is what their Liberty gives (2.24 mW at every clock
  edge pair, charged only while the SRAM's clock gate is open, plus
  0.13 mW of leakage) and a fixed 3 mW for each plane SRAM and 4 mW for
  each descriptor SRAM. Power, IR drop and the supply currents above follow from
  it.

The power also leaves out glitches, because the workload's activity comes
from a simulation without cell delays.

Not checked
-----------

These were not checked in run ``signoff-8``, nor in run ``signoff-11`` of
release 1.6:

- LVS of the block merged with the chip. Within the block, the kit has no LVS
  deck, so the sign-off traced the GDS's metal and vias to the cells' pins and
  the port labels, but extracted no devices.
- The SRAM layouts. The GDS holds the SRAMs as empty cells, so their layouts
  must be merged at chip level, and no DRC or LVS has been run inside them.
- DRC of the whole area. The kit's deck ran on 68 of the partition's 336
  windows and 360 of the top's 1,800 windows, and markers in rules that the
  kit's stock blocks also break were not judged.
- Antenna rules, which the kit does not have.
- Electromigration of wires and vias.
- Signal integrity and crosstalk. Timing has no coupling effects.
- Dynamic IR drop. Only the static drop was analysed.
- Power at SS and FF, and the peak supply current.
- A separate extraction for each timing corner.

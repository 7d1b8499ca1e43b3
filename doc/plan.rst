Tagus-PRM implementation plan
=============================

Tagus-PRM is the posted-receive matcher of one 400 Gb/s NIC port. It holds up
to 1,024 posted receives in four blocks of 256 entries and matches each
incoming message header against them in posting order. Each block is one copy
of the hardened partition ``prm_part``. The top level ``tagus_prm`` takes
posts and headers on its west edge, keeps the buffer descriptors, picks the
oldest match across the four blocks and returns results on its east edge.

The block is built on ASAP7 with RVT and LVT cells only, because the product
has dropped the SLVT implant mask. It runs at 833 MHz (1.2 ns) and has 44 SRAM
macros. What you see at the ports and registers is specified in the interface
page. This page gives the structure, floorplan, clocking and budgets behind
it, with the figures measured on the built design.

The statement of work estimated about 26,000 placed instances per partition
and 114,000 in all. As built, a partition has 17,572 placed instances and the
whole design 88,705, of which 11,369 are taps and endcaps at the top (runs
``prm_part-route-1`` and ``signoff-4``, fill not counted; 90,729 with the
wider top of release 1.0). The state
of the matcher lives in the plane macros and the descriptor store, so little
logic surrounds them, and ``ENTRIES`` is already at its largest setting (see
Units). The size is not padded to reach the estimate.

Matching structure
------------------

The 60-bit key is split into ten 6-bit chunks. Chunks 0 to 2 hold the
context, 3 to 5 the source rank and 6 to 9 the tag. Each chunk has a plane: a
64 x 256 SRAM (``fakeram7_64x256``) whose word ``v`` has bit ``e`` set when
entry ``e`` of the block has that chunk equal to ``v``. A lookup reads all ten
planes of every block at the header's chunk values, in one cycle. Entry ``e``
is a candidate when

.. code-block:: text

   valid[e] & ctx[e] & (src_wild[e] | src[e]) & (tag_wild[e] | tag[e])

where ``ctx``, ``src`` and ``tag`` are the AND of bit ``e`` of the words read
from the planes of that field. An entry posted with a source wildcard sets no
bit in planes 3 to 5 and sets ``src_wild[e]`` instead. The tag wildcard works
the same way for planes 6 to 9. The valid and wildcard flags are flops.

The macros have no write mask, so setting or clearing one entry's bit is a
read-modify-write: the word is read in one cycle and written back in the next
with one bit changed. A post therefore costs two slots and a consume two. A
lookup of a header that misses costs one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Posted-and-matched rate
     - 166.7 M/s
     - post 2 + lookup 1 + consume 2 = 5 slots of 1.2 ns
   * - Port rate at 300-byte messages
     - 166.7 M/s
     - 400 Gb/s / (300 x 8 bit)
   * - Unmatched header rate
     - 833 M/s
     - one slot each
   * - Header-to-result latency
     - 9 cycles
     - 2 in ingress, 7 in the pipeline below

Pipeline
--------

One scheduler at the top issues every operation, one per slot, into the issue
register. Slot ``s`` is the cycle in which an operation sits there.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Lookup
     - Post or consume
   * - s
     - top issue register
     - key chunks sent to all four partitions
     - key chunks, entry and target block
   * - s + 1
     - partition command registers
     - read address to all ten planes
     - read address to the target's ten planes
   * - s + 2
     - plane outputs
     - AND of the planes, wildcards and ``valid`` into the candidate register
     - bit ``e`` set or cleared and written back; flags updated
   * - s + 3
     - partition
     - three lowest candidates of ``cand & valid & ~claim`` into the result
       register
     -
   * - s + 4
     - top select
     - correction against the two previous winners, oldest block with a hit,
       winner registered
     -
   * - s + 5
     - top
     - claim to the winner's partition, descriptor read
     - descriptor written (post's first slot)
   * - s + 6
     - top
     - descriptor and index into the result register
     -

A header accepted in cycle ``a`` reaches the issue register in ``a + 2`` and
the result port in ``a + 9``. No stage is spare.

Claim and correction
~~~~~~~~~~~~~~~~~~~~

The winner of lookup H is known at the end of ``s + 4``. It reaches its
partition as a claim in ``s + 5``, where it is registered. The registered
claim masks the entry out of the find-first of ``s + 6``, which belongs to the
lookup issued in ``s + 3``, and clears ``valid[e]`` at the end of ``s + 6``.
Lookups issued in ``s + 1`` and ``s + 2`` have passed their find-first before
the claim arrives, so the top compares their candidates in H's block with H's
winner. Each lookup is therefore corrected against the winners of the two
lookups issued just before it, which can remove two candidates, and each
partition returns three.

This registered-claim variant was chosen over a combinational claim with two
candidates because it leaves no combinational path across the partition
boundary. Every partition input enters a flop and every output leaves one, so
the partition and the top can be closed apart. The cost is a find-first of
three instead of two and a second winner register at the top.

Hazards
~~~~~~~

- A lookup issued in the slot after a post's second slot reads the written
  word, because the post writes in ``s + 2`` and that lookup reads in
  ``s + 3``.
- A consume has priority over the posts and headers that wait when it is
  due, from s + 8 of its lookup. Otherwise operations issue strictly in
  acceptance order, which is the matching order.
- A header takes its result credit at acceptance, so it never waits for
  result space and a later post cannot overtake it.
- A post is accepted only when an entry is reserved for it, so a header is
  never held behind a post that has no room.
- A post into a reopened block issues only after the consume that emptied it
  has written its planes.
- The descriptor RAM of a block is read only in ``s + 5`` of a lookup and
  written only in ``s + 5`` of a post's first slot, so reads and writes never
  meet.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Job
   * - Top
     - ``prm_ingress``
     - header and post queues, acceptance order, entry reservation, result
       credits
   * - Top
     - ``prm_scheduler``
     - one operation per slot, consume priority, plane clear, flush
   * - Top
     - ``prm_allocator``
     - filling block, fill position, block states, live counts, age order
   * - Top
     - ``prm_block_select``
     - correction against the previous winners and oldest-block choice
   * - Top
     - ``prm_desc_store``
     - four ``fakeram_256x128`` macros behind ``prm_desc_ram``
   * - Top
     - ``prm_result_stage``
     - result register, result queue, ``res_`` interface
   * - Top
     - ``prm_regfile``, ``prm_counters``
     - AXI4-Lite register file on ``ctl_clk``, event counters on ``clk``
   * - Top
     - ``prm_reset_sync``
     - two-flop reset synchronizer, one for each clock
   * - Partition
     - ``prm_plane``
     - command register slice, entry decoder and update engine of one plane,
       with its ``fakeram7_64x256`` behind ``prm_plane_ram``
   * - Partition
     - ``prm_flags``
     - 3 x 256 wildcard and valid flops behind one clock gate
       (``prm_clock_gate``, an ``ICGx1_ASAP7_75t_R``)
   * - Partition
     - ``prm_find_first``
     - three lowest set bits of the candidate vector

Entries per block is ``ENTRIES`` in ``prm_pkg``, 256 by default. The range
192 to 256 is allowed, and the value was to be set from the first synthesis so
that a partition comes nearest 26,000 placed instances. At 256, the largest
setting, the placed partition has 17,387 instances before the clock tree and
17,572 after routing, and no setting in the range comes nearer, so
``ENTRIES`` is 256 (run ``prm_part-place-1``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk``
     - 1.2 ns
     - block pin
     - everything except the register file
   * - ``ctl_clk``
     - 2.4 ns
     - block pin, divided from ``clk`` outside the block, rising edges on
       every second ``clk`` edge
     - register file
   * - shift
     - 10 ns on every clock
     - tester
     - scan shift with ``scan_en`` high

The two functional clocks are timed together as synchronous clocks, so the
register file reads core status and counters directly and the flush request
crosses as a timed path. No synchronizer is needed between them. Their trees
must be balanced so that the control flops arrive within 50 ps of the core
flops that they exchange data with.

Each reset input is synchronized by two flops of its own clock, for assertion
and release. Every other flop has a synchronous reset or none (data
registers such as the queue slots, and the result port register up to
release 1.1), so the scan netlist needs no scan flop with an asynchronous
reset. The synchronizer flops are left
out of the scan chains.

Insertion delay is capped at 595 ps for the core clock and 714 ps for the
control clock, from the block pin to every flop and macro, because the
neighbouring blocks exchange data with this block at full rate. The core
budget is split into 300 ps at the top (pin to partition clock pins) and
250 ps inside a partition, which leaves 45 ps. Skew is at most 100 ps in each
domain, measured flat across both levels.

The macro inputs need 50 ps of hold at every corner (the macros have a
typical view only), so the plan first clocked the plane and descriptor macros
30 to 60 ps ahead of the flops that drive them, with at most one hold cell
planned per input.

At the top this was built. The descriptor macros are taken off the tree before
it is built and then hung on the register-tree net that clocks them 41 to
59 ps ahead of their drivers at SS and 26 to 30 ps at FF (run
``tagus_prm-route-1``).

In the partition the plane macros need no lead, and from release 1.4 none
is built. The lead serves two kinds of path: the read data out of a macro
into the candidate and update registers, which a lead helps at SS, and the
macro's address, data and enable inputs, whose hold a lead helps at FF. With
the macros clocked -7.7 to +6.3 ps from their driving flops at SS and -5.3 to
+8.5 ps at FF, the worst read path still has +552.4 ps of setup slack at SS,
and hold repair closes the inputs at +19.3 ps at FF with hold cells at 1.38%
of the partition's cell area (``make report-gates-prm_part``, run
``signoff-8``). The lead of 30 ps that release 1.3 asked of the tree builder
gave 15.9 to 37.5 ps at SS and cost insertion delay: the tree reached
249.3 ps of its 250 ps budget. Without it the tree reaches 221 to 246 ps
in the trial builds of run ``spares-1``.

Floorplan
---------

Partition
~~~~~~~~~

The plan sized the partition from an estimate of about 3,500 um2 of cells,
which gave a core of about 35,300 um2 (about 141 x 250 um). The first
synthesis gave 1,613 um2, and the outline below was sized from that figure
(run ``prm_part-place-1``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Plane macro
     - 33.25 x 46.8 um
     - ``fakeram7_64x256``
   * - Macro area
     - 15,560 um2
     - 10 x 1,556 um2
   * - Cell area at the floorplan
     - 1,613 um2
     - first synthesis
   * - Core area
     - 31,800 um2
     - (15,560 + 1,613) um2 / 0.54
   * - Core outline
     - 134.0 x 237.3 um
     - aspect ratio 1.77, chosen so that the height just holds the five
       macro rows, 5 x (46.8 + 0.096) um, above a 2 um strip; the spine
       between the two macro columns is 67.5 um
   * - Utilization at the floorplan
     - 53.99%
     - run ``prm_part-place-1``
   * - Die
     - 136.2 x 239.5 um, 32,616 um2
     - core and a margin of 1.08 um on each side; the outline goal is at
       most 32,700 um2, and the aspect ratio is within the required 1 to 2
   * - Cell area after routing
     - 1,803 um2
     - taps, clock tree, hold cells and repair add 12% (run ``signoff-2``)

The ten plane macros stand in five rows of two, flush with the west and east
core edges. The macro pins lie on the macros' west edge, so the west column is
mirrored (MY) and every pin edge faces the central spine. Each macro's update
engine sits at its own pin face. The candidate AND chain runs down the spine,
so only the 256 candidate wires and the command bus cross each row. Planes are
assigned to rows so that the source group and the tag group each finish
before they join the context chain, with their wildcard flops beside that
join. The candidate register, the find-first and every partition pin sit at
the south end of the spine. The pins are on M5 on the south edge. Signals
route on M1 to M6, and the power grid ends on M6, where the top connects to
it.

Top
~~~

The four partitions form a 2 x 2 array with 12 um channels. The north row is
placed R0 and the south row MX, so all partition pins face the horizontal
centre channel. A west strip holds the header and post ingress at the
west-edge pins, the scheduler and the allocator, with the register file at its
south end beside the AXI pins on the south edge. An east strip holds the block
select at the channel's mouth, the four descriptor macros in a column mirrored
to face the result stage, and the result registers at the east-edge pins.

The command broadcast, the partition results, the claims and the post
descriptors run along the centre channel, about 300 nets in its middle. The
descriptor and message id nets run 303 um or more, from the west strip to
the descriptor macros' pin face. The channel is 12 um wide and has 770
horizontal tracks on M2, M4 and M6, or 577 after the global router's 25%
reserve. Its busiest cut is the mouth at the west strip's east edge, which
every net that leaves the strip crosses, because the partitions block M1 to
M6 and M7 runs north-south: 301 nets in release 1.0 (52% of the tracks)
and 417 in release 1.1 (72%), by ``make report-strips`` on the final
layouts of runs ``signoff-2`` and ``tagus_prm-route-2``. A trial global route used 50 to 55% of the channel's
horizontal tracks in its middle (run ``tagus_prm-place-1``). The fallback
once planned for an overflow, a descriptor route south of the array with
pipeline flops, is not available: it needs an RTL change, and the band
below the partitions is 3.08 um of halo and margin with no rows. The west
strip's width carries that margin instead. Signals route on M1 to M7, power
on M8 and M9.

The plan put the die at about 400 x 520 um. Release 1.0 built it at
389.2 x 497.3 um (193,581 um2, run ``signoff-3``) with a west strip of
56 um, a 4 um macro gap and a 28 um result strip. From release 1.1 each
strip's width is derived from what it holds, below, and the die comes out
at 351.6 x 497.3 um, or 174,889 um2, against the outline goal of at most
175,000 um2. The strip widths stand in one place, the top's layout
settings; the floorplan computes the die, the macro positions and the pin
spans from them. The height is unchanged: two partitions, the 12 um
channel, two macro halos of 2 um and two core margins of 1.08 um.

.. list-table::
   :header-rows: 1

   * - Across the die, west to east
     - Release 1.0
     - Release 1.1
     - Derivation
   * - West strip
     - 56 um
     - 28 um
     - see below
   * - Partitions and channel
     - 284.4 um
     - 284.4 um
     - 2 x 136.2 um and the 12 um channel
   * - Macro gap
     - 4 um
     - 2 um
     - no cell stands between the partitions and the descriptor macros, so
       the gap needs only the spacing between the two macros' edge shapes;
       the halos of 2 um overlap in it
   * - Descriptor macros
     - 16.7 um
     - 16.7 um
     - ``fakeram_256x128``, one column
   * - Result strip
     - 28 um
     - 20.5 um
     - see below
   * - Die width
     - 389.2 um
     - 351.6 um
     - the sum, rounded up to the 0.432 um placement grid

``make report-strips`` measures what each strip holds in the final layout.
In run ``signoff-2`` (release 1.0's layout) it gave the figures below. The
cell width is the strip's logic cells at the placement density of 0.60,
spread over the height they occupy. The route width is the vertical tracks
on M3, M5 and M7 (48.2 a micron after the global router's 25% reserve) that
the nets lying wholly in the strip need at their busiest horizontal cut.
Hold cells are counted among the cells.

.. list-table::
   :header-rows: 1

   * - Strip
     - Width inside the core
     - Logic cells
     - Cell width
     - Nets at the busiest cut
     - Route width
   * - West
     - 54.9 um
     - 1,469 um2 over 264 um
     - 9.3 um
     - 545
     - 11.3 um
   * - Result
     - 27.1 um
     - 896 um2 over 406 um
     - 3.7 um
     - 399
     - 8.3 um

West strip, 28 um. It holds the header and post ingress at the west-edge
pins, the scheduler, the allocator and, at its south end, the register
file. Inside the core it is 26.9 um wide, and 24.9 um of that lies outside
the partitions' halo. Averaged over the strip, its cells and routes would
fit in 20.6 um (9.3 um of cells and 11.3 um of routes, counted as if they
could not share width). The width is set instead by the centre channel's mouth. The
scheduler drives the command broadcast into the channel there, the queues
hand their heads to it there, and the pin placer puts the header and post
pins beside it, so about 1,000 um2 of cells gather within 20 um of the
mouth (958 um2 in run ``signoff-2``), and every net from the strip to the
rest of the top leaves through the mouth (see above). With a 20 um strip
the cluster did not fit beside the mouth, and a third of the ingress moved
into the channel. At placement 555 nets then crossed the strip's edge,
against 440 at the same stage of release 1.0, and the channel's west end
overflowed (run ``tagus_prm-place-2``). Spreading the header and post pins along the edge,
a soft blockage over the channel and a placement region for the strip's
units did not keep the cluster out of the channel; the width did. The
global route left 2,134 overflowing tracks at 24 um and 13 to 69 at 28 um
(run ``tagus_prm-place-3``), against 6 in release 1.0.

Result strip, 20.5 um. It holds the result registers at the east-edge pins
and the descriptor macros' read and write logic. Inside the core it is
19.4 um wide, and 17.4 um of that lies outside the descriptor macros'
halo. Its cells (3.7 um) and routes (8.3 um) need 12 um together, and the
rest is kept for the descriptor macros' pin face, where every read and
write of the four macros turns. In release 1.0 the pin face reached 117%
of the router's capacity at placement (run ``tagus_prm-place-1``). At
20.5 um the global route left three gcells there over capacity, the
tightest at 104%, and the detailed route left no violation (run
``tagus_prm-route-2``).

The result stage's ready input, ``res_ready``, enables the result
registers and the result queue's slot gates along the strip. At 18.5 um
the stage spread further north and south, and that path lost 30 ps at
global route (run ``tagus_prm-place-3``).

Pins. The header and post pins stay on the west edge, the results on the
east edge, the core clock and reset at the west mouth of the centre
channel, and scan at the south mouth of the column channel, each placed by
the pin placer inside the same span as in release 1.0. The AXI4-Lite pins
and the control clock and reset stay on the south edge from the core's
corner to 20 um past the west strip; that span shrinks from 75 to 47 um for
their 108 pins, of which those past the strip stand under the south-west
partition, whose halo and the core margin leave a band of 3 um below it for
their routes into the strip on M2, M4 and M6.

Hold cells at the top. Run ``tagus_prm-route-1`` added 2,934 hold cells
(242 um2, 6.72% of the top's cell area). ``make report-hold-cells`` sorts
them by the paths they serve: about 1,900 sit on scan links, and 839
on the header and post data inputs. Both have one cause: every queue slot
has a clock gate and a subtree of its own, up to 35 ps apart at the fast
corner. A scan chain in location order crossed between subtrees at almost
every link, and each slot flop that a data input feeds (16 for a header
input, 2 for a post input) was padded on its own. From release 1.1 the
top's chains keep the flops of one clock net together, and each queue data
input gets one delay chain at its port, ahead of its fanout, before hold
repair runs. The chains are sized from the worst hold at FF and topped up
once, and a port gets one only where its setup at SS keeps the repair
margin; they only add delay, so hold at SS gains. Their cells count as hold
cells against the 10% limit. The top's four chains are still vertical
slices of the die, west to east, each running north on its west half and
south on its east half; within a slice the flops of one clock net follow
one another, and the nets come in the mean order of their flops.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
   * - Setup at SS, 0.63 V, 100 C
     - 1,200 ps less 36 ps uncertainty, 5% derate on cells and nets, 10% on
       the SRAMs (typical view only)
   * - Hold at SS and FF
     - 8 ps uncertainty
   * - Header and post ports
     - 480 ps outside the block, inputs and outputs
   * - Result ports
     - 600 ps outside the block
   * - AXI4-Lite ports
     - 1,300 ps outside the block, on ``ctl_clk``
   * - Partition inputs (``cmd_``, ``claim_``, ``rst_n``)
     - 600 ps outside the partition, for the top's launch and the channel
   * - Partition outputs (``cand_``)
     - 700 ps outside the partition, for the channel and the top's select
   * - Core insertion delay
     - 300 ps at the top plus 250 ps in a partition, against 595 ps
   * - Control insertion delay
     - under 714 ps, within 50 ps of the core flops it exchanges data with
   * - Skew
     - 100 ps per domain
   * - Port registers
     - within 30 ps of one target arrival for each clock, at each level
   * - Static IR drop
     - 1.0% inside a partition and 2.0% at the top, 3% in total; plane
       macros 3 mW and descriptor macros 4 mW each
   * - Hold buffers
     - under 10% of cell area at each level, at most one hold cell planned
       per SRAM input (2,640 in a partition)

Every port budget has a minimum of 0 ps, counted like the maximum from the
mean clock arrival at the level's port registers. An input may therefore
change as soon as the clock reaches those registers, and a port register
clocked later than the mean needs that difference, the hold time and the
8 ps of uncertainty in its input path at FF.

The figures for the SRAM paths rest on the kit's typical-only SRAM model and
are estimates.

Scan and test
-------------

Both levels have full scan with ``SDFHx1_ASAP7_75t_R`` flops. This cell has
only an inverting output, so the chains invert. The flops are swapped after
the floorplan and stitched by location after the first global placement. Each
partition has two chains, and the top has four of its own, so the top has 12
scan inputs and outputs. In shift mode ``scan_en`` is 1, every clock runs at
10 ns and every clock gate is open, because the gates' test enable is
``scan_en``.

Models
------

A Python reference model gives the outcome of every operation and its cost in
slots. Two Murphi models check the protocol before the RTL: one of the
messages (posts, headers, results), and one of the pipeline above cycle by
cycle, with two blocks of three entries. Three entries are the fewest at which
three lookups in flight can match one block, which the registered claim
needs. The models' own page lists what they check and leave out.

Power
-----

Release 1.3 gates the SRAM clocks. The figures below come from sign-off's
power check on the bench's ``workload`` run, at TT, over its window of
7,200 ns (6,000 cycles at 833 MHz), in run ``signoff-6`` (release 1.2).

.. list-table:: Release 1.2 power by class, mW
   :header-rows: 1

   * - Class
     - Partition
     - Top
   * - Total
     - 55.79
     - 253.79
   * - Internal
     - 23.67
     - 11.86
   * - Switching
     - 0.84
     - 2.23
   * - Leakage
     - 1.29
     - 0.52
   * - Clock network
     - 0.56
     - 1.15
   * - Sequential
     - 1.02
     - 2.10
   * - Combinational
     - 0.43
     - 1.83
   * - Macros
     - 53.78
     - 248.71

The top's macro figure holds its four partitions at 55.79 mW each and its four
descriptor SRAMs at 6.37 mW each. Each SRAM is charged three parts: the
specification's fixed figure (3 mW for a plane SRAM, 4 mW for a descriptor
SRAM), its leakage (0.13 mW), and the internal energy of its Liberty view,
1.345 pJ at each rising and each falling edge of the clock pin, enabled or
not, which is 2.24 mW at 833 MHz. The largest instances in the per-instance table are the
SRAMs (2.378 mW each for a plane SRAM and 2.370 to 2.412 mW for a descriptor
SRAM, without the fixed figure), then the clock tree's leaf buffers at 18 to
26 uW each. The standard cells of a partition take 2.0 mW in all and those of
the top 5.1 mW, so leakage recovery by a change of threshold voltage could
save a few tenths of a milliwatt at most. The clock pins of the 44 SRAMs,
98.6 mW in all, are the part that can be recovered.

Enabled cycles
~~~~~~~~~~~~~~

A plane SRAM is enabled for a lookup (one cycle, in every partition), for
the read and the write-back of a post or a consume in its own partition (two
cycles each, except that a post leaves the planes of a wildcarded field
alone), and for every cycle of a flush sweep. A descriptor SRAM is enabled for
the write of a post into its block and for the read of a result's
descriptor, one cycle each. In the ``workload`` run one message is posted and
matched every five cycles and the posts alternate between blocks 0 and 1.
Partition 0 therefore sees a lookup in one cycle of five, and the post and
the consume of every second message, so its plane SRAMs are enabled in about
(1 + 4/2)/5 = 60% of the cycles. The descriptor SRAMs of blocks 0 and 1 are
enabled in 2/10 = 20% of the cycles, and those of blocks 2 and 3 never.

.. list-table:: Enabled cycles in the workload window (6,000 cycles), from the
   activity of ``ce_in`` in run ``signoff-6``
   :header-rows: 1

   * - SRAM
     - Enabled cycles
     - Duty
   * - Plane SRAMs 0 to 2 (context), partition 0
     - 3,729
     - 62.2%
   * - Plane SRAMs 3 to 5 (source), partition 0
     - 3,576
     - 59.6%
   * - Plane SRAMs 6 to 9 (tag), partition 0
     - 3,649
     - 60.8%
   * - Descriptor SRAM 0
     - 1,155
     - 19.3%
   * - Descriptor SRAM 1
     - 1,245
     - 20.8%
   * - Descriptor SRAMs 2 and 3
     - 0
     - 0%

Clock gates
~~~~~~~~~~~

Each SRAM gets a clock gate of its own, the project's wrapper
``prm_clock_gate`` (an ``ICGx1_ASAP7_75t_R``), whose enable is the signal
that already drives the SRAM's chip enable ``ce_in``. The chip enable stays
connected, so a gate that is open too often costs power but no function, and
a gate that stays shut loses reads and writes, which the bench sees.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Gate
     - Enable
   * - Plane SRAM, in ``prm_plane``
     - ``u_ram_gate``
     - ``ram_enable``: a lookup, the read of an update (``updating``), its
       write-back one cycle later (``update_valid``) and each flush cycle
       (``clearing``); all four come from the plane's own command register
       and update register
   * - Descriptor SRAM, in ``prm_desc_store``
     - ``g_block[b].u_ram_gate``
     - ``reading || writing``: the result read of a descriptor of block b and
       the post's write in slot s + 5

The enable covers every access by construction, since it is the same net as
the chip enable. The update loop's write-back is ``update_valid``, which is
set in the cycle after every update read, also when a lookup meets it, since
a lookup and a write-back of one plane never share a cycle in the slot plan
(section "Pipeline"). A flush, and the plane clear after every reset, write
one plane word a cycle through ``clearing``. The core reset is synchronous: an
edge at which it is low registers no command and no write-back, so an access
registered before that edge still opens its gate once, and none after it
does until the reset ends. The first access after reset, the first clear,
opens its gate in the same cycle as its chip enable.

Each gate stands beside its SRAM's clock pin. In the partition the tree
builder balances the gated branch, and counts the gate's delay and the SRAM's
inside clock delay, so the plane SRAMs keep their place in the tree, level with
the flops that drive them. At the top
the gate takes the place of the SRAM clock pin at the end of the buffer chain
that hangs each descriptor SRAM on the register tree. The chain is chosen, as
in release 1.2, so that the SRAM's clock pin keeps a lead over its driving
flops (41 to 59 ps at SS and 26 to 30 ps at FF in release 1.2, 39.9 to
56.6 ps and 24.1 to 27.9 ps in run ``signoff-8``).

Gate timing
~~~~~~~~~~~

The gate's latch must hold the enable before the clock rises, so sign-off
times a clock-gating setup check at SS with OCV and a hold check at FF. The
gate is clocked ahead of the SRAM by its own delay (about 25 ps at SS), and
so ahead of the flops that launch the enable, by 30 to 85 ps in all. The
setup check therefore loses that much against the chip enable's path, out of
a 1,200 ps cycle. The plane enables are two or three gate levels from the
plane's command and update registers. The descriptor enable is the winner
register of the oldest-block select (``win_hit`` and ``win_block``) through a
block compare and the write slot's OR, and its wire to the SRAM at the far end
of the top is the longest, so its slack is read in the run record. Hold at
the gate is easier than at the chip enable, because the gate is clocked
earlier.

Scan
~~~~

The gates' test enable is ``scan_en``. In shift mode every SRAM clock runs,
as in release 1.2, and the SRAMs hold no scan state. In capture
(``scan_en`` low) each gate follows its enable. The shift mode's constraints
hold ``scan_en`` at 1 by case analysis. OpenSTA passes no rising edge through
a gate whose test enable is held at 1, so the flow, whose sessions leave
``scan_en`` free, times the gated branches with the gate's clock arcs, as it
did the queue and flag gates of release 1.2, and the sign-off command times
the gated SRAMs in shift mode itself.

Expected power
~~~~~~~~~~~~~~

Gating saves 2.24 mW times the share of cycles in which an SRAM is not
enabled, and each gate adds about 10 uW. With the duties above, partition 0
saves 8.8 mW and comes to about 47.1 mW. The top counts each partition at its
own run's power, which is partition 0's share of the workload (half the posts
and every lookup), so its figure holds four copies of 47.1 mW although
partitions 2 and 3 take no post and would be enabled in one cycle of five.
That makes the top's figure an upper bound, about 18 mW above what the
four partitions would take in the workload. The descriptor SRAMs save
8.1 mW, so the top comes to about 4 x 47.1 + 17.4 + 5.1 = 210.9 mW.

.. list-table:: Power goals, mW
   :header-rows: 1

   * - Level
     - Release 1.2
     - Derived
     - Goal (derived plus margin)
     - Bar of the release
   * - Partition
     - 55.79
     - 47.1
     - 48.5 (3%)
     - 50.0
   * - Top
     - 253.79
     - 210.9
     - 217.0 (four partitions at 48.5, plus 22.5 for the rest, rounded
       up)
     - 228.0

Skipping the lookup read in a partition that holds no live receive was looked
at and not taken. A partition's lookup result is the AND of its valid flags
and its plane words, so an empty partition could answer without its planes,
but the saving does not reach either figure: partition 0 holds live receives
throughout the workload, and the top counts every partition at partition 0's
power.

Spare cells
-----------

Both levels carry groups of spare cells in their base layers, so that a
logic fault found after the base masks are made can be fixed in metal and
vias alone. The flow adds them. They are not in the RTL, serve no function
until a fix uses them, and are not counted as size. The hold cell share
counts them in its cell area.

Group mix
~~~~~~~~~

Every group holds the same fourteen cells, chosen for the fixes that this
logic is likely to need: a missed term in a control condition, a wrong
polarity, a register field that does not load, and a one-cycle delay.

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Count
     - Serves
   * - ``INVx2``, LVT
     - 2
     - an inverted polarity, or a buffer from the pair
   * - ``NAND2x2``, LVT
     - 2
     - an added or removed term in a condition
   * - ``NOR2x2``, LVT
     - 2
     - the same, in the other polarity
   * - ``NAND3x2``, LVT
     - 1
     - a three-term condition
   * - ``AOI21x1``, LVT
     - 1
     - an added term with an enable
   * - ``OAI21x1``, LVT
     - 1
     - the same, in the other polarity
   * - ``AO22x2``, LVT
     - 1
     - a two-way select, as a mux with one of the inverters
   * - ``XOR2x2``, LVT
     - 1
     - a compare bit, or a polarity set by a control
   * - ``SDFHx1``, RVT
     - 2
     - a register bit, or a one-cycle delay
   * - ``TIELOx1``, RVT
     - 1
     - ties every input of the group

The gates are LVT because a fix lands on a path whose slack was spent
before the fix was known, and an LVT gate at SS is about 20% faster than
its RVT twin (``NAND2x2``: 12.9 against 15.5 ps intrinsic, 2.59 against
3.26 ps/fF). Their leakage stays far below the power goals' margins. The
x2 drive lets a spare drive the wire back to its load (see Reach). The
flops are RVT like the design's own flops and scan flops like them, so that
a fix can join one to a chain. The cell names stand in each level's layout
settings (``spare_cells``, ``spare_tie``). No SLVT cell is used.

Reach
~~~~~

A fix that puts a spare gate into a net adds a wire from the net's driver to
the spare and one from the spare back to the load. If every logic cell has a
group within a distance R (Manhattan), the fix adds at most about 2R of wire,
R on each side. At SS, with the platform's 0.173 fF/um and 32 ohm/um, an x1
RVT driver (6.54 ps/fF) and an x2 LVT spare (``NAND2x2``), the fix adds:

- the spare's intrinsic delay, 12.9 ps,
- the spare driving R of wire and a load pin (1.0 fF) at 2.59 ps/fF,
- the driver's extra R of wire at 6.54 ps/fF,
- the two wires' own delay, 0.5 x 32 ohm/um x 0.173 fF/um x R^2 each.

.. list-table:: Delay that a one-gate fix adds at SS
   :header-rows: 1

   * - R
     - Added delay
   * - 18 um
     - 45.7 ps
   * - 24 um
     - 56.6 ps
   * - 30 um
     - 67.9 ps

The worst setup slack at SS in release 1.3 is +67.0 ps, on the flat timing of
both levels (run ``signoff-7``). Keeping 10 ps of it leaves 57 ps for the fix,
so the reach is 24 um (``spare_reach``). The same figure serves every region,
because the flat worst path crosses from the partitions into the top's
channels and strips. The derivation takes one load pin, a net short
against R, an x1 driver and one spare stage. A fix on a long net, on a net
with fanout, behind a weaker driver, or with two stages (a NAND2 and an
inverter for a term of true polarity) adds more, and must be timed before it
is made, as must any fix on a path with less slack.

Reach is measured from the centre of each logic cell to the centre of the
nearest spare of each type. Logic cells are every standard cell other than
buffers, hold cells, tie cells, clock gates, taps and fill: those carry wires
and clocks, and a fix changes gates and flops. The spares stage covers the
logic within 18 um, keeping 6 um for legalization and polishing, which moved
a spare by at most 3 um in the trial builds.

Regions and spread
~~~~~~~~~~~~~~~~~~

Groups go where the logic is. The stage walks the logic cells from south to
north and puts a group half the cover north of each cell that no group
covers, at the nearest spot clear of macro halos, placement blockages and
keep-outs whose rows are no more than 60% full. Where the rows are fuller, it
takes denser spots in turn and leaves the room to the legalizer. A region
below its minimum then gets groups at its logic cells farthest from a group.
The minimums are the counts of the trial builds less about a fifth, so that
they hold the spread without adding groups.

.. list-table:: Spare groups per region (run ``signoff-8``)
   :header-rows: 1

   * - Level
     - Region
     - Minimum
     - Groups
     - Largest distance at placement
   * - Partition
     - logic column and south strip (the whole core)
     - 24
     - 26
     - 17.6 to 19.7 um
   * - Top
     - AXI4-Lite logic (west of the partitions, below 30 um)
     - 2
     - 2
     - 18.4 to 20.7 um over the whole top
   * - Top
     - west strip
     - 16
     - 16
     - 
   * - Top
     - centre and column channels
     - 18
     - 21
     - 
   * - Top
     - descriptor column and result strip
     - 10
     - 12
     - 
   * - Top
     - all
     - 46
     - 51
     - 

The distance is the largest from any logic cell to the nearest spare of one
type, over the nine types, at detailed placement.

The centre channel's mouth (22 to 40 um east and 240.67 to 256.67 um north
of the top's origin) is left out. The scheduler's broadcast and every net
from the west strip leave through it, at 72% of its tracks, and a group there
would take rows that this logic needs. Cells at the mouth are covered by the
groups just west of it in the strip and east of it in the channel. The
partitions' pin faces and the macro halos are left out by their
blockages.

The share of cell area follows from the reach. One group is 2.30 um2, and the
spares come to 59.9 um2 in the partition (3.24% of its 1,851.5 um2 of cells
before them) and 117.5 um2 at the top (3.40% of 3,454.1 um2). Each group can
take one or two fixes, which is more than a metal-only release is likely to
need in any one region.

Outlines and utilization
~~~~~~~~~~~~~~~~~~~~~~~~

The outlines, pins and floorplans are those of release 1.3: the partition
die is 32,616 um2 (goal at most 32,700) and the top's 174,889 um2 (goal at
most 175,000). The spares are added after the floorplan, so the
partition's utilization at the floorplan stays at 54%. At the spares stage
the partition is at 54.74% without spares and 54.93% with them, and the top
(partitions counted as macros) at 80.63% and 80.70%.

Tie-offs and flops
~~~~~~~~~~~~~~~~~~

Each group's ``TIELOx1`` drives every input of the group on one net, and
every output is left open. A fix frees an input by cutting that pin's wire
from the tie net and routing the new signal to it. The tie cell keeps the
rest. The gates and the tie cell are marked don't-touch, so that repair
neither sizes nor removes them.

The spare flops' clock pins are tied too. The partition's tree reached
249.3 ps of its 250 ps budget at SS in release 1.3, and a trial with the
spare flops on the tree read 260.1 ps (run ``spares-1``). Tied flops add no
insertion delay, skew or clock power. A fix that uses a spare flop hangs its
clock pin on a leaf net of the clock and gate of the flops that it exchanges
data with, whose arrival is within a few picoseconds of theirs, and times its
hold at FF with the spare inverters as the only delay cells. The pin and its
wire add a few femtofarads to that leaf. The flops have no reset, as no
ASAP7 scan flop has one, and the design's resets are synchronous, so a fix
builds the reset term with a spare gate. The spare flops are left off the
scan chains, because a chain would connect their outputs. The design's scan
coverage is unchanged, and the spares' own faults are not tested. A fix that
uses a spare flop stitches it into a chain beside a flop of the same clock,
through its scan input and enable, and updates the chain's order and
inversion count for the scan shift check.

Names
~~~~~

Every spare instance and net starts with ``spare_``: a group is
``spare_<region>_<NN>``, its cells ``spare_<region>_<NN>_<kind>_<i>`` (for
example ``spare_west_07_nand2_1``), its tie cell ``spare_<region>_<NN>_tie``
and its tie net ``spare_<region>_<NN>_lo``. The reports and the floorplan check find
them by that prefix. The ``[frozen]`` check of a metal-only release keeps
every cell, fill included, in its base layers. Its ``except`` lists nothing
unless the check reports a spare that the fix used, and then only that spare
by name, with the reason.

Layers of a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~~

The base layers are everything that a cell or its place sets: wells, fins,
active, gate and gate cut, the trench and local interconnect layers, V0,
the cells' own M1 shapes, and the fill and decap cells. A metal-only fix may
change M1 to M7 and V1 to V6 at the top, and M1 to M6 and V1 to V5 in a
partition, and leaves M8, M9 and the power grid's vias alone. On M1 it
changes only the landing pads of V1 vias on cell pins, because the router
draws no M1 wire: every M1 entry in both final layouts of run ``signoff-8``
is a V1 via (60,194 in the partition, 60,558 at the top). A fix connects a spare by cutting
the spare's inputs that it uses from the tie net and routing the new nets
to its pins and from its output.

Where the flow adds them
~~~~~~~~~~~~~~~~~~~~~~~~

The stage ``spares`` runs after electrical repair and before detailed
placement, and saves ``spares.odb``. It legalizes and polishes the
placement first, so that it reads the cells about where detailed placement
will leave them, then inserts and places the groups by query. Detailed
placement legalizes them with the design. Groups inside a placement region
(the partition's candidate region) join its group, because the legalizer
moves every other cell out of a region.

The other steps see the spares as follows.

- Equivalence: the spares drive nothing, so the proofs of both levels
  against the RTL, in sign-off and in the project's own proof, drop them.
- Four-state simulation runs on the RTL, which holds no spares. The scan
  shift runs on the netlist, and the spares are off its chains.
- Hold repair and timing: every spare input is constant, so no path starts,
  ends or passes through a spare.
- Power and IR drop: the spares leak and never switch.
- DRC and LVS: the spares are ordinary cells with a routed tie net, and
  their open outputs are unconnected pins in the layout and the netlist.
- The floorplan check (``checks/check_floorplan.py``) holds each type's count
  per region against the minimum, every input on a spare tie cell, every
  output open, no spare in a keep-out, halo, blockage or foreign region, and
  the reach. It holds the reach at detailed placement. On the final layouts
  it reports it, because timing repair after the tree adds and moves cells
  (``remap*``) that can stand farther from a group.

Release 1.2: result reset ECO
-----------------------------

Release 1.3 takes this change into ``rtl/`` and ``tb/`` and lays out both
levels afresh, so the patches and ECO stages below build only from release
1.2's commit (1f0391e). In release 1.3 the result queue's read past its last
slot gives 0, since no earlier netlist has to be matched.

The result data outputs ``res_hit``, ``res_index``, ``res_msg_id`` and
``res_desc`` come from the result stage's port register, which release 1.1
left without a reset. From release 1.2 the port register is cleared by the
synchronized core reset, so these outputs read 0 from power-up reset until the
first result. The change is made as an ECO on the routed release 1.1 top. The
release 1.1 RTL, bench and layout scripts stay as they are, so that make still
rebuilds that database, and the ECO is a patch to a copy of the sources and a
few layout stages of its own on top of it. The partition does not change.

RTL change
~~~~~~~~~~

The patch adds one branch to the port register's process: while the
synchronized core reset is asserted, the register loads 0 in place of the
queue head or the incoming result. Because the reset is synchronous, the
register is cleared at the first ``clk`` edge that samples the synchronized
reset low, which is the edge after the one at which ``res_valid`` is forced
low. Nothing else in the RTL changes.

Cells in the routed netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port register is 155 scan flops (``SDFHx1`` to ``SDFHx3``), one for each
output bit: 1 for ``res_hit``, 10, 16 and 128. Synthesis keeps each register
in its written polarity, so a flop holds the output's value, and its inverting
output reaches the pin through one inverter and the port buffer. The load
enable is a multiplexer in front of the functional data input, and each flop is
clocked through buffers and inverters alone from the ``clk`` port, because
synthesis was run with clock gating off and the RTL instantiates no gate for
this register. No clock gate enable therefore needs the reset. The ECO stage
checks three facts on the netlist and stops if one is untrue: each output bit
comes from a scan flop through buffers and inverters only, with an odd number
of inversions after the flop's inverting output, so that the pin shows the
stored value; each of these flops' clock pins traces back through buffers and
inverters to the ``clk`` port with no gate on the way; and the synchronizer's
polarity is known (below).

The change needs one AND gate ahead of each flop's functional data input,
with the synchronized active-low reset as its second input. The flop's scan
multiplexer lies behind this gate, so scan shift is unchanged, and in capture
the flop takes the same next state as in functional mode. The gate is
``AND2x2_ASAP7_75t_L``, because it lies on the ``res_ready`` path into the
port register, which is the top's slowest setup path. The LVT gate is about
8 ps faster than the RVT one at SS.

Reset branch
~~~~~~~~~~~~

The core reset synchronizer at the west mouth of the centre channel drives a
buffer tree along the channel, which reaches the east strip. The ECO stage
walks this tree from the synchronizer's output through buffers and
inverters, works out each net's polarity from the inversions between the
``rst_n`` port and that net, and taps the active-low net whose driver is
nearest the centre of the 155 registers. The registers lie in the east strip
and the channel's east end, in a box of about 90 x 71 um. They are split into
groups by cutting each group at its median register along the longer side of
its box, until a group holds at most 20 registers. This gives 8 groups, 3 of
20 and 5 of 19. Each group has one ``BUFx4`` leaf buffer that starts at the
centroid of its registers, with about 30 um of wire to its gates, and the 8
leaf buffers hang on one ``BUFx6f`` trunk buffer on the tap.

The change therefore adds 164 cells (155 gates, 8 leaf buffers and a trunk
buffer), 14.5 um2 in all. It reroutes 320 nets: each register's old data net
(its flop pin moves to the gate), the 155 new gate outputs, the 8 leaf nets,
the trunk net and the tap. The ECO's goals bound ``cells_added`` by 328 and
``nets_rerouted`` by 640, twice these figures. The free sites that the fill
leaves can lie under other nets' wires, so the detailed router may also move
some neighbouring nets to clear the new cells' pins. These count as rerouted
too, and the ceiling leaves room for them.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The release 1.1 top is filled, so the ECO takes out the fill and decap cells
first, and puts them back after routing with the frozen flow's fill stage.
Each new cell starts at its register or at its group's centre, and is
legalized into the free sites with every start cell locked, so no placed cell
moves. The router's incremental mode follows the edits, the wires of the
touched nets are destroyed, and the global router and then the detailed router
route only those nets. The frozen flow's finishing stage then writes the
database, netlist, parasitics and reports, and the GDS merge the GDS, as for
release 1.1.

Timing
~~~~~~

The reset path runs from the second synchronizer flop through the tree, the
trunk and a leaf buffer to a gate, and has a whole ``clk`` cycle. In the
flow's own timing on the routed ECO (run ``result_reset-1``) it has +419 ps
of setup slack at SS and +253 ps of hold slack at FF, so neither needs
repair. The gate adds its delay to the ``res_ready`` path into the port
register, and the flow's worst setup slack at SS falls from +67.6 to +50.7 ps.
Hold at FF stays at +5.9 ps, on a path the change does not touch. No timing
repair is run, because any resized or added buffer outside the change would
break the frozen placement.

The ECO's sign-off configuration includes the top's locked limits and has a
``[frozen]`` table whose start is the routed and filled release 1.1 database.
It keeps the ports, pin shapes, pin order, outline, placement and clock tree.
Fill and decap cells are left out of the comparison, because they are taken
out and put back. Its synthesized netlist is the patched RTL's, so that
equivalence compares the routed ECO with the change itself.

Equivalence
~~~~~~~~~~~

The result queue has 15 slots behind a 4-bit read pointer, so release 1.1's
RTL reads an x at pointer value 15, which the pointer never takes. Each
synthesis gives that x a value of its own, chosen for the best logic around
it. A proof against the RTL lets any value pass there, but a
register-by-register comparison of two netlists also tries unreachable
states, so it sees two choices differ. In run ``signoff-5`` the sign-off
command's equivalence of the routed ECO with the resynthesized change found
the 155 port registers' next states different for this reason alone, while
its proof against the patched RTL passed.

Three attempts were made. First, the change was resynthesized under each
fixed rule for undefined values that synthesis offers; each differed in the
same 155 registers, and the unchanged release 1.1 RTL resynthesized under one
of them differed from the release 1.1 layout in the same way, which showed
that the x, not the change, was the cause. Second, a ``[[retimed]]`` entry
for the port register changed nothing. Copying the resynthesized fan-in cones
of the 155 registers into the database (1,719 cells, the queue's read
multiplexer among them) was not tried, because it is ten times the change and
removes start cells, which the frozen placement forbids.

Third, and kept: the patch ``eco/prm_fifo_past_last.patch`` defines the read
past the last slot in the patched copy of ``prm_fifo``, for depths short of a
power of two only, as the value that release 1.1's netlist gives there. That
value was found by evaluating the port register's data cone of the release
1.1 synthesized netlist with the pointer at 15, the queue not empty and the
port free: in all 155 bits it is the OR of slots 14, 13, 11 and 7, the slots
whose index differs from 15 in one bit, which is what the read multiplexer's
decode gives once 15 is a don't-care. The patched RTL then holds no x there,
its resynthesis gives the same value, and the routed layout needs no change
for it. The sign-off command's ``equiv`` and ``rtl`` checks of the ECO both
pass on it, and so does the project's own proof of the routed ECO against
the patched RTL, which now runs without taking any x of the RTL as a
don't-care. The other ``prm_fifo`` queues have depths that are powers of two
and keep the plain read.


Release 1.5: post pause ECO
---------------------------

Release 1.5 adds CONTROL.POST_PAUSE (*Tagus-PRM interface*, section "Post
pause") as a metal-only ECO on the routed release 1.4 top, made with the
spare cells of the base layers. No cell is added, removed, moved or resized,
and only metal and via masks change. The release 1.4 RTL, bench and scripts
stay as they are, so that make still rebuilds both release 1.4 layouts. The
RTL change is ``eco/rtl.patch``, the bench change ``eco/tb.patch`` and
``eco/regfile_tb.patch``, and make applies them to a copy of the sources in
``build/eco``. The partition does not change.

RTL change
~~~~~~~~~~

The register file gains one flop, ``post_pause_q``, reset by the
synchronized control reset and written with ``axi_wdata[1]`` when a write to
CONTROL with ``axi_wstrb[0]`` set takes effect (``write_go``). The CONTROL
read returns it on bit 1. The ingress clears the next state of its post ready
register while the pause is set::

    post_ready_q <= intake_open & post_room & !post_pause & (post_count_next < 2)

The pause crosses from ``ctl_clk`` to ``clk`` as every register file output
does: the two clocks are related, each ``ctl_clk`` edge is a ``clk`` edge,
and the path is timed for one ``clk`` period. The register is read one
``clk`` edge after it is written, which gives the counts that the interface
states.

Netlist change
~~~~~~~~~~~~~~

The routed release 1.4 netlist has no net for a CONTROL write or a CONTROL
read, and its decodes are merged into wider gates. The ECO stage therefore
finds its taps by function: ``flow/eco_taps.py`` simulates 2,048 random
patterns through the routed netlist's logic, with the address buses mostly
inside the register map, computes each wanted function from the registers
and ports of the release 1.4 register file, and takes the net with the same
signature whose driver stands nearest to the spare group that loads it. A
role with no such net stops the stage. The structural cuts are found by
query too: the D pin of ``rdata_q[1]``, which an inverter drives, the D pin
of ``post_ready_q``, and the scan input that follows the flop chosen below.

.. list-table:: Tapped nets (run ``eco-1``)
   :header-rows: 1

   * - Role
     - Function
     - Net and driver
   * - Write strobe
     - ``write_go``
     - ``_07146_``, INVx2
   * - CONTROL address
     - ``write_control``: the held or incoming address is 0x008, aligned
     - ``_07145_``, AND5x1
   * - Byte lane 0
     - ``write_strb[0]``
     - ``_07403_``, AO32x1
   * - Held data bit 1 and its enable
     - ``w_data_q[1]``, ``w_held_q & ctl_rst_n_sync``
     - ``_07412_``, INVx1; ``_07411_``, AND2x4
   * - Port data bit 1 and its enable
     - ``axi_wdata[1]``, ``!w_held_q & ctl_rst_n_sync``
     - ``net4309``, the second hold buffer of the port; ``_07413_``, AND2x2
   * - Control reset
     - ``!ctl_rst_n_sync``
     - ``_05867_``, QN of the synchronizer's second flop
   * - Read address and handshake
     - ``axi_arvalid``, ``arready``, ``araddr[11:4] == 0``,
       ``!(aligned & ctl_rst_n_sync)``, ``araddr[2]``, ``!araddr[3]``
     - ``net4267`` (hold buffer), ``net3142``, ``_07094_``, ``_07092_``,
       ``net2973``, ``_07088_``
   * - Inverse of ``rdata_q[1]``'s next state
     - structural
     - ``_07168_``, OA332x1 ahead of the inverter
   * - Next state of ``post_ready_q``
     - structural
     - ``_12714_``, OA211x2

The spare flops have only QN and no reset, so the flop stores POST_PAUSE
itself (its D is the next state) and every load takes the inverse from QN
(``eco_pause_n``). The reset is built into the next state, as for every
register of the register file, whose reset is synchronous:
``D = ctl_rst_n_sync & (write ? data1 : pause)``. The gates, with ``write``
the AND of the first three taps:

.. list-table:: Spares used (run ``eco-1``; distance is the farthest cell that the spare joins)
   :header-rows: 1

   * - Group
     - Cells and function
     - Distance
   * - ``axi_02`` (21.1, 10.1)
     - NAND3 (``write_n``), INV (``write``), AO22 (data bit 1 and the
       reset), NOR2 (``!write & pause``), AOI21 (inverse next state), NOR2
       with the control reset (next state), and the flop ``sdfh_0``
     - 1.9 to 11.9 um, and 132.4 um from the flop to the post group
   * - ``axi_01`` (17.6, 23.4)
     - NAND3, two NOR2 and a NAND2 decode a CONTROL read accepted at this
       edge; an OAI21 replaces the inverter into ``rdata_q[1]``:
       ``D = !(( !read_control | pause_n ) & rdata1_next_n)``
     - 2.9 to 29.2 um
   * - ``west_13`` (22.8, 140.0)
     - NAND2 and INV: ``post_ready_q``'s D is the old next state AND
       ``pause_n``
     - 3.4 um, and 133.8 um to the flop

The inverter that drove ``rdata_q[1]`` keeps its place and its input, and its
output is left open. The ECO touches 37 nets of the released top: 14 new
ones, 17 tapped or cut ones, the three tie nets whose pins are taken, and the
flop's clock leaf, scan enable branch and scan input.

Timing
~~~~~~

Every new or lengthened path was estimated before routing from the placed
cells (wire length, load and the stages above, the placement estimate of the
ECO stage) and timed again on the routed, extracted database (run
``eco-1``, ``build/tagus_prm_eco/reports/eco_estimate.paths.rpt`` and
``eco_paths.rpt``). Each row is the worst path to its end point from any
start, so the flop's own feedback and the control reset's one-gate path are
in the first row. Every path has margin, so no other spare, tap point or
detour was needed:

.. list-table:: New paths, slack in ps (estimate before routing / routed)
   :header-rows: 1

   * - Path (worst start)
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - Into POST_PAUSE (setup from ``axi_awaddr[9]`` through the CONTROL
       decode, four new stages; hold from ``axi_wdata[1]``)
     - 645.7 / 646.5
     - 68.7 / 70.0
     - 27.3 / 28.3
   * - POST_PAUSE to ``post_ready_q`` (``ctl_clk`` to ``clk``, 133 um)
     - 746.2 / 794.8
     - 218.3 / 177.1
     - 69.6 / 43.9
   * - Next state of ``post_ready_q``, two stages longer
     - 110.1 / 142.3
     - 161.5 / 160.9
     - 73.1 / 73.5
   * - CONTROL read select into ``rdata_q[1]`` (from ``axi_araddr``)
     - 653.6 / 662.1
     - 34.1 / 39.1
     - 11.2 / 13.4
   * - POST_PAUSE read-back into ``rdata_q[1]``
     - 2,051.0 / 2,087.0
     - 212.7 / 176.5
     - 86.6 / 72.9
   * - Chain into the flop
     - 2,223.0 / 2,223.2
     - 76.7 / 76.7
     - 28.7 / 28.7
   * - Chain out of the flop
     - 2,042.6 / 2,088.3
     - 170.9 / 148.1
     - 74.9 / 64.1

The long net from the flop's QN to the post group (133 um, three gate loads
and the next scan input) is the one that H2 warned of. Routed, it carries
12.4 fF of wire and 5.4 fF of pins, and its slew at the far NAND2 is 288 ps
(rise) at SS and 141 ps at FF, inside the library's limits; the sign-off
command's electrical check judges it. It still has 795 ps of setup slack,
because the path has a whole ``clk`` period. Should a later fix load it
more, the group's free INVx2 can drive the long run from QN, with the post
group's INV and a NOR2 in place of its NAND2 and INV. The crossing's hold
at edge 0 (43.9 ps at FF) is what makes the interface's count start at edge
1: the new value cannot reach ``post_ready_q`` at the edge at which it is
written.

The estimate read hold up to 25.7 ps better than the route on the 133 um
net and within 3 ps on the short ones. A later fix therefore takes a tap
behind a hold buffer, another spare or a detour before routing wherever the
hold estimate is under 30 ps on a net over 50 um or under 10 ps on a short
one. Here the read select's estimate (11.2 ps, nets under 30 um) passed
that rule, and every address and valid tap is already behind the port's
hold buffers where they exist.

Clock leaf and scan
~~~~~~~~~~~~~~~~~~~

The flop takes the control clock leaf ``clknet_leaf_2_ctl_clk``, the leaf of
the nearest control clock sink (``rdata_q[26]``, 0.8 um). The leaf is not
gated and is on ``ctl_clk``, the clock of every register file flop that the
new register exchanges data with. The flop's clock arrives at 445.3 ps at SS
and 233.6 ps at FF (late arrival), within 1 ps of ``rdata_q[1]``,
``rdata_q[26]``, ``rdata_q[27]``, ``w_data_q[1]`` and the control reset
synchronizer. ``post_ready_q`` on ``clk`` arrives at 410.9 ps at SS and
257.7 ps at FF; that crossing is timed like every other between the two
related clocks, with the slack in the table above.
It is stitched into the top chain right after the nearest chain flop on that
leaf: ``rdata_q[26]`` now feeds the spare's SI, and the spare's QN feeds
``rdata_q[27]``'s SI. Its SE joins ``rdata_q[26]``'s scan enable branch. The
chain is one flop longer and its output polarity flips; the integration notes
give the new figures.

Layers
~~~~~~

The router routes the changed signal nets on M2 to M5 (``set_net_routing``)
and the clock leaf on the clock layers, M4 to M7, as the plan's section
"Layers of a metal-only fix" allows. The GDS layers that may change are
therefore M1 (only V1 landing pads) to M7 and V1 to V6. Everything below
them, the cells and their places, fill, taps and the power grid, stays as
released; the router draws no fill and the stage runs no command that adds,
sizes or moves a cell. The mask change list compares the two GDS files layer
by layer.

Checks
~~~~~~

The taps found by random patterns are not a proof by themselves: a wrong
net with the same signature would show in the equivalence below, which
compares the whole routed netlist with the patched RTL. ``_12714_``, the old
next state of ``post_ready_q``, had that flop as its only load, and no copy
of the register exists (synthesis keeps every register as written). The
platform's LEF has no antenna rules, so the router adds no diode; the
sign-off command's antenna check judges the new nets. Equivalence treats
registers freely (mode replace in the project's proof), so the spare flop is
matched to ``post_pause_q`` by function, not by name.

``checks/check_eco_def.py`` compares the ECO's DEF with the released one: the
die, rows, tracks, components (fill included), pins, blockages and the power
grid's wires and vias (SPECIALNETS) must be unchanged, and only the nets that
the stage lists may change their wiring, but for a few neighbours that the
router moves (one in run ``eco-1``). The power grid's vias lie on fix layers,
so the mask list alone could not see one moved.

Sign-off runs on the ECO top with the locked top limits and a ``[frozen]``
table that starts at the routed release 1.4 top and keeps the base layers,
ports, pins, pin order and outline, with nothing excepted. Its own goals
hold the cells added, removed, moved and resized at 0. Equivalence compares
the routed netlist with the patched RTL, in sign-off and in the project's
proof, with no don't-care. The scan shift, four-state, flat timing, port
register, hold cell and spare checks run on the ECO layout.

Release 1.6: 1 GHz grade
------------------------

Release 1.6 is the faster speed grade of the same block. ``clk`` runs at
1.0 ns and ``ctl_clk`` at 2.0 ns, still divided by two from the core clock
outside the block and timed as a related clock. Scan shift stays at 10 ns.
The function is that of release 1.5, CONTROL.POST_PAUSE included, which now
stands in ``rtl/`` (the release 1.5 patch applied as written). The outlines,
pin edges and pin order are those of release 1.5, and every limit of the
specification still holds, because the grade's sign-off includes the
specification's limits first and the grade's second. Five cycles per
posted-and-matched message give 200 M/s and one cycle per unmatched header
1,000 M/s.

Budgets
~~~~~~~

Every figure of the specification stays in absolute time, so the period
shrinks by 200 ps and nothing else does.

.. list-table:: Budgets at 1.0 ns
   :header-rows: 1

   * - Budget
     - Release 1.5
     - Release 1.6
   * - Core period less 36 ps uncertainty
     - 1,164 ps
     - 964 ps
   * - Inside the block after a header or post input (480 ps outside)
     - 684 ps
     - 484 ps
   * - Inside the block after a result input (600 ps outside)
     - 564 ps
     - 364 ps
   * - Inside the block after an AXI4-Lite input (1,300 ps outside)
     - 1,064 ps of ``ctl_clk``
     - 664 ps of ``ctl_clk``
   * - ``clk`` to ``ctl_clk`` and back
     - 1.2 ns
     - 1.0 ns, one core period, as before
   * - Core insertion delay
     - at most 595 ps (50% of the period)
     - at most 595 ps (60% of the period)
   * - Control insertion delay and skew
     - at most 714 ps, 100 ps a domain
     - the same

The partition's own port budgets are the project's, and they are split
again for the shorter cycle:

.. list-table:: Partition port budgets at 1.0 ns (outside the partition)
   :header-rows: 1

   * - Ports
     - Release 1.5
     - Release 1.6
     - Reason
   * - ``cmd_``, ``claim_``
     - 600 ps
     - 500 ps
     - the top drives them from its issue and winner registers through the
       channel, about 200 ps at SS in release 1.5
   * - ``rst_n``
     - 600 ps
     - 300 ps
     - the top drives it from the second synchronizer flop through a buffer
       tree, and inside it fans out to every synchronous reset
   * - ``cand_``
     - 700 ps
     - 600 ps
     - the partition drives them from flops, so it needs little, and the
       top's select behind them is the longest top path

Paths that miss
~~~~~~~~~~~~~~~

Run ``grade-1`` timed the routed release 1.5 layouts (partition and top,
extracted, SS, 5% OCV) with the constraints at 1.0 ns and 2.0 ns, before any
change. The partition's worst setup slack is -104.3 ps and the top's
-152.2 ps. Most top classes miss by less than 110 ps only because release 1.5
synthesized and repaired them against 1.2 ns (its weakest cells, hold cells
on long paths, ripple adders). Those are left to synthesis and repair at the
new period. Four classes miss at their cause and are changed in the RTL,
each exactly, with no new cycle:

.. list-table:: Path classes at 1.0 ns (run ``grade-1``)
   :header-rows: 1

   * - Class
     - Slack at 1.0 ns
     - Cause
     - Fix
   * - Partition: claim register to the candidate result registers through
       the find-first
     - -104.3 ps
     - the claim's 8-to-256 decode and the fan-out of ``claim_active``
       (190 ps) come ahead of a find-first of 820 ps
     - mask the claimed entry, and the entries whose ``valid`` falls at the
       same edge, into the candidate register's D input instead of after it.
       The candidate register, the claim register and the flags load at the
       same edge, so the candidate then equals the old ``candidate & valid &
       ~claim`` bit for bit, and the find-first starts at a flop. Three terms
       fall: the claim at the port (decoded from ``claim_valid`` and
       ``claim_entry``), the registered claim that clears ``valid``, and a
       registered clear or reset. The claim inputs then reach the candidate
       register through a decoder, within their 500 ps inside the partition
   * - Top: ``res_ready`` into the enables of the result queue's slot gates
     - -112.7 ps
     - a clock gate's enable is checked against its own clock pin, which the
       tree reaches 143 ps before the mean arrival that the port budget
       counts from, and ``push`` depends on ``res_ready``
     - write a slot whenever a result arrives and the write pointer names it,
       which takes ``res_ready`` off the gates. A result that goes straight
       to the port writes a slot that is free, because the queue is then
       empty, and the write pointer still moves only on a push
   * - Top, and flat: ``post_valid`` into the allocator's live counts and
       fill pointer
     - -125.4 ps (flat about -120 ps)
     - ``post_accepted`` enters a ripple adder of full adders for
       ``live + 1 - 1``
     - compute ``live + 1`` and ``live - 1`` from the flops and select with
       the late increment and decrement. The ingress queue counts and the
       order counter get the same form
   * - Partition: ``rst_n`` into every synchronous reset
     - -48.1 ps
     - the 600 ps budget leaves 400 ps for a fan-out of thousands
     - the budget above (300 ps), as the top's side is one flop and a tree

The other classes:

- The plane SRAM read (218 ps, 240 ps with the 10% derate of the
  typical-only view) into the candidate register has +204.6 ps at 1.0 ns,
  and the update loop (read word, one bit set or cleared, written back the
  next cycle) +115.4 ps into ``wd_in``. Neither changes. These figures rest
  on the typical-only SRAM model and are estimates.
- The descriptor SRAM address has -46.1 ps and its clock gate enable
  +27.1 ps. The address comes from the winner register through the claim
  mux, and synthesis at 1.0 ns is expected to close it. If it does not, a
  copy of the winner register is placed beside the descriptor store, with
  the same D input and loaded at the same edge (the end of ``s + 4``), so
  that the read stays in ``s + 5`` and never meets a post's write.
- The AXI4-Lite read data register has -152.2 ps from ``axi_araddr``. The
  path holds three hold buffers and RVT cells of the smallest drive, because
  release 1.5 had 1,064 ps for it. Its logic is four levels of decode and a
  32-bit read mux, which fits 664 ps in synthesis at the new period.
  ``ctl_clk`` to ``clk`` paths get one core period, as before.
- Every clock gate enable is timed against the gate's early clock pin.
  Besides the result slots, the flag gate of the partition and the header
  and post queue gates of the ingress are within 50 ps and are left to
  synthesis.
- The insertion delay caps do not shrink. Release 1.5 reached 435.5 ps
  (core, flat) and 446.0 ps (control), so the trees stay as they are.

No change adds a cycle to the header-to-result path, which stays at nine
cycles, and a header issued in the cycle after an update still reads the
updated word, because the plane SRAM's read and write cycles do not move.
The interface's cycle counts therefore stand, and the locked bench must pass
unchanged.

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis and repair choose freely between RVT and LVT, as in every release.
Release 1.5 used LVT for 988 of 15,482 logic cells in the partition (6.4%)
and 2,418 of 18,975 at the top (12.7%), mainly on the find-first, the select
and the clock tree. At 1.0 ns the share is expected to rise to about a
quarter. The leakage class of sign-off's power report (1.29 mW in a
partition in release 1.2) is almost all SRAM leakage (ten times 0.13 mW),
and the standard cells' own leakage is a few microwatts at TT, so even a
much larger LVT share stays far inside the power goals. The run of record
reports each level's LVT count and share of cell area, and the standard
cells' leakage apart from the SRAMs'.

Power
~~~~~

Only part of the power scales with the clock. The specification's fixed
SRAM figures (3 mW a plane SRAM, 4 mW a descriptor SRAM) and the SRAMs'
leakage do not, and the SRAMs' clock pins, the flops and the logic do. Of
release 1.5's derived 47.1 mW a partition, 31.3 mW is fixed, so at 1 GHz a
partition comes to about 31.3 + 15.8 x 1.2 = 50.3 mW, and the top to about
4 x 50.3 + 16.5 + 6.0 x 1.2 = 224.9 mW. The goals are set by the grade's
work order at release 1.5's times 1.2, 58.2 mW per partition and 260.4 mW
at the top, with release bars of 60.0 mW and 273.6 mW, so they leave about
16% above the derived figures. A plane SRAM gate stuck open would cost about
1.1 mW and is caught by the SRAM clock bench, not by the power goal. Sign-off
measures power on its bench's workload run at the design description's
period of 1.0 ns. The top still counts each partition at partition 0's power,
so its figure stays an upper bound. The static IR drop is checked again at
the new activity.

Spare cells
~~~~~~~~~~~

The spare groups of release 1.4 come back in the new layouts, by the same
script. Every logic cell must lie within 24 um of each spare type on the
final layouts, the AXI4-Lite corner included. The release 1.5 ECO used NAND2,
NAND3, NOR2, INV, AO22, AOI21, OAI21 and one scan flop, and needed no tie-high
cell, AND2 or OR2: each AND or OR it needed was an inverting gate followed by
a spare inverter or folded into the next AOI or OAI. The mix therefore stays
as it is (review row H8). At 1.0 ns a later fix has less slack to spend than
at 1.2 ns, and an AND made of a NAND2 and an inverter costs about 15 ps more
than one gate would, so every such fix must be timed from the placed spares
before it is made, as the release 1.5 ECO was.

Build order
~~~~~~~~~~~

The constraints, the design descriptions and the RTL fixes above go in
first. Synthesis and placement of both levels at 1.0 ns (trial runs) come
next, with scan flops, clock gates, OCV and uncertainty in. Further RTL
fixes of long paths go in while placed setup slack at SS is worse than about
-50 ps. The full flow to GDS then runs at both levels, and the last
violations are fixed by the ECO stage of the flow on the routed database.

Outcome
~~~~~~~

Runs ``grade-2``, ``signoff-10`` and ``signoff-11`` followed this order.
After the four RTL retimings both levels met timing at SS and FF once
routed, so no violation was left for the scripted ECO stage of the routed
database (``flow/eco.tcl``). It repairs a level only under its margins: in
the partition (5 ps setup, 8 ps hold) it found nothing to repair; at the top
(50 ps setup, 3 ps hold) it raised setup at SS in the router's timer from
+24.9 to +34.1 ps on the routed database, with hold unchanged (+6.1 ps at
FF), and rerouted with no wiring fault (logs of the build of run
``signoff-11``). The worst
paths of run ``signoff-11`` are +54.8 ps (partition, find-first into the
``cand_`` registers), +29.2 ps (top, ``res_ready`` into the ingress count)
and +39.3 ps flat, and hold is +4.3, +5.6 and +6.3 ps at FF. The
before-and-after table of each path class against release 1.5 is in the
record of run ``signoff-11``. Release 1.6 is commit d1fc1e2 (run
``release-1.6``), with the same GDS.

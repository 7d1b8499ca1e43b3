Tagus-PRM interface
===================

Tagus-PRM matches message headers against posted receives. You post a
receive with a 60-bit match key, two wildcard flags and a 128-bit buffer
descriptor. You then present headers with a key and a 16-bit message ID, and
for every header the block returns exactly one result: a hit with the
descriptor of the oldest matching receive, which is consumed, or a miss.

This page states what you see at the ports and registers of ``tagus_prm``,
and of its partition ``prm_part``, in enough detail to build a checker. Every
figure that a test needs is given here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 ns (1 GHz) in release 1.6, 1.2 ns (833 MHz) up to
       release 1.5. Every port except ``axi_*`` is sampled and driven on its
       rising edge.
   * - ``ctl_clk``
     - in
     - Control clock, 2.0 ns in release 1.6 (2.4 ns up to release 1.5),
       divided from ``clk`` outside the block. Each
       rising edge of ``ctl_clk`` coincides with every second rising edge of
       ``clk``. The ``axi_*`` ports are sampled and driven on it.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk``.
   * - ``ctl_rst_n``
     - in
     - Control reset, active low, asynchronous to ``ctl_clk``.

Each reset input passes through a two-flop synchronizer of its own clock, for
assertion as well as release. The synchronized reset changes only on a clock
edge. The core logic is held in reset from the second ``clk`` edge after
``rst_n`` falls until the second ``clk`` edge after it rises, and likewise
for the control logic on ``ctl_clk``. Every ready output of a domain is
forced low by the same synchronized reset flop that resets the domain, so a
ready output changes only right after a clock edge.

A transfer completes at a rising edge at which both valid and ready are high.
A transfer that completes before the synchronized reset takes effect is
discarded by it. No transfer completes while the synchronized reset is
asserted.

Core reset alone
   The matcher is emptied: every posted receive, every queued operation and
   every queued result is discarded, and the block counters return to zero.
   ``res_valid`` is low during the reset. After release the plane clear
   (below) runs, and ``hdr_ready`` and ``post_ready`` rise when it ends, 64
   ``clk`` cycles after the synchronized reset is released
   (``post_ready`` only if CONTROL.POST_PAUSE is 0; section "Post pause"). The
   register file keeps its settings, and AXI accesses continue to complete.
   Status registers read their reset values while the core is in reset.

Control reset alone
   The register file returns to its reset values and any AXI transaction in
   progress is dropped without a response, because the master shares this
   reset. All ``axi_*`` ready and valid outputs are low during the reset.
   Matching continues unchanged. A flush written at the second ``ctl_clk``
   edge after ``ctl_rst_n`` falls is dropped, and one written at an earlier
   edge runs to completion.

Both reset together
   Both of the above.

An access in the first cycle after a reset ends (the first cycle in which the
ready output is high again) is accepted and handled like any other.

Matching
--------

Keys
   A key has 60 bits: context in bits 17:0, source rank in bits 35:18 and
   tag in bits 59:36. The matcher handles the key as ten 6-bit chunks, chunk
   ``i`` being bits ``6i+5:6i``, so chunks 0 to 2 hold the context, 3 to 5
   the source rank and 6 to 9 the tag.

Wildcards
   A receive posted with ``post_src_wild`` set matches any source rank; one
   posted with ``post_tag_wild`` set matches any tag. The key bits of a
   wildcarded field are ignored.

Candidates
   A receive is a candidate for a header when it is live (posted and not yet
   consumed) and its context equals the header's context, its source rank
   equals the header's or is wildcarded, and its tag equals the header's or
   is wildcarded.

Order
   Posts and headers are ordered by the edge at which they are accepted. When
   a post and a header are accepted at the same edge, the post is ordered
   first. A header sees every receive posted before it in this order and no
   receive posted after it, whatever the timing inside the block.

Outcome
   A header hits the oldest candidate, in posting order, among the receives
   posted before it and not consumed by an earlier header. That receive is
   consumed and is never returned again. If there is no such candidate, the
   header misses and nothing changes. Results are returned in header order.

Capacity
   The matcher holds four blocks of ``ENTRIES`` entries each (``ENTRIES`` is
   given in the CONFIG register; it is 192 to 256, 256 by default). An entry
   index ``res_index`` is the block number in bits 9:8 above the entry number
   in bits 7:0.

   Posts fill one block, the filling block, from entry 0 upwards. When it is
   full, the lowest-numbered empty block becomes the filling block. A full
   block becomes empty again when every entry in it has been consumed, at
   the edge that ends the second slot of its last consume, so a post can be
   accepted into it at the edge at which that consume writes the match
   planes. While the filling block is full and no block is empty, ``post_ready`` is low and
   headers are still accepted. A single receive that is never matched
   therefore holds its whole block.

Header interface
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``hdr_valid``
     - in
     - A header is offered.
   * - ``hdr_ready``
     - out
     - The header is accepted at an edge where ``hdr_valid`` is also high.
   * - ``hdr_key[59:0]``
     - in
     - Header key.
   * - ``hdr_msg_id[15:0]``
     - in
     - Message ID, returned unchanged with the header's result.

``hdr_ready`` depends on no input in the same cycle. An offer may be
withdrawn before it is accepted. ``hdr_ready`` is low while the core
is in reset, during the plane clear and a flush, and while the result credits
are used up. A header takes a result credit when it is accepted and returns it
when its result leaves on the result port. The block has 16 credits, which
covers the round trip, so back-to-back headers are accepted every cycle while
``res_ready`` stays high. An accepted header therefore never waits for
result space.

Post interface
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``post_valid``
     - in
     - A receive is offered.
   * - ``post_ready``
     - out
     - The receive is accepted at an edge where ``post_valid`` is also high.
   * - ``post_key[59:0]``
     - in
     - Match key.
   * - ``post_src_wild``
     - in
     - The receive matches any source rank.
   * - ``post_tag_wild``
     - in
     - The receive matches any tag.
   * - ``post_desc[127:0]``
     - in
     - Buffer descriptor, returned unchanged with the hit that consumes the
       receive.

``post_ready`` depends on no input in the same cycle. An offer may be
withdrawn before it is accepted. ``post_ready`` is high only when an
entry is reserved for the next post, so an accepted post never stalls the
headers behind it. It is low while the core is in reset, during the plane
clear and a flush, and while the filling block is full and no block is empty.
It is also low while two accepted posts wait to issue, because each post
takes two slots, and from release 1.5 while CONTROL.POST_PAUSE is 1 (section
"Post pause"). Apart from these cases it is high.

Result interface
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``res_valid``
     - out
     - A result is offered.
   * - ``res_ready``
     - in
     - The result is taken at an edge where ``res_valid`` is also high.
   * - ``res_hit``
     - out
     - 1: the header hit a receive. 0: it missed.
   * - ``res_index[9:0]``
     - out
     - Block (bits 9:8) and entry (bits 7:0) of the consumed receive; 0 on a
       miss.
   * - ``res_msg_id[15:0]``
     - out
     - The header's message ID.
   * - ``res_desc[127:0]``
     - out
     - The consumed receive's descriptor; 0 on a miss.

Every result data output comes straight from a flop. ``res_valid`` comes from
a flop too, and is also forced low by the synchronized core reset, as the
ready outputs are, so no result is taken during a reset. A result, once
offered, holds all its outputs until it is taken or a core reset discards
it. ``res_ready`` low stops only header
acceptance (through the credits), never posts.

From release 1.2 the port register that holds ``res_hit``, ``res_index``,
``res_msg_id`` and ``res_desc`` is reset synchronously by the core reset.
These four outputs read 0 from the first ``clk`` edge that samples the
synchronized core reset asserted, which is the third ``clk`` edge after
``rst_n`` falls and one edge after ``res_valid`` is forced low. Between these
two edges they still show the discarded result (or, if a result was taken at
the second edge, the next one from the queue) while ``res_valid`` is low. They stay 0
for the rest of the reset, in the first cycle after it ends and in every cycle
until the first result is loaded into the port register. This holds at
power-up and after every core reset, including one in mid-traffic with a
result held at the port and more queued behind it. A control reset alone
leaves them unchanged. In release 1.1 they were unknown from power-up until
the first result, and kept the last result across a core reset.

Throughput and latency
----------------------

The matcher issues one operation per ``clk`` cycle (slot), in acceptance
order, except that consumes go ahead of waiting posts and headers.

.. list-table::
   :header-rows: 1

   * - Operation
     - Slots
   * - Lookup of one header
     - 1
   * - Post
     - 2
   * - Consume, after a hit
     - 2
   * - Clear of one plane word
     - 1

A posted and matched message costs five slots, so with both interfaces kept
busy the block sustains one posted-and-matched message every five cycles,
200 million a second at 1.0 ns (166.7 million at 1.2 ns). Back-to-back
headers that miss are accepted and answered one a cycle (1,000 million a
second at 1.0 ns, 833 million at 1.2 ns). The rates count cycles, so they
scale with the period and every cycle count in this document holds at both.

A header accepted at the edge that ends cycle ``a`` has its result offered on
the result port in cycle ``a + 9`` when nothing else is waiting: no result
queued ahead of it, no consume pending and no operation ahead of it in the
ingress.

Plane clear and flush
---------------------

After every core reset the matcher writes zero into all 64 words of every
plane, one word a slot, and clears every valid flag. ``hdr_ready`` and
``post_ready`` stay low until this clear has ended.

A flush is requested by writing 1 to CONTROL.FLUSH. It runs in this order:

1. ``hdr_ready`` and ``post_ready`` fall and stay low. The AXI write response
   to CONTROL is returned only after they have fallen (or while the core is in
   reset).
2. Every operation accepted before the flush is completed as usual: posts are
   written, headers are looked up, their hits are consumed and their results
   are queued. Queued results stay deliverable throughout the flush, and
   ``res_ready`` may stall them without stalling the flush.
3. All blocks are emptied, the fill position returns to block 0 entry 0, and
   the plane clear runs.
4. ``hdr_ready`` and ``post_ready`` rise again, ``post_ready`` only if
   CONTROL.POST_PAUSE is 0 (section "Post pause"). STATUS.FLUSHING is 1 from
   step 1 until this point.

A second flush request that takes effect while one is running is absorbed
into it and does not lengthen it, except at the edge after which the readies
rise and at the edge before it: such a request runs as a new flush.

A flush requested while the core is in reset is answered and dropped. One
requested during the plane clear after a reset runs as usual, and that clear
starts over.

The readies rise again at most 140 ``clk`` cycles after the edge at which the
flush is requested.

Register file
-------------

The register file is an AXI4-Lite slave with a 32-bit data bus and a 12-bit
byte address, on ``ctl_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     - Write address channel.
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     - Write data channel.
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     - Write response channel.
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     - Read address channel.
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     - Read data channel.

The slave handles one write and one read at a time, independently. It takes
the write address and the write data in either order or together, and offers
the response at the earliest in the ``ctl_clk`` cycle right after the edge at
which it holds both, and read data at the earliest in the cycle right after
the edge that accepts the read address. A write takes effect at the
edge that accepts the last of its address and data. A read returns each
register as it stood just before the edge that accepted its address, so a
read accepted at the same edge as a write to the same register returns the
old value.

Responses are OKAY (0), or SLVERR (2) for an address that is not in the map
below or not a multiple of 4, and for a write to a read-only register. Such a
write changes nothing, and such a read returns 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x50524D01.
   * - 0x004
     - CONFIG
     - RO
     - [8:0] ``ENTRIES``; [19:16] number of blocks, 4; [28:24] result
       credits, 16.
   * - 0x008
     - CONTROL
     - RW
     - [0] FLUSH: a write of 1 with ``axi_wstrb[0]`` set requests a flush.
       Reads as 0. [1] POST_PAUSE (added in release 1.5): 1 holds
       ``post_ready`` low. Written with ``axi_wstrb[0]`` set, reads back as
       written, reset to 0 by the control reset only. [31:2] are reserved:
       writes leave them unchanged and they read as 0.
   * - 0x00C
     - SCRATCH
     - RW
     - [31:0] free for software, written byte by byte as ``axi_wstrb``
       selects. Reset to 0 by the control reset only.
   * - 0x010
     - STATUS
     - RO
     - [0] RUNNING: the core is out of reset and neither clearing nor
       flushing. [1] CLEARING: the plane clear is running. [2] FLUSHING.
       [3] POST_FULL: the filling block is full and no block is empty.
       [5:4] number of the filling block.
   * - 0x020 + 4n
     - BLOCKn (n = 0 to 3)
     - RO
     - [8:0] LIVE: receives posted into block n and not yet consumed.
       [24:16] FILL: the next entry that a post would take in block n.
       [29:28] STATE: 0 empty, 1 filling, 2 full. A full block reads FILL
       as ``ENTRIES``. During a core reset and after it, and after a flush,
       block 0 reads as filling at entry 0 and the others as empty.
   * - 0x040
     - POST_REFUSED
     - RO
     - ``clk`` cycles in which ``post_valid`` was high, ``post_ready`` was low
       and the filling block was full with no block empty
       (STATUS.POST_FULL) in that cycle.
   * - 0x044
     - POSTS
     - RO
     - Posts accepted.
   * - 0x048
     - HEADERS
     - RO
     - Headers accepted.
   * - 0x04C
     - HITS
     - RO
     - Results taken with ``res_hit`` set.

Post pause
~~~~~~~~~~

CONTROL.POST_PAUSE was added in release 1.5. While it is 1, ``post_ready``
is low and no post is accepted. Headers, results, consumes, the plane clear
and a flush go on as usual. A post that waits keeps ``post_valid`` and its
fields and is accepted once the pause has ended and ``post_ready`` is high.

A write to CONTROL (offset 0x008, aligned) whose strobe bit 0 is set takes
effect at the ``ctl_clk`` edge that accepts the last of its address and
data, and sets POST_PAUSE to bit 1 of its data. The data and strobe are
those accepted on the write data channel, which may be an earlier edge than
the address. A write with strobe bit 0 clear leaves POST_PAUSE and FLUSH as
they are and is answered OKAY. A write of 1 to both FLUSH and POST_PAUSE
requests the flush and sets the pause at the same edge. Because every write
with strobe bit 0 set writes POST_PAUSE, a flush written as 0x1 also ends a
pause: write 0x3 to flush and keep posts paused. Nothing is written while
the write channels are idle, whatever the address, data and strobe pins
show.

``post_ready`` follows one ``clk`` edge later. Count the ``clk`` edges from
the one at which a write takes effect (edge 0, which is also a ``ctl_clk``
edge). In the cycle after ``clk`` edge n, ``post_ready`` is high exactly when
release 1.4 would have it high and POST_PAUSE, as it stood just before edge
n, is 0. So when a pause begins, a post can still be accepted at edge 1,
``post_ready`` falls right after edge 1, and it is low at edge 2 and after.
When a pause ends, ``post_ready`` is still low at edge 1 and can rise right
after it, so the first post can be accepted at edge 2. The same rule decides
every case below.

A flush requested at edge 0 lowers ``hdr_ready`` and ``post_ready`` right
after edge 2. A write that sets FLUSH and clears POST_PAUSE while paused can
therefore let ``post_ready`` be high in the one cycle after edge 1, and a
waiting post may be accepted at edge 2; such a post is accepted before the
flush and is completed by it like any other. A pause that is set or cleared
while a flush or the plane clear runs changes neither: ``post_ready`` rises
when they end only if POST_PAUSE, by the rule above, is 0 by then, and
otherwise the first post can be accepted at edge 2 after the pause ends.

POST_REFUSED keeps its definition, so a paused cycle with ``post_valid`` high
counts only while STATUS.POST_FULL is 1.

The resets act on POST_PAUSE as follows. The control reset must be applied
at power-up, with or before the first release of the core reset, as it must
for the rest of the register file: POST_PAUSE has no value until the control
reset has acted, and ``post_ready`` is unknown while POST_PAUSE is.

.. list-table::
   :header-rows: 1

   * - Event
     - POST_PAUSE and ``post_ready``
   * - Core reset alone
     - POST_PAUSE keeps its value. ``post_ready`` is low during the reset and
       the plane clear after it. With POST_PAUSE at 1, it stays low after the
       clear, and the first post can be accepted at edge 2 after the pause
       ends. A post presented in the
       first ``clk`` cycle after the synchronized core reset is released is
       not accepted, and is accepted at the later of the first edge at which
       ``post_ready`` would be high without the pause and edge 2 after the
       pause ends.
   * - Control reset alone
     - The synchronized control reset falls right after the second
       ``ctl_clk`` edge after ``ctl_rst_n`` falls, and the register file
       takes its reset values at the third. POST_PAUSE is 0 from that third
       edge, which counts as edge 0 above, so ``post_ready`` can rise right
       after the next ``clk`` edge. A write that completes at the second edge
       takes effect there and is undone at the third: after a write of 1, no
       post can be accepted at the third ``ctl_clk`` edge or at the ``clk``
       edge after it. A flush written at the second edge is dropped, and one
       written at an earlier edge runs to completion. A fall of ``ctl_rst_n`` close to a ``ctl_clk`` edge
       may be counted from the next edge, as for any asynchronous reset.
   * - A write in the first ``ctl_clk`` cycle after the control reset ends
     - With its address and data both presented in that cycle, the write is
       accepted at the edge that ends it and takes effect there, as any other
       write does, so a write of 1 sets POST_PAUSE.

The counters have 32 bits, wrap around, belong to the core and return to zero
on a core reset. A live count rises when a post into the block is accepted
and falls at the edge that ends the second slot of the consume of one of its
receives. The status and counter registers lag the core by at most one
``clk`` cycle.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - 0 in function. 1 shifts every chain one flop per clock edge, and opens
       every clock gate.
   * - ``scan_in[11:0]``
     - in
     - Chain inputs. Chains 0 to 7 run through the partitions (chains 2k and
       2k + 1 through ``u_part{k}``), chains 8 to 11 through the top.
   * - ``scan_out[11:0]``
     - out
     - Chain outputs. The flops of ASAP7's scan cell have an inverting output,
       so a chain may deliver its data inverted; the integration notes give
       each chain's length and polarity.

In RTL, ``scan_out`` is tied to zero and ``scan_in`` is not read. The chains
are stitched after placement. The two flops of each reset synchronizer are in
no chain.

SRAM clocks
-----------

Every SRAM is clocked through a clock gate of its own, and its clock runs only
in the cycles in which the SRAM is read or written, or while ``scan_en`` is 1.
For an operation presented to a partition on ``cmd_*`` in cycle ``t``
(section "Partition ``prm_part``"), and for the top's pipeline slots
(*Tagus-PRM implementation plan*, section "Pipeline"), these are the only
edges at which an SRAM's clock may rise, and it must rise at each of them:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Edge
     - Access
   * - Plane SRAM
     - end of ``t + 1``
     - a lookup or a clear; a consume with ``cmd_sel``; a post with
       ``cmd_sel`` unless the plane's field is wildcarded
   * - Plane SRAM
     - end of ``t + 2``
     - the write-back of that post or consume
   * - Descriptor SRAM of block b
     - end of ``s + 5``
     - the read of a descriptor of block b for a lookup issued in ``s``, and
       the write of a post into block b issued in ``s``

The core reset is synchronous inside the block: an edge at which the
synchronized reset is low registers no operation and no write-back, so the
accesses that it would have registered do not happen. An access already
registered before that edge still clocks its SRAM. The plane clear after
every reset is a sequence of clear operations and follows the same rule.

A missing edge loses an access and changes the results. An extra edge
changes no output but costs power, so it is checked by a bench of its own
(*Tagus-PRM verification*, section "SRAM clock rule").

Partition ``prm_part``
----------------------

The partition holds one block of the matcher. It is hardened once and placed
four times, as ``u_part0`` to ``u_part3``. Every output comes straight from
a flop. Every input enters a flop right inside the partition, except that
from release 1.6 ``claim_valid`` and ``claim_entry`` also pass through a
decoder into the candidate register's D inputs. No combinational path
crosses the boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock, and the core reset already synchronized at the top (a
       synchronous reset).
   * - ``cmd_valid``
     - in
     - An operation is issued in this cycle.
   * - ``cmd_op[1:0]``
     - in
     - 0 lookup, 1 post, 2 consume, 3 clear.
   * - ``cmd_sel``
     - in
     - The post or consume targets this block. Lookups and clears go to every
       block and do the same with ``cmd_sel`` high or low: a lookup changes
       no entry, and a clear zeroes its plane word in all ten planes and
       clears every valid flag.
   * - ``cmd_key[59:0]``
     - in
     - Key of a lookup, post or consume.
   * - ``cmd_wild[1:0]``
     - in
     - Post only: bit 0 source wildcard, bit 1 tag wildcard.
   * - ``cmd_entry[7:0]``
     - in
     - Entry of a post or consume; for a clear, bits 5:0 give the plane word.
   * - ``claim_valid``, ``claim_entry[7:0]``
     - in
     - A lookup has won this entry of this block.
   * - ``cand_valid``
     - out
     - The candidate outputs hold a lookup's result. While it is low,
       ``cand_hit`` and the candidate outputs are 0, and a candidate whose
       ``cand_hit`` bit is clear reads 0.
   * - ``cand_hit[2:0]``
     - out
     - Bit k: candidate k exists.
   * - ``cand_first[7:0]``, ``cand_second[7:0]``, ``cand_third[7:0]``
     - out
     - The three lowest-numbered candidates of the lookup, in entry order.
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - The partition's two chains.

Cycle by cycle, for an operation presented on ``cmd_*`` in cycle ``t``:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Lookup
     - Post or consume (``cmd_sel`` set)
     - Clear
   * - t + 1
     - All ten planes read at the key's chunks.
     - The planes read at the key's chunks, except, for a post, those of a
       wildcarded field.
     - Word ``cmd_entry[5:0]`` of all ten planes written to zero; every valid
       flag cleared.
   * - t + 2
     - Candidate vector registered: the AND over the planes, with each
       entry's wildcards, and its valid flag.
     - Bit ``cmd_entry`` set (post) or cleared (consume) in each word read,
       and written back. A post sets the entry's valid flag and wildcard
       flags, and writes no bit into the planes of a wildcarded field.
     -
   * - t + 3
     - The three lowest-numbered entries of the candidate vector that are
       still valid and not claimed are found and registered.
     -
     -
   * - t + 4
     - ``cand_*`` show the result, with ``cand_valid`` set, for one cycle.
     -
     -

A claim presented in cycle ``c`` is registered, masks its entry out of the
find-first of cycle ``c + 1``, and clears the entry's valid flag at the end
of cycle ``c + 1``. An operation that writes the planes occupies them in
cycles ``t + 1`` and ``t + 2``, so the next operation must be presented no
earlier than ``t + 2``. Its read in ``t + 3`` then returns the written word.

Top-level pipeline
------------------

The top issues one operation per slot to all four partitions at once. For a
lookup issued in slot ``s`` (the cycle in which it sits in the top's issue
register, two cycles after the header was accepted):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - s + 1 to s + 4
     - Partition pipeline as above; ``cand_*`` arrive in s + 4.
   * - s + 4
     - Each block's candidates are corrected against the winners of the two
       lookups issued in slots s - 1 and s - 2, which the partitions have not
       yet seen. The oldest block with a candidate left wins, and the winner is
       registered.
   * - s + 5
     - The winner is sent to its partition as the claim, and the descriptor
       store is read at the winner's entry. A post writes its descriptor in
       slot s + 5 of its first slot.
   * - s + 6
     - The descriptor and index are registered as the result.
   * - s + 7
     - The result is offered on the result port.

The consume of a hit is in the issue register at s + 8 at the earliest, ahead
of the posts and headers that still wait then, and occupies two slots.

Design review
=============

The plan was reviewed twice by readers who had no part in it and were given
only the requirements and the plan. They worked concrete cases through it and
reported faults that they could show. The first review (R1 to R6) came before
any design work, the second (S1 to S4) after the interface was written. Each
row gives the failing case, its severity, what was changed, and the test or
run that covers it. A row whose test or run has not been made yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Each block is filled with one long-lived receive and 255 that are
       matched. No block can be reopened, so posts stop while 1,020 entries
       are free.
     - high
     - Block-order filling and the in-order find-first are required, so
       holes are not reused. The specification states the exact condition
       for ``post_ready`` low, and the register file shows block states, live
       counts and refused-post cycles so that software can divert posts.
     - Bench run ``capacity`` at 256 entries and at 192 entries.
   * - R2
     - With ``res_ready`` low, a header waiting for result space is overtaken
       by a later post with the same key, which it then matches.
     - high
     - A header takes its result credit at acceptance, and every operation
       issues in acceptance order (consumes aside).
     - Bench run ``backpressure``.
   * - R3
     - With the claim registered in the partition, three lookups in flight
       can match one block; a model with two entries per block cannot show
       the third.
     - medium
     - The registered-claim variant with three candidates was chosen (see
       S4). The pipeline model has two blocks of three entries.
     - ``make model`` (pipeline model); bench run ``wildcards``.
   * - R4
     - A ready output held by a synchronous-reset flop completes a transfer
       at the edge after its reset asserts, and the transfer is lost.
     - medium
     - Superseded by S1: the ready outputs are forced low by the same
       synchronized reset flop that resets the domain, and a transfer taken
       before that edge is discarded by the reset, as the specification
       states.
     - Bench runs ``core_reset`` and ``ctl_reset``.
   * - R5
     - Hold repair on the 2,640 plane-macro inputs of a partition, at three
       buffers each, exceeds the 10% hold-buffer limit.
     - medium
     - Planned: the plane and descriptor macros clocked 30 to 60 ps ahead of
       the flops that drive them, with at most one hold cell per input.
       Built: the descriptor macros are hung on the register tree 41 to
       59 ps ahead at SS. The plane macros keep the tree builder's inside
       delay and are only 1 to 10 ps ahead, because their clock pins lie up
       to 237 um from the partition's clock root and no buffer chain from
       the root reached the northern ones before the tree's leaves (run
       ``prm_part-cts-lead-1``).
     - Hold-buffer area script after routing: 0.46% in the partition and
       6.72% at the top, and hold slack at FF of +10.3 ps and +6.0 ps (run
       ``signoff-2``).
   * - R6
     - Port registers 400 um apart, clocked 100 ps apart within the skew
       budget, fall outside the sign-off window around the mean arrival.
     - medium
     - The port registers of each clock are held within 30 ps of one target
       arrival at each level.
     - Sign-off clocks check, passed at both levels; the port-register
       spread is 8.3 ps in the partition and 26.7 ps at the top.
   * - Size
     - The plan's size, about 26,000 placed instances a partition and
       114,000 in all, is not reached at any allowed ``ENTRIES``.
     - low
     - ``ENTRIES`` stays at 256, its largest setting. The state lives in the
       plane and descriptor macros, so little logic surrounds them, and the
       design is not padded. A partition has 17,572 placed instances and the
       design 90,729. The outlines were sized from the measured cell area.
     - Runs ``prm_part-place-1``, ``prm_part-route-1`` and
       ``tagus_prm-route-1``; sign-off's size limits (run
       ``signoff-2``).
   * - S1
     - A core reset asserted 500 ps before an edge drops ``post_ready`` in
       the middle of a cycle. The neighbour can see the change inside its
       setup window and split or lose the transfer.
     - high
     - Each reset synchronizer now synchronizes assertion as well as release.
       The domain's reset and the ready gating come from its second flop, so
       a ready output changes only just after a clock edge.
     - Bench run ``core_reset`` checks that readies change only after edges.
   * - S2
     - A flush requested while a post and a header are queued has no defined
       place in the order. The sweep, the allocator and the queued header
       can each be handled three ways.
     - medium
     - The flush sequence is specified: acceptance stops before the AXI
       response, every accepted operation and consume completes, queued
       results stay deliverable, and then the allocator is reset and the
       planes are cleared.
     - Bench run ``flush``; reference model ``flush()``.
   * - S3
     - The top's IR-drop check knows only the descriptor macros' 16 mW, not
       the 120 mW of plane macros inside the partitions.
     - medium
     - Already handled by the sign-off command: at the top, a hardened block
       draws the power of its own sign-off run, which includes its ten plane
       macros at 3 mW each from the partition's limits. The top grid is
       sized for four partitions.
     - The top's sign-off ir check, run with the partition's own measured
       power: 0.91% against 2%.
   * - S4
     - The claim path from the top's winner register through the channel
       into the partition's decode and find-first has no timing split, and
       the choice of claim variant depends on it.
     - medium
     - The registered-claim variant was chosen, so every partition input
       enters a flop and every output leaves one. The partition's
       configuration holds its ports to 600 ps of outside delay on inputs
       and 700 ps on outputs, and the top's constraints use the same split.
     - Partition and top sign-off timing and the flat timing script, all
       passed (run ``tagus_prm-route-1``).

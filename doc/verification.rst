Tagus-PRM verification
======================

The testbench drives the top level through its four interfaces and checks
every result, ready and register against a model of the matcher that it
keeps itself. The same testbench tests the partition, through the four
copies in the top. Each run is selected with ``+test=NAME``, and
``+seed=N`` changes the random traffic of the ``random`` run.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - Sustained posts and matching headers; the posted-and-matched rate
       (at least 166 M/s) and the counters.
   * - ``miss_rate``
     - Back-to-back headers that miss, against receives that nearly match;
       the unmatched rate (at least 830 M/s).
   * - ``latency``
     - Uncontended headers, hits and misses; the header-to-result latency
       of exactly 9 cycles.
   * - ``wildcards``
     - Exact, source, tag and double wildcards, duplicate keys, groups
       across two blocks, and a post and a header at the same edge.
   * - ``capacity``
     - Every block full, refused posts, headers while full, block
       reopening and oldest-block order, and a flush while full.
   * - ``backpressure``
     - Result credits run out, long ``res_ready`` stalls, and the order of
       posts against headers that wait for a credit.
   * - ``flush``
     - A flush in mid-traffic with ``res_ready`` held low, cleared planes,
       and second requests during a flush, which must be absorbed.
   * - ``core_reset``
     - ``rst_n`` falling part way through a cycle with both valids high,
       readies rising, cleared planes and a short reset pulse.
   * - ``ctl_reset``
     - ``ctl_rst_n`` in the middle of an AXI write and read, the first
       access after it, and both resets together.
   * - ``registers``
     - Every register field, byte strobes, SLVERR responses, channel order
       and the flush through CONTROL.
   * - ``random``
     - Random posts, headers, stalls and flushes, with seeds 1 and 2.

Sign-off runs all twelve in Verilator. ``tb/run.sh`` runs one in the
simulator named in ``tools/``.

Coverage and mutants
--------------------

The figures below come from the whole sign-off runs of record
``signoff-2`` in ``runs/``. All runs together reach the line and branch bar of 90% at both
levels. Of the mutants that sign-off draws, the top's runs catch 29 of 30
and 19 of 20 in control logic. Two mutants survive, and no test can catch
them, because neither changes any output:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - ``prm_flags``: the valid flags are never cleared by reset or the
       plane clear (``u_part2``)
     - The plane clear zeroes every plane word before the readies rise, so
       a stale flag sits on an entry whose context planes are zero, and no
       header can match it. The entry's next post sets its flag and its
       wildcard flags as the real design does.
   * - ``prm_decoder``: ``high_hot[15]`` stuck at 1 in the flags decoder
       (``u_part3``)
     - A post to entry *e* also sets the flag of entry 240 plus *e*'s low
       nibble. That entry's planes hold bits only between its own post and
       its consume, and in that time the block cannot reopen, so every
       post into the block goes to a higher entry with another low nibble.
       At any other time the stray flag sits on zero context planes.

Both were also simulated in a comparison bench that is not kept in the
repository, side by side with the real design in all twelve runs and with
every output compared in every cycle. No output differed, although the
mutated flags did.

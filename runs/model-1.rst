Pipeline model: consume at s + 8 and reopening at the consume's second slot
===========================================================================

Run ``model-1`` brought the Murphi pipeline model to the release 1.6
pipeline and ran it with ``make model`` (four threads, five-minute limit).
The model issued a consume at s + 6 from a queue of three and reopened a
block at the edge at which its last consume wrote the planes. The RTL
registers the winner once more on its way back to the scheduler, pushes it
into a queue of four at the end of s + 6, and counts the block as empty at
the edge that ends the consume's second slot, one edge before the write.

Fix
---

The model pushes the consume at the end of s + 6 into a queue of four, so
its consume is in the issue register at s + 8 at the earliest, and releases
the entry at the edge that ends the consume's second slot. The invariant
"empty blocks hold nothing" allows the plane bit of the consume that is
writing in that one cycle. The model with these changes and its old post
kinds ran longer than five minutes, so posts no longer carry a wildcard.
Every header carries one key, and a wildcarded receive matches it as a
receive of that key does.

Runs
----

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time (4 threads)
     - Outcome
   * - Before: consume at s + 6, queue of three, 2 blocks of 3, wildcards
     - 5,809,396
     - 105 to 110 s
     - no error (earlier runs)
   * - Consume at s + 8, queue of four, 2 blocks of 3, wildcards
     - 17,337,836
     - 359 s
     - stopped at 300 s by ``make model``. Without the limit: no
       assertion failed, but the cover "consume queue full" was not hit,
       which counts as an error
   * - The same without wildcards (``make model``)
     - 2,430,448
     - 43 s
     - no error; three consumes queued, hit 992 times
   * - Without wildcards, 2 blocks of 4, drain bound 24
     - 3,049,197
     - 49 s
     - "pipeline does not drain": eight hits in flight need more than 24
       idle cycles to drain
   * - Without wildcards, 2 blocks of 4, drain bound 40
     - 14,975,596
     - 345 s
     - no error; queue of four full, hit 284 times
   * - Bad input: entry released at the consume's first slot
     - 1,045,191
     - 16 s
     - invariant "empty blocks hold nothing" failed

The 359 s and 345 s runs shared the machine with other jobs, so their times
are approximate. A run of the wildcard model generated with a seen set of
4 GB from the start took 359 s, so the table growth was not the cause. The
runs in the table other than ``make model`` were made from scratch copies of
``murphi/pipeline.m`` with the constant or rule named.

Not checked
-----------

``make model`` checks six receives, which fill three places of the consume
queue. The queue of four was filled only by the 4-entry variant outside
``make model``, and by the bench, where a queue cut to three overflows in
``random`` seed 1 (run ``bench-checks-1``).

Bench checks: the reopening check and four restored checks
==========================================================

Run ``bench-checks-1`` ran ``make test-bench`` and ``make mutant-compare`` on
the release 1.6 RTL with the bench whose bound checks were repaired. No RTL,
constraint or layout changed, and sign-off's own bench is built without the
bound checks, so no sign-off run followed.

Cause
-----

The allocator works out its next state for both values of
``post_accepted``, and its ``emptied`` signal exists only inside the
generate blocks ``g_case[0]`` and ``g_case[1]``. The bench bound the
reopening check with ``.emptied (emptied)``, which made an implicit one-bit
net in ``prm_allocator`` that nothing drives. The check therefore never saw
a block emptied, and the run still passed. Four other checks had been
removed from the RTL after they fired on unreset state ahead of the first
reset, and nothing checked them since: a push into a full queue, a pop from
an empty queue, two blocks winning one lookup, and a hit returning without a
lookup in its slot.

Fix
---

The bench binds the reopening check to ``g_case[0].emptied``, the same
signal in both cases. The four checks are bound into ``prm_fifo``,
``prm_block_select`` and ``prm_scheduler`` behind the first-reset guard of
the other bound checks, and their counts join the ``CHECKS`` line. A run
now fails when the bench's model emptied blocks or counted hits while the
bound checks judged none.

Results
-------

``make test-bench`` (four-state simulator): all sixteen runs pass, 53.0 s
for the thirteen default runs. The ``CHECKS`` line of ``capacity``:

.. code-block:: text

   old bind  CHECKS 4 queues, 11266 posts against live entries, 0 emptied blocks, 9476 lookup winners, 9476 returning hits
             ERROR cycle 78041: the model emptied 37 blocks, but the reopening check saw none
   new bind  CHECKS 4 queues, 11266 posts against live entries, 37 emptied blocks, 9476 lookup winners, 9476 returning hits

.. list-table:: Bound checks on bad inputs (``tb/run.sh`` in the four-state simulator, scratch copies)
   :header-rows: 1

   * - Input
     - Runs failing of 16
     - First message
   * - Repaired bench with the old bind ``.emptied (emptied)``
     - 10
     - ``capacity``: the model emptied 37 blocks, but the reopening check
       saw none
   * - Consume queue cut from four entries to three
       (``CONSUME_DEPTH = 3``)
     - 11
     - ``random`` seed 1, cycle 15527: ``u_consume_queue``: push into a full
       queue of 3

On the design as it is, none of the restored checks fired. The queue cut to
three shows that the consume queue of the RTL holds four consumes in
``random`` seed 1.

``make mutant-compare`` builds the bench with the bound checks in Verilator,
so the restored checks ran in that simulator too. The build took 863 s, all
twelve runs passed, and no output of the top differed from the real design's
with the top's survivor 94 beside it (inner differences in the mutated flags
decoder: 8,160 in ``wildcards``, 11,220 in ``capacity``, 13,678 in
``random`` seed 1).

Not run
-------

Sign-off's bench, coverage and mutant checks were not run by hand. CI runs
them (``--only lock,design,bench,coverage,mutants``) on every change. The
Verilator build of ``tb/run.sh`` itself was not run.

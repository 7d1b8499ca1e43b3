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
       and second requests part way through a flush, which must be
       absorbed.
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
   * - ``pause``
     - CONTROL.POST_PAUSE through every reset and around flushes, and the
       power-up order of the resets (section "Release 1.5: post pause").

The fill rounds at the end of ``wildcards``, ``capacity`` and ``random``
keep one post offered through the headers of their last round, so that it is
taken at the first edge at which a full matcher reopens a block.

Running the bench
-----------------

The bench has thirteen runs, and sign-off takes twelve at most. From
release 1.6 sign-off runs every one but ``random`` with seed 2, in
Verilator, so that its coverage, mutants and power see the pause. The second
random seed was left out because it adds no directed case: it drives the
same generator as seed 1 with other draws, and seed 1, the directed runs and
the 192-entry build's seed 3 stay. ``tb/run.sh`` and CI still run it.
``tb/run.sh`` builds the bench in Verilator and runs all thirteen, then
``capacity``, ``wildcards`` and ``random`` with seed 3 on a build with 192
entries a block. It prints one
line a run and exits non-zero if any run fails. ``BENCH_BUILD`` moves its
build folder from ``build/bench``. To run the same list in the four-state
simulator named in ``tools/``, set ``BENCH_SIMULATOR`` to the command of
``SIM_RTL_CMD`` in ``tools/tools.mk``, for example::

   BENCH_SIMULATOR="$(make -s -f tools/tools.mk --eval 'simulator-command: ; @echo $(SIM_RTL_CMD)' simulator-command)" tb/run.sh

CI runs ``tb/run.sh`` that way (``make test-bench``), because the
simulator builds the bench in seconds where the Verilator build takes about
ten minutes. The two simulators end some runs on different cycles (68,957
against 68,179 in one run), and every run passes in both.

``tb/run.sh`` keeps its clock of 1.2 ns. Sign-off gives the bench the
design description's period, 1.0 ns from release 1.6, so the message rates
and the power of the 1 GHz grade come from sign-off's bench runs. Every check
of the bench counts cycles, so it holds at both periods.

Every run ends with ``BENCH PASS`` or ``BENCH FAIL``. Runs of ``tb/run.sh``
print before it a line ``CHECKS`` that counts what the assertions below have
judged.

Assertions
----------

Besides the model, the bench asserts seven rules of the design. The checks
are bound into ``prm_fifo``, ``prm_plane``, ``prm_allocator``,
``prm_block_select`` and ``prm_scheduler`` and are built only when
``PRM_BENCH_CHECKS`` is defined, which ``tb/run.sh`` and ``make
mutant-compare`` do. Sign-off builds the bench without them, because its
design check allows no bench to reach inside the design. ``make test-bench``
runs ``tb/run.sh``, and CI runs that target, so the assertions are judged in
all sixteen runs of every CI run. A violation is counted as a bench error.
Each check starts judging at the first ``clk`` edge at which its reset is
low, so unreset state from before the first reset is not judged.

.. list-table::
   :header-rows: 1

   * - Rule
     - What is checked
     - What it backs
   * - Queue pointers stay on real slots
     - In every ``prm_fifo``, from the first edge with its reset low, the read
       and write pointers are known and at most ``DEPTH`` - 1, at every
       ``clk`` edge. The result queue (``u_result_stage.u_result_queue``) has
       15 slots behind a 4-bit pointer, so its bound is 14.
     - The equivalence don't-care (below).
   * - A push finds room
     - In every ``prm_fifo``, out of reset, no edge pushes without a pop
       while the queue holds ``DEPTH`` entries. Such a push would overwrite
       the oldest entry silently.
     - The depths of the two ingress queues, the result queue (16 credits)
       and the consume queue of four.
   * - A pop finds data
     - In every ``prm_fifo``, out of reset, no edge pops an empty queue.
     - The issue and result logic reading only queued entries.
   * - One block wins a lookup
     - In ``prm_block_select``, out of reset, at most one bit of the
       registered winner (``chosen``) is set at every ``clk`` edge.
     - The oldest-block choice and the single claim of a hit.
   * - A returning hit has its lookup
     - In ``prm_scheduler``, out of reset, every edge with ``return_hit``
       high has a lookup in the last slot of the return line
       (``lookup_line[RETURN_SLOTS]``).
     - The consume queue taking only hits of real lookups, with their keys.
   * - A post goes above every live entry
     - At every accepted post into block *b*, entry *e*, no entry of *b* at
       or above *e* is live.
     - The survival of the ``prm_decoder`` mutant (below).
   * - A post into a reopened block waits for the emptying consume's write
     - No post is accepted into block *b* from the edge at which the
       allocator counts *b* as empty (``emptied`` of ``g_case[0]`` in the
       allocator, the same signal in both cases of ``post_accepted``) and
       before the edge at which the emptying consume writes the planes of
       partition *b*.
     - The same mutant, and the order of plane writes when a block is
       recycled.

The line ``CHECKS`` counts the queues checked, the posts judged against live
entries, the emptied blocks that the reopening check saw, the lookup winners
and the returning hits. A run fails when the bench's model emptied blocks but
the reopening check saw none, or counted hits but the returning-hit check saw
none, so a check cut off from its signal shows as a failure.

An entry is live from the edge its post is accepted (``post_accepted``, at
``reserve_block`` and ``reserve_entry``) until the edge at which its consume
writes the planes, which is the write-back cycle of a context plane
(``update_valid`` high, ``update_set`` low). A plane clear or a core reset
ends every live entry. Because consumes to one partition issue at least two
slots apart, the first consume write-back in partition *b* after ``emptied``
is that of the emptying consume. A post accepted at the very edge of that
write-back meets the rule, and the design takes the waiting post exactly
there, one cycle after ``consume_done``.

Equivalence don't-care
----------------------

From release 1.3 no x of the RTL is taken as a don't-care: each level's
routed netlist is proved equal to its RTL with every x of the reference free.
Up to release 1.2 the top's proof let the x at the result queue's head take
any value. The queue holds 15 entries behind a 4-bit read pointer, and the
RTL read an x at pointer 15, which the pointer never takes. ``prm_fifo`` now
gives 0 there, for any depth short of a power of two. The pointer is reset
to 0 and wraps from 14, and the pointer assertion checks in every run that it
never takes 15, so the new read is never selected. Sign-off's coverage
nonetheless counts both arms of its ``?:`` as reached, because it counts the
expression's evaluations and not the arm taken.

Result data after reset
-----------------------

From release 1.2 the result data outputs ``res_hit``, ``res_index``,
``res_msg_id`` and ``res_desc`` read 0 after every core reset until the first
result. The bench checks them in every cycle: from the first edge that
samples the synchronized core reset low until the first result is offered,
all 155 bits must read 0. The check counts the core resets whose first cycle
after release it saw, the power-up reset included, and fails if one was
missed. Within eight edges of a control reset the outputs may change only
with a new result. The ``core_reset`` run holds a hit at the port with
``res_ready`` low until every result credit is used, so that the reset meets
a held result with at least two more queued behind it. The ``ctl_reset`` run
pulses the control reset alone, once with a result held and once with none,
and requires every result output to keep its value.

On release 1.1's result stage (``tests/cases/prm_result_stage_no_data_reset.sv``)
the bench fails ``core_reset`` and ``ctl_reset`` at the power-up reset, and
the top's configuration plants that case as a ``[[fault]]``. The four-state
reset simulation also requires the four data outputs known after reset, and
``make test-checks`` sees it refuse the same case.

SRAM clock rule
---------------

From release 1.3 every SRAM is clocked through a gate of its own
(*Tagus-PRM interface*, section "SRAM clocks"). A gate that stays shut loses
reads and writes, which the bench sees in every run. A gate that is open too
often changes no output, so two unit benches check the rule itself, and
``bash tests/unit/run_sram_clock.sh`` runs them:

.. list-table::
   :header-rows: 1

   * - Bench
     - What it drives and checks
   * - ``tests/unit/prm_plane_clock_tb.sv``
     - Two planes, with and without a wildcarded field, on one random command
       stream that keeps the slot plan: busy and sparse traffic, 64-word
       clear sweeps, two stretches of 400 cycles with ``scan_en`` high and 60
       short resets in traffic. The edges that the rule allows are worked out
       from the inputs alone, and every rise of the SRAM's clock pin is
       counted at every edge. An extra or a missing edge is an error.
   * - ``tests/unit/prm_desc_clock_tb.sv``
     - The descriptor store, with reads and posts into all four blocks, the
       posts held as the scheduler holds them, scan stretches and resets;
       the same count at each block's SRAM.

With ``bash tests/unit/run_sram_clock.sh bad`` the script builds three faulty
copies, a plane gate stuck open (``tests/cases/prm_plane_clock_on.sv``), a
plane gate stuck shut (``prm_plane_clock_off.sv``) and a descriptor gate stuck
open (``prm_desc_store_clock_on.sv``), and passes only if the benches fail on
each. CI runs both modes. The partition's configuration plants the stuck-open
plane gate as a ``[[fault]]`` that the SRAM clock benches must catch, and the
stuck-shut gate as one that the bench must catch; the top's plants the
stuck-open descriptor gate.

The descriptor store's bench holds ``post_block``, ``post_entry`` and
``post_desc`` until the next post, as the scheduler does, because the store
takes them one cycle after ``post_issue``. What the store needs of the
scheduler and the block select at its ports is checked on the real top (see
Descriptor store ports).

Descriptor store ports
----------------------

A post with ``post_issue`` in cycle *s* is timed by the store itself: the
edge that closes *s* + 1 takes ``post_block``, ``post_entry`` and
``post_desc``, and the block's SRAM is enabled for the write in *s* + 5. A
read enables the SRAM of ``read_block`` in the cycle that ``read_valid`` is
high. ``tests/unit/prm_desc_store_ports.sv`` is bound into every
``prm_desc_store`` and asserts, on the store's ports alone:

.. list-table::
   :header-rows: 1

   * - Check
     - What is asserted
   * - ``post_held``
     - The three fields in *s* + 1 equal those in *s* and are known. The
       store reads them only at the edge that closes *s* + 1, so this is all
       it needs. The scheduler holds them until the next post, but a change
       between *s* + 2 and the next post would do no harm; the checker counts
       such changes and does not fail on them.
   * - ``post_spacing``
     - No ``post_issue`` in *s* + 1. The store's carry and write stages each
       hold a post for two cycles, so a post one cycle behind another takes
       the carry stage before the first post has left it.
   * - ``read_in_write``
     - No ``read_valid`` with ``read_block`` equal to the block that the
       store writes in that cycle, which is the ``post_block`` of *s* + 1 in
       *s* + 5. The SRAM would take the write's address, and the read would
       return the wrong word.

The checker models the write time from ``post_issue`` and ``rst_n`` as the
store does, so a post that a core reset cancels is not counted as a write.
``bash tests/unit/run_desc_ports.sh`` runs the top's smoke bench
(``tests/unit/tagus_prm_smoke_tb.sv``) with the checker in the four-state
simulator (``SIM_RTL_CMD``; ``DESC_PORTS_SIMULATOR=verilator`` builds it in
Verilator instead, about 20 s a build). It passes only if the bench passes,
no check fails, and the checker has seen posts, writes and reads. In that run the real scheduler issues 5,252 posts and the store
serves 4,719 reads; 3,188 reads fall one cycle before the write of their
block, none in the cycle of a write, and none one cycle after, because the
post's second slot is empty.

With ``bash tests/unit/run_desc_ports.sh bad`` the script runs the bench on
three faulty drivers of the store, and passes only if each is refused by the
check that it breaks. A case that passes, fails only the bench's own checks,
or cannot be built fails the mode.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Refused by
   * - ``tests/cases/prm_scheduler_post_unheld.sv``
     - The scheduler's post register loads the queue head in every cycle,
       so it changes in the post's second slot.
     - ``post_held``
   * - ``tests/cases/prm_scheduler_post_back_to_back.sv``
     - The scheduler gives a post one slot, not two.
     - ``post_spacing`` (and ``post_held``)
   * - ``tests/cases/prm_block_select_late_read.sv``
     - The block select registers its winner twice, so the store reads for a
       lookup in slot *t* in *t* + 6, when it writes a post of slot *t* + 1.
     - ``read_in_write``

CI runs both modes in ``make test-unit``; each takes a few seconds.

Coverage and mutants
--------------------

The figures below come from the whole sign-off runs of record
``signoff-3`` in ``runs/``. All runs together reach the line and branch bar of 90% at both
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
       the write of its consume, and no post into the block is accepted before
       the edge of that write, so every post into the block goes to a higher entry with
       another low nibble.
       At any other time the stray flag sits on zero context planes.

The bench asserts the two allocator rules that the second argument rests on
(see Assertions).

The partition's own run, through the top, catches every mutant it draws in
all logic and 18 of 20 in control logic. The two that the top cannot catch
stop ``targeted`` of plane 7 (mutant 91) or plane 5 (mutant 106) at 1
(``command_op == OP_POST || command_op == OP_CONSUME`` in ``prm_plane``), so
that the plane takes a lookup or a clear with ``cmd_sel`` high as an update.
The top's scheduler sets ``cmd_sel`` only with a post or a consume.
``tests/part/prm_part_tb.sv`` therefore drives the partition at its own
ports, as an extra bench of the partition's sign-off configuration, and
catches both. It keeps a reference of the planes, flags and lookup pipeline
and checks every output in every cycle. Its runs are ``select`` (lookups and
clears with ``cmd_sel`` high and low, around posts and consumes into the
same entry), ``basic`` (both ends of the block, wildcards, claims and a
reset) and ``random`` with seeds 1 to 3, about 1.5 s together. With it the
partition's runs catch 20 of 20 control mutants. An extra bench does not
count at a release, where the partition's figure is again 18 of 20.

``make mutant-compare`` simulates both mutants beside the real design. The
script ``tests/mutants/mutant_compare.py`` reads the mutations from
``tests/mutants/survivors.json`` and refuses to run if the survivors named in
the last sign-off report of the top are others. It copies each module on the
mutant's instance path under a new name, the last one mutated, so that both
mutants and the real top build into one Verilator simulation. It then runs
the bench's twelve runs, with the assertions, and compares every output of
the top at both edges of every ``clk`` cycle. The results go to ``build/mutant_compare`` (set
``MUTANT_COMPARE_OUT`` to move them), and the build takes several minutes.
The target is not part of CI.

.. list-table::
   :header-rows: 1

   * - Run
     - Samples with an output different
     - Samples with the mutated flags different (``u_part2`` / ``u_part3``)
   * - ``wildcards``
     - 0
     - 0 / 8160
   * - ``capacity``
     - 0
     - 3488 / 10200
   * - ``random`` seed 1
     - 0
     - 8190 / 13678
   * - ``random`` seed 2
     - 0
     - 7592 / 13568
   * - the other eight runs
     - 0
     - 0 / 0

``make mutant-compare-case`` runs the same script on a mutant that the bench
catches (``tests/mutants/caught.json``, the refused-post count held at zero)
and passes only if the comparison reports a difference.

Release 1.5: post pause
-----------------------

From release 1.6 ``tb/`` holds the release 1.5 bench, which release 1.5
made from the release 1.4 bench with a patch. It was written
from *Tagus-PRM interface*, section "Post pause", by an engineer other than
the ECO's author. Its register model tracks POST_PAUSE, and a check at every
``clk`` edge holds ``post_ready`` low from the second edge after a set until
the second edge after a clear. The pause phases run after each run's own
checks and outside any figure window:

.. list-table::
   :header-rows: 1

   * - Run
     - Pause phases
   * - ``registers``
     - CONTROL read-back and strobes, writes shown on idle channel pins and
       on the half of a split write not yet taken, writes to 0x009 to 0x00B,
       pause edges in sparse traffic
   * - ``backpressure``
     - three pauses under workload traffic with posts waiting
   * - ``capacity``
     - POST_REFUSED while paused, with and without POST_FULL
   * - ``flush``
     - a pause set during a flush, cleared during it, FLUSH and POST_PAUSE
       in one write, and FLUSH written as 0x1 while paused with a post
       waiting
   * - ``core_reset``
     - the core reset alone while paused, a pause written around the end of
       the plane clear, a post presented through the reset
   * - ``ctl_reset``
     - the control reset alone while paused, a write at the reset's second
       edge, a write in the first cycle after it
   * - ``pause``
     - all of the above, and the power-up order of the resets

With POST_PAUSE at 0 the workload, miss rate and latency runs print the
same figures as the release 1.4 bench. The mutant check of the new lines
(14 of 14 caught, run ``signoff-9``) and the ECO's own four-state check ran
on release 1.5's ECO and build from its commit. From release 1.6 the
four-state check of the top (``make xprop-tagus_prm``) runs with the pause
phases.

Release 1.6: reset and pause gaps
---------------------------------

``tb/tagus_prm_gaps_tb.sv`` is a bench of its own beside the locked one,
written from *Tagus-PRM interface* alone by an engineer other than the RTL's
author, at 1.0 ns and 2.0 ns. It covers the three cases that release 1.5 left
unchecked:

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``power_up_ready``
     - ``post_ready`` before any control reset: low through the core reset
       and the plane clear, unknown after it while POST_PAUSE has no value
       (four states only), and known from the third ``ctl_clk`` edge after a
       control reset
   * - ``pause_flush_end``
     - POST_PAUSE set and cleared at each of the eleven edges around the end
       of a flush, for both values, with ``post_ready`` checked after every
       edge against the interface's rule
   * - ``ctl_reset_first``
     - the control reset released before the core reset, the register
       read-back during the core reset, and with ``+pause`` a pause written
       during the core reset

``tb/run_gaps.sh`` runs them in the four-state simulator and in Verilator,
the power-up case with four seeds, and ``tb/run_gaps.sh --bad`` runs each
with its expectation moved by one edge, which must fail. CI runs both
(``make test-gaps``). All pass, and every bad case fails. The bench does not
know the flush's length from the interface, so it measures it once without a
pause write and compares every pause case against that; an error that
lengthens every flush alike would not show here.

Release 1.6: mutants
--------------------

In run ``signoff-11`` the top's runs caught 30 of 30 mutants and 19 of 20 in
control logic. The one survivor is mutant 94, the flags decoder's
``high_hot[15]`` stuck at 1 in ``u_part3``, the same change as in the table
above, and its reason stands. The release 1.5 survivor of ``u_part2`` (valid
flags never cleared) was not drawn in this run. ``tests/mutants/survivors.json``
holds mutant 94 alone, so that ``make mutant-compare`` matches the report of
run ``signoff-11``. It ran on that report, with the twelve runs of the
grade's sign-off bench (``+test=pause`` in place of random seed 2), and no
output differed in any run (14 min 21 s with the build):

.. list-table::
   :header-rows: 1

   * - Run
     - Samples with an output different
     - Samples with ``u_part3``'s flags different
   * - ``wildcards``
     - 0
     - 8160
   * - ``capacity``
     - 0
     - 11220
   * - ``backpressure``
     - 0
     - 5926
   * - ``random`` seed 1
     - 0
     - 13678
   * - ``pause``
     - 0
     - 1020
   * - the other seven runs
     - 0
     - 0

The partition's runs caught 29 of 30 mutants and 20 of 20 in control logic.
Survivor 16 stops ``clearing`` at 0 in the term ``!clearing`` of
``valid_next``, the flags' next value that the candidate register takes since
the retiming of release 1.6. The mutated netlist that sign-off simulates
(``mutants/mutated.v``, read after the run) builds that term once for each
entry, and the mutant is in one of them: bit 14 of the candidate vector. It
shows only when a clear comes in the cycle after a lookup that would find
entry 14. The random runs of ``tests/part/prm_part_tb.sv`` post to a pool of
entries that holds neither 14 nor any entry between 8 and 15, and the top's
scheduler clears only after a reset or after the drain of a flush, with no
command and no lookup in flight, so no run of either bench can show it.

The partition bench has a run for it, ``+test=clear_edge``, in the extra
bench's runs of the partition's sign-off configuration. It posts every real
entry with one key, then presents a lookup with a clear in the next cycle
(the lookup must find nothing, since the clear takes every flag out at the
edge where the candidates load) and a lookup with a clear two cycles later
(the lookup finds entries 0, 1 and 2), in four rounds with ``cmd_sel`` low
and high and the cleared word in and out of the key's words. A copy of the
RTL with the term stuck for entry 14 alone, built in Verilator with the bench
outside the project's targets, passed ``select`` and ``random`` seed 1 and failed ``clear_edge``
(entry 14 found alone); a copy with the term stuck for every entry failed
``clear_edge`` and the random runs. The real RTL passes ``clear_edge`` with 256
and 192 entries. In run ``release-1.6`` the partition's sign-off drew the same
mutants, and ``clear_edge`` caught mutant 16: 30 of 30 caught, and 20 of 20
in control logic. An extra bench does not count at a release, so with the
design's own bench alone mutant 16 still survives there (96.7% and 90.0%).

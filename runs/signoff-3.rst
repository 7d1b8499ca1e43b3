Both levels, sign-off of record with the outline goals
======================================================

Run ``signoff-3`` ran the sign-off command whole on each level with
``--record``, the partition first, on commit ecbed59, which holds the bench
with its assertions. The later commits of the run up to the release commit
7e587e4 changed only documents and the CI target list. The layout is that of run ``signoff-2``: the
main build was rebuilt from synthesis after a change to the tool make
include, and both GDS files came out byte for byte the same
(``d6e2e0f6...`` for the partition, ``22372996...`` for the top). What
changed since ``signoff-2`` is the locked limits, which now carry an outline
goal at each level, the bench, the flat timing script and the hand-off kit.

Both levels say SIGNOFF PASS, and both outline goals pass:

.. code-block:: text

   SIGNOFF PASS prm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tagus_prm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  goals        1 of 1 items passed      (partition: die_area_um2=32616, at most 32,700)
   PASS  goals        4 of 4 items passed      (top: die_area_um2=1.9358e+05, at most 194,000)
   PASS  levels       1 of 1 items passed
   PASS  drc          3 of 3 items passed, 1356 s

The partition took 6 min 21 s and the top 22 min 43 s. ``record`` is not
applicable in a run that writes the record, and ``runs/signoff.csv`` came out
unchanged, because every recorded figure is the same as in ``signoff-2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, ``signoff-2``
     - Partition, ``signoff-3``
     - Top, ``signoff-2``
     - Top, ``signoff-3``
   * - Die area (goal)
     - 32,616 um2 (none)
     - 32,616 um2 (at most 32,700)
     - 193,581 um2 (none)
     - 193,581 um2 (at most 194,000)
   * - Setup slack, SS
     - +91.0 ps
     - +91.0 ps
     - +69.3 ps
     - +69.3 ps
   * - Hold slack, FF
     - +10.3 ps
     - +10.3 ps
     - +6.0 ps
     - +6.0 ps
   * - Clock latency / skew
     - 202 ps / 12.7 ps
     - 202 ps / 12.7 ps
     - 387 ps / 42.8 ps
     - 387 ps / 42.8 ps
   * - Cell area (without macros)
     - 1,803 um2
     - 1,803 um2
     - 3,596 um2
     - 3,596 um2
   * - Power on the workload / static IR drop
     - 55.8 mW / 0.25%
     - 55.8 mW / 0.25%
     - 254 mW / 0.91%
     - 254 mW / 0.91%
   * - Lines / branches covered
     - 100% / 100%
     - 100% / 100%
     - 100% / 99.5%
     - 100% / 99.5%
   * - Mutants caught, all / control
     - 100% / 90%
     - 100% / 90%
     - 96.7% / 95%
     - 96.7% / 95%
   * - Longest bench run
     - 130,807 cycles
     - 130,715 cycles
     - 130,807 cycles
     - 130,715 cycles

The longest bench run (``random``, seed 1) is 92 cycles shorter, because the
last fill round of the bench now holds a post through a block's reopening.
The mutant survivors are the same as in ``signoff-2``: 29 and 94 at the top,
and 91 in the partition's control logic:

.. code-block:: text

   note: survivor 29 (all): rtl/prm_flags.sv:86: '!rst_n || clearing' stuck at 0, in the logic of u_part2.u_flags.valid
   note: survivor 94 (control): rtl/prm_decoder.sv:25: u_part3.u_flags.u_decoder.high_hot[15] stuck at 1 ...
   note: survivor 91 (control): rtl/prm_plane.sv:70: 'command_op == OP_POST || command_op == OP_CONSUME' stuck at 1,
         in the logic of g_plane[7].u_plane.targeted   (partition run)

Survivors 29 and 94 are explained in *Tagus-PRM verification*, section
"Coverage and mutants", and ``make mutant-compare`` showed no output
difference in any of the twelve bench runs. Survivor 91 of the partition was
also present in ``signoff-2``. It makes plane 7 take a lookup or a clear with
``cmd_sel`` high as an update, and the top's scheduler sets ``cmd_sel`` only
with a post or a consume. That was found by reading the scheduler. No test
or simulation of the mutant was run, and it is listed as open.

Assertions and the equivalence don't-care
-----------------------------------------

The bench now asserts that every queue's pointers stay on real slots, that a
post into a block goes above every live entry of the block, and that a block
reopens only after its emptying consume has written. ``make test-bench``
ran all fifteen runs of ``tb/run.sh`` with them and passed. Sign-off builds
its bench without them, because its design check allows no bench to reach
inside the design, so they are judged in ``tb/run.sh`` and in CI, not in the
sign-off command's bench runs.

Each assertion was seen to fail once on a local change to the RTL, which was
not committed and was reverted:

.. code-block:: text

   read_pointer <= read_pointer + 1'b1;    (prm_fifo, no wrap at slot 14)
   ERROR cycle 356: tagus_prm_tb.dut.u_result_stage.u_result_queue.u_pointer_check:
         read pointer 15 passes the last slot 14

   live[block] == 9'd1  changed to  <= 9'd2    (prm_allocator)
   post into block 1 goes to entry 0, not above live entry 255

   consume_done and consume_block one cycle early    (prm_scheduler)
   post into block 1 entry 0 accepted before the consume that emptied the block has written

In the last two cases the assertions were the only errors, so the bench
without them would have passed those faults.

The reference of the top's equivalence proof holds exactly five x values.
One is the result queue's head, read at pointer 15, which reaches the result
outputs only if the queue is popped there. The other four are the defaults
of the result port's load, which has no ``else``. They are never selected,
because the two loads exclude each other, and when neither loads the
register keeps its value. The partitions and the descriptor macros are boxes
in the top's proof, and registers without reset start in any state, so no
other x is seen by the proof. The don't-care therefore assumes only that the
result queue is never popped at pointer 15, which the pointer assertion
checks. A four-state simulation also shows the result data outputs at x from
power-up until the first result, while ``res_valid`` is low, because their
flops have no reset. That x is not one of the proof and does not change any
transfer. The integration notes say so.

Project checks
--------------

The project's own checks then ran on the same layout, on commit 7e587e4,
one after the other, and none failed:

.. code-block:: text

   handoff (HANDOFF_RUN=signoff-3)    both kits written, 224 s
   handoff_timing: PASS: 16 figures within 3.0 ps of sign-off
   handoff_timing refused a changed budget           (the check's bad input)
   equivalence, routed partition      proved equal to the RTL
   equivalence, routed top            proved equal to the RTL, with the don't-care
   scan_shift: PASS (3 runs)          12 chains, lengths 719, 1,477 and 1,478
   xprop: PASS                        229 clk and 113 ctl_clk samples, 0 unknown
   flat_timing: PASS                  4 sessions
   check_floorplan: PASS (0 failed), check_hold_area, check_clock_tree and
   check_port_clocks: pass            both levels
   check_slvt: PASS                   both levels' final DEF and netlist
   own: 0 step(s) failed

The flat timing figures are those of ``signoff-2``: setup +67.4 ps at SS on
``res_ready`` into the result register, hold +5.9 ps at FF, core insertion
411.4 ps and skew 42.8 ps at SS. Its new report of the paths between the two
clocks gave the hold margins that the integration notes quote:

.. code-block:: text

   clk to ctl_clk hold 49.4 ps  u_counters.hits_count[14]$_DFFE_PP_/QN -> u_regfile.rdata_q[14]$_DFFE_PP_/D   (SS)
   ctl_clk to clk hold 134.6 ps u_regfile.rresp_q[0]$_DFFE_PP_/QN -> scan_out[9]                              (SS)
   clk to ctl_clk hold 54.3 ps                                                                               (FF)
   ctl_clk to clk hold 35.6 ps  u_regfile.rresp_q[0]$_DFFE_PP_/QN -> scan_out[9]                              (FF)

The hand-off kit was timed in ``sta`` with no sign-off installation on the
path, from its stand-alone SDC, netlist, SPEF and Liberty. Every worst setup
and hold slack at SS and FF, in both modes and at both levels, is within
2.1 ps of the sign-off report; the four figures of record agree within
0.6 ps:

.. code-block:: text

   prm_part   func  setup  SS  91.0  91.0  +0.00  ok
   prm_part   func  hold   FF  10.3  10.3  +0.00  ok
   tagus_prm  func  setup  SS  69.8  69.3  +0.54  ok
   tagus_prm  func  hold   FF   6.0   6.0  +0.00  ok

The equivalence verdict lines are kept with the tools' log excerpts.

The run's sign-off command runs overlapped for about seven minutes with the
partition run of ``release-1.0``, which was started early from a fresh
clone. The results of both are those of a fixed layout and did not change
by it.

Release bars
------------

This run did not repeat the sign-off command with ``--release`` on the main
tree. Both levels were run with ``--release`` in run ``release-1.0``, from a
fresh clone of commit 7e587e4, which has the same RTL, bench, constraints
and GDS as this run.

The layout pictures of run ``signoff-2`` show this layout.

.. image:: images/tagus_prm_signoff_2.png
   :width: 360

Both levels, whole sign-off with the final bench
================================================

Run ``signoff-2`` rebuilt both levels from synthesis to GDS on a new machine
(``make gds-tagus_prm``, about 4 minutes on 8 threads) and ran the sign-off
command whole on each level with ``--record``, the partition first. The
layout is the one of ``prm_part-route-1`` and ``tagus_prm-route-1``: the
flow repeats exactly at a fixed thread count, and every timing, area and
power figure came out the same. What changed since those runs is the bench
(fill rounds, header bursts, near misses and absorbed flush requests), the
flat timing script, and the equivalence job of the top.

Both levels say SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS prm_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tagus_prm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  levels       1 of 1 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 29 (all): rtl/prm_flags.sv:86: '!rst_n || clearing' stuck at 0 ...
         note: survivor 94 (control): rtl/prm_decoder.sv:25: ... high_hot[15] stuck at 1 ...
   PASS  drc          3 of 3 items passed, 1006 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup slack, SS
     - +91.0 ps
     - +69.3 ps
   * - Hold slack, FF
     - +10.3 ps
     - +6.0 ps
   * - Clock latency / skew
     - 202 ps / 12.7 ps
     - 387 ps / 42.8 ps
   * - Port skew
     - 8.5 ps
     - 27.9 ps
   * - Cell area (without macros)
     - 1,803 um2
     - 3,596 um2
   * - Power on the workload
     - 55.8 mW
     - 254 mW
   * - Static IR drop
     - 0.25%
     - 0.91%
   * - Lines / branches covered
     - 100% / 100%
     - 100% / 99.5%
   * - Mutants caught, all / control
     - 100% / 90%
     - 96.7% / 95%
   * - Router and DRC violations
     - 0 / 0
     - 0 / 0

The top's power counts each partition with its own run's 55.8 mW, and the
macros' power is what their Liberty states, so power and IR drop are
estimates. The top's mutant survivors change no output, for the reasons
given in *Tagus-PRM verification*, section "Coverage and mutants".

Flat timing
-----------

The project's flat timing script read both levels' routed netlists and each
partition copy's parasitics by path (``make flat-timing``). All four
sessions passed:

.. code-block:: text

   func.slow   setup +67.4 ps  res_ready -> u_result_stage.res_desc[14]$_DFFE_PP_/D
               hold  +27.6 ps  axi_bready -> u_regfile.bvalid_q$_DFFE_PP_/D
   func.fast   setup +286.6 ps res_ready -> u_result_stage.res_desc[14]$_DFFE_PP_/D
               hold  +5.9 ps   axi_wdata[0] -> u_regfile.w_data_q[0]$_DFFE_PP_/D
   shift.fast  hold  +5.9 ps   axi_wdata[0] -> u_regfile.w_data_q[0]$_DFFE_PP_/D
   insertion.clk 411.4 ps (SS), 254.7 ps (FF); skew.clk 42.8 ps (SS), 30.8 ps (FF) over 11540 flops
   port.top.clk 2061 registers within 23.6 ps of 370.2 ps (SS)

The script had counted the 16 partition flops that end the scan chains among
the top's port registers. They now count only in their partitions' groups,
and the top's spread is unchanged.

Equivalence
-----------

At first the routed top was not proved equal to its RTL: the jobs that ran
out of time left 155 points of the result register undecided. The
reference reads an x where the 15-entry result queue is indexed at 15, which
its 4-bit pointer never reaches. Jobs with other reset and power-up
assumptions and with looser rules for clock crossings all ended without an
answer, after 3 to 24 minutes. With the reference's x taken as a don't-care,
the routed top was proved equivalent in under two minutes. The verdict lines
are kept with the tools' log excerpts.

Clean checkout
--------------

``make signoff`` then ran on a fresh clone of commit 6dce99f with an empty
build folder and an empty home, in 27 min 49 s. It rebuilt both levels to
GDS, byte for byte the same GDS as above, and wrote the hand-off files. Every
step passed, and the make target reported no failed step:

.. code-block:: text

   SIGNOFF PASS prm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS tagus_prm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan_shift: PASS
   xprop: PASS
   flat_timing: PASS
   check_floorplan: PASS (0 failed)
   signoff: 0 step(s) failed

Both equivalence steps proved the routed netlists equal to the RTL, the top
with the don't-care above. ``check_slvt`` passed on both levels' final DEF
and netlist. The record check passes there too, because
``runs/signoff.csv`` already holds these figures.

Release bars
------------

Both levels were then run whole once more with ``--release`` on commit
20fdcf5, on the main tree's build (the same GDS), and both passed:

.. code-block:: text

   SIGNOFF PASS prm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS tagus_prm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. image:: images/tagus_prm_signoff_2.png
   :width: 360

.. image:: images/prm_part_signoff_2.png
   :width: 200

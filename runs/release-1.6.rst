Release 1.6
===========

Release 1.6 of Tagus-PRM is commit d1fc1e2, the 1 GHz grade: the block of
release 1.5 with CONTROL[1] POST_PAUSE in its RTL, laid out afresh with
``clk`` at 1.0 ns and ``ctl_clk`` at 2.0 ns at the released outlines, pins
and pin order (plan, section "Release 1.6: 1 GHz grade"). Its layouts are
those of the sign-off of record, run ``signoff-11`` (built from commit
bd66fe8; no RTL, constraint or layout script changed after it).

Run ``release-1.6`` cloned commit d1fc1e2 afresh, with an empty build folder
and an empty home, and ran ``make signoff HANDOFF_RUN=release-1.6`` and then
the sign-off command with ``--release`` on the partition and the top, one at
a time, each with its own output folder. It started at 16:33:06 UTC on
2026-12-24 and had the machine to itself but for a CI run on a fresh clone
and the top's mutant comparison in the main tree during its first half.

``make signoff`` took 40 min 4 s. It rebuilt both levels from synthesis to
GDS, wrote the hand-off kit of both levels, ran the sign-off command whole on
the partition and the top, and then every project check (16 steps):

.. code-block:: text

   SIGNOFF PASS prm_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS tagus_prm: 31 passed; not applicable: frozen, antenna, rebuilt
   handoff_timing: PASS: 16 figures within 3.0 ps of sign-off   (largest +2.73 ps: top, shift, hold at SS)
   handoff_timing refused a changed budget                      (cand_valid output budget 600 -> 800 ps)
   eqcheck: Verdict: EQUIVALENT (exit 0), the partition and the top against the RTL
   check_output_path: PASS: every one of 155 output bits comes from a register through buffers and inverters only
   scan_shift: PASS (12 chains, 5,910 scan flops; the kit's chain description written from it)
   xprop: PASS (bench macro XPROP_POST_PAUSE defined)
   flat_timing: PASS (func and shift at SS and FF; setup +39.3 ps, insertion 374.2 / 335.5 ps, skew 33.2 / 1.7 ps)
   check_hold_area: 0.81% (partition), 1.39% (top) of cell area, limit 10%
   check_floorplan: PASS on both final layouts, every logic cell within 24 um of each spare type
   check_slvt: PASS on the final DEF and netlist of both levels
   signoff: 0 step(s) failed

The ``record`` check passed at both levels against ``runs/signoff.csv``
(the figures of run ``signoff-11``). Every figure of the two reports equals
run ``signoff-11``'s but the mutant figure of the partition, which rose from
96.7% to 100% (30 of 30): survivor 16 of run ``signoff-11`` is caught by the
partition bench's new run ``clear_edge`` (*Tagus-PRM verification*, section
"Release 1.6: mutants"). With the design's own bench alone, which binds at a
release, the partition's figures stay 96.7% and 90.0%. The top keeps its one
survivor (94) at 19 of 20 in control logic.

The GDS files came out byte for byte the same as in run ``signoff-11``, and
the kit holds the same files:

.. code-block:: text

   e8604b8a4860116dbfaa6c17f61ecc1690bbf8d1ea9057ca5ca5748f25788be6  build/prm_part/layout/final.gds
   fcf5615f621fbc72a3faf826ce4f79b4be86b931db037a7a6ea6a8b5253a6f57  build/tagus_prm/layout/final.gds
   e8604b8a4860116dbfaa6c17f61ecc1690bbf8d1ea9057ca5ca5748f25788be6  build/handoff/prm_part/prm_part.gds
   fcf5615f621fbc72a3faf826ce4f79b4be86b931db037a7a6ea6a8b5253a6f57  build/handoff/tagus_prm/tagus_prm.gds

The release bars, on the same build:

.. code-block:: text

   SIGNOFF PASS prm_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels     (9 min 1 s)
   SIGNOFF PASS tagus_prm: 31 passed; not applicable: frozen, antenna, rebuilt            (21 min 52 s)

The whole run took 1 h 10 min 57 s.

The layout picture of run ``signoff-11``,
``runs/images/tagus_prm_signoff_11.png``, shows this GDS.

The figures of the release are those of run ``signoff-11`` (README, targets
of release 1.6; before-and-after table in ``runs/signoff-11.rst``).

Open at this release: hold is thin at FF (+4.3 ps in the partition, on
``cmd_`` inputs against their budget, +6.3 ps flat); the top's power counts
each partition at partition 0's power; the centre channel's mouth and LVS
of the kit's LVS netlist were not measured again on these layouts; the
design has 102,152 placed instances (logic, taps and SRAMs, partitions
counted four times, without fill, decap and spares) against the statement's
figure of about 114,000.

Spare cells: trial builds
=========================

Run ``spares-1`` is the set of trial builds that shaped the spares stage
(plan, section "Spare cells") before run ``signoff-8``. Each trial rebuilt
both levels from synthesis to GDS on eight threads, in about two minutes. The
figures come from the flow's own reports (``check_clock_tree.py``,
``spares.rpt``, the stage logs and the final corner report), not from the
sign-off command.

Spare flops on the clock tree
-----------------------------

The first trial put each spare flop's clock pin on the clock net of its
nearest flop. The partition's tree then reached 260.1 ps at SS, over its
250 ps budget (release 1.3: 249.3 ps):

.. code-block:: text

   check_clock_tree: slow clk: insertion 260.1 ps at u_flags.valid[253]$_SDFFE_PP0P_/CLK (FAIL, limit 250)

With the flop clocks tied, two trials read 246.4 and 270.6 ps. The spares
only move cells a little, but the tree builder's result moves by 20 ps with
them, because the plane SRAMs were clocked 30 ps ahead of their drivers and
the builder delayed the flops to make room for that lead.

Plane SRAM lead
---------------

The gate report was extended to read the paths that the lead serves. With
the 30 ps lead, the worst plane SRAM read path had +570.0 ps of setup slack
at SS and the worst SRAM input +19.5 ps of hold at FF. With no lead:

.. code-block:: text

   gate_report: SRAMs -5.6 to 5.5 ps ahead of their driving flops at slow
   gate_report: SRAM read data setup 528.9 ps at slow, inputs setup 331.3 ps at slow and hold 18.8 ps at fast (worst)
   check_clock_tree: slow clk: insertion 225.5 ps at u_flags.command_op[0]$_DFF_P_/CLK (pass, limit 250)
   check_hold_area: 204 hold and port delay cells, 16.8 of 1852.3 um2 of cells (0.91%, limit 10%)

The lead was dropped (``macro_clock_lead 0``), and later trials read 221.4
to 246.2 ps.

Placement of the groups
-----------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - What was seen
     - Change
   * - Groups at global placement positions
     - Groups in the partition's candidate region moved 17 to 26 um, because
       the legalizer moves every non-member out of a region. Cells in the
       pin faces were legalized 17 um away, out of reach.
     - Groups in a region join its group. The stage legalizes and polishes
       before its query.
   * - Reach 30 um, x1 gates
     - 19 groups in the partition; 1.99% of cell area
     - The reach was derived again from the flat slack, with an x2 spare
       driving the wire back (24 um).
   * - Only spots in bins up to 60% full
     - 117 groups at the top (7.8% of cell area): in full rows no spot
       covered the cell that asked for a group, so its neighbours asked
       again.
     - Denser bins are taken in turn: 55 groups (3.7%).
   * - Keep-out of 36 x 24 um at the mouth
     - 64 spares legalized 0.3 um into it. Padded by the legalization
       margin, it left 229 cells beyond the cover.
     - A 18 x 16 um keep-out, padded by 6 um.
   * - Logic cells including buffers and clock gates
     - The top's SRAM clock gates, moved beside their SRAMs after the
       stage, stood 80 um from a group; repair buffers in the channels
       asked for 50 groups.
     - Buffers, hold cells, ties and clock gates are not logic cells.

Cells that timing repair creates after the tree (``remap*``) stand where
repair puts them: at the top's final layout one stood 35.5 um from a spare,
against 19.8 um for every logic cell at detailed placement. The reach is
therefore held at detailed placement and reported on the final layouts.

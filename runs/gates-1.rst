SRAM clock gates, first layouts
===============================

Run ``gates-1`` laid out both levels four times with the release 1.3 RTL,
whose every SRAM is clocked through a gate of its own, before the sign-off
of record. Each build ran the whole flow from synthesis, in about two minutes
for the partition and ten for the top, and was judged on the flow's final
reports and the project's clock tree check. A power-only sign-off run
(``signoff run --only power``) was made on the first partition.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Insertion at SS (ps)
     - SRAMs ahead of the mean flop, SS / FF (ps)
     - Setup at SS / hold at FF (ps)
   * - Partition a
     - gates where the placer left them
     - 269.2 (over its 250 ps share)
     - 22.5 / 13.3
     - not read
   * - Partition b
     - gates moved beside the SRAMs' clock pins before detailed placement
     - 249.3
     - 30.3 / 15.4
     - +67.0 / +9.4
   * - Top a
     - descriptor gates at the end of the SRAMs' buffer chains, as
       synthesized (``ICGx1``)
     - 526.5, at a descriptor SRAM
     - -57.5 / -4.3
     - +80.3 / +5.7
   * - Top b
     - those gates sized to ``ICGx8DC_ASAP7_75t_L``
     - 448.8, inside a partition
     - 48.3 / 26.5
     - +103.5 / +5.7

In partition a the placer left each gate near its enable logic, up to about
100 um from the SRAM's clock pin at the macro's north corner. The tree
builder balances the gated branch with the gate's delay and the SRAM's
inside clock delay, so the long wire behind each gate made the whole tree
later, and the tree reached 269.2 ps at SS. The power-only sign-off of that
build read 47.01 mW, against 55.79 mW in run ``signoff-6``, which showed that
the sign-off power check charges the SRAM clock pins at the gated rate. In
build b each gate stands beside its SRAM's clock pin, outside the macro's
halo (``flow/place_detail.tcl``), and the builder resized every gate to
``ICGx8DC_ASAP7_75t_L`` or put a buffer behind it.

At the top the descriptor SRAMs' gates lose their clock input before the
tree is built, and the buffer chain that hangs each SRAM on the register
tree now ends at the gate. The builder therefore never sized those gates. In
top a the ``ICGx1`` drove the SRAM's 25 fF clock pin with a 433 ps slew and
178 ps of delay at SS:

::

   ram_clock_buf_0_0/Y (BUFx12f_ASAP7_75t_L)              31.98 1526.24 ^
   u_desc_store.g_block[0].u_ram_gate.u_cell/GCLK (ICGx1)  178.14 1704.38 ^
   u_desc_store.g_block[0].u_ram.u_macro/clk              15.04 1719.42 ^

No tree net arrived early enough to make up for it, and the SRAMs were
clocked up to 101 ps after their drivers at SS. Top b sizes each gate to the
cell that the builder chose in the partition (``ram_clock_gate`` in
``flow/tagus_prm/settings.tcl``), and the chains then keep the SRAMs 35.0 to
59.1 ps ahead of their drivers at SS and 22.6 to 32.3 ps at FF. Both builds b
were kept and signed off in run ``signoff-7``.

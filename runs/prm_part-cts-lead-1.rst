Partition, plane macros hung on the register tree
==================================================

Run ``prm_part-cts-lead-1`` tried to clock the plane macros 30 to 60 ps
ahead of the flops that drive them, as the plan asks, in place of the inside
clock delay that the tree builder balances. It ran the partition's clock
tree stage four times in a build folder of its own, from the placement of
``prm_part-route-1``, and was judged at the tree. None of its settings were
kept.

The macros were taken off the clock before the tree was built. Each was
then hung through a chain of buffers on the tree net that came nearest to
the aim at both repair corners, as the top does for its descriptor macros.

.. list-table::
   :header-rows: 1

   * - Chain
     - Lead at SS / FF, planes 0 to 5 (ps)
     - Lead at SS / FF, planes 6 to 9 (ps)
     - Hold cells
   * - Builder, 30 ps inside delay (kept)
     - 9.6 / 1.4 (mean over all macros)
     - 
     - 54
   * - 2 x BUFx12f
     - 31.8 to 55.4 / 15.2 to 27.1
     - -16.3 to 34.8 / -24.4 to 8.8
     - 63
   * - 4 x BUFx12f
     - 22.7 to 58.7 / 12.4 to 36.3
     - -13.0 to 21.1 / -15.3 to 9.8
     - 50
   * - 5 x BUFx16f
     - 1.5 to 32.8 / -1.9 to 19.3
     - -30.4 to -0.9 / -26.2 to -5.2
     - 137
   * - 6 x BUFx24
     - -39.3 to -14.0 / -29.2 to -10.7
     - -68.3 to -43.3 / -51.7 to -33.6
     - 498

The cause is the geometry. The partition's clock pin and the tree's root
(``clkbuf_0_clk``, 61.7 ps at SS) are at the south edge, and each macro's
clock pin is at its north corner. Planes 6 and 7 have theirs 237 um from
the root, and their driving flops are clocked at about 220 ps at SS. The
fastest chain tried (two buffers) reached plane 7 at 236 ps, and every added
buffer made it later:

.. code-block:: text

   buf 7_3 at 43.3 1.4 A 64.0 ... buf 7_0 at 90.9 237.3 A 184.5, macro clk 222.7 (early, SS)

A lead of 30 ps for the northern macros needs the flops clocked later, and
the plan's 250 ps inside a partition leaves no room for that. The builder's
inside delay was kept. Its macros are 1 to 10 ps ahead, and hold closes with
0.46% hold cells, which is what the lead was for.

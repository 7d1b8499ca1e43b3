Top level, the strip widths
===========================

Run ``tagus_prm-place-3`` measured how wide the west strip must be to hold
the cluster at the centre channel's mouth, and then how the width left
under the outline goal of 175,000 um2 is best split between the result
strip and the macro gap. Each trial ran from the floorplan to global route
at eight threads with the flow of commit ``ee36b9f``, except that the port
delay chains were sized once and not yet topped up, and with only the three
strip widths changed. The chosen split is the one that the plan's
section "Top" derives and that release 1.1 uses.

.. list-table::
   :header-rows: 1

   * - West / macro gap / result (um)
     - Die (um)
     - Overflow (tracks)
     - Channel use at its west quarter
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 24 / 4 / 24
     - 353.4 x 497.3
     - 2,134
     - 55.9%
     - +60.5
     - +5.7
   * - 28 / 4 / 24
     - 357.3 x 497.3
     - 69
     - 46.1%
     - +56.3
     - +6.8
   * - 36 / 4 / 24
     - 365.5 x 497.3
     - 138
     - 48.4%
     - +42.1
     - +6.4
   * - 28 / 4 / 18.5
     - 351.6 x 497.3
     - 13
     - 45.2%
     - +32.6
     - +5.0
   * - 28 / 2 / 20.5
     - 351.6 x 497.3
     - 34
     - 45.7%
     - +62.3
     - +5.1
   * - 27 / 2 / 21.5
     - 351.6 x 497.3
     - 333
     - 45.5%
     - +67.4
     - +5.1

From 28 um on, the channel's west quarter carries about 46% of its
horizontal tracks, as in release 1.0 (50 to 55%), and the overflow left is
a few dozen tracks at the mouth; 36 um is no better. At 27 um the mouth
overflows again. Of the splits that fit the goal, a result strip of
18.5 um lost 30 ps on ``res_ready`` into the result registers, which spread
further along the strip. The split 28 / 2 / 20.5 keeps that path at
+62.3 ps and was taken. Its global route leaves 34 tracks of overflow, 20 of
them at the mouth, which the detailed router cleared (run
``tagus_prm-route-2``).

.. image:: images/tagus_prm_place_3.png
   :width: 360

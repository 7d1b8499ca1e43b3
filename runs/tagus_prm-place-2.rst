Top level, a 20 um west strip
=============================

Run ``tagus_prm-place-2`` took the top from synthesis to global route
(``make place-tagus_prm`` and the ``route_global`` stage) on the first
release 1.1 floorplan: a west strip of 20 um and a result strip of 24 um,
for a die of 349.5 x 497.3 um (173,814 um2). The partition's views were
those of release 1.0. The run also carried the two changes against hold
cells: scan chains kept together by clock net and a delay chain at each
queue data input.

The west strip could not hold its logic at the centre channel's mouth. The
placer moved about a third of the ingress queues into the channel's west
half, 555 nets crossed the strip's east edge (440 in release 1.0), and the
global route overflowed along the channel from x = 20 to 110 um, on M2, M4
and M6 only. Timing and hold were met.

.. code-block:: text

   floorplan: die 349.488 x 497.340 um
   cts: 255 port delay cells on 119 input ports
   cts: hold repair added hold 167
   Total   7856060   576438   7.34%   7 /  0 / 3388
   [INFO GRT-9011] Tightest area (94.6, 247.4) (96.9, 249.7) um: 115% of what detailed routing can fill; 0.4% of the die is above 100%.
   report: route_global slow setup_wns_ps 56.3 setup_tns_ps 0.0 hold_wns_ps 25.5
   report: route_global fast setup_wns_ps 296.9 setup_tns_ps 0.0 hold_wns_ps 5.0

Four more trials at 20 um tried to keep the cluster out of the channel
without widening the strip. None did, so the strip width was taken up in
run ``tagus_prm-place-3``. Their scripts were not kept.

.. list-table::
   :header-rows: 1

   * - Trial at 20 um
     - Overflow (tracks)
     - What happened
   * - Placer's pins, no other change
     - 3,388
     - ingress in the channel's west half
   * - Soft blockage over the channel's west half
     - 11,581
     - the cluster moved east to the column channel's mouth, and more nets
       ran along the channel
   * - Placement region for the strip's units (registers, then also the
       gates joined to them by connectivity)
     - global route stopped
     - the placer spread the region's cells evenly over it, and 1,030 to
       4,550 nets had to leave the strip through 775 to 1,078 tracks; setup
       fell to -88.7 ps at placement
   * - Placement density 0.75 in place of 0.60
     - 6,093
     - a denser cluster at the mouth
   * - Header and post pins spread over 220 um in the placer's order
     - 5,712
     - the queues stayed at the mouth, pulled by the scheduler

.. image:: images/tagus_prm_place_2.png
   :width: 360

Hold between the clocks of release 1.6
======================================

Run ``clocks-1`` rebuilt both levels of release 1.6 from an empty build
folder (``make gds-prm_part views-prm_part gds-tagus_prm``, 2 min 38 s) and
ran the project's flat timing check (``make flat-timing``, 10 s) on them to
read the hold slack between ``clk`` and ``ctl_clk``. The integration notes
gave only release 1.4's margins (run ``signoff-8``, 35.5 ps from
``ctl_clk`` to ``clk`` at FF), which are wider than release 1.6's.

The GDS hashes equal those of runs ``signoff-11`` and ``release-1.6``
(``prm_part`` e8604b8a4860116d, ``tagus_prm`` fcf5615f621fbc72), and the
check's main figures equal run ``signoff-11``'s (setup +39.3 ps at SS, hold
+6.3 ps at FF). The lines between the clocks, func mode:

.. code-block:: text

   SS  clk to ctl_clk hold 49.9 ps   scan_in[9] -> u_regfile.w_data_q[16]$_DFFE_PP_/SI
   SS  ctl_clk to clk hold 165.5 ps  u_regfile.w_data_q[28]$_DFFE_PP_/QN -> scan_out[8]
   FF  clk to ctl_clk hold 52.9 ps   u_counters.post_refused_count[29]$_DFFE_PP_/QN -> u_regfile.rdata_q[10]$_DFFE_PP_/SI
   FF  ctl_clk to clk hold 40.3 ps   u_regfile.flush_req_q$_DFFE_PP_/QN -> u_scheduler.flush_seen$_DFF_P_/D

Sign-off's timing of the top in run ``signoff-11`` has a smaller margin
from ``ctl_clk`` to ``clk``: +28.3 ps at SS and +24.6 ps at FF, from
``u_regfile.rresp_q[0]`` to the scan input of header queue slot 0, and
+63.3 / +65.8 ps from ``clk`` to ``ctl_clk``. The two analyses find
different worst paths, and the integration notes take the smaller figure in
each direction: ``ctl_clk`` at most 24.6 ps earlier than ``clk`` at the pins
and at most 49.9 ps later.

.. list-table::
   :header-rows: 1

   * - Direction
     - Release 1.4 (flat, ``signoff-8``), SS / FF
     - Release 1.6 (flat, ``clocks-1``), SS / FF
     - Release 1.6 (sign-off, ``signoff-11``), SS / FF
   * - ``clk`` to ``ctl_clk``
     - 50.2 / 55.2 ps
     - 49.9 / 52.9 ps
     - 63.3 / 65.8 ps
   * - ``ctl_clk`` to ``clk``
     - 144.0 / 35.5 ps
     - 165.5 / 40.3 ps
     - 28.3 / 24.6 ps

Why the two analyses differ on the path into header queue slot 0 was not
looked into. No sign-off run was made, and the layouts are those of release
1.6.

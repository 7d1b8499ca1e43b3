1 GHz grade: release 1.5 timed at 1.0 ns
========================================

Run ``grade-1`` timed the routed release 1.5 layouts (partition and top of
run ``signoff-8``) with their constraints at 1.0 ns and 2.0 ns and nothing
else changed, to find the path classes that the grade must fix at their
cause. It read each level's final database in the router's timer at SS,
extracted the parasitics, and reported every endpoint, in one session a
level (``report_checks`` by endpoint and the twelve worst paths). The
partition was timed with its release 1.5 port budgets, the top against the
partition's release 1.5 timing view. Scan enable was free, as in the flow,
so some endpoints are scan enable pins that sign-off holds by case analysis.

.. code-block:: text

   prm_part   worst slack max -104.31   tns max -8180.51
   tagus_prm  worst slack max -152.17   tns max -25724.28

.. list-table:: Worst setup slack at SS by endpoint class, 1.0 ns
   :header-rows: 1

   * - Level
     - Endpoints
     - Slack (ps)
     - Start and cause
   * - partition
     - ``cand_third``, ``cand_second``, ``cand_first`` (55)
     - -104.3
     - ``claim_active``: decode, fan-out, then the find-first (820 ps)
   * - partition
     - ``u_flags.valid`` (254), plane command registers
     - -48.1
     - ``rst_n`` at 600 ps into every synchronous reset
   * - partition
     - ``candidate`` (125)
     - -28.1
     - scan enable into the scan flops' SE pins; the SRAM read itself
       has +204.6 ps
   * - top
     - ``u_regfile.rdata_q`` (31)
     - -152.2
     - ``axi_araddr`` at 1,300 ps: decode and read mux with three hold
       buffers on the path
   * - top
     - ``u_allocator.live`` (33), ``fill_pointer``, ``older``, ``state``
     - -125.4
     - ``post_valid`` at 480 ps into a ripple adder of five full adders
   * - top
     - result queue slot gate enables (16)
     - -112.7
     - ``res_ready`` at 600 ps, checked against the gate's clock pin,
       which the tree reaches 143 ps before the mean arrival
   * - top
     - ``u_scheduler.cmd_key`` (60)
     - -102.8
     - header queue read pointer through the head mux
   * - top
     - ``u_result_stage`` count, ``res_desc``, ``res_index``
     - -101.2
     - ``res_ready`` into the port register's load and the queue count
   * - top
     - ``u_ingress`` queue counts, order, ``hdr_ready_q``
     - -88.5
     - ``hdr_valid`` and ``post_valid`` into adders
   * - top
     - ``u_counters`` (28)
     - -79.7
     - ``hdr_valid`` into the 32-bit event counters
   * - top
     - descriptor SRAM address
     - -46.1
     - winner register through the claim mux

Most top classes miss by about 100 ps because release 1.5 was synthesized
and repaired against 1.2 ns, and the paths were left with weak cells, hold
cells and ripple adders where there was time to spare. Four classes miss at
their cause, and the plan's section "Release 1.6: 1 GHz grade" fixes them in
the RTL: the claim ahead of the find-first, the slot gates behind
``res_ready``, the adders behind ``post_valid`` and ``hdr_valid``, and the
partition's ``rst_n`` budget.

Not checked here: hold, the shift mode, flat timing across both levels, and
the partition's paths against its new port budgets.

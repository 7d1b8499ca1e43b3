Result reset ECO on the release 1.1 top
=======================================

Run ``result_reset-1`` applied the release 1.2 ECO (``make gds-eco``) to the
routed and filled release 1.1 top, rebuilt by the unchanged scripts with its
GDS hash 4a3e14b2eff452b5. The ECO's stages took half a minute at eight
threads. The stage log reads:

.. code-block:: text

   reset_edit: 29794 start cells without fill
   reset_edit: 155 port registers
   reset_edit: every port register is clocked from clk through buffers and inverters alone
   reset_edit: the synchronizer's QN is active high
   reset_edit: 8 leaf groups
   reset_edit: tap net4082, driver 30.8 um from the registers' centre
   reset_edit: added 155 gates, 8 leaf buffers and one trunk buffer
   reset_edit: 320 nets to reroute
   reset_route: 0 wiring faults

The detailed router started from 20 violations around the new cells and
cleared them in three more passes. The fill stage's check found no violation. The
new cells stand at most 1.08 um from their registers (0.42 um on average),
and each leaf net has 19 to 21 pins.

.. image:: images/tagus_prm_result_reset_1.png
   :width: 260
   :alt: tagus_prm after the result reset ECO, run result_reset-1

Gate flavour
------------

The first layout used ``AND2x2_ASAP7_75t_R``. The new gate lies on the
``res_ready`` path into the port register, which became the top's worst
setup path, 24 ps under the release 1.1 figure. The LVT gate is about 8 ps
faster at SS, so the ECO uses it. Both figures are the flow's own timing of
the final stage.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup WNS at SS (ps)
     - Hold at SS / FF (ps)
     - Reset path setup / hold (ps)
   * - Release 1.1 (start)
     - +67.6
     - +27.1 / +5.9
     - n/a
   * - ECO, RVT gate
     - +43.6
     - +27.1 / +5.9
     - +404 / +257
   * - ECO, LVT gate
     - +50.7
     - +27.1 / +5.9
     - +419 / +253

The sign-off command's timing of the RVT layout (``--only
frozen,placement,slack,electrical,clocks``) read +57.1 ps of setup at SS and
+5.6 ps of hold at FF, with every limit met. Its frozen check counted 164
cells added, 353 nets rerouted and no cell moved, removed or resized. The 33
nets over the plan's 320 are neighbours that the router moved to reach the
new cells' pins. It also showed that fill is not counted as a change, so the
configuration lists no exception.

Equivalence
-----------

The sign-off command's ``rtl`` check proved the routed ECO against the
patched RTL. Its ``equiv`` check, against the resynthesized change, found the
next states of all 155 port registers different:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 135 s
           fail registers: 155 of 5913 registers' next states differ from the synthesised netlist: u_result_stage.res_desc[0], ...

The RTL reads an x at the result queue's slot 15, which its read pointer
never reaches, and each synthesis resolves it in its own way. Resynthesis of
the change under the fixed rules for undefined values (``fixed``,
``yosys63``, ``yosys68``) gave the same failure, and so did the unchanged
release 1.1 RTL resynthesized under ``fixed`` and compared with the release
1.1 layout. Listing the registers under ``[[retimed]]`` changed nothing, as
that setting applies to moved registers. The item is listed in
``signoff/pending`` (plan, section "Release 1.2: result reset ECO").

The project's own equivalence job (``make equiv-eco``) with the patched
RTL's synthesis stages as hints ended ``INCONCLUSIVE`` after 1,397 s, having
paired no registers. With the release 1.1 synthesis stages added as hints it
is ``EQUIVALENT`` in about a minute.

Not done in this run: the whole sign-off, DRC and LVS, which run
``signoff-5`` covers.

ECO 1: the patch on the released layout
=======================================

``make eco1`` starts from the release's final database, the output of the frozen flow's timing ECO stage, and runs in 1.5 minutes after the frozen flow.
Synthesis of the patched copy changes logic outside ``u_ring`` too (a lane lost 96 cells in the same script), so the changed points are found by the equivalence checker between the two synthesized netlists, register by register, and not by the netlists' structure.
It finds 9 changed pins of the release: the data pins of ``desc_ready``, ``u_ring.st_xfer_q[0]``, ``cfg_core_q[1:0]``, ``cfg_ack_q``, ``cfg_req_q`` and ``st_ack_q``, and the enables of the clock gates ``u_cg_status_ring`` and ``u_cg_cfg_xfer``.
The patch adds five registers (``cfg_need_q``, ``cfg_live_q``, ``st_live_q`` and the two stages of ``u_cfg_need_sync``) and removes ``cfg_req_seen_q``.

``eco/eco1.tcl`` copies the patched netlist's fan-in cones of those pins and of the new registers into the database (54 gates), removes the 25 gates that then drive nothing and the removed register, and places each new cell at the mean of its neighbours, legalized with every start cell locked.
The new registers become SDFH scan flops on a chain of their own clock: the two core flops on a core chain, where the removed flop's scan hop closes up, and the three ring flops on chain 8, which grows from 48 to 51.
Setup and hold repair, incremental global and detailed routing of the touched nets and fill follow, and the flow's final report and GDS merge run in the flow variant ``eco1``.

The first layout failed the sign-off's electrical check, because the copied cone of ``desc_ready`` read the ports ``desc_valid`` and ``res_ready`` directly, beside the input buffers that the flow had put at them:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 147 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: desc_valid, res_ready

The script now reads an input port behind its buffer.
The setup margin then moved from the lane filter (+27.6 ps in release 1.0) to the new cone of ``desc_ready``, whose path from ``res_ready`` passes the port buffer and five gates of the copied cone (+17.2 ps at SS in release 1.1 run 2).
The repair in the script saw +11.1 ps on the release's parasitics with estimates for the edited nets, and added three setup buffers and three hold buffers.

In release 1.1 run 2, the sign-off's frozen check holds the ports, pin shapes, pin order, outline, placement and clock tree to the release's final DEF, with the removed cells and the new sinks of the clock trees listed as exceptions:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 167 s
           note: placement: frozen.except allows 26 changes
           note: clock_tree: frozen.except allows 6 changes
   figures: cells_added=65 cells_removed=26 cells_resized=0 cells_moved=0 nets_rerouted=163

=================  =====  ===================================================================================
Goal               Bound  Derivation
=================  =====  ===================================================================================
cells added        71     54 gates of the patched cone, 5 scan flops, and up to 2 repair cells for each new
                          register and 2 for setup on ``desc_ready``
cells removed      68     the release layout's cone of the same pins, 67 cells (52 synthesized gates and 15
                          repair cells), and the removed register
nets rerouted      205    56 outputs of the copied gates, 5 new register outputs, 46 nets that the copied cone
                          reads, 40 that the release's cone read, 9 that left the changed pins, 5 of the removed
                          register, 20 for the new registers' clock, scan enable and scan hops, 24 for repair
=================  =====  ===================================================================================

The before-and-after figures of the whole sign-off are in ``runs/release-1.1-whole-run.rst``.
The working build and release 1.1 run 2, two builds of the same commit, gave the same DEF, netlist and SPEF but for dates and paths, once the script copied the cones in a fixed order (``runs/release-1.1-whole-run.rst``).

=============================
Rayne-TBU integration notes
=============================

1 Placement, power and routing
==============================

``rayne_tbu`` is a hardened block with a near-square core of about 200 um on a side, fixed at RTL freeze. Its pins
are grouped by interface: upstream AXI on the west edge, downstream AXI on the east edge, the TCU link on the north
edge, and AHB-Lite, scan, clocks and resets on the south edge (Rayne-TBU specification, sections 2 and 12.4).

The block's power mesh on M8 and M9 is laid out for the SoC's 50 um bump grid, on which VDD and VSS bumps alternate.
The block must be placed so that bump rows and columns fall 25 um from its origin and every 50 um after. Each bump
then lands on a mesh strap of its own net, and a core of about 200 um sits under 16 bumps.

The top may route its own buses over the block on a third of the M7 tracks. These tracks form north-south bands
4.17 um wide on a 12.5 um pitch, which the block keeps out of and the LEF abstract leaves free of M7 obstructions.
M1 to M7 outside the bands belong to the block, and M8 and M9 hold its mesh.

The static IR drop inside the block is held to 2.4% per rail at full-load power, which is 3% at 1.25 times full-load
power. The drop in the SoC grid above the bumps adds to it and must be budgeted at the top. At full load the nine
macros draw 34.5 mW, and 0.9 mW when idle. The standard-cell power is measured on the routed netlist
(Rayne-TBU specification, section 15).

2 Resets
========

Both resets are active low, asserted asynchronously and held for at least four cycles of their own clock. A core
reset forces the block's upstream ready outputs, its downstream valid outputs and its link outputs low at once, and
the logic leaves reset on the second ``clk_core`` edge after ``rst_core_n`` rises (Interface and register map,
section 3.1).

W, R and B do not pass through the block, and requests accepted before a core reset are lost. An AW lost this way
would leave its write data to be paired with the next AW downstream. ``rst_core_n`` must therefore also reset the
I/O master's AXI port and the downstream path, on all five channels (AR, AW, W, R and B).

A fabric reset resets the AHB slave and the register crossing, and abandons an AHB transfer in progress. The AHB
master that reaches the block should be reset with ``rst_fabric_n``, or have no transfer to the block in progress
when it is asserted. The core registers keep their values and translation continues.

With ``scan_mode`` high the reset synchronizers are bypassed, and the reset pins act on the logic directly.

3 TCU rules
===========

The TCU keeps the nine rules of Interface and register map, section 3.4. It sends at most one ``INVALIDATE`` before
its ``INV_DONE``, keeps answering misses meanwhile, sends fills after an ``INVALIDATE`` that reflect the tables after
it, and answers each ``TRANSLATE`` with fills that carry its tag and exactly one final message. It grants the port at
least two request credits, because the block keeps one credit for ``INV_DONE`` and sends a ``TRANSLATE`` only while
two or more remain.

The two levels come up in a fixed order after a reset or restart of either end. The block raises ``tcu_link_up`` only
while ``tcu_peer_up`` is low, and the TCU raises ``tcu_peer_up`` only after it has seen ``tcu_link_up`` low and then
high. When the TCU sees ``tcu_link_up`` fall, on a core reset of the block or while the block recovers from a TCU
restart, it discards the port's walks, responses and response credits and lowers ``tcu_peer_up``. A pending
``INVALIDATE`` counts as acknowledged when ``tcu_peer_up`` rises again. The TCU answers each change of
``tcu_link_up`` within five ``clk_core`` cycles at the block's pins. The protocol models (Protocol models, sections 5
and 6) give the failing cases that set these rules.

4 Clocks, timing and faults
===========================

``clk_core`` runs at 850 MHz and ``clk_fabric`` at 400 MHz, asynchronous to each other, and both at 100 MHz in scan
shift. The port budgets are external delays counted from the mean clock arrival at the block's registers: 470 ps on
upstream AXI, 590 ps on downstream AXI and the TCU link, and 1,125 ps on AHB-Lite. The block's own clock insertion
of up to 350 ps is included in the Liberty model's arcs, so the top balances its clock to the block's clock pins
with that model.

Requests that fault leave the block with address zero and ``m_axi_*user`` bit 0 set. The SoC interconnect must
route them to an error slave, which answers on R or B and sinks the W data of a faulted write.

5 Hand-off views
================

The Makefile builds the views below from the routed database of the release.

=================  ==================================================================================
View               Contents and use
=================  ==================================================================================
GDS                The merged layout of the block, for the SoC's GDS merge
LEF abstract       Outline, pins, obstructions and the reserved M7 bands, for placement and routing
Liberty            Timing model at the slow and fast corners, for the SoC's timing analysis
Netlist            The final netlist, for gate-level simulation and equivalence checks at the top
SPEF               Parasitics extracted from the routed block
SDC                The block's constraints for modes ``func`` and ``shift``
=================  ==================================================================================

The SRAM macros have typical-only timing views, which are derated by 10% at the slow corner, so every arc of the
Liberty model that passes through a macro is an estimate. The README states the sign-off status of the database
that the views come from.

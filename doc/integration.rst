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

5.1 Views
---------

``make views`` builds the views below from the routed database, and ``make update-views`` copies the abstract and
the three models into ``views/``, where sign-off compares them with the ones just built. The committed set comes
from the layout of run r08 and will be built again from the release layout.

======================  ====================================================================================
View                    Contents and use
======================  ====================================================================================
``rayne_tbu.gds``       The merged layout of the block, for the SoC's GDS merge
``rayne_tbu.lef``       Outline, pins and obstructions, for placement and routing at the top (committed)
``rayne_tbu_SS.lib``    Timing model at SS, and likewise ``_TT`` and ``_FF`` (committed)
``rayne_tbu.v``         The final netlist, for gate-level simulation and equivalence checks at the top
``rayne_tbu.spef``      Parasitics extracted from the routed block
``rayne_tbu_func.sdc``  The block's constraints in mode ``func``, and likewise ``_shift``, written out whole
======================  ====================================================================================

5.2 LEF abstract
----------------

Every layer from M1 to M9 is obstructed over the whole block, except the M7 reservation bands of section 1, which
are left open. The signal pins lie on M4 at the west and east edges and on M5 at the north and south edges. VDD and
VSS are pins of 16 M9 straps each, on which the bumps land.

5.3 Timing models
-----------------

Each model is written in a session that holds its corner alone, from the functional constraints without
``set_driving_cell``, so no input driver is counted into its arcs. The clock insertion delay stands in the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk_core`` and ``clk_fabric``, so the top must
propagate its clocks into the model. The setup and hold arcs already hold the block's derates. The clock-to-output
arcs do not, and the top must derate them as cells, by 0.95 early and 1.05 late. Each output has two arcs from its
clock, and the one with an ``sdf_cond`` holds the early times.

The SRAM macros have typical-only timing views, which are derated by 10% at the slow corner, so every arc of the
model that passes through a macro is an estimate. The README states the sign-off status of the database that the
views come from.

5.4 Check against the layout
----------------------------

``make check-views`` compares the abstract with the DEF and each model with the routed netlist and its SPEF at the
same corner, both timed by OpenSTA with every port budget at zero and no clock uncertainty. A figure passes within
5 ps. ``make test-views-check`` moves ``s_axi_arvalid`` to the east edge in a copy of the abstract, and the check
must fail on it.

On the r08 layout at commit b1ad7c3, the 779 LEF pins equal the DEF pins in name, side, layer and shape, and all 16
M7 bands are open. The ports are sampled from every interface, 14 inputs with their setup and hold and 13 outputs
with their latest and earliest clock-to-output. Of the 162 figures at the three corners, 154 agree within 0.5 ps,
four more within 5 ps, and four fail. All four are optimistic in the model. The model gives ``tcu_req_credit`` a
setup time 6.0 to 12.3 ps shorter than the netlist, and the layout tool's own timing of the netlist agrees with
OpenSTA there, so the model is at fault. At SS the model gives ``m_axi_arvalid`` a latest clock-to-output 6.1 ps
earlier than OpenSTA, and there the layout tool's timing of the netlist agrees with the model. Until the models are
mended, the top must keep 13 ps more setup margin on ``tcu_req_credit`` and 7 ps more on ``m_axi_arvalid``.

The table below gives a sample of the figures in ps, netlist first and model second.

====================  ==================  =================  =================  =================
Port                  Figure              SS                 TT                 FF
====================  ==================  =================  =================  =================
``s_axi_arvalid``     setup               272.8 / 273.0      163.9 / 163.9      110.2 / 110.1
``s_axi_arvalid``     hold                128.3 / 128.3      102.8 / 102.8      90.5 / 90.5
``s_axi_arready``     clock-to-output     782.8 / 782.6      542.5 / 543.0      408.1 / 408.1
``s_axi_arready``     earliest output     590.3 / 590.1      413.4 / 413.5      312.1 / 312.2
``m_axi_arready``     setup               143.4 / 143.6      82.0 / 82.0        50.0 / 50.0
``m_axi_arready``     hold                213.9 / 213.9      160.3 / 160.2      127.8 / 127.7
``m_axi_arvalid``     clock-to-output     701.9 / 695.7      490.6 / 486.7      370.9 / 368.9
``m_axi_arvalid``     earliest output     414.4 / 414.1      297.5 / 297.5      229.2 / 229.1
``tcu_req_credit``    setup               144.4 / 132.1      84.7 / 77.1        58.1 / 52.0
``tcu_req_credit``    hold                179.6 / 179.4      137.8 / 137.8      117.0 / 117.0
``tcu_req_valid``     clock-to-output     715.6 / 715.7      493.4 / 493.5      369.4 / 369.6
``tcu_req_valid``     earliest output     568.2 / 568.1      408.0 / 408.1      314.1 / 314.2
``ahb_hsel``          setup               189.3 / 189.4      125.7 / 125.7      90.5 / 90.5
``ahb_hsel``          hold                -1.3 / -1.3        7.8 / 7.8          9.8 / 9.7
``ahb_hrdata[0]``     clock-to-output     268.7 / 268.9      184.1 / 184.2      137.4 / 137.5
``ahb_hrdata[0]``     earliest output     222.8 / 222.8      155.6 / 155.6      117.7 / 117.7
``scan_in[0]``        setup               -76.8 / -76.7      -73.9 / -73.9      -69.8 / -69.9
``scan_in[0]``        hold                163.8 / 163.7      134.2 / 134.2      118.0 / 118.1
``scan_out[0]``       clock-to-output     540.2 / 540.6      378.9 / 379.1      288.7 / 288.9
``scan_out[0]``       earliest output     459.2 / 458.8      325.8 / 325.6      250.1 / 249.9
====================  ==================  =================  =================  =================

The SDC views, the GDS, the netlist and the SPEF are not checked against the layout, and the models hold the
functional mode only.

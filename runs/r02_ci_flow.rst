========================================
r02 CI flow through placement at 3ea32b7
========================================

1 Run
=====

``make ci-flow`` on the RTL of commit 3ea32b7 with ``UTLB_ENTRIES`` = 16: synthesis at SS with LVT and RVT, the
floorplan, power grid and scan swap, timing-driven global placement, stitching, port buffers, repair and
legalization, then the layout check, the floorplan and scan check and its failing case, the equivalence proof and
the early sign-off run. The whole target took 5 min 44 s, of which the early sign-off run took about 4 min.

2 Outline
=========

The floorplan stage measured 13,095.2 um2 of macros and 7,854.5 um2 of standard cells, with each of the 11,312
flops counted as its scan twin. At 52% utilization the core side is 200.72 um, which rounds up to 200.88 um on
the site and row grid. With a margin of 1.08 um the die is 203.04 um square, and the utilization of the
synthesized cells over this core is 51.9%.

3 Timing after placement
========================

Timing was read at SS on estimated wires, with ideal clocks, 5% derates (10% on the macros) and the functional
constraints. Every clk_core endpoint meets setup. The table compares the same stitched database legalized with
and without setup repair.

================  ==============  ===========
Figure            Without repair  With repair
================  ==============  ===========
clk_core WNS      +38.1 ps        +62.7 ps
clk_core TNS      0               0
clk_fabric WNS    +924.3 ps       +906.4 ps
hold WNS (ideal)  +10.0 ps        +18.0 ps
================  ==============  ===========

With repair, the worst clk_core paths run from a macro's clock pin through the read data and the SEC-DED
decoder into the error flags of the RAM stage register.

=============================================  =============================================  ==========
Start                                          End                                            Slack (ps)
=============================================  =============================================  ==========
``u_caches.g_tlb_way[3]...u_sram.u_macro``     ``g_tlb_way[3]...u_store.read_corrected``      +62.7
``u_caches.g_tlb_way[5]...u_sram.u_macro``     ``g_tlb_way[5]...u_store.read_uncorrectable``  +66.1
``u_caches.g_config_way[0]...u_sram.u_macro``  ``g_config_way[0]...read_uncorrectable``       +68.7
``u_ar_queue.state_q[7][2]``                   ``u_ar_output.data[70]``                       +79.5
=============================================  =============================================  ==========

Without repair the worst paths were the link inputs ``tcu_req_credit`` into ``u_link.credits_q[5]`` (+38.1 ps)
and ``m_axi_arready`` into ``u_ar_queue.state_q[7][0]`` (+61.3 ps). The macro read path rests on the typical-only
view of the fakeram with its 10% derate, so its slack is an estimate.

4 Checks
========

The results of the checks on this layout are these.

========================  =====================================================================================
Check                     Result
========================  =====================================================================================
Layout check              Passed, with every constraint matching, no unconstrained endpoint, a legal placement,
                          9 macros fixed inside the core and VDD and VSS each in one piece
Floorplan and scan check  24 rules passed. Chains 0 to 14 hold 749 or 750 flops and chain 15 holds 64
Failing case              All 8 broken rule groups reported as failed (16 of 23 rules failed)
Equivalence               Equivalent in mode replace, with ``scan_en`` held at 0 and 9 macros compared at
                          their pins
Early sign-off            SIGNOFF PARTIAL, with lock, placement, exceptions, constrained and sdc passed
========================  =====================================================================================

The first early run, on an earlier netlist, failed the sdc check because the scan ports in both modes, and every
port in shift mode, had no budget in the sign-off configuration. Budgets for them were added there (the
specification's budgets again in shift mode, a fifth of the period on the scan ports in func mode), and the check
passed.

The layout check was also run once on a copy of the constraints in which the query for the link inputs names
``tcu_x_*``. It failed, naming that query as matching nothing and reporting the link inputs as unconstrained.

Placement, stitching and legalization were run twice more from the same scan database, side by side with 4
threads each. Both placed DEF files were identical to that of the CI run.

5 Not checked
=============

No clock tree, routing, extraction or fast corner was run. Hold is read only with ideal clocks. The placed
design has 48,891 standard cells, 6,227 taps and end caps and 9 macros, and 2,398 of the cells are LVT.

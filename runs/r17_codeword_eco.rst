==========================================================
r17 Release 1.1: ERR_INJECT codeword select by ECO
==========================================================

1 Run
=====

``make eco-signoff-layout SIGNOFF_ARGS=--record`` was run from 06:33 to 07:35 at commit f2ad582, with the views
of ``views/eco`` committed just before its sign-off run started. It took the patched sources of ``make
eco-sources``, their synthesis and the ECO layout, which ``make eco-layout`` had built at commit 44d623e from
release 1.0's routed database (DEF md5 2d403896) with the same stage script. It then ran the views and the views
check, the project's checks and their failing cases, the routed equivalence proof, the whole sign-off run of
``signoff/rayne_tbu_eco.toml`` with ``--record``, and the SDC read-back against that run. The ECO layout's DEF has
md5 ee964dd2.

2 How the gate-level change was obtained
========================================

The change was written out, not taken from a synthesis of the patched RTL. ``scripts/eco_codeword.py`` reads the
release netlist, finds the points that the change joins by register and macro names, checks the structure that it
relies on, and writes the edit list that ``flow/eco_function.tcl`` applies. A synthesis of the patched RTL gives
48,839 cells against 45,314 for the release RTL, because synthesis merges the BIST multiplexer, the codeword-0
injection and the encoder outputs into complex gates ahead of each macro data pin. Copying its cones would have
replaced most of the fill path, while the written change adds logic only and moves no start cell. The project's
equivalence proof of the ECO netlist against the patched RTL passed (``Verdict: EQUIVALENT (exit 0)``), and so did
sign-off's ``equiv`` against the synthesis of the patched RTL and ``rtl`` against its sources.

The edits add 2,119 cells and move 994 pins:

===============================================  =======  ======================================================
Logic                                            Cells    Joins
===============================================  =======  ======================================================
XOR and AND at each data pin of codewords 1-3    1,920    960 macro pins: 6 x 64 and 3 x 192
Mask decoder of ``BIT`` and ``DOUBLE``           151      ``inject_bit_q``, ``inject_double_q``
Enables, codeword selects, arm term              22       ``NOT u_mbist.active_q``, the nine per-macro
                                                          injection terms
Codeword-0 gates                                 9        the nine per-macro injection terms ahead of the old
                                                          codeword-0 logic
Field and write-data flops                       4        ``u_regs.inject_codeword_q[1:0]`` on the injection
                                                          field gate's leaf net ``clknet_0__012998_``;
                                                          ``u_ahb.u_slave.access_wdata[13:12]`` on the
                                                          write-data leaf ``_013001_``
Input buffers of ``ahb_hwdata[13:12]``           2        ports that release 1.0 left unread
Field data and read-back                         11       ``reg_rdata[13:12]`` data inputs
===============================================  =======  ======================================================

3 Layout stage
==============

The stage locks every start cell, places each new cell at the mean of the pins it joins, and legalizes: 1,310 cells
moved more than 12 rows, the farthest 27.3 um, where the macro pins' neighbourhood was full. Repair of the new nets
added 170 buffers and 9 hold and setup cells, and sized 82 of the new cells. Capture hold, which release 1.0 misses
(run r15), was repaired on the nets of the 49 endpoints that missed at placement (188 delay cells) and of those
that still missed after routing (122 more). Incremental global and detailed routing ended with no violation, and
the fill was laid again.

4 Result
========

The verdict was ``SIGNOFF PASS rayne_tbu_eco: 30 passed; not applicable: antenna, levels, faults, record``. The
frozen check passed all seven kinds that the configuration keeps, and the goals held::

    PASS  frozen       7 of 7 items passed, 666 s
        note: clock_tree: frozen.except allows 4 changes
    PASS  goals        8 of 8 items passed, 0 s
    figures: cells_added=2608 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3560

The 2,608 added cells are the 2,119 of the edits, 179 from the repair of the new nets and 310 from the capture hold
repair, within the bound of 2,819. The clock tree gained exactly the four flops of the field and its write data,
and sign-off's ``equiv`` and ``rtl`` checks passed against the patched synthesis and sources, as did ``gatesim``
with the patched ``ecc`` run. The project's checks passed but one: the views check found the shift model's latest
clock-to-output of ``tcu_link_up`` at SS 7.0 ps optimistic, over the 7 ps that it allows that figure::

    FAIL shift_SS tcu_link_up clock_to_output_max: model 575.30 ps, netlist 582.33 ps

The other 269 figures agreed, the LEF equals release 1.0's byte for byte, and its 779 pins equal the ECO layout's
DEF pins. The SDC read-back then failed on one figure of twelve::

    setup_slack_func_SS           49.7      64.7  -15.0  DIFFERS
    FAIL setup_slack_func_SS: read back 49.7 ps, sign-off 64.7 ps

The read-back times the netlist and SPEF views, whose SPEF is the layout tool's extraction. On it the worst
``func`` path at SS is a new one, from ``u_fill_writer.fill_cache[0]`` through a codeword enable and a mask AND to
the XOR at a macro data pin of ``g_tlb_way[5]``, at +48.3 ps in the layout's own report, while sign-off's
extraction puts that path above its worst, +64.7 ps on ``s_axi_arid[4]``. The long mask and enable nets of the ECO
widen the gap between the two extractions, which was 7.5 ps on release 1.0. The other eleven figures agreed within
8.5 ps. ``make eco-signoff-layout`` therefore ended with status 2, after sign-off's own PASS.

5 Before and after
==================

The table compares release 1.0 (run r16) with release 1.1 (this run), on sign-off's figures unless it names the
project's check. Slacks are in ps.

======================================  ============================  ============================
Figure                                  Release 1.0 (r16)             Release 1.1 (r17)
======================================  ============================  ============================
Cells added, removed, moved, resized    -                             2,608, 0, 0, 0
Nets routed again                       -                             3,560
Placed cells, fill and taps aside       60,762                        63,370
Synthesized cells (equivalence only)    45,305                        48,830
Utilization after routing (project)     55.91%                        56.69%
Wire length                             565,868 um                    624,542 um
Setup, func SS / TT / FF                +65.9 / 220.3 / 294.6         +64.7 / 213.0 / 290.1
Hold, func SS / TT / FF                 +42.2 / 25.3 / 15.0           +41.0 / 24.4 / 12.4
Setup, shift SS / TT / FF               +517.8 / 736.7 / 857.3        +255.1 / 564.5 / 738.6
Hold, shift SS / TT / FF                +42.2 / 25.3 / 15.0           +41.0 / 24.4 / 12.4
Setup, capture SS / TT / FF             +6,851.6 / 7,025.6 / 7,120.3  +6,842.7 / 7,019.8 / 7,118.9
Hold, capture SS / TT / FF              -118.5 / -102.3 / -92.2       +41.0 / +24.4 / +0.4
Removal, capture SS / TT / FF           -216.7 / -169.0 / -138.1      +84.6 / +52.1 / +35.0
Insertion and skew, clk_core (project)  320.9 ps, 51.1 ps             321.3 ps, 50.6 ps
Insertion and skew, clk_fabric          110.3 ps, 7.8 ps              118.5 ps, 16.0 ps
Static IR drop, VDD and VSS             2.24%                         2.24%
Power at full load                      63.73 mW                      63.76 mW
Idle and 25%-load ratios (project)      4.6%, 35.1%                   4.6%, 35.1%
Gated flops (project)                   99.82%                        99.82%
Views check (project)                   270 of 270                    269 of 270
======================================  ============================  ============================

The capture hold repair put its delay on the register crossing from the AHB slave to the register unit and on the
reset branches, which the functional and shift modes time with a 1,176 ps maximum delay. The worst shift setup path
is now such a crossing (``access_word[6]`` to ``u_regs.info_valid_q``), which is why shift setup fell by 263 ps.
The ``access_wdata`` clock leaf, which gained two sinks and was routed again, lies about 8 ps later, which raises
the fabric skew to 16.0 ps and moves the setup and hold of ``ahb_hwdata`` in the timing models by 13 ps at SS.

6 Not checked
=============

This run was not a release run; run r18 is. The two misses of the project's checks above stand open. Repairing
the new paths to a setup margin above the release's worst path would take them out of the read-back's worst path,
and was not tried. The capture hold at FF is +0.4 ps, on the margin that sign-off's
extraction leaves after the layout tool's repair to 20 ps. The moves of up to 25 ps in the timing-model figures of
``m_axi_aw*``, ``tcu_req_data`` and ``tcu_rsp_data`` were not traced to their cause (``scripts/compare_models.py``
lists every moved arc). The project's power runs of the ECO layout use the release testbench, in which
``CODEWORD`` stays 0, while sign-off's gate-level simulation runs the patched ``ecc`` run. The protocol models were
not run.

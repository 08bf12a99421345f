======================================================
r12 Whole sign-off run on the layout with closed route
======================================================

1 Run
=====

The layout was built with ``make finish`` at commit d9df92a (the error-log RTL of 8ba0f44, the clock tree of
c266e9e and the closing route of d9df92a), and ``signoff run signoff/rayne_tbu.toml --record`` was run on it at
commit af6c028, which adds only the hand-off models of that layout. ``make check-project test-project-checks``,
``make check-views`` and ``make report-closure report-ir`` ran on the same layout (DEF md5 2d403896).

An earlier whole run on the same RTL and tree, before the closing route, failed one routing item::

    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: clknet_0__012892_ and clknet_0_clk_core
            at 101.526 86.448 um

The root gate's input net and output net, both under the wide trunk rule, ran side by side on M6 south of the gate,
and further router passes over the same wires left the marker. The ECO stage now routes the first net of each
remaining marker again (d9df92a), and the marker was gone after one round.

2 Result
========

The verdict was ``SIGNOFF PASS rayne_tbu: 30 passed; not applicable: frozen, antenna, levels, record``. The table
compares the main figures with r09, the last whole run of the r08 layout.

===============================  ======================  ======================
Figure                           r09 (r08 layout)        r12
===============================  ======================  ======================
Setup slack, func SS             +58.9 ps                +65.9 ps
Hold slack, func FF              +15.3 ps                +15.0 ps
Shift setup, SS                  +529.1 ps               +517.8 ps
Insertion, skew (project check)  334.9 ps, 34.0 ps       320.9 ps, 51.1 ps
IR drop VDD, VSS                 2.24%, 2.09%            2.24%, 2.24%
Power at full load               63.0 mW                 63.7 mW
Synthesized cells                45,229                  45,305
Placed cells                     59,401                  60,762
Utilization                      55.6%                   55.9%
Mutants, all and control         28 of 30, 18 of 20      30 of 30, 20 of 20
Lines, branches covered          99.1%, 97.4%            99.3%, 97.9%
Faults caught                    none listed             1 of 1
Rebuilt views equal              none listed             4 of 4
===============================  ======================  ======================

The project checks passed: idle 4.6% and 25% load 35.1% of full-load cell power with no net at X in any window,
99.82% of flops gated, no SLVT cell, 51.92% utilization at the floorplan, 16 of 16 chains shifted, no unknown
control output after reset, and every failing case failed. The views check found all 779 LEF pins equal to the DEF
pins and the 162 port figures of the three models within 0.6 ps of the netlist.

3 Paths
=======

The five worst ``clk_core`` setup paths at SS in ``func`` all run from ``s_axi_arid[4]`` to the AR queue's
order-ID compare registers (``u_ar_queue.g_order_id.same_q``). None passes a macro, so macro clock-to-output, ECC,
compare and select take no part. The closure report splits the worst one as below (ps).

==========  ==========  ============  =======  ===========  =========  =====  ===========
Slack       Launch      Hold buffers  Logic    Wire         Capture    Check  Uncertainty
==========  ==========  ============  =======  ===========  =========  =====  ===========
+60.2       770.9       153.1         391.1    6.5          260.6      19.8   -35.0
==========  ==========  ============  =======  ===========  =========  =====  ===========

The input arrives at the 470 ps budget after the mean clock arrival, and five hold buffers that the ECO stage put
on the port for the early order-ID registers take 153 ps of it. Sign-off gives the same path +65.9 ps, because it
hangs the port budget on a register 3.5 ps earlier than the report's mean, so the report's own agreement test fails
on this figure (5.7 ps apart) while the hold slacks, clock arrivals and shift figures agree within 0.1 ps. The
stage paths have more margin: the RAM stage +75.5 ps (macro clock-to-output 239.8 ps, decode 776.5 ps), the CMP
stage +154.9 ps (compare 111.8 ps, select 624.8 ps), and the worst path into a macro input +128.8 ps.

The worst hold path is +15.0 ps at FF in both modes, from ``u_ar_output.data[35]`` to the scan input of
``data[46]`` one flop along its chain. In ``shift`` the worst setup path is the ``clk_fabric`` to ``clk_core``
register read, +517.8 ps against its 1,176 ps bound, and the worst ``clk_core`` path in shift has 7.5 ns to spare.

4 Hold buffers
==============

The ECO stage added 1,752 hold buffers, of 10,112 in the layout. They sit across the whole core (x 1.3 to 196.8 um,
y 1.4 to 199.0 um) and feed the pins below.

===================  ======
Pin fed              Count
===================  ======
Scan input           1,586
Register data        160
Macro input          6
Output port          0
Clock-gate enable    0
===================  ======

Of the scan-input buffers, 1,572 lie between one flop's output and the next flop's scan input. Restitching the
chains by clock leaf after the tree would remove most of them.

5 Clock insertion
=================

Sign-off's parasitics give 325.1 ps at the latest ``clk_core`` sink and 53.8 ps of skew (the project check, on the
layout tool's extraction, 320.9 ps and 51.1 ps). The parts of the tree are given below (ps, SS).

========================================  ======  =======  ======  ======
Segment                                   Sinks   Least    Mean    Most
========================================  ======  =======  ======  ======
Pin to the block-level gate's output      7,710   80.1     80.1    80.1
Block-level gate to its sinks             7,710   191.2    208.9   222.0
Pin to sinks on the free-running branch   3,563   298.2    312.2   325.1
Pin to the macro clock pins               9       271.3    282.6   292.0
========================================  ======  =======  ======  ======

The pin-to-gate segment is within its 90 ps budget since r11. The latest sink now lies on the branch that leaves
the trunk ahead of the block-level gate, where five buffers lead to the AW queue's entry gates. That branch carries
the queues' entry gates and the units that must see the clock while the block gate is closed, and the tree builder
pads it to match the gated branches. Larger buffers in its first levels, or entry gates fed straight from the
trunk's second level, would cut it by about one stage (30 to 40 ps). The macros hang at 271 to 292 ps, ahead of
the registers, so they do not set the insertion.

6 Not checked
=============

The closure report's setup figure differs from sign-off's as said in section 3, so ``make report-closure`` ends
with an error on this layout. A clean rebuild of the final commit is run r13.

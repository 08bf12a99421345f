===================================================
Hold cells, closure checks and power of release 1.1
===================================================

1 Run
=====

``make report-closure``, ``make report-power`` and their failing cases (``test-report-closure``,
``test-closure-reference``, ``test-closure-checks``, ``test-report-power``) ran at commit f6e385b on copies of
run r18's release 1.1 build, taken from the clean clone in ``/var/cache/rayne/r18``: the ECO layout (DEF md5
ee964dd2), the stage databases of release 1.0 and of the ECO, the outputs of sign-off's release run, and the
full-load activity of the power check. The stages were named on the command line, since release 1.1 was built from
release 1.0's databases::

    ANALYSIS_STAGES="clock_tree:.../4_1_cts.odb global_route:.../5_1_grt.odb routed_eco:.../5_3_eco.odb
                     codeword_eco:<ECO>/5_3_eco.odb"

The section of func at SS ran on release 1.0's layout and sign-off run (r18, DEF md5 2d403896) as well, to compare
the count with run r12.

2 Hold and delay cells
======================

Hold repair names every cell that it adds ``holdN``, in the clock tree stage, after global routing, in the routed
ECO stage and in the capture repair of the ECO, and the hold pass inside setup repair does the same. The report
counts the cells of that name in the final layout and gives each to the first stage database that holds it. On
release 1.1 the rule is exact: the stage databases hold 5,961, 8,360, 10,112 and 10,427 hold cells, the counts
that the stage logs give (193 and 5,768 at the clock tree, 2,399 after global routing, 1,752 in the routed ECO
stage, and 5 and 310 in the ECO), and none of them is gone from the final layout. Every one is a BUFx2 (7,492) or
a BUFx4 (2,935).

The table gives release 1.1's hold cells by the pin at the end of their chain and by the stage that added them.

========================  =======  ==========  ============  ==========  ============
Pin fed                   All      Clock tree  Global route  Routed ECO  Codeword ECO
========================  =======  ==========  ============  ==========  ============
Scan input                7,496    4,439       1,465         1,586       6
Register data             2,741    1,484       897           160         200
Macro input               8        0           4             4           0
Output port               0        0           0             0           0
Clock-gate enable         1        0           0             0           1
Asynchronous set/reset    29       0           0             0           29
Other (logic inputs)      152      38          33            2           79
Total                     10,427   5,961       2,399         1,752       315
========================  =======  ==========  ============  ==========  ============

The 2,062 cells that the records give are the 1,752 of release 1.0's routed ECO stage (r12) and the 310 of the
capture repair (r17). They leave out the 5,961 of the clock tree stage, the 2,399 after global routing and the 5
of the ECO's repair of its new nets, so the hold and delay cells of every stage and mode number 10,427, of which
7,496 feed scan inputs against the 1,586 of the routed ECO stage alone. On release 1.0 the routed ECO stage's
column is 1,586, 160 and 6 (scan input, register data, macro input), as in r12. In release 1.1, 22 cells that fed
macro data pins in release 1.0 feed the ECO's XOR gates ahead of them, and count under other.

3 Closure checks
================

Release 1.1 fails all three new checks of the closure report::

    FAIL worst_path_hold_cells                    5  at most 0
    FAIL latest_clk_core_sink_ps              326.3  at most 300
    FAIL hold_cells                           10427  at most 690

The worst func path at SS runs from ``s_axi_arid[4]`` through five hold cells (153.1 ps) to the order-ID compare
registers, at +64.8 ps (sign-off +64.7 ps). The latest clk_core sink lies at 326.3 ps on sign-off's parasitics,
with 53.7 ps between the latest and earliest sinks (release 1.0: 325.1 ps and 53.8 ps). ``test-closure-checks``
failed as it must, on bounds of 0 and on a layout copy in which ``input5639`` of the worst path was renamed as a
hold cell (6 counted). The hold slacks of all seven sessions equalled sign-off's to 0.1 ps, capture at FF
included (+0.4 ps). The shift setup figure differs by 2.8 ps (257.9 ps against 255.1 ps), so ``make
report-closure`` also fails on that figure on this layout.

4 Power by part
===============

The table splits the full-load standard-cell power at TT (mW), from sign-off's own power of each cell and from the
power check's full-load activity on the layout tool's parasitics.

======================  ======  ========  ===========
Part                    Cells   Sign-off  Power check
======================  ======  ========  ===========
Clock buffers           741     1.872     1.910
Clock gates             143     0.100     0.097
Registers               11,340  2.517     2.582
Read-path logic         5,943   0.941     0.094
Other logic             34,776  1.556     1.596
Hold and delay cells    10,427  0.155     0.155
Standard cells          63,370  7.140     6.435
======================  ======  ========  ===========

The sign-off column adds up to sign-off's ``power_mw - macro_power_mw`` (7.140 mW), and its clock buffers and
gates, registers, and logic with hold cells equal sign-off's clock (1.972), sequential (2.517) and combinational
(2.651) figures. The macros' Liberty power is 22.117 mW, and sign-off's macro figure of 56.617 mW adds the 34.5 mW
that the limits give the nine macros. The power check's total is 0.705 mW lower. Its read-path logic, between the
macro outputs and the next registers, draws 0.847 mW less, where its runs hold the macro outputs between reads,
and its other parts draw 0.142 mW more. The hold cells draw 2.2% of the cell power in both.

5 Not checked
=============

Release 1.2's layout did not exist for this run, so neither report ran on it. The 315 cells of the ECO stage are
given to capture and func repair (310 and 5) by its log, since both ran in one stage database. The power check's
simulations were not run again, and its activity was copied from r18.

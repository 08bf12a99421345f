===================================================
r22 Release 1.2: whole sign-off run with --record
===================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran from 13:06 to 14:48 on the work build of commit e8b7a24, whose layout
(DEF md5 a79be5ff) the make had built from synthesis an hour before: 44,613 synthesized cells, pins at release
1.1's positions, the tree and scan of section 18 of the specification, and the routed hold repair with the
exceptions lifted and the weak cells barred (run r21). The views, the project checks and their failing cases ran
first, then sign-off with ``--record``, then the SDC read-back and the closure and power reports. Commits
3a01694 and 16106e7 landed while the last two steps ran, so their reports name 16106e7, whose layout inputs equal
e8b7a24's.

2 Results
=========

Sign-off passed every check and wrote its 18 figures to ``runs/signoff.csv``, which commit 16106e7 holds.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 520 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       1 of 1 items passed, 690 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rayne_tbu: 30 passed; not applicable: frozen, antenna, levels, record

The project checks, their failing cases, the views check (270 of 270 figures within the single 5 ps tolerance) and
the SDC read-back (0 faults, the SPEF view's spread from sign-off's extraction within 13.1 ps) passed. The make
ended with status 2, because the closure report failed on two items that no row named yet: one hold cell on the
worst ``func`` setup path, and the worst ``shift`` setup figure 0.6 ps away from sign-off's (section 4). Its other
two checks were open as listed.

3 Before and after
==================

The table compares release 1.1 (run r17, hold cells from run r18) with release 1.2, on sign-off's figures unless it
names the project's check or report. Slacks are in ps.

=========================================  =============================  =============================
Figure                                     Release 1.1 (r17)              Release 1.2 (r22)
=========================================  =============================  =============================
Synthesized cells (synthesis, sign-off)    48,830                         44,613, 44,604
Placed cells, fill and taps aside          63,370                         51,342
Hold and delay cells, every stage          10,427                         1,253
  feeding scan inputs                      7,496                          248
  feeding register data                    2,741                          594
  feeding other pins                       190                            411
Utilization at the floorplan (project)     51.9% (release 1.0's)          51.95%
Utilization after routing (project)        56.69%                         54.24%
Wire length                                624,542 um                     604,846 um
Setup, func SS / TT / FF                   +64.7 / 213.0 / 290.1          +68.1 / 221.8 / 305.5
Hold, func SS / TT / FF                    +41.0 / 24.4 / 12.4            +39.8 / 23.4 / 13.5
Setup, shift SS / TT / FF                  +255.1 / 564.5 / 738.6         +562.9 / 767.6 / 876.9
Hold, shift SS / TT / FF                   +41.0 / 24.4 / 12.4            +39.8 / 23.4 / 13.5
Setup, capture SS / TT / FF                +6,842.7 / 7,019.8 / 7,118.9   +6,690.8 / 6,914.5 / 7,040.4
Hold, capture SS / TT / FF                 +41.0 / 24.4 / 0.4             +39.8 / 23.4 / 13.5
Removal, capture SS / TT / FF              +84.6 / 52.1 / 35.0            +100.5 / 52.5 / 30.1
Mean arrival at SS, clk_core / clk_fabric  274.9 / 101.3 ps               265.8 / 262.1 ps
Latest clk_core sink at SS (closure)       326.3 ps (r18)                 317.8 ps
clk_core skew (sign-off)                   47.9 ps                        50.1 ps
Insertion and skew, clk_core (project)     321.3 ps, 50.6 ps              315.1 ps, 43.5 ps
Insertion and skew, clk_fabric (project)   118.5 ps, 16.0 ps              282.2 ps, 5.4 ps
Cell power at full load (TT)               7.140 mW                       6.990 mW
Power at full load, macros included        63.76 mW                       63.65 mW
Static IR drop (worst rail)                2.24%                          2.26%
Idle and 25%-load ratios (project)         4.6%, 35.1%                    5.1%, 35.7%
Gated flops (project)                      99.82%                         99.82%
Views check (project)                      269 of 270                     270 of 270, one tolerance
DRC, router violations                     0, 0                           0, 0
=========================================  =============================  =============================

The full-load standard-cell power at TT splits as below, from sign-off's own power of each cell (``make
report-power``). Release 1.1's column is that of run r18.

======================  ===============  ==========  ===============  ==========
Part                    Cells, 1.1       mW, 1.1     Cells, 1.2       mW, 1.2
======================  ===============  ==========  ===============  ==========
Clock buffers           741              1.872       729              1.844
Clock gates             143              0.100       143              0.110
Registers               11,340           2.517       11,340           2.513
Read-path logic         5,943            0.941       5,731            0.926
Other logic             34,776           1.556       32,146           1.582
Hold and delay cells    10,427           0.155       1,253            0.014
Standard cells          63,370           7.140       51,342           6.990
======================  ===============  ==========  ===============  ==========

The 0.150 mW saved is mostly the hold cells (0.141 mW) and the clock buffers (0.028 mW). The idle and 25%-load
ratios are 5.1% and 35.7% of full load (limits 15% and 45%), and the static drop at full load is 2.26% on VDD and
2.06% on VSS, 2.82% and 2.57% at 1.25 times (``make report-ir``, limit 3%).

The closure report (``make report-closure``) splits the worst paths as below, on sign-off's parasitics and
constraints.

.. code-block:: text

   path                            slack   launch     hold    logic     wire     edge  capture    check unc+crpr
   setup_slack_func_SS              68.1    887.0     30.4    358.7      5.6   1176.0    232.1     23.2    -35.0
   hold_slack_func_FF               13.5    153.0      0.0     30.9      0.3      0.0    180.3      6.7    -16.3
   setup_slack_shift_SS            563.5      0.0      0.0    558.8     15.5   1176.0      0.0     38.1      0.0

The worst ``func`` path at SS runs from ``m_axi_awready`` through its port buffer and one hold cell
(``hold10728``, 34 ps) into ``u_aw_output.drain``, and two paths of equal slack from ``u_aw_queue.state_q[6][2]``
into ``u_aw_output.data`` carry 86 ps of ``HB3xp67`` cells. The worst RAM stage path, from a CD macro's read data
through the ECC decode, has +83.2 ps, and the worst path into a macro input +95.9 ps. The worst hold path at FF in
every mode is a scan hop inside ``u_aw_output`` at +13.5 ps. The latest ``clk_core`` sink is a request entry of the
AW queue at 317.8 ps, eight stages from the pin under three gates, and the macro clock pins lie at 273 to 285 ps.

The hold and delay cells are all of the routed repair, since the setup repair of the earlier stages sets hold
aside. By the pin at the end of their chain they feed register data (594), scan inputs (248), macro inputs (11),
asynchronous resets (2) and other logic inputs (398), against release 1.1's 2,741, 7,496, 8, 29 and 152 with one
clock-gate enable.

The fabric root delay brings the mean ``clk_fabric`` arrival at SS to 262.1 ps against ``clk_core``'s 265.8 ps,
and capture hold on the crossings needs far fewer delay cells than release 1.1's 310, but not none. Before the
capture round of the routed repair, seven endpoints missed hold on the layout tool's extraction, the worst the clear
of ``u_ahb.u_crossing_reset_sync.stage1_q`` at -13.8 ps, and the round added 40 cells, on the clears of the reset
synchronizers, the request synchronizer and the core registers that take AHB write data (``u_regs.inject_*``). The
delay matches the two clocks' mean arrivals, not the arrivals at each crossing's pair of registers, which were
not compared one by one.

Next on these paths: keep the routed repair off the nets of paths within about 150 ps of the setup target in the
``func`` and port rounds, as the capture round does, so that the worst path carries no hold cell; order the chains
by tree topology as well as arrival, since the scan hops between leaves under different gates take most of the 248
scan-input cells; and balance the AW queue's entry branch against the other gated branches to bring the latest
sink towards 300 ps.

4 What is left open
===================

Four items of the closure report stand open in ``signoff/pending``: 1,253 hold and delay cells against 690, the
latest ``clk_core`` sink at 317.8 ps against 300 ps, one hold cell on the worst ``func`` setup path, and the
worst ``shift`` setup figure 0.6 ps away from sign-off's, which comes from the delay of one 25-load buffer in the
layout tool's timer. Sign-off's ``rtl`` check notes that 980 of its 35,966 compare points rest on random cycles.

======================================================================
r25 Release 1.3: whole sign-off runs of both grades from a fresh clone
======================================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran from 19:50 to 22:36 (166 minutes) in a fresh clone of commit 8ac91b7, whose layout
inputs equal those of the release commit a88b22f. The make built the layout from synthesis (DEF md5 e91d4172, the
same as the work build), the views, the project checks and their failing cases, then the whole sign-off run of
``signoff/rayne_tbu.toml`` at 850 MHz and of ``signoff/rayne_tbu_1000.toml`` at 1.0 GHz, one after the other
because the machine had 43 GB free, then the SDC read-back of both grades and the closure, power and IR reports of
both runs. The layout is synthesized at 1,176 ps, built against 1,000 ps with an SLVT clock tree, threshold swaps in
repair, the guarded routed repair and the wider M8 and M9 straps (specification, section 19).

2 Results
=========

Both configurations passed every check that had something to judge.

.. code-block:: text

   SIGNOFF PASS rayne_tbu: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS rayne_tbu_1000: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable outside the work tree, the configuration at 1.0 GHz names no committed views and
no fault, and the record check wrote the figures of each run to ``runs/signoff.csv`` (commit a88b22f). The make ended
with status 2 for two reasons. The views check failed on one figure of two models (section 4), and the closure
reports of both grades failed on the open rows of 8ac91b7's ``signoff/pending``, which still listed release 1.2's
hold-cell, latest-sink and shift-agreement rows, now met, and lacked the new bound on the 100 worst endpoints. With
the rows of a88b22f the same closure, power and IR reports, run from the work tree on this clone's layout and
sign-off folders, exit 0 at both grades, with two items listed open. The SDC read-back passed at both grades with
0 faults, the SPEF view's spread from sign-off's extraction lying between -16.4 and +1.5 ps at each.

3 Before and after
==================

The table compares release 1.2 (run r22) with release 1.3 at both grades, on sign-off's figures unless it names a
project check or report. Slacks are in ps.

=======================================  =====================  ======================  =====================
Figure                                   Release 1.2 (r22)      1.3 at 850 MHz          1.3 at 1.0 GHz
=======================================  =====================  ======================  =====================
Synthesized cells (synthesis, sign-off)  44,613, 44,604         44,613, 44,604          same layout
Placed cells, fill and taps aside        51,342                 52,155                  same layout
Cells LVT / RVT / SLVT (closure report)  3.8% / 96.2% / 0%      9.8% / 85.8% / 4.4%     same layout
Hold and delay cells, every stage        1,253                  1,112                   same layout
feeding register data / scan inputs      594 / 248              677 / 186               same layout
feeding macro inputs / other pins        11 / 400               42 / 207                same layout
Utilization at the floorplan / routed    51.95% / 54.24%        51.95% / 54.14%         same layout
Wire length                              604,846 um             609,634 um              same layout
Setup, func SS / TT / FF                 +68.1 / 221.8 / 305.5  +200.3 / 309.7 / 365.8  +24.3 / 133.7 / 189.8
Hold, func, shift and capture, FF        +13.5                  +13.7                   +13.7
Setup, shift SS                          +562.9                 +443.6                  +267.6
Removal, capture FF                      +30.1                  +35.7                   +35.7
Mean clk_core arrival at SS              265.8                  225.3                   225.3
clk_core skew (sign-off)                 50.1                   45.5                    45.5
Port registers from the mean (sign-off)  not recorded           26.4                    26.4
Latest clk_core sink at SS (closure)     317.8                  272.1                   272.1
Insertion, clk_core (project, SS)        315.1                  263.6                   263.6
Cell power at full load (TT)             6.990 mW               7.230 mW                8.481 mW
Power at full load, macros included      63.65 mW               63.89 mW                68.84 mW
Static IR drop, worst rail (sign-off)    2.26%                  1.34%                   1.47%
IR drop at 1.25x, macros at the clock    2.82%                  1.67%                   2.03%
Idle / 25%-load ratio (project)          5.1% / 35.7%           8.6% / 38.2%            7.4% / 37.4%
DRC, router violations                   0, 0                   0, 0                    0, 0
=======================================  =====================  ======================  =====================

The shift setup falls at both grades because the worst shift path is a crossing, whose bound follows the grade's
core period. Sign-off's power at 1.0 GHz runs the locked workload at ``+period_ns=1.0``, through the grade's design
description ``design_1000.json``, and adds the limits' macro power (60.36 mW of macros). The IR figure at 1.25
times takes each grade's full-load power with the macros' active power scaled with the clock (``make report-ir``),
which bounds the drop at 1.0 GHz by 1.1034 times sign-off's.

The full-load standard-cell power at 1.0 GHz splits as below, from sign-off's own power of each cell (``make
report-power``).

======================  =======  ==========  ==========
Part                    Cells    850 MHz     1.0 GHz
======================  =======  ==========  ==========
Clock buffers           702      2.068 mW    2.419 mW
Clock gates             143      0.139 mW    0.162 mW
Registers               11,340   2.520 mW    2.962 mW
Read-path logic         5,734    0.948 mW    1.114 mW
Other logic             33,124   1.548 mW    1.816 mW
Hold and delay cells    1,112    0.006 mW    0.008 mW
Standard cells          52,155   7.230 mW    8.481 mW
======================  =======  ==========  ==========

By threshold voltage at 1.0 GHz, the 2,307 SLVT cells (half of them in the clock tree) take 2.858 mW (33.7%) and
61.2 uW of the 75.5 uW of cell leakage, the 5,113 LVT cells 0.893 mW and the 44,735 RVT cells 4.731 mW.

The closure report at 1.0 GHz (``make report-closure`` on this run's sign-off folder) splits the worst path of each
class as below.

.. code-block:: text

   path                                  slack   launch     hold    logic     wire     edge  capture    check unc+crpr
   setup_slack_func_SS                    24.3    840.0     78.1    193.3      6.9   1000.0    218.1     40.5    -35.0
   class_gate_en                          77.1    244.8      0.0    738.8     12.0   1000.0    128.0     34.4    -20.9
   class_in:m_axi                         36.5    848.4      0.0    270.9      8.4   1000.0    219.5     20.3    -35.0
   class_in:s_axi                         43.2    717.5    262.1    122.6      7.2   1000.0    216.7     29.2    -35.0
   class_in:tcu                           24.3    840.0     78.1    193.3      6.9   1000.0    218.1     40.5    -35.0
   class_macro_in                         63.5    243.4      0.0    804.5     23.2   1000.0    205.4     50.0    -20.9
   class_out:m_axi                        58.3    254.7      0.0    249.2     25.1   1000.0    206.0    590.0    -28.7
   class_out:tcu                          29.9    254.7      0.0    275.6     27.1   1000.0    206.0    590.0    -28.7
   class_ram_stage                        24.8    240.2      0.0    887.0      6.5   1000.0    196.8     29.1     -9.2
   class_reg_reg                          30.4    257.2     80.9    756.5     23.9   1000.0    193.8     16.2    -28.7
   gate_enable_setup_func_SS              58.0    840.0      0.0    173.7     13.1   1000.0    159.2     39.5    -35.0
   gate_enable_hold_func_FF               49.1    113.2      0.0     32.2      0.7      0.0     99.6    -12.5     10.0

The worst path runs from ``tcu_req_credit`` through a full adder and one ``HB3xp67`` (78.1 ps) into the link's
credit counter. The worst RAM stage, a main-TLB way's read data through the ECC decode, keeps +24.8 ps after the
macro's derated 240 ps, and the worst clock-gate enable check is +58.0 ps, from ``tcu_req_credit`` into the link's
control gate. 44 of the 100 worst endpoints carry hold or delay cells, 28 to 262 ps of them, mostly on input-port
paths (specification, section 19.5).

Next on these paths: allow ``HB2xp67`` in the routed rounds, which took the count to 25 in a trial on the same
routed database (run r24), give the link's credit inputs a delay cell of their own at the port, ahead of the full
adder, so that the hold delay leaves the counter's setup path, and bring the ECC decode of the main-TLB ways into
SLVT where the RAM stage is within 30 ps.

4 What is left open
===================

Two items of the closure report stand open in ``signoff/pending`` with their cause: one hold cell on the worst path
and 44 of the 100 worst endpoints with hold or delay cells, both at 1.0 GHz. The views check failed on one figure of
two models, the setup of ``tcu_req_credit`` at SS (105.0 ps in the ``func`` and ``shift`` models against 116.5 ps on
the routed netlist, over the 5 ps tolerance); the other 268 figures agree. The path from that input runs through
both outputs of a full adder and a hold cell, and the cause inside the model writer was not found. Sign-off's
``rtl`` check notes that 977 of its 35,966 compare points rest on random cycles.

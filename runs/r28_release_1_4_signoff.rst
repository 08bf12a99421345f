======================================================================
r28 Release 1.4: whole sign-off runs of both grades from a fresh clone
======================================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran from 17:36 to 19:25 (109 minutes) in a fresh clone of commit 5d1cb9a.
The make built the layout from synthesis (DEF md5 479d5f01, the same as the work build), the views, the project
checks and their failing cases, then the whole sign-off runs of ``signoff/rayne_tbu.toml`` at 850 MHz and of
``signoff/rayne_tbu_1000.toml`` at 1.0 GHz, one after the other, then the SDC read-back of both grades and the
closure, power and IR reports of both runs. The release commit holds the ``runs/signoff.csv`` that the record check
wrote, with these documents.

2 Results
=========

.. code-block:: text

   PASS  bench        16 of 16 items passed, 637 s
   PASS  coverage     3 of 3 items passed, 710 s
   PASS  mutants      2 of 2 items passed, 842 s
   SIGNOFF PASS rayne_tbu: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS rayne_tbu_1000: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both configurations passed every check that had something to judge. The lock check found no locked files beside
the clone, and the record check wrote the figures of each run to ``runs/signoff.csv``. The views check passed with
0 faults, the SDC read-back with 0 faults at both grades, and the closure, power and IR reports of both grades
passed with the three rows of ``signoff/pending`` listed open. The make ended with status 2 for one reason: the
failing-input test of the closure report that lists an agreeing figure as open used ``setup_slack_func_SS``, which
on this layout differs from sign-off's by 0.6 ps and is itself listed open, so the test's premise failed. The test
now lists ``hold_slack_func_SS``, and run again on this clone's reports with that change it passed at both grades,
as did the rest of the test that had not run.

3 Credit input
==============

Run r27 found the cause of release 1.3's 11.5 ps at ``tcu_req_credit``: the model writer leaves out arcs from one
output of a cell to another, and the input's worst path ran through a full adder from A to CON and from CON to SN
(specification, section 20.1). Commit 8c4d70f registers the pulse at the port. In this run the views check passed
with 0 faults in all 270 figures, and no port moved when the arcs between two outputs of a cell were left out.

.. code-block:: text

   SS      tcu_req_credit      hold                    109.2     109.2    +0.0  PASS
   SS      tcu_req_credit      setup                   -25.1     -25.2    -0.1  PASS
   0 faults, tolerance 5.0 ps

4 Hold cell recovery
====================

On the first layout of the new RTL the routed repair left 1,351 hold and delay cells (trial A of r27, DEF md5
8b922e1d), against release 1.3's 1,112 and the bound of 1,253. Timed again on that layout with sign-off's
extraction and constraints at FF, 1,267 of the 1,351 cells lay on paths whose worst hold slack exceeded the cell's
own delay by more than 15 ps, and the paths through them kept 40 to 70 ps of hold slack, against the rounds' margins
of 11 to 20 ps. The first round alone had put 1,020 cells on 690 endpoints whose worst miss was 11.1 ps, for
example two ``HB3xp67`` (62 ps at FF) on ``tcu_rsp_data[95]``, whose path then kept 53.2 ps on the layout tool's
own extraction and 48.4 ps on sign-off's. The excess is the repair's own, not a difference of the two timers.

A recovery step now ends the routed repair (commit e517c26). It ranks the hold cells by their spare, the worst hold
slack at the output less the cell's delay, and removes each cell whose spare is at least the port margin of 20 ps,
from the most spare down, updating the timing after each. The stage fails if hold in ``func`` or capture then falls
under its margin. It removed 578 cells. The slack-only sign-off runs on the two layouts gave the figures below, at
1.0 GHz.

==========================================  ===============  =================
Figure                                      Trial A (r27)    With recovery
==========================================  ===============  =================
Hold and delay cells                        1,351            773
Hold cells on the worst func path at SS     1 (84.5 ps)      0
Worst 100 endpoints with hold cells         44               35
Setup at SS, func                           +12.5 ps         +14.6 ps
Hold at FF, every mode                      +14.2 ps         +9.8 ps
==========================================  ===============  =================

The worst hold at FF is now an ``s_axi_aruser[21]`` input, 9.8 ps in sign-off where the layout tool's last report
gave 14.5 ps, so port paths keep about 5 ps less at sign-off than the flow's 20 ps margin suggests. Of the 35
endpoints, 30 are order-ID compare registers behind ``hold12177`` (``BUFx4f``, 28.9 ps at SS), which the port round
put first on ``s_axi_arid[3]``, and 5 are ``u_ar_output.data`` registers behind one ``HB3xp67`` each (83 to 89 ps).
The recovery kept these because the worst hold path through each keeps less than 20 ps without it.

5 The worst s_axi input path of release 1.3
===========================================

r25's closure report gave the worst ``s_axi`` setup path at 1.0 GHz 262.1 ps of hold cells at SS. Release 1.3's
layout was built again for this run from a88b22f (DEF md5 e91d4172, equal to r25's) and timed with the open timer on
the flow's extraction and the 1.0 GHz SDC views. The path is ``s_axi_awuser[36]`` into
``u_aw_queue.g_entry[5].request_entry_q[105]``, through ``hold11574`` (``HB3xp67``) at the port, ``hold12235``
(``BUFx4f``), the port buffer and ``hold12231`` (``HB3xp67``, which drives the bit to the eight queue entries),
243.3 ps at SS on this extraction and 97.6 ps at FF.

.. code-block:: text

   s_axi_awuser[36] (in)                        134.4   (reference register's early arrival 133.2)
   hold11574/Y (HB3xp67_ASAP7_75t_R)     32.7   167.1
   hold12235/Y (BUFx4f_ASAP7_75t_R)      14.0   181.1
   input7902/Y (BUFx3_ASAP7_75t_R)       14.0   195.1
   hold12231/Y (HB3xp67_ASAP7_75t_R)     50.9   246.0
   ...request_entry_q[112]/D                    279.8   required 180.6, slack 99.1

The capturing registers' clock arrives at FF at 160.2 and 168.7 ps, 11 to 20 ps after the mean of 149.2 ps (r25),
and the check needs about 180 ps. Without the three cells the arrival would be about 182 ps, so the port margin of
20 ps needed about 18 ps of delay, and the cells give 97.6 ps. The endpoint of the setup path keeps 71.0 ps of hold
slack through another input. The 262.1 ps is therefore mostly the over-repair of section 4, on a stem shared by the
eight entries, where each step of ``HB3xp67`` costs about 2.6 times its FF delay at SS. The closure report now prints
the same split for the ``s_axi`` input path with the most hold delay of each run: on release 1.4 it is
``s_axi_awaddr[31]``, 91.1 ps at FF, of which 33.4 ps are needed and 57.7 ps are slack.

6 Testbench cases
=================

The three cases of interface section 6.2.1 were written from the specification into ``ecc``, ``resets`` and
``misses``, with no change to any existing case or expectation, and the twelve runs were kept. ``make
test-bench-cases`` runs seven mutated copies of the RTL or of an expectation, each of which must fail with its own
message. The figures below are sign-off's, from runs with ``--only`` on commit 7cb3968 (before) and on the branch
of the cases (after), and from this run.

=====================  ======================  ======================  ======================
Figure                 Before (7cb3968)        After (branch)          Run r28, 850 MHz
=====================  ======================  ======================  ======================
Lines                  99.307% (1,003/1,010)   99.307% (1,003/1,010)   99.307% (1,003/1,010)
Branches               97.877% (415/424)       97.877% (415/424)       97.877% (415/424)
Mutants caught         29 of 30                30 of 30                30 of 30
Bench                  12 runs pass            12 runs pass            12 runs pass
=====================  ======================  ======================  ======================

The mutant that survived before (the clear mask of one valid-bit set held at 1) sits outside the new cases, and a
``misses`` case of a VA invalidation beside a valid entry of the same group now catches it. In the same-cycle case
the write's landing is inferred from the outcomes, since the bench may not look inside the block: in the sign-off
simulator 1 of the 14 trials landed in the fill's cycle, 6 before and 7 after it. No new case failed on the RTL.

7 Before and after
==================

The table compares release 1.3 (r25) with release 1.4 at both grades, on sign-off's figures unless it names a
project check or report. Slacks are in ps.

=======================================  ======================  ======================  ======================
Figure                                   Release 1.3 (r25)       1.4 at 850 MHz          1.4 at 1.0 GHz
=======================================  ======================  ======================  ======================
Synthesized cells (sign-off)             44,604                  44,491                  same layout
Placed cells, fill and taps aside        52,155                  51,404                  same layout
Cells LVT / RVT / SLVT (closure report)  9.8% / 85.8% / 4.4%     7.5% / 89.0% / 3.4%     same layout
Hold and delay cells, every stage        1,112                   773                     same layout
Utilization at the floorplan / routed    51.95% / 54.14%         51.92% / 54.00%         same layout
Wire length                              609,634 um              603,525 um              same layout
Setup, func SS / TT / FF (850)           +200.3 / 309.7 / 365.8  +190.6 / 314.6 / 359.0
Setup, func SS / TT / FF (1.0 GHz)       +24.3 / 133.7 / 189.8                           +14.6 / 138.6 / 183.0
Hold, func, shift and capture, FF        +13.7                   +9.8                    +9.8
Setup, shift SS (850 / 1.0 GHz)          +443.6 / +267.6         +459.0                  +283.0
Removal, capture FF                      +35.7                   +41.6                   +41.6
Mean clk_core arrival at SS              225.3                   238.0                   238.0
clk_core skew (sign-off)                 45.5                    30.5                    30.5
Latest clk_core sink at SS (closure)     272.1                   274.8                   274.8
Insertion, clk_core (project, SS)        263.6                   288.2                   288.2
Cell power at full load (TT)             7.230 / 8.481 mW        7.122 mW                8.356 mW
Power at full load, macros included      63.89 / 68.84 mW        63.79 mW                68.72 mW
Static IR drop, worst rail (sign-off)    1.34% / 1.47%           1.35%                   1.48%
IR drop at 1.25x, macros at the clock    1.67% / 2.03%           1.69%                   2.05%
Idle / 25%-load ratio (project)          8.6/38.2, 7.4/37.4%     6.7% / 36.8%            5.7% / 36.2%
Views check, figures within 5 ps         268 of 270              270 of 270              same models
Worst endpoints with hold cells          44 at 1.0 GHz           35 (not bound)          35
Output classes against sign-off          left out               within 1.0 ps           within 1.0 ps
Worst enable by gate level (b/u/e)       not reported            584.9 / 252.2 / 219.8   408.9 / 76.2 / 43.8
DRC, router violations                   0, 0                    0, 0                    0, 0
=======================================  ======================  ======================  ======================

The hold at FF falls from +13.7 to +9.8 ps, still above the +5 ps goal, because the recovery takes the port paths
down to the flow's 20 ps margin, which sign-off reads about 5 ps lower. The setup at 1.0 GHz falls from +24.3 to
+14.6 ps, on a main-TLB RAM stage with no hold cell (the worst port path of release 1.3 is gone), and the worst
register path with a hold cell keeps +22.5 ps. The worst enable of the block-level gate is 408.9 ps in the report
and 406.2 ps in sign-off's table; the report's other disagreement is the worst setup path itself (15.2 against
14.6 ps), both listed open.

8 What failed or went unchecked
===============================

* Three rows stay in ``signoff/pending``: 35 of the 100 worst endpoints at 1.0 GHz with hold cells (the bound of
  none is missed after the attempts listed there), and the closure report's two disagreements with sign-off's
  tables, the block-level enable (2.7 ps, on a slew) and the worst setup slack (0.6 ps, on a macro's clock pin).
* The hold cell recovery judges the cells in ``func`` with a check of capture afterwards, and shift only through
  sign-off.
* Seven ``s_axi`` inputs present 11 to 14 fF (integration notes, section 11.1); the recovery was not the cause, and
  no fix was tried.
* The causes of the timing-model moves were traced by group, not port by port (integration notes, section 11.3).
* The explanation of r25's 262.1 ps was made on a rebuild of release 1.3 with the flow's extraction and the SDC
  views, not on r25's own sign-off folder, which no longer exists; that extraction gives 243.3 ps on the same cells.
* A probe mutant that keeps the core half of the register crossing out of a fabric reset survives the new fabric
  case, and the reset watch of ``m_axi`` and TCU requests has no failing case.
* The lock check was not applicable, since the clone had no locked files beside it.

=======================================================================
r34 Whole sign-off of the layout with the setup-bounded hold repair
=======================================================================

1 Runs
======

Two record runs were made, each ``env -i HOME=... PATH=... make signoff SIGNOFF_ARGS=--record`` in a fresh clone,
one at a time as the make decided from the memory free.

* r33, a clone of commit 4a68214, 16:56 to 18:55. It built the layout from synthesis (DEF md5 dca9749a, the same
  as r32's), the views, every project check and its failing cases, the sign-off runs of both grades, the SDC
  read-back and the closure, power and IR reports of both grades. The 1.0 GHz run ended ``SIGNOFF PASS`` (28
  passed). The 850 MHz run ended ``SIGNOFF FAIL`` on one check, ``rebuilt``: the five Liberty models committed in
  ``views/`` were still those of r30's layout, because the models of the new layout were committed after the
  commit that the clone took. Every other check and report of r33 passed. The models were then committed
  (d7cd422), equal byte for byte to those that r33 rebuilt.
* r34, a clone of commit d7cd422, 17:46 to 19:37. It built the same layout (DEF md5 dca9749a) and ran the same
  targets. This is the record of the layout; its figures are in ``runs/signoff.csv``.

2 Results
=========

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 5 s
   PASS  bench        16 of 16 items passed, 632 s
   PASS  coverage     3 of 3 items passed, 772 s
   PASS  mutants      2 of 2 items passed, 1078 s
   SIGNOFF PASS rayne_tbu: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS rayne_tbu_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both configurations passed every check that had something to judge, the lock check among them, and the record
check wrote the figures of each run to ``runs/signoff.csv``. The make ended with no error: every project check and
its failing cases passed, the views check with 0 faults in all 270 figures (the LEF unchanged), the SDC read-back
with 0 faults at both grades, and the closure, power and IR reports of both grades, with the one figure of
``signoff/pending`` listed open. Every figure of r34 below equals r33's.

.. code-block:: text

   setup_slack_shift_SS                     294.8     293.5  DIFFERS  (listed open)
   PASS worst_endpoints_with_hold_cells          0  at most 0
   PASS worst_path_hold_cells                    0  at most 0
   PASS latest_clk_core_sink_ps              261.3  at most 300
   PASS hold_cells                             570  at most 1253
   PASS slvt_cell_percent                     7.26  at most 35
   PASS VSS 1.62% at full load, limit 2.4% (3.0% at 1.25x)
   PASS VSS 2.23% at 1.25x the 1000 MHz grade's full-load power, limit 3.0%

(closure and IR reports of the 1.0 GHz run; at 850 MHz the worst rail is VSS at 1.47%, and the bound on the worst
endpoints is not that grade's.)

3 Before and after
==================

The table compares release 1.4's record run r28 with r34 at each grade, on sign-off's figures unless it names a
project check or report. Slacks are in ps.

=======================================  ======================  ======================  ======================  ======================
Figure                                   1.4 at 850 MHz (r28)    1.4 at 1.0 GHz (r28)    r34 at 850 MHz          r34 at 1.0 GHz
=======================================  ======================  ======================  ======================  ======================
Synthesized cells (sign-off)             44,491                  same layout             44,564                  same layout
Placed cells, fill and taps aside        51,404                  same layout             51,570                  same layout
Cells LVT / RVT / SLVT (closure report)  7.5% / 89.0% / 3.4%     same layout             11.4% / 81.3% / 7.3%    same layout
Hold and delay cells, every stage        773                     same layout             570                     same layout
Utilization at the floorplan / routed    51.92% / 54.00%         same layout             51.94% / 53.98%         same layout
Wire length                              603,525 um              same layout             607,111 um              same layout
Setup, func SS / TT / FF                 +190.6 / 314.6 / 359.0  +14.6 / 138.6 / 183.0   +214.8 / 300.4 / 349.0  +38.8 / 124.4 / 173.0
Hold, func, shift and capture, FF        +9.8                    +9.8                    +9.2                    +9.2
Setup, shift SS                          +459.0                  +283.0                  +469.5                  +293.5
Removal, capture FF                      +41.6                   +41.6                   +44.6                   +44.6
clk_core skew (sign-off)                 30.5                    30.5                    31.8                    31.8
Latest clk_core sink at SS (closure)     274.8                   274.8                   261.3                   261.3
Insertion, clk_core (project, SS)        288.2                   288.2                   276.6                   276.6
Cell power at full load (TT)             7.122 mW                8.356 mW                7.150 mW                8.383 mW
Power at full load, macros included      63.79 mW                68.72 mW                63.84 mW                68.77 mW
Static IR drop, worst rail (sign-off)    1.35%                   1.48%                   1.47%                   1.62%
IR drop at 1.25x, macros at the clock    1.69%                   2.05%                   1.84%                   2.23%
Idle / 25%-load ratio (project)          6.7% / 36.8%            5.7% / 36.2%            8.0% / 37.6%            6.9% / 36.8%
Views check, figures within 5 ps         270 of 270              same models             270 of 270              same models
Hold cells on the worst func path        0                       0                       0                       0
Worst endpoints with hold cells          35 (not bound)          35                      0 (not bound)           0
=======================================  ======================  ======================  ======================  ======================

The hold cells fall from 773 to 570, and none lies on the 100 worst endpoints at 1.0 GHz, which now reach from
38.7 to 90.8 ps. The worst ``func`` path at both grades runs from ``m_axi_arready`` into the result gate enable of an
``u_ar_queue`` entry, with no hold cell; the worst RAM stage keeps +55.2 ps at 1.0 GHz. The hold at FF falls from
+9.8 to +9.2 ps, on ``tcu_rsp_data[119]``, still above the +5 ps goal. The SLVT share, 7.26%, was already 7.27% in r30, the
first layout of the four mends' RTL, built with release 1.4's flow. The idle ratio at 850 MHz rises from 6.7% to
8.0%, within the 15% bound; no run between r28 and r33 measured it, so the step is not traced to a change.

4 What failed or went unchecked
===============================

* r33 failed ``rebuilt`` at 850 MHz, as said in section 1; r34 passed it.
* One row stays in ``signoff/pending``: the closure report reads the worst shift setup slack at SS 1.3 ps above
  sign-off's at both grades (section 4 of r32).
* Sign-off's ``rtl`` check rested 989 of its 35,969 compare points on 20,000 random cycles in r34 at 850 MHz, and
  126 in r33; the count changes from run to run. The project's equivalence proof of the routed netlist passed in
  r34 (``EQUIVALENT``, exit 0).
* Sign-off's mutant check kept the reply gate's enable stuck at 1 as its one survivor at both grades.
* No release run with the release bars was made of this layout.

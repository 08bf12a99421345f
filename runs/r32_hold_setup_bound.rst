==================================================================
r32 Routed hold repair with a setup bound: layout and slack runs
==================================================================

1 Run
=====

The routed repair's hold rounds were changed on the routed database of the four RTL mends (``5_2_route.odb`` of
r30, rebuilt in ``/work/main`` from commit 51979d2 with DEF md5 14244f1a, as in r30). Each trial ran the repair
stage alone, in about 40 seconds with four threads, and was timed with the layout tool's extraction at 1,000 ps.
The chosen change is commit 346af8d. ``make finish`` then built the layout in ``/work/main`` (DEF md5 dca9749a), and
``signoff run --only slack,electrical -j 4`` ran on it for each grade, followed by ``make report-closure`` on each
run.

2 Cause
=======

In r30 the worst ``func`` path at 1,000 ps ran from ``s_axi_arid[0]`` through ``hold11836`` (``HB3xp67``) to the
order-ID compare register ``same_q[7][4]``. The port buffer of ``s_axi_arid[0]`` drives one XOR of the compare and
``rebuffer662``, which drives seven more XORs and the D pins of the eight queue entries ``request_entry_q[0]``. The
queue entries take the bit straight from the port and need delay at FF against the zero minimum input delay. A trace
of the stage after each round showed:

* Round 1 (``func``, with the net guard): the nets of ``rebuffer662`` lay on some endpoint's worst path and were
  kept from change, so the queue entries' miss stayed (worst hold +1.0 ps after the round).
* Round 2 (capture): its guard took the nets of each endpoint's worst ``func`` path under 150 ps, but the worst path
  of ``same_q[7][4]`` came through another ID bit, so ``s_axi_arid[0]``'s nets were free. The repair put
  ``hold11836`` between the port buffer and ``rebuffer662``, ahead of all fifteen loads.

Any guard built from each endpoint's worst path leaves the other inputs of a compare free in this way.

3 Trials
========

Each trial changed the repair stage alone. The figures are the layout tool's at 1,000 ps; "worst 100" counts the
100 worst ``func`` setup endpoints at SS whose worst path carries a hold or delay cell.

=====================================================  ==========  ======  =====  ==========  =========
Trial                                                  Setup, SS   Hold    Cells  Worst 100   Stage
=====================================================  ==========  ======  =====  ==========  =========
r30's repair (net guard in func and port rounds)       +11.6       +14.3   492    75          passes
Capture guard by each net's worst slack alone          +23.7       +14.3   490    62          passes
Hold setup margin 100th + 10 ps, capture as before     n/a         n/a     n/a    n/a         fails (1)
Hold setup margin 100th + 10 ps, capture by net slack  +26.0       +12.8   564    0           passes
Hold setup margin 100th + 20 ps, no fifth round        n/a         n/a     n/a    n/a         fails (2)
Hold setup margin 100th + 20 ps, fifth round           +26.0       +14.3   570    0           passes
Hold setup margin 100th + 30 ps, fifth round           +26.0       +14.3   578    0           passes
=====================================================  ==========  ======  =====  ==========  =========

(1) and (2): the stage's own check after the recovery stopped it, with capture hold at +6.6 ps against the 11 ps
margin. The miss was a scan input (``state_q[1][2]`` into ``result_entry_q[38]/SI``) that the bounded scan round
left; the recovery does not cause it, since ranking the cells also by their spare in capture changed nothing.

The change keeps the trial with 20 ps: the bound in the ``func``, scan and port rounds, the capture guard by each
net's worst slack, and a fifth ``func`` round with the plain setup margin where a miss is left (5 cells here). The
20 ps cover the difference in port budgets between the layout tool and sign-off, 15.9 ps at the worst port path of
r30.

4 Results
=========

The slack and electrical checks of sign-off passed at both grades. The table compares r30 with this layout.

=========================================  ==============  ==============
Figure                                     r30             r32
=========================================  ==============  ==============
Routed DEF md5                             14244f1a        dca9749a
Hold and delay cells                       492             570
Setup slack at SS, 850 MHz                 +203.5 ps       +214.8 ps
Setup slack at SS, 1.0 GHz                 +27.5 ps        +38.8 ps
Hold slack at FF, every mode               +9.4 ps         +9.2 ps
Latest ``clk_core`` sink at SS             261.3 ps        261.3 ps
SLVT share                                 7.27%           7.26%
Hold cells on the worst path (1.0)         1               0
Worst 100 ends with hold cells (1.0)       71              0
=========================================  ==============  ==============

The worst ``func`` path at both grades is now ``m_axi_arready`` into the result gate enable of an ``u_ar_queue``
entry, with no hold cell, and the 100 worst endpoints at 1,000 ps reach from 38.7 to 90.8 ps. The closure report
passed every bound and agreed with sign-off on every compared figure but the worst shift setup slack at SS,
294.8 against 293.5 ps at 1,000 ps and 470.8 against 469.5 ps at 1,176 ps. On the same path and parasitics the
layout tool's delay calculator gives the load pin of the ``OA332x1`` ``_073017_``, on the ten-load net of
``_073001_``, a slew of 78.3 ps where sign-off gives 83.0 ps, and the ``OA332x1`` then 1.3 ps less delay; every other
stage agrees within 0.1 ps. That figure stands open in ``signoff/pending``.

5 Not run
=========

The whole sign-off run, power, IR and the SDC read-back of this layout are in the record run r33.

========================================================
r30 Layout of the four RTL mends and its slack runs
========================================================

1 Run
=====

``make finish`` built the layout from synthesis of commit 61e0d03 in ``/work/main`` (the RTL of the four mends, the
flow and constraints of release 1.4), in 8 minutes with four layout threads (DEF md5 14244f1a). ``signoff run
--only slack,electrical -j 4`` then ran on it for each grade, and ``make report-closure`` read each run. The views,
views check, routed clock check, floorplan check, routed equivalence proof and project checks ran with ``make -k``
on the same layout and passed.

2 Results
=========

The table compares the trial with release 1.4's record run r28.

======================================  ==============  ==============
Figure                                  r28 (1.4)       r30
======================================  ==============  ==============
Synthesized cells                       44,491          44,573
Hold and delay cells                    773             492
Setup slack at SS, 850 MHz              +190.6 ps       +203.5 ps
Setup slack at SS, 1.0 GHz              +14.6 ps        +27.5 ps
Hold slack at FF, every mode            +9.8 ps         +9.4 ps
Latest ``clk_core`` sink at SS          274.8 ps        261.3 ps
SLVT share                              3.43%           7.27%
Hold cells on the worst path (1.0)      0               1
Worst 100 ends with hold cells (1.0)    35              71
======================================  ==============  ==============

The slack and electrical checks passed at both grades. The views check found 0 faults, and the LEF abstract equals
release 1.4's. The routed repair's recovery step removed 466 of 958 hold cells.

At 1.0 GHz the worst ``func`` path runs from ``s_axi_arid[0]`` through ``hold11836`` (``HB3xp67``, 87.0 ps at SS) to
the order-ID compare register ``u_ar_queue.g_order_id.same_q[7][4]``, at +27.5 ps::

    1       27.5    717.0      0.0      0.0      0.0      0.0     13.1     87.0    295.6   1000.0    209.9     34.7    -35.0
    1   s_axi_arid[0] -> u_ar_queue.g_order_id.same_q[7][4]$_DFFE_PP_/D (register D)

The cell sits on the pin's net ahead of every load, because the short branch into the queue entries needs hold delay
at FF against the zero minimum input delay, and its spare at FF is under the 20 ps port margin, so the recovery keeps
it. The worst path without a hold cell is a RAM stage at +55.2 ps. The closure report's bound of no hold cell on the
worst path therefore fails, and the item is listed open in ``signoff/pending`` with the 71 worst endpoints (59 behind
the cells on ``s_axi_arid[0]`` and ``[6]``, 12 behind the delay cells on three ``tcu_rsp_data`` inputs). The two
figure rows of release 1.4 were removed, since the worst setup slack (27.5 against 27.5 ps) and the block gate's
enable (474.3 against 474.2 ps) now agree with sign-off.

3 Not run
=========

The whole sign-off run, power, IR and the SDC read-back of this layout are in the record run r31.

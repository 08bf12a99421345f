=================================================
r08 Clean rebuild at the RTL freeze and sign-off
=================================================

1 Run
=====

``make signoff`` was run in a fresh clone of commit 4d4bc9d, the frozen RTL with the reset synchronizers'
bypass gate (26473f5). It rebuilt synthesis, the floorplan, placement, the clock tree, routing, the ECO stage,
the GDS and the hand-off views, ran the project's checks and their failing cases, the routed equivalence proof,
and then the whole sign-off run. The layout stages took about 14 minutes from 20:21, and the sign-off run 29
minutes from 20:35.

2 Sign-off
==========

The verdict was ``SIGNOFF FAIL rayne_tbu (not signed off): 27 passed; failed: record; open: mutants``. The
crossings check now passes, because the raw reset pin reaches only the synchronizers' flops and their bypass
gates. The two misses are these.

==========================  ======================================================================
Item                        Figure
==========================  ======================================================================
``record``                  setup slack 58.9 ps against 32.0 ps recorded, and 562 excepted
                            endpoints against 6,134, both moved by the reset change
``mutants``                 20 of 30 caught with the bench of this commit (85% needed)
==========================  ======================================================================

Both are answered at a later commit (run r09): the bench catches 28 of 30 mutants since commits 036a893 and
77c26b1, and r09 records the new figures.

3 Figures
=========

The main figures of the run follow.

============================  ====================  ==============================
Figure                        r08                   Limit
============================  ====================  ==============================
Setup slack, SS / FF          +58.9 / +302.9 ps     not negative
Hold slack, SS / FF           +35.8 / +15.3 ps      not negative
Shift setup, SS               +529.1 ps             not negative
Clock latency, mean           291.1 ps              reported
Clock skew                    31.3 ps               reported
IR drop                       2.24% (15.7 mV)       2.4%
Power, full load              63.0 mW               reported (56.3 mW in macros)
Synthesized cells             45,229                150,000 (1.5 x 100,000)
Placed cells                  59,401                reported
Cell area, utilisation        9,145.3 um2, 55.6%    reported
Router violations             0                     0
Lines, branches covered       98.8%, 96.7%          90%, 90%
============================  ====================  ==============================

Global routing ended with no overflow in its final congestion report. The project's clock check on the final
database gave 334.9 ps of insertion and 34.0 ps of skew on ``clk_core`` over 11,263 sinks, macro clock pins at
308.6 to 323.1 ps, and 109.9 ps and 5.6 ps on ``clk_fabric``. The routed netlist was proved equal to the RTL
with ``scan_en`` held at 0 (mode replace, nine macros compared at their pins).

4 Project checks
================

The project's checks ran on this layout as part of the target, with these results.

============================  ==============================  ===============
Check                         Figure                          Limit
============================  ==============================  ===============
Idle power of full load       6.2% (0.347 of 5.582 mW)        at most 15%
25%-load power of full load   44.2% (2.469 of 5.582 mW)       at most 45%
Flops behind clock gates      99.82%                          at least 90%
SLVT share                    0.0%                            at most 35%
Utilization at floorplan      51.90%                          52%
Scan shift                    16 of 16 chains                 all
Control outputs after reset   no unknown sample               none
============================  ==============================  ===============

The power figures rest on the typical-only SRAM views and on simulations in which 13.5% to 20.0% of the net time
was unknown, so they are estimates. The 25%-load figure is 0.8 points from its limit.

5 Not checked
=============

The design is one flat level, so no flat timing across a hierarchy applies. ASAP7 has no antenna rules. No fault
of the project's own is listed under ``[[fault]]``.

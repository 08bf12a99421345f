=========================================
r09 Whole sign-off run at the final bench
=========================================

1 Run
=====

``signoff run signoff/rayne_tbu.toml --record`` was run at commit a216c72 in the clone of r08, on the layout,
GDS and synthesized netlist that r08's ``make signoff`` had built from the frozen RTL. Between 4d4bc9d and
a216c72 the RTL and the layout scripts' results are unchanged: the commits between them add bench checks for the
mutants that r08 left, fix the outline at the figure the floorplan had computed, and touch documents. The run
took 27 minutes from 21:06.

2 Result
========

The verdict was ``SIGNOFF PASS rayne_tbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. The record check does not compare in a recording run, and it wrote the 16 main figures into
``runs/signoff.csv``. The two misses of r08 closed as the table shows.

==========================  ========================================  ========================================
Item                        r08                                       r09
==========================  ========================================  ========================================
``mutants`` all             20 of 30 caught (66.7%)                   28 of 30 caught (93.3%)
``mutants`` control         18 of 20 caught (90%)                     18 of 20 caught (90%)
``record``                  setup slack and excepted endpoints moved  figures recorded
``coverage``                98.8% lines, 96.7% branches               99.1% lines, 97.4% branches
``gatesim``                 24 of 24                                  24 of 24, with the scan-mode checks
==========================  ========================================  ========================================

The timing, layout and deck figures equal r08's (setup +58.9 ps and hold +15.3 ps, IR drop 2.24%, 0 router
markers), because both runs read the same layout.

3 Not checked
=============

The surviving mutants are listed in the README with the reason each is not caught. A clean ``make signoff`` at the
final commit has not been run; it would rebuild the same layout from the same RTL and flow inputs.

==============================================
r13 Clean rebuild and sign-off of release 1.0
==============================================

1 Run
=====

``make signoff`` was run in a fresh clone of commit 85b5889, with an environment that held only the search path,
HOME and the kit and flow locations. It rebuilt synthesis, the floorplan, placement, the clock tree, routing, the
ECO stage with its closing route, the GDS and the hand-off views, and ran the views check, the project's checks and
their failing cases, the routed equivalence proof, the clock check and the whole sign-off run. It started at 01:03
and ended at 01:51, with the layout done at 01:07.

2 Result
========

The verdict was ``SIGNOFF PASS rayne_tbu: 31 passed; not applicable: frozen, antenna, levels``, and the target
ended with status 0. The record check compared 19 figures with ``runs/signoff.csv`` of r12 and found every one
within its tolerance. The rebuild reproduced the layout of r12 exactly (DEF md5 2d403896), and the four committed
views equalled the rebuilt ones byte for byte, so every figure of r12 holds for this run, and the before-and-after
table of ``runs/r12_closure_signoff.rst`` (r09 against r12) stands for it too.

=================================  ==================  =================================
Check                              r13                 Limit
=================================  ==================  =================================
Setup slack, func SS               +65.9 ps            not negative
Hold slack, func SS and FF         +42.2, +15.0 ps     not negative
Shift setup, SS                    +517.8 ps           not negative
Insertion, skew (project check)    320.9, 51.1 ps      350 ps, 80 ps
IR drop, VDD and VSS               2.24%, 2.24%        2.4%
Power at full load                 63.7 mW             reported
Idle, 25%-load power ratio         4.6%, 35.1%         15%, 45%
X time in the power windows        0.00%               reported
Gated flops, SLVT share            99.82%, 0%          90%, 35%
Utilization at the floorplan       51.92%              52%
Scan shift, reset outputs          16 of 16, none      all chains, no unknown
Views against the layout           162 within 0.6 ps   5 ps
Mutants, all and control           30 of 30, 20 of 20  85%, 70%
Lines, branches covered            99.3%, 97.9%        90%, 90%
Synthesized cells                  45,305              75,000
=================================  ==================  =================================

3 Not checked
=============

The protocol models were not run. ``make report-closure`` and ``make report-ir`` ran on the same layout in r12 and
were not repeated. The commits after 85b5889 change only README.rst, the documents under doc/ and runs/.

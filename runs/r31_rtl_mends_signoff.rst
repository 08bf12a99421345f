===========================================================
r31 Whole sign-off of the layout of the four RTL mends
===========================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 52b6d5e in ``/work/rec15``, beside the locked
limits, from an environment that held only ``HOME`` and ``PATH``, from 11:50 to about 14:40 UTC on 2026-12-23. It
built the layout from synthesis again (DEF md5 14244f1a, the same as run r30), ran the views, views check, routed
clock and floorplan checks, the routed equivalence proof and the project checks, and then the whole sign-off run of
each grade, one at a time (40 GB free). Commits after 52b6d5e change documents and run records alone.

2 Results
=========

Both grades end with ``SIGNOFF PASS``::

    SIGNOFF PASS rayne_tbu: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS rayne_tbu_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that the run wrote to ``runs/signoff.csv`` are compared with release 1.4's run r28 below.

==============================  ==============  ==============  ==============  ==============
Figure                          r28, 850 MHz    r31, 850 MHz    r28, 1.0 GHz    r31, 1.0 GHz
==============================  ==============  ==============  ==============  ==============
Setup slack at SS               +190.6 ps       +203.5 ps       +14.6 ps        +27.5 ps
Hold slack at FF                +9.8 ps         +9.4 ps         +9.8 ps         +9.4 ps
Power, macros included          63.79 mW        63.84 mW        68.72 mW        68.77 mW
Cell power                      7.122 mW        7.150 mW        8.356 mW        not written
Synthesized cells               44,491          44,564          44,491          44,564
Cell area                       8,514.7 um2     8,495.4 um2     8,514.7 um2     8,495.4 um2
Wire length                     603,525 um      607,084 um      603,525 um      607,084 um
==============================  ==============  ==============  ==============  ==============

Every project check before the sign-off runs passed. The bench, coverage and mutant checks passed inside both
runs; the mutant check counts the reply gate's enable stuck at 1 as an undecided survivor (README, section 1.2).

3 Not recorded here
===================

The closure, power and IR reports that ``make signoff`` runs after the sign-off runs were still running when this
record was written, so their figures (cell power at 1.0 GHz, IR drop, power ratios, the closure bounds on this run)
are not given here; the closure figures of run r30, on the same layout, stand in the README and
``signoff/pending``.

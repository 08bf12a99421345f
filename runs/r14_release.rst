==============================
r14 Release run of release 1.0
==============================

1 Run
=====

``signoff run signoff/rayne_tbu.toml --release --out build/signoff/release`` was run in the clone of r13, on the
build that r13's ``make signoff`` had made from commit 85b5889, from 01:51 to 02:34. The release bars leave nothing
open, and ``signoff/pending`` is empty.

2 Result
========

The verdict was ``SIGNOFF PASS rayne_tbu: 31 passed; not applicable: frozen, antenna, levels``, with the report
marked as a release run. Every figure equals r13's (setup +65.9 ps, hold +15.0 ps, power 63.7 mW, 45,305
synthesized cells), and the record check found all 19 recorded figures within tolerance. The notes that the run
printed include these, which the README lists among the weaknesses.

::

    note: paths that touch fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
    note: not a full proof: 4 of 35954 compare points rest on 20000 random cycles
    note: the power of fakeram7_64x256, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything,
          so power and IR drop are estimates

3 Not checked
=============

The project's own checks were not repeated in this run, since r13 ran them on the same build.

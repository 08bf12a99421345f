============================================
r26 Release 1.3: release runs of both grades
============================================

1 Run
=====

Right after run r25's sign-off of the 1.0 GHz grade ended, ``signoff run signoff/rayne_tbu.toml --release`` and
then ``signoff run signoff/rayne_tbu_1000.toml --release`` ran in the same fresh clone (commit 8ac91b7 with the
``runs/signoff.csv`` that r25 had just written, which commit a88b22f holds), each into a folder of its own
(``build/signoff-release/NAME``), so that r25's reports could still read r25's own runs. The 850 MHz run took
35.6 minutes (21:49 to 22:25) and the 1.0 GHz run 27.5 minutes (22:25 to 22:52). The clone's ``signoff/pending`` was still that
of 8ac91b7, whose rows are the project's own and which sign-off does not read.

2 Results
=========

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rayne_tbu: 30 passed; not applicable: lock, frozen, antenna, levels

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rayne_tbu_1000: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both runs applied the release bars, and the record check found every main figure within 2% of r25's. The
figures equal r25's (setup at SS in ``func`` +200.3 ps at 850 MHz and +24.3 ps at 1.0 GHz, hold +13.7 ps, 63.892
and 68.838 mW). These are sign-off runs alone: the project's checks and reports are those of r25 on the same
layout, where the views check failed on one figure (r25 record, section 4).

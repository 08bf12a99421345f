================================================
r29 Release 1.4: release run from one command
================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--release`` ran from 20:24 to 21:59 (95 minutes) in a fresh clone of the
release commit 2f1f39a at ``/work/rel14``, started as ``env -i /usr/bin/make signoff SIGNOFF_ARGS=--release``, so
with no variable in its environment. The make built the layout from synthesis (DEF md5 479d5f01, equal to r28's), the views, the
project checks and their failing cases, the whole sign-off runs of both grades with the release bars, one after the
other, their SDC read-back and the closure, power and IR reports of both runs. It exited with status 0.

The first attempt, from a clone of 0f7078a, found none of the installed tools, because with no ``PATH`` the
sign-off command's checks search only ``/bin`` and ``/usr/bin``, and every check that runs a tool stopped with an
error. Commit 2f1f39a gives the Makefile a default search path, and nothing else changed.

2 Results
=========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rayne_tbu: 31 passed; not applicable: frozen, antenna, levels
   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rayne_tbu_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both runs applied the release bars. The clone stood beside the locked files, so the lock check ran and passed, and
the record check found every main figure within its tolerance of r28's in ``runs/signoff.csv``. Every project
check and its failing case passed, the views check with 0 faults, the SDC read-back with 0 faults at both grades,
and the closure, power and IR reports of both grades, which name commit 2f1f39a, with the three rows of
``signoff/pending`` listed open. The figures equal r28's (setup at SS in ``func`` +190.6 ps at 850 MHz and +14.6 ps
at 1.0 GHz, hold at FF +9.8 ps, 63.79 and 68.72 mW).

3 What went unchecked
=====================

The open items are those of r28, section 8. No CI run was made by hand on 2f1f39a; the CI of 5d1cb9a passed in
8.9 minutes, and the commits since change only documents, a closure test and the Makefile's default search path.

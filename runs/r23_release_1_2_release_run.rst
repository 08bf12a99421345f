================================================
r23 Release 1.2: release run from a fresh clone
================================================

1 Run
=====

Commit e7918e1 was cloned into an empty folder and built with ``make signoff SIGNOFF_ARGS=--release``, with an
empty ``HOME`` and only the kit and flow locations set, from 14:54 to 16:39 (104 minutes 51 seconds), and
exited with status 0. The make built everything from synthesis: the layout, the views, the project checks and
their failing cases, the whole sign-off run with the release bars and the record check against the figures of run
r22, the SDC read-back, and the closure and power reports.

2 Results
=========

Sign-off passed with the release bars, and its figures equalled those of run r22 to the last digit: setup at SS in
``func`` +68.1 ps, hold at FF +13.5 ps, 44,604 cells by its count, 604,846 um of wire, 63.653 mW at full load and
6.990 mW of cell power. The routed DEF's md5 was a79be5ff, the same as r22's layout.

.. code-block:: text

   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       1 of 1 items passed, 675 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rayne_tbu: 30 passed; not applicable: lock, frozen, antenna, levels

The lock check had nothing to compare, because the clone stood where no lock folder lies beside it. Run r22, made in
the work tree of the same design files, passed it with 3 of 3 items.

Every project check passed: the views check (0 faults at the single 5 ps tolerance) and its failing case, the SDC
read-back (0 faults, the spread from sign-off's extraction between -13.1 and +2.1 ps) and its two failing cases,
the clock and floorplan checks, the routed equivalence proof, the power ratios, gated share, cells and
utilization, scan shift and capture, reset outputs, and the failing cases of the project checks (8 of 8). The
closure report listed its four items as open, as ``signoff/pending`` names them, and the power report equalled
r22's. The first lines of the make's log came from an earlier start of the same run in that folder, stopped
after sixteen minutes when the closure rows were added, and are not part of this run.

3 A guard against hold cells on setup-critical paths
====================================================

Run r22 left one hold cell on the worst ``func`` setup path. Two trials repeated the routed repair stage on the
routed database of e7918e1, each keeping the ``func`` round and the input-port round off the nets of every ``func``
path at SS within a guard of the setup target, as the capture round already does. The guard is taken on the layout
tool's extraction before the first round.

=======  ============  ========================  =======  ===================  ===============================
Guard    Nets kept     Cells by round            Total    Setup at SS          Worst path at SS
=======  ============  ========================  =======  ===================  ===============================
none     0             748, 40, 280, 185         1,253    +68.1 ps (r22)       one hold cell
80 ps    124           748, 40, 280, 185         1,253    not timed            unchanged layout
150 ps   3,681         751, 40, 287, 189         1,267    +75.2 ps (sign-off)  no hold cell
=======  ============  ========================  =======  ===================  ===============================

At 80 ps the guard held no net that the repair had touched, because the paths that end worst carry their hold cells
and lay further from the target before the repair. At 150 ps sign-off's slack check of the trial (``signoff run
--only slack`` on its finished layout) passed all 63 items with +75.2 ps of setup and +13.5 ps of hold, and the
closure report's section of ``func`` at SS, run on that check's parasitics, found the worst path (+75.1 ps, from
``u_link.req_valid_q`` to ``tcu_req_valid``) without a hold cell. The next path, from ``u_aw_queue.state_q[6][2]``
into ``u_aw_output.data[58]`` at +75.2 ps, still holds 86.3 ps of ``HB3xp67`` cells, which the 150 ps guard does not
reach because that path lay about 160 ps from the target before the repair. The trial came after the release
layout had been signed off, so release 1.2 keeps the stage without the guard, and the item stays open. The guard is
the first change to make in the next revision, with a bound that follows the hold delay that a path can take.

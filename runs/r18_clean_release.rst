==================================================
r18 Clean rebuild and release runs of both layouts
==================================================

1 Run
=====

A fresh clone of commit 4cb0f74 was made in ``/var/cache/rayne/r18``, with an environment that held only the
search path, HOME and the kit and flow locations. ``make signoff-layout`` ran there first, from 06:39, and rebuilt
synthesis, the release 1.0 layout, its GDS and views, ran the project's checks and their failing cases, the routed
equivalence proof, the whole sign-off run of ``signoff/rayne_tbu.toml`` and the SDC read-back. Once release 1.1's
figures were recorded, the clone was brought to commit e195d91, which changed only ``runs/signoff.csv``, and ``make
eco-signoff-layout SIGNOFF_ARGS=--release`` ran there from 07:24. It made the patched sources, their synthesis, the
ECO layout from the clone's own release 1.0 database, its GDS and views, the project's checks, the routed
equivalence proof against the patched RTL, the whole sign-off run of ``signoff/rayne_tbu_eco.toml`` with the
release bars, and the SDC read-back. Together the two targets are what ``make signoff`` runs.

2 Result
========

``make signoff-layout`` ended with status 0 after 100 minutes, at 08:20, with ``SIGNOFF OPEN rayne_tbu (not
signed off): 30 passed; open: slack; not applicable: frozen, antenna, levels``. Only the two capture items of
``signoff/pending`` were open, with the figures of r16, and the record check found all 19 recorded figures within
tolerance. The rebuild reproduced release 1.0's layout exactly (DEF md5 2d403896), the six committed views equalled
the rebuilt ones, every project check and failing case passed, and the SDC read-back agreed in all twelve figures,
within 10.8 ps. No release run was made of release 1.0, since capture is open in it.

The sign-off run of ``make eco-signoff-layout`` gave ``SIGNOFF PASS rayne_tbu_eco: 31 passed; not applicable:
antenna, levels, faults``, with the report marked as a release run, nothing open, and the record check finding all
19 of r17's recorded figures within tolerance. The clean build reproduced the ECO layout of r17 exactly (DEF md5
ee964dd2), the six committed views of ``views/eco`` equalled the rebuilt ones, and the frozen check and the goals
gave r17's figures::

    PASS  frozen       7 of 7 items passed, 531 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rayne_tbu_eco: 31 passed; not applicable: antenna, levels, faults

The project's checks of the ECO layout passed but for the views check, which failed on the one figure of r17::

    FAIL shift_SS tcu_link_up clock_to_output_max: model 575.30 ps, netlist 582.33 ps

The SDC read-back then failed on the figure of r17, ``setup_slack_func_SS`` read back 49.7 ps against sign-off's
64.7 ps, and agreed in the other eleven. ``make eco-signoff-layout`` therefore ended with status 2 after 81 minutes,
at 08:45, and ``make signoff``, which runs both targets, would end with an error on release 1.1's project checks
although both sign-off runs give their verdicts above.

3 Not checked
=============

The protocol models were not run. The clone's working tree was unchanged at the end of both targets.

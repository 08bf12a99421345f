====================================================================
r21 Release 1.2: scan-input hold at FF and the choice of hold cells
====================================================================

1 Run
=====

The layout of commit 812446a (area-recovered RTL, 44,613 synthesized cells, pins at release 1.1's positions, DEF
md5 1229fe1c) was timed by sign-off with ``signoff run signoff/rayne_tbu.toml --only slack,electrical,clocks`` on
the work build. A whole ``make signoff`` of the same commit in a fresh clone was started as well and stopped at the
views stage once the slack check had failed. The hold-cell trials of section 4 repeated the routed repair stage
(``flow/eco.tcl``) alone on the routed database of the fixed flow, each in its own copy of the build.

2 Results
=========

The electrical check passed 19 of 19 items and the clock check 24 of 24. The slack check failed at FF in all three
modes on one path, as below.

.. code-block:: text

   FAIL  slack        60 of 63 items passed, 348 s
         fail hold/func/FF: -0.004961 ns (at least 0), scan_in[0] to u_ahb.u_crossing.reply_error$_DFF_P_/SI

Setup at SS in ``func`` was +62.9 ps, the ``clk_core`` skew 50.1 ps, the port skew 28.7 ps and the worst clock slew
38.1 ps. The mean arrivals at SS were 265.8 ps on ``clk_core`` and 262.1 ps on ``clk_fabric``.

3 Diagnosis
===========

The routed repair reads the constraints again before each round, and reading them again keeps the exceptions set
before. The first round sets the scan inputs false for hold, so the third round, which should mend them at their own
margin, saw the same 13.55 ps as the second and added nothing, and the fourth left out every path into a scan input
as well. A fresh session of the layout tool on the routed database read the failing path at -0.34 ps. It hangs the
``scan_in`` budgets on ``u_utlb.g_entry[9].key_entry_q[50]`` (145.3 ps at FF), and sign-off on
``u_pipeline.out_key[6]`` (148.5 ps), which with the extraction accounts for the 4.6 ps between the two. In that
session 24 endpoints lay below 10 ps of hold and 148 below 15 ps, all of them scan inputs.

The stage now lifts each exception with ``unset_path_exceptions`` once its round is over, and the scan inputs take a
margin of 12 ps.

4 Hold cells
============

With the scan inputs repaired, the four rounds of the routed repair added 1,986 hold cells, 1,933 of them
``HB1xp67``. Each round pads every end below its margin, and the repair picks the cell with the most delay for its
area, about 10 ps at FF. Trials on the same routed database (5_2_route.odb of the fixed flow) barred the weak
cells during the repair. The counts below are the cells added in the func, capture, scan-input and input-port
rounds, and the slacks are the layout tool's at the end of the stage.

========================================  ========================  =======  ==========  ==========
Cells allowed to hold repair              Cells by round            Total    Setup, SS   Hold, FF
========================================  ========================  =======  ==========  ==========
Delay cells HB1 to HB4 and buffers        1,244, 96, 321, 325       1,986    +54.9 ps    +14.5 ps
HB3, HB4 and buffers                      1,079, 86, 297, 288       1,750    +54.8 ps    +14.5 ps
HB4 and buffers                           1,125, 76, 303, 278       1,782    +54.8 ps    +14.5 ps
HB3 and HB4, no BUFx2 to BUFx4            748, 40, 280, 185         1,253    +54.8 ps    +14.5 ps
HB4 only, no BUFx2 to BUFx4               734, 32, 279, 35          1,080    +50.3 ps    +14.5 ps
========================================  ========================  =======  ==========  ==========

With HB1 and HB2 barred the repair took ``BUFx2`` instead (1,447 of 1,750). With ``BUFx2`` to ``BUFx4`` barred as
well it took ``HB3xp67`` for 1,247 of 1,253 cells. HB4 alone saved another 173 cells, most of them at the input ports,
but took 4.5 ps of setup, so the flow keeps HB3 and HB4 (``routed_hold_barred`` in ``flow/settings.tcl``). The
scan-input round needs about 280 cells in every trial, for some 100 hops and chain heads below 12 ps, and the func
round about 740. Both stay well above the 690 of the plan, which is kept open in ``signoff/pending``.

=====================================================
r24 Release 1.3: trials of the 1.0 GHz grade
=====================================================

1 Runs
======

The trials below chose the synthesis, the threshold-voltage plan, the routed hold repair and the power grid of
release 1.3. Every trial was timed against ``clk_core`` at 1,000 ps, with the specification's port budgets,
uncertainties, corners and derates. The sign-off figures come from partial runs of ``signoff/rayne_tbu_1000.toml``
(``--only`` the checks named), and the classes of failing endpoints from ``scripts/classify_signoff.py`` on
sign-off's timing table. None of these layouts was signed off whole. The release layout that came out of them was
signed off at both grades in run r25.

2 Trials
========

2.1 Release 1.2 at 1,000 ps
---------------------------

Release 1.2's netlist was placed against 1,000 ps (commit 9bfa019, ``make FLOW_DIR=build/trial place``). After the
placed stage's own repair, on estimated wires and ideal clocks, four setup endpoints still failed at SS:

.. code-block:: text

   clk_core     setup     -87.9 ps   hold      30.8 ps
   wns              -87.9 ps
   tns             -237.0 ps

The worst is a CD macro's read data through the ECC decode, and one of the four is a ``tcu_req_credit`` input at
-1.9 ps.

Release 1.2's routed layout (r22, DEF md5 a79be5ff) was then timed by sign-off at 1,000 ps (``signoff run
signoff/rayne_tbu_1000.toml --only sdc``), whose sdc check passed 33 of 33 items. In ``func`` at SS 1,704 endpoints
failed. The first count, 1,697, left out the output rows of the timing table, and commit 6db5e55 adds them. The
classes are listed below.

================================  =========  ==========  ======================================================
Class                             Failing    Worst, ps   Worst path
================================  =========  ==========  ======================================================
``m_axi`` inputs                  53         -107.9      ``m_axi_awready`` to ``u_aw_output.drain``
``s_axi`` inputs                  86         -68.0       ``s_axi_arid[0]`` to ``u_ar_queue.g_order_id.same_q``
``tcu`` inputs                    90         -91.1       ``tcu_rsp_data[108]`` to ``u_link.g_entry[1].entry_q``
Outputs                           7          -64.7       to ``tcu_req_valid``
Macro inputs                      201        -79.3       ``u_fill_writer.fill_word[17]`` to a TLB way's ``wd_in``
RAM stage                         68         -93.3       config way 2's ``rd_out[31]`` through the ECC decode
Clock-gate enables                13         -54.9       ``u_pipeline.out_key[37]`` to a miss entry's key gate
Register to register              1,186      -107.9      ``u_aw_queue.state_q[6][2]`` to ``u_aw_output.data[77]``
All                               1,704      -107.9
================================  =========  ==========  ======================================================

The two worst paths carry release 1.2's routed hold cells (34 ps on the ``m_axi_awready`` stem and 86.3 ps of
``HB3xp67`` on the AW queue path, r22).

2.2 Layouts from synthesis at 1,000 ps
--------------------------------------

Synthesis against 1,000 ps gave 44,999 cells, 386 more than release 1.2's, and two layouts were built from it.

b1 (commit 9bfa019) kept release 1.2's flow unchanged: LVT and RVT cells alone, the LVT clock tree and no guard on
the routed repair. Sign-off read +18.3 ps of setup at SS in ``func`` (TT +124.9 ps, FF +180.7 ps) and +13.9 ps of
hold at FF. The routed repair added 1,289 hold cells (859 ``func``, 51 capture, 299 scan, 80 port), over the bound
of 1,253, and the closure report found hold cells on 95 of the 100 worst ``func`` endpoints, with the latest
``clk_core`` sink at 325.0 ps.

s1 (commit d816a81) took the SLVT clock tree, let the repair swap data cells to SLVT, and kept the ``func`` and port
rounds of the routed repair off the nets of the paths near the setup target. Sign-off's slack, electrical and
clocks checks passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 989 s
   PASS  slack        63 of 63 items passed, 994 s
   PASS  clocks       24 of 24 items passed, 3272 s
   figures: period_ns=1 setup_slack_ns=0.026644 hold_slack_ns=0.013796

Setup at SS in ``func`` was +26.6 ps (TT +141.1 ps, FF +191.2 ps) and hold at FF +13.8 ps in every mode. The tree
brought the mean ``clk_core`` arrival at SS to 218.9 ps with 28.4 ps of skew, the repair added 1,205 hold cells
(644, 111, 334 and 116 by round), and SLVT cells made up 5.44% of the cells. Its netlist took 52.04% of the core at
the floorplan, which fails the project's cells check (51% to 52%).

2.3 Synthesis
-------------

With its goal set to area, synthesis at 1,000 ps gave 44,910 cells and 19,888.4 um\ :sup:`2`, against 44,999 cells
and 19,885.3 um\ :sup:`2` by default, so no area was won. Synthesis at the specification's 1,176 ps gives release
1.2's netlist, 44,613 cells and 19,848.8 um\ :sup:`2`, 51.95% at the floorplan. Laid out against 1,000 ps with s1's
flow (trial t2), it read +22.0 ps of setup after routing on the layout tool's extraction, and the routed repair
added 1,120 hold cells:

.. code-block:: text

   slow  setup     22.0 ps  tns        0.0 ps  hold     41.3 ps
   fast  setup    184.5 ps  tns        0.0 ps  hold     14.6 ps

Commit 5ee1c47 keeps synthesis at 1,176 ps and the layout at 1,000 ps.

2.4 Power grid
--------------

Commit a5f7a75 lays the M8 straps as 2.0 um pairs every 6.25 um, where they were 1.6 um pairs every 12.5 um, and
widens each M9 strap from 1.6 um to 2.0 um, centred on the feed points of its bumps. The project's own static
analysis of release 1.2's layout, with every power scaled to 1.0 GHz, gives a worst drop at 1.25 times full load of
3.31% on VDD and 3.01% on VSS on the old grid, and 1.93% and 1.97% on the new one.

2.5 Release layout
------------------

The release layout (commit 8ac91b7, DEF md5 e91d4172) is synthesized at 1,176 ps and laid out with s1's flow and
the new grid. After routing the layout tool read +16.8 ps of setup at SS and +14.5 ps of hold at FF. The routed
repair added 1,112 hold cells, 843 in the ``func`` round, 17 in capture, 221 on the scan inputs and 31 at the input
ports. Its abstract keeps release 1.2's signal pins, and only the M9 straps of the supply pins changed
(``views/rayne_tbu.lef`` between e7918e1 and 8ac91b7).

2.6 Routed repair trials
------------------------

The release layout's closure report (run r25) found 44 of the 100 worst ``func`` endpoints at 1,000 ps with hold or
delay cells on their paths, mostly input-port paths from ``tcu_rsp_data``, ``s_axi_awuser`` and ``tcu_req_credit``
with 78 to 262 ps of ``HB3xp67`` each. Their hold at FF ended 20 to 45 ps above the target (sign-off's slack run of
the release layout). Three changes of the routed repair stage were tried on the release layout's routed database,
each from ``5_2_route.odb``, and counted by the closure report's section of ``func`` at SS on the layout tool's own
parasitics, where the release layout gives 51.

=====  ==================================================================  ==========  ============  ===========
Trial  Change                                                              Hold cells  Worst 100     Setup, tool
=====  ==================================================================  ==========  ============  ===========
e1     ``func`` and port rounds mend only the ends that miss their margin  1,153       60            +16.3 ps
e2     capture round's guard taken over ten times as many paths            1,112       unchanged     +16.8 ps
e3     ``HB2xp67`` allowed in the routed rounds                            1,176       25            +15.5 ps
=====  ==================================================================  ==========  ============  ===========

In e1 the ``func`` round added only 140 cells, and the capture round then padded 711 ends in capture mode and broke
``func`` setup to -75.0 ps, which the scan round repaired. e2 changed nothing, because the capture guard had not
reached its path limit. e3 steps the hold delay more finely and halves the count, but came after the release's
sign-off run had started, so the release keeps the stage of 8ac91b7 and the item stays open
(``signoff/pending``).

3 Before and after
==================

The table compares release 1.2 with the trials at 1,000 ps. Slacks are sign-off's at SS in ``func`` unless the row
names the layout tool, and a dash marks a figure that was not measured.

==========================================  =============  ==========  ==========  ==========  ==============
Figure                                      Release 1.2    b1          s1          t2          Release 1.3
                                            (r22)                                              layout
==========================================  =============  ==========  ==========  ==========  ==============
Synthesis period                            1,176 ps       1,000 ps    1,000 ps    1,176 ps    1,176 ps
Synthesized cells                           44,613         44,999      44,999      44,613      44,613
Utilization at the floorplan (project)      51.95%         52.04%      52.04%      51.95%      51.95%
Setup at 1,000 ps, sign-off                 -107.9 ps      +18.3 ps    +26.6 ps    --          +24.3 ps (r25)
Setup at 1,000 ps, layout tool              --             --          +17.4 ps    +22.0 ps    +16.8 ps
Hold at FF, every mode                      +13.5 ps       +13.9 ps    +13.8 ps    --          +13.7 ps (r25)
Hold at FF, layout tool                     --             --          --          +14.6 ps    +14.5 ps
Hold and delay cells                        1,253          1,289       1,205       1,120       1,112
SLVT share of cells                         none           none        5.44%       --          4.42% (r25)
Mean ``clk_core`` arrival, SS               265.8 ps       --          218.9 ps    --          225.3 ps (r25)
``clk_core`` skew (sign-off)                50.1 ps        --          28.4 ps     --          45.5 ps (r25)
Latest ``clk_core`` sink, SS (closure)      317.8 ps       325.0 ps    --          --          272.1 ps (r25)
Worst endpoints with hold cells (closure)   --             95 of 100   --          --          44 (r25)
==========================================  =============  ==========  ==========  ==========  ==============

Release 1.2's hold figure is that of r22 at 1,176 ps. The grid change was judged on release 1.2's layout alone, as
given in section 2.4. The release layout's closure figures are those of the closure report on r25's sign-off run
at 1,000 ps.

4 What was not run
==================

No trial ran the whole sign-off. b1 ran the slack check alone, s1 the slack, electrical and clocks checks, and t2
and the release layout none before r25. So no trial has routing, DRC, LVS, antenna, power or IR figures from
sign-off, and none was timed at 1,176 ps. s1's closure report was not produced, so its latest sink and its count of
hold cells on the worst endpoints are missing. The grid's figures are the project's own static analysis on release
1.2's layout with scaled power, not sign-off's ir check. The trial placement ran on ideal clocks and estimated
wires. Synthesis with tighter constraints on the failing classes alone, in place of the whole clock at 1,000 ps, was
not tried.

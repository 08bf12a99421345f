=====================================================
r19 Release 1.2: trial layouts of the clock and hold
=====================================================

1 Runs
======

Fourteen trial layouts of the folded RTL (48,839 synthesized cells, commit e9256c6) were run from 09:35 to 10:20 in
scratch copies of the work tree, each from the placed database of the flow to the routed repair stage, to choose
the clock tree, scan and hold settings of release 1.2. Each trial changed the stage scripts as listed below, and the
settings that were kept are those of commit 11fe4f0. The figures are the layout tool's: the latest sink and skew
from ``scripts/check_clock.tcl`` on the routed database before repair (extracted), the hold cells from the stage
logs and the hold cells of the final database by pin fed, and the slacks from the routed repair's own summary. None
of these layouts was signed off.

2 Trials
========

The trials and their figures are given below. The hold cells are those that hold repair added in every stage, with
the setup repair's hold pass included: for trials 1, 2 and 4 the count of the stage named, from its log, and
for the others every ``holdN`` cell of the routed repair's database.

=====  =========================================================  ========  ======  ========  ======
Trial  Change against the one before                              Latest    Skew    Hold      Setup
                                                                  sink, ps  ps      cells     ps
=====  =========================================================  ========  ======  ========  ======
1      Two padding stages out of the free-running branch, fabric  --        --      731 at    --
       delay, restitch, hold repair at every stage (15 ps, scan             the tree
       inputs 10 ps)                                                        stage
2      No hold repair at the tree stage, 0 ps on global routes,   --        --      1,961 on  --
       8 ps routed                                                          global
                                                                            routes
4      One padding stage out, hold buffers of the kit allowed     --        --      1,996 on  +19.8
                                                                            global
                                                                            routes
5      Hold repair on the routed layout alone                     324.2     42.1    1,588     +64.4
6      Tree skew bound 25 ps                                      319.3     30.1    --        +43.5
7      Trial 5 with the input port buffers sized for hold         --        --      1,003     +64.9
8, 9   Tree load ratio 0.8 and 1.0                                338-351   --      --        --
                                                                  and
                                                                  305-328
                                                                  (tree
                                                                  build)
10     Clock gates ICGx5                                          305-326   --      --        --
                                                                  (build)
11     No root buffer cell named                                  311-327   --      --        --
                                                                  (build)
12     Root gate drives the trunk, skew bound 25 ps               322.8     33.1    1,001     +55.7
13     Root gate drives the trunk, skew bound 40 ps (kept)        310.0     38.5    1,664     +54.4
14     Trial 13 with the second padding stage out as well         312.2     53.1    1,034     +72.4
=====  =========================================================  ========  ======  ========  ======

3 Findings
==========

Trial 2 took both padding stages out of the free-running branch, and its global-route repair then needed 1,652
hold cells, of which about 700 sat on paths from the queues and link entries into the pipeline and the output
registers, which the free-running branch now launched 25 ps early. One stage out kept the two branches together.

Trial 5 showed where the rest came from: 1,280 of the 1,308 endpoints under 8 ps of hold on the routed layout were
queue and link entries behind input ports (``s_axi_araddr``, ``s_axi_aruser``, ``s_axi_awaddr``, ``s_axi_awuser``,
``tcu_rsp_data``), whose budgets hang on the register nearest the mean arrival. Between that register's early and
the entry's late derate about 17 ps lie at FF, so repair put a cell at each of the eight entries of every bit.
Trial 7 sized the port's own buffer instead (235 ports), and the routed repair fell from 1,293 to 774 cells.
The count still varies by several hundred between trials of one setting, with the hold cells that the setup repair
on the global routes adds (718 in trial 13, 60 in trial 7).

The remaining cells sit on short register paths between stages behind different clock gates (``u_pipeline`` from
the RAM to the compare stage, ``u_fill_writer``, ``u_aw_output`` and ``u_ar_output``), where the derates of the
unshared clock paths and the 10 ps hold uncertainty exceed a clock-to-output and one inverter.

No tree setting reached a latest sink of 300 ps. The builder balances every branch to the deepest one, three gate
levels under the root gate (micro-TLB, miss queue and invalidation engine entries), and a gate level costs about
60 ps at SS with the buffer that the builder puts behind it. Skew bounds, load ratios, larger gates and the
builder's own choice of root buffer moved the latest sink by up to 10 ps either way. Taking out the buffer behind
the root gate took about 10 ps from the latest sink (trial 13).

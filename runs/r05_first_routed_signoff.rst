==================================================
r05 First routed layout and the whole sign-off run
==================================================

1 Run
=====

The RTL of commit ca7c7a9 was taken through synthesis, placement, the clock tree, global and detailed routing
and the finish stage, and the whole sign-off run was made on the result. This layout had no ECO stage yet, and
its clock gates kept the size that synthesis gave them. The clock tree stage took 2 min 34 s with its check,
global and detailed routing 1 min 52 s, and the sign-off run 43 min 35 s.

2 Clock tree
============

The root gate ``u_wake.u_block_gate.u_icg`` was placed at (101.0, 101.8) um, directly north of the ``clk_core``
pin. The tree builder hung each of the nine macros on a leaf buffer of the root gate's tree. The project's clock
check gave these figures at SS over 11,263 sinks, macro clock pins included.

===============  ==============  =========  ===========  =======
Stage            Insertion (ps)  Skew (ps)  Macros (ps)  Verdict
===============  ==============  =========  ===========  =======
Clock tree       335.6           24.4       not shown    passed
Detailed route   342.8           33.7       317 to 327   passed
===============  ==============  =========  ===========  =======

The router warned that the trunk's double-width rule could not be kept on M6 and M7, and that those wires kept
the least width, because the kit's width table on those layers steps from 0.032 um straight to 0.16 um. The
warning is kept in ``tools/logs/r05_route.log``.

3 Sign-off
==========

The verdict was ``SIGNOFF FAIL rayne_tbu (not signed off): 17 passed``. The routing, drc, lvs, placement, grid,
macros, clocks, sdc, constrained, exceptions, equiv and rtl checks passed. The table lists every miss.

==============================  ==============================================================  ==========
Item                            Figure                                                          Owner
==============================  ==============================================================  ==========
``slack:output_setup/func/SS``  -3.5 ps, ``rst_core_n`` to ``tcu_link_up``                      layout
``electrical:slew/func/SS``     28 pins over, worst 346.6 ps against 320 ps at the scan enable  layout
                                of ``u_miss_queue.g_entry[1].u_result_gate.u_icg``
``electrical:slew/shift/SS``    the same 28 pins                                                layout
``bench``                       0 of 12 runs pass (``full_load``: 4 AR and 4 AW requests never  RTL, bench
                                left)
``gatesim``                     0 of 24 runs pass, with the same failures on the netlist        RTL, bench
``coverage``, ``mutants``       not run, because ``test=full_load`` fails                       RTL, bench
``power``, ``ir``               not run, because the workload fails                             RTL, bench
``goals``                       no bench figure was measured                                    RTL, bench
``structure:unread_input``      26 unread inputs, among them ``ahb_htrans[0]``                  RTL
``crossings:reset/rst_core_n``  the raw reset reaches 2,670 pins besides synchronizers          RTL
``record``                      ``runs/signoff.csv`` had no row                                 layout
==============================  ==============================================================  ==========

The timing figures of the run were these (``setup_slack_func_SS_ns`` and so on in the report).

=======  ==========  ==========  ==========
Corner   Setup (ps)  Hold (ps)   Shift hold
=======  ==========  ==========  ==========
SS       -3.5        +14.0       +14.0
TT       +151.0      +12.6       +12.6
FF       +234.7      +8.5        +8.5
=======  ==========  ==========  ==========

Global routing ended with no overflow (15.6% of the tracks in use, the tightest area at 122% of what detailed
routing can fill, over 1.2% of the die), and detailed routing ended with no violation. The die was 41,225 um2,
with 9,038.6 um2 of standard cells and a utilisation of 55.3%.

4 Diagnosis and fix
===================

The only setup miss is the asynchronous path from ``rst_core_n`` through the output gates to ``tcu_link_up``.
Its input delay is counted from the mean clock arrival, about 340 ps once the tree stands, while the
``set_max_delay`` of one core period ignores clock latency, so the path lost that much of its budget at the
clock tree stage. The repair at global route closed it on estimated wires but not on extracted ones. An ECO
stage now repairs the routed database on extracted wires with a setup margin of 10 ps.

The slew misses are on the scan enable's tree. The functional constraints hold ``scan_en`` at 0, and the
repair skips a net under case analysis, so its tree was never repaired. The clock tree and ECO stages now lift
that case for their slew repair.

The flow's own report after routing showed hold misses of about 30 ps at input ports that sign-off did not
see. The reference register of the port budgets had been chosen before the wires were extracted. The ECO and
finish stages read the constraints again on extracted wires.

The trunk now takes the first wide width of the table (0.16 um) at the spacing of wide wires, and every clock
gate takes the third LVT size, which drives the following tree buffer faster.

5 Not checked
=============

Power, IR drop, coverage and mutants could not run while the bench fails. The design is one flat level, so no
flat timing across a hierarchy applies to it.

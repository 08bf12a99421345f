======================================================
r10 Layout of the error-log change, clock check missed
======================================================

1 Run
=====

``make finish equivalence-routed check-clock-routed`` was run on commit 8ba0f44, which changes ``ERR_INFO`` bit 4
to the kind of the first codeword in error (interface 6.1). The change adds one register to each way store and one
to the error log. The flow scripts and settings were those of r08. A whole sign-off run was started on the layout
and stopped after its routing check, once r11 had replaced the clock tree.

2 Result
========

Synthesis gave 45,314 cells (r08: 45,229), and the routed netlist was proved equal to the RTL. Timing closed, but
the project's clock check failed on insertion. The sign-off checks that ran before the stop (lock, size,
placement, design, structure, grid, crossings, lvs, equiv, electrical, parasitics, corners, slack, bench, rtl,
coverage, macros and routing) all passed.

The check's report for ``clk_core`` read as follows.

::

    clk_core     latest     352.3 ps  u_miss_queue.stale_q[6]$_DFF_P_/CLK
    clk_core     earliest   320.9 ps  u_core_reset.stage2_q$_DFF_PN0_/CLK
    clk_core     macros     327.0 to 347.5 ps at 9 clock pins
    FAIL clk_core     insertion   352.3 ps, limit 350.0 ps
    PASS clk_core     skew         31.3 ps, limit 80.0 ps

============================  ====================  ====================
Figure                        r08                   r10
============================  ====================  ====================
Setup slack, SS               +58.9 ps              +89.1 ps
Hold slack, FF                +15.3 ps              +16.0 ps
Insertion, ``clk_core``       334.9 ps              352.3 ps (fail)
Skew, ``clk_core``            34.0 ps               31.3 ps
============================  ====================  ====================

3 Cause
=======

The latest sink's clock path runs from the pin through the root buffer, a BUFx4 leaf buffer, the root gate, a
BUFx24, the miss queue's unit gate and a BUFx24, then four BUFx4 levels that each carry 0.4 to 2.1 fF at about
25 ps. The BUFx4 ahead of the root gate is a leaf that the tree builder shares between the root gate and the
branch of free-running registers, so the pin-to-gate segment took 119 ps at the late corner against its budget of
90 ps. The tree is balanced to its slowest branches, so every stage ahead of the root gate and every small-buffer
level of padding counts in full. r08 met the limit by 15 ps with the same scripts, so the margin was never more
than the placement's noise. Run r11 takes both causes away.

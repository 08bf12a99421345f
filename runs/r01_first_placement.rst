===================================
r01 First placement of the full RTL
===================================

1 Run
=====

The first pass of the full top level through synthesis, floorplan, scan swap, global placement, stitching and
legalization. The legalization stage then buffered the ports and repaired slew and load only. Timing was read
at SS with ideal clocks, 5% derates and the functional constraints.

2 Result
========

The core clock missed by 217 ps on a few endpoints, all in the TCU link.

=========================================  ===================================  ==========
Start                                      End                                  Slack (ps)
=========================================  ===================================  ==========
``tcu_peer_up`` (input, 590 ps budget)     ``u_link.u_control_gate.u_icg/ENA``  -217.0
``tcu_req_credit`` (input, 590 ps budget)  ``u_link.credits_q[5]``              -98.8
``tcu_req_credit``                         ``u_link.credits_q[4]``              -60.1
``tcu_req_credit``                         ``u_link.credits_q[3]``              -6.6
=========================================  ===================================  ==========

Total negative slack was -382.4 ps on clk_core. The clock-gate enable path also has the gate's own setup to
meet, which leaves the input less than half the period after its budget.

3 Fix
=====

Setup repair (``repair_timing -setup``) was added to the legalization stage, ahead of detailed placement, so that
the placed database is judged after the same sizing that the later stages will start from. On the same netlist
the worst clk_core slack became +21.1 ps with total negative slack 0. The repair resized about 13,800 cells and
inserted 553 buffers.

================  ==============  ===========
Figure            Without repair  With repair
================  ==============  ===========
clk_core WNS      -217.0 ps       +21.1 ps
clk_core TNS      -382.4 ps       0
hold WNS (ideal)  +9.9 ps         +17.9 ps
================  ==============  ===========

4 Not checked
=============

The scan check then failed on every chain because the trace stopped at the port and repair buffers. It was
changed to follow buffer trees, and passed on this layout. The RTL of this run was not yet committed, so the
run cannot be repeated as it stood.

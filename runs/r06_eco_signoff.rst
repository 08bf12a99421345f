=================================================
r06 Routed layout with the ECO stage and sign-off
=================================================

1 Run
=====

The RTL of commit 696ac04 was rebuilt from synthesis to GDS with the changes that r05 called for: clock gates
of the third LVT size, a trunk of the first wide width, the scan enable's slew repair, and the ECO stage that
repairs the routed database on extracted wires. ``make finish`` and ``make views`` took 5 min 1 s together from
synthesis, and the whole sign-off run with ``--record`` took 34 min 12 s.

2 Layout
========

Global routing ended with no overflow and detailed routing with no violation. The ECO stage added 1,698 hold
buffers and kept its first round, at a setup slack of 6.9 ps with no negative total, a hold slack of 16.1 ps and
no pin at or over a limit (``tools/logs/r06_eco.log``).

The project's clock check on the final database gave these figures at SS over 11,263 sinks, macro clock pins
included. It also failed, as it must, on the clock tree stage held to a skew bound of 1 ps
(``make test-clock-check``).

==================  ==============  =========  ===========
Clock               Insertion (ps)  Skew (ps)  Macros (ps)
==================  ==============  =========  ===========
``clk_core``        336.7           37.9       307 to 322
``clk_fabric``      107.1           6.3        none
==================  ==============  =========  ===========

Every clock gate and tree buffer is LVT, and the design holds no SLVT cell. The routed netlist was proved
equal to the RTL with ``scan_en`` held at 0 (``make equivalence-routed``, 45 s).

3 Sign-off
==========

The verdict was ``SIGNOFF FAIL rayne_tbu (not signed off): 19 passed``. The slack, clocks, electrical slew,
power, routing, drc and lvs checks now passed. The table compares the two runs.

=========================  ==================  ==================
Figure                     r05                 r06
=========================  ==================  ==================
Setup slack, SS            -3.5 ps             +4.1 ps
Hold slack, SS             +14.0 ps            +42.7 ps
Hold slack, FF             +8.5 ps             +15.5 ps
Clock latency (mean, SS)   304.8 ps            293.4 ps
Clock skew                 29.1 ps             33.6 ps
Router and deck markers    0 and 0             0 and 0
Cell area                  9,038.6 um2         9,115.6 um2
Utilisation                55.3%               55.5%
Power                      not run             62.9 mW
IR drop, VDD and VSS       not run             4.86% and 5.41%
=========================  ==================  ==================

The remaining misses are these.

==================================  ===============================================================  ==========
Item                                Figure                                                           Owner
==================================  ===============================================================  ==========
``ir:drop/VDD``                     4.86% (34.0 mV) at the STE cache macro, against 2.4%             layout
``ir:drop/VSS``                     5.41% (37.9 mV) at the TLB way 5 macro, against 2.4%             layout
``electrical:port_buffers``         ``tcu_rsp_valid`` drives logic with no buffer between            layout
``bench:test=hit_rate``             ``hit_rate_pct`` 98, 64 translations in 65 cycles                RTL, bench
``bench:test=resets``               the first AHB write after a fabric reset gets ERROR              RTL, bench
``gatesim``                         the same two runs fail on both netlists (4 of 24)                RTL, bench
``coverage``, ``mutants``           not run, because ``test=hit_rate`` fails                         RTL, bench
``goals:bench_hit_rate_pct``        no figure, because ``test=hit_rate`` fails                       RTL, bench
``structure:unread_input``          26 unread inputs                                                 RTL
``crossings:reset/rst_core_n``      the raw reset reaches 2,672 pins besides synchronizers           RTL
==================================  ===============================================================  ==========

4 Diagnosis and fix
===================

The IR drop is spread over the whole die, 15 to 30 mV at the standard cells and up to 38 mV at the macros,
which draw 56.3 mW of the 62.9 mW. With one M7 strap pair and one M8 and M9 pair every 50 um, the current of
each bump reaches the M6 straps only at the bump columns and then runs up to 25 um along them. The M7, M8 and
M9 pairs now repeat every 12.5 um, centred on the bump columns and rows, so that each M7 pair lies midway
between two reservation bands.

Timing repair in the placement stage had taken out the buffer of ``tcu_rsp_valid``. The ECO stage now buffers
every input that reaches anything but buffers and inverters, and keeps the port buffers with ``dont_touch``.

5 Not checked
=============

The design is one flat level, so no flat timing across a hierarchy applies. The macro timing and power rest on
the typical-only fakeram views, so their figures are estimates.

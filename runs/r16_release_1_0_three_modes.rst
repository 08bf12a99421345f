================================================
r16 Release 1.0 signed off in three modes
================================================

1 Run
=====

``make signoff-layout SIGNOFF_ARGS=--record`` was run at commit f2ad582 on the release 1.0 layout (DEF md5
2d403896, the layout of runs r12 and r13), after the capture mode, the shift-mode models and the SDC read-back had
joined the configuration. It ran the project's checks and their failing cases, the whole sign-off run of
``signoff/rayne_tbu.toml`` with ``--record``, and the SDC read-back against that run, from 05:35 to 06:40.

2 Result
========

The verdict was ``SIGNOFF OPEN rayne_tbu (not signed off): 29 passed; open: slack; not applicable: frozen,
antenna, levels, record``. Only capture-mode hold and removal fail, as in run r15, and both stand in
``signoff/pending``. The func and shift figures equal r13's.

::

    OPEN  slack        57 of 63 items passed, 847 s
        fail removal/capture/SS: -0.21672 ns (at least 0), rst_fabric_n to u_ahb.u_crossing_reset_sync.stage1_q$_DFF_PN0_/RESETN; 8 of 10 endpoints miss
        fail hold/capture/SS: -0.11852 ns (at least 0), u_ahb.u_slave.request_q$_DFF_P_/QN to u_ahb.u_request_sync.stage1_q$_DFF_P_/D; 23 of 24277 endpoints miss
        fail hold/capture/FF: -0.092223 ns (at least 0), u_ahb.u_slave.request_q$_DFF_P_/QN to u_ahb.u_request_sync.stage1_q$_DFF_P_/D; 53 of 24277 endpoints miss

The record check wrote 17 figures to ``runs/signoff.csv``. Four of them moved because the capture mode joined:
``hold_slack_ns`` (+0.015 to -0.217 ns), ``timed_endpoints`` (49,231 to 73,850), ``exceptions`` (11 to 13) and
``excepted_endpoints`` (562 to 6,514).

The table gives the worst slack of each mode and corner.

=======  ==========  ===========  ===========
Mode     Corner      Setup (ps)   Hold (ps)
=======  ==========  ===========  ===========
func     SS          +65.9        +42.2
func     TT          +220.3       +25.3
func     FF          +294.6       +15.0
shift    SS          +517.8       +42.2
shift    TT          +736.7       +25.3
shift    FF          +857.3       +15.0
capture  SS          +6,851.6     -216.7
capture  TT          +7,025.6     -169.0
capture  FF          +7,120.3     -138.1
=======  ==========  ===========  ===========

The project's checks passed: views check (162 functional and 108 shift figures, no fault), floorplan (24 of 24),
clock (insertion 320.9 ps, skew 51.1 ps), routed equivalence, power ratios (idle 4.6%, 25% load 35.1%), gated share
99.82%, SLVT share 0%, utilization at the floorplan 51.92%, scan shift and scan capture of all 16 chains and reset
outputs, and every failing case failed as it must.

3 Not checked
=============

The run is not a release run, since capture is open. The protocol models were not run.

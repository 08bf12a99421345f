===================================================
r15 Scan capture timing and simulation, release 1.0
===================================================

1 Run
=====

The release 1.0 layout (``build/flow`` of commit 85b5889, DEF md5 2d403896) was timed with the new capture mode
of ``constraints/rayne_tbu_capture.sdc`` (commit 36cb326) by::

    signoff run signoff/rayne_tbu.toml --only timing,crossings --out build/signoff-capture

at commit 6ac9f30, which holds the same constraints and configuration. The same layout was given the scan checks
by the two commands below, the first at commit 6ac9f30 and the second at commit 8b750c7, which loads each pattern
while it unloads the capture before::

    make check-scan-shift check-scan-capture test-scan-trace test-scan-shift-check test-scan-capture-check
    make check-scan-capture test-scan-capture-check

No whole sign-off run was made, so the other checks and the record check were not run.

2 Capture mode
==============

Capture is timed as mode ``capture``, with ``scan_mode`` at 1 and ``scan_en`` at 0 by case analysis. Both clocks
run at 10 ns from the tester's one source and share the capture edge, so the functional exceptions between
``clk_core`` and ``clk_fabric`` are taken back and the crossings are timed like any other path. The port budgets
are those of the shift mode, and the clock uncertainties are the functional ones.

``scan_mode`` bypasses the five reset synchronizers, so each reset pin reaches the synchronous reset terms of the
flops in both domains and, as in every mode, the clear pins of the synchronizer flops. The reset pins are timed as
tester inputs with the budget below, so setup and hold are checked at the flops and recovery and removal at the
clears.

============  ============  =========  =========
Pin           Clock         Min (ns)   Max (ns)
============  ============  =========  =========
rst_core_n    clk_core      0          2.0
rst_fabric_n  clk_fabric    0          2.0
============  ============  =========  =========

The tester drives the resets on the timing of the scan inputs. A change may come as early as the mean clock
arrival at the registers, which is the hold bound that the other ports of the block carry, and no later than 2 ns
into the 10 ns period. Each pin counts from its own domain's clock, whose synchronizers it was made for.

In the crossing search of capture the two clocks are unrelated, because ``related_clocks`` holds for every mode.
The reset pins, which now reach both domains without a synchronizer, are listed under scheme ``other`` for capture
alone. The ``reset`` entry stays with ``func`` and the ``static`` entry holds in capture unchanged.

3 Timing result
===============

The run took 25 min. Its verdict was ``SIGNOFF FAIL`` with ``slack`` failed and ``crossings``, ``parasitics``,
``electrical``, ``corners``, ``exceptions``, ``constrained``, ``clocks`` and ``sdc`` passed. An earlier run of the
same constraints, before the ``other`` crossing entry, gave the same slacks to the last digit. Only the capture mode
fails. The ``func`` and ``shift`` figures equal r13's (setup +65.9 ps and hold +15.0 ps in ``func``, setup +517.8 ps
in ``shift``). The table gives the worst capture slack of each check at each corner.

=========  ===========  ==========  ===========  ===========
Corner     Setup        Hold        Recovery     Removal
=========  ===========  ==========  ===========  ===========
SS         +6,852.7 ps  -118.5 ps   +7,691.7 ps  -216.7 ps
TT         +7,204.9 ps  -102.3 ps   +7,749.1 ps  -169.0 ps
FF         +7,400.4 ps  -92.2 ps    +7,779.5 ps  -138.1 ps
=========  ===========  ==========  ===========  ===========

The ports add output setup of at least +6,851.6 ps and output hold of at least +54.2 ps. The run printed::

    fail removal/capture/SS: -0.21672 ns (at least 0), rst_fabric_n to u_ahb.u_crossing_reset_sync.stage1_q$_DFF_PN0_/RESETN; 8 of 10 endpoints miss, by 0.4912 ns in all
    fail hold/capture/SS: -0.11852 ns (at least 0), u_ahb.u_slave.request_q$_DFF_P_/QN to u_ahb.u_request_sync.stage1_q$_DFF_P_/D; 23 of 24277 endpoints miss, by 0.8681 ns in all
    fail hold/capture/FF: -0.092223 ns (at least 0), u_ahb.u_slave.request_q$_DFF_P_/QN to u_ahb.u_request_sync.stage1_q$_DFF_P_/D; 53 of 24277 endpoints miss, by 1.861 ns in all

The failing endpoints fall into three groups, all of them where the fabric domain, with an insertion of about
100 ps, meets the core domain at about 300 ps.

================================================  ===============  ===============  ===============
Group                                             SS               TT               FF
================================================  ===============  ===============  ===============
Removal at synchronizer clears                    8, -216.7 ps     8, -169.0 ps     8, -138.1 ps
Hold, ``rst_fabric_n`` to core reset terms        4, -67.3 ps      8, -68.4 ps      16, -65.9 ps
Hold, fabric-to-core crossings                    19, -118.5 ps    31, -102.3 ps    37, -92.2 ps
================================================  ===============  ===============  ===============

* The removal group holds both flops of each synchronizer but ``u_ahb.u_core_state_sync``. The clears of
  ``u_ahb.u_crossing_reset_sync`` (``clk_core``) are reached from ``rst_fabric_n`` through one buffer in 126 ps
  at SS, against a core clock at 298 ps. Those of ``u_ahb.u_fabric_reset_sync`` miss by 23.7 ps and those of
  ``u_core_reset`` and ``u_port_reset`` by 2.8 ps at SS, because their clocks lie later than the mean arrival
  that the budget counts from.
* ``rst_fabric_n`` reaches ``u_ahb.u_crossing.reg_request_q``, ``acknowledge_q``, ``reply_error``, some
  ``reply_rdata`` bits and the ``u_reply_gate`` clock gate through the bypass of ``u_crossing_reset_sync``.
* The crossings start at ``u_ahb.u_slave.request_q``, ``access_wdata``, ``access_word`` and ``access_write`` and
  end at ``u_ahb.u_request_sync.stage1_q`` and the register unit's qualified registers (``inject_*``,
  ``utlb_enable_q``, ``ginv_start_q``, ``irq_enable_q``, ``status_q``, ``reg_rdata`` and others).

The constraint stays as it is. Delay on these paths in the ECO's repair stage, with the capture constraints
loaded, would close the mode. The 61 endpoints that fail at some corner keep at least +453 ps of ``func`` setup
slack at SS, except ``u_regs.reg_rdata[3]`` with +150.3 ps from ``tcu_peer_up``, so the delay belongs on the
fabric branch of each path rather than at the D pin. The reset branches to the clears can take up to the worst
``func`` recovery slack, +793.7 ps at SS.

4 Scan capture simulation
=========================

The tracer found 16 chains of 11,326 flops, as in r13, and the shift test passed. The capture testbench loaded 32
patterns, gave each one capture edge and unloaded it while the next one loaded. Every one of the 362,432
unloaded bits (32 of each flop) equalled the value predicted from the flop's D pin or, behind a shut clock gate,
from its load, and every load matched the flop table. The log of the second command gave::

    scan_capture_tb: commit 8b750c7, layout build/flow/layout/6_final.def (2026-12-21 00:07 UTC, md5 2d403896)
    scan_capture_tb: 28796 flop captures from D, 3097 of them unknown, 333636 holds behind shut clock gates
    CAPTURE PASS

6,125 of the 11,326 flops took a known D value in at least one pattern, from 97 of 750 in chain 6 to 683 of 751
in chain 5. The other flops stayed behind their clock gates in every pattern, and were checked only for keeping
their load. The unknown captures are the read stage registers of the macro stores (read data, syndromes and
flags), whose D pins follow the SRAM outputs, unknown before a read. They were listed in a separate run of the
first two patterns. An unknown capture must unload as unknown.

Both versions of the testbench gave the same counts but for the unknown captures (3,826 in the first), since the
macros' contents depend on what the shifts wrote. The failing case, with the scan enable of every chain 3 flop tied
high, failed as it must, with 253 wrong bits from place 751 of chain 3 in pattern 1 on::

    pattern 1, chain 3: place 751 unloaded 1, expected 0 from its D pin
    ERROR: scripts/scan_capture_tb.sv:289: 0 flops wrong after the loads, 253 bits wrong after the captures

The failing cases of the trace and shift checks failed as before.

5 Not checked
=============

The capture mode moves four figures that ``runs/signoff.csv`` records from r12: ``hold_slack_ns`` (0.015036 to
-0.21672), ``timed_endpoints`` (49,231 to 73,850), ``exceptions`` (11 to 13, the two case analyses of capture) and
``excepted_endpoints`` (562 to 6,514). A whole run's record check would fail on them until they are recorded again.
The hand-off views hold no capture SDC. The capture simulation has no timing, so it does not see the hold failures
above, and its patterns are pseudo-random, not ATPG patterns.

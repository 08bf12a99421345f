=======================================
r06 Project checks on the routed layout
=======================================

1 Run
=====

The project's own checks of ``mk/checks.mk`` were run on the routed layout of r06, which was built from the RTL
of commit 696ac04 (the RTL is unchanged up to 72a8d31). Its final netlist, DEF and SPEF were copied aside before
the checks, so that a rebuild of the flow could not change them during the run. The DEF was written at 18:26 UTC
on 2026-12-20 and has the MD5 sum ``8385f3c8``. The checks ran at commit d5d30b3 with the command below, and
all five checks and all six failure tests took 2 min 8 s together. Two reports name commit 96ad25e, which
landed during the run and changed none of the check files::

    make CHECK_LAYOUT=build/checks/r06_layout CHECK_SYNTH=build/checks/r06_layout/synth.v \
        check-project test-project-checks

Every report names the commit and the layout in its ``run:`` line.

2 Results
=========

Every check passed. The table gives each figure against the specification's limit.

=======================  ========================================  ================  ===============  =======
Target                   Figure                                    Measured          Limit            Verdict
=======================  ========================================  ================  ===============  =======
``check-power``          Idle standard-cell power of full load     6.4%              at most 15%      passed
``check-power``          25%-load standard-cell power of full      43.9%             at most 45%      passed
                         load
``check-clock-gating``   Flops behind a clock gate                 11,302 of 11,322  at least 90%     passed
                                                                   (99.82%)
``check-cells``          SLVT cells                                0 of 58,792 (0%)  at most 35%      passed
``check-cells``          Utilization at the floorplan              51.84%            51% to 52%       passed
``check-cells``          Utilization after routing                 55.49%            reported only    none
``check-scan-shift``     Chains shifted with every bit correct     16 of 16          all              passed
``check-reset-outputs``  Unknown control output samples            0                 none             passed
=======================  ========================================  ================  ===============  =======

The 20 flops without a gate are the reset and crossing synchronizers, the two crossing handshake flops, the
link's peer flag and the wake flag, all clocked straight from ``clk_core`` or ``clk_fabric``. The gated flops
hang on 142 gates (141 ``ICGx3`` and one ``ICGx4``, all LVT). The floorplan figure counts the 44,451
synthesized cells and the nine macros over the routed core of 40,352.8 um\ :sup:`2`, with each flop at the
area of its scan twin. The synthesized cells take 7,824.7 um\ :sup:`2` and the macros 13,095.2 um\ :sup:`2`.
After routing, the cells and taps take 9,297.2 um\ :sup:`2`.

3 Power
=======

Each run of the testbench was simulated on the routed netlist with the kit's cell models and no timing. The
last 3,000 core cycles of each run (3,528 ns) were recorded as SAIF. They lie in the workload of ``full_load``
and ``load25``, after the warm-up note that each of these runs prints, and in the quiet window of ``idle``.
Power was read at the typical corner with the extracted wires, and the macros were left out. The report gave
these lines::

    Run          Cells mW    Leak mW   Macro mW Window ns     Pins   Unknown    Share  Verdict
    idle            0.353     0.0218      1.181    3528.0   241115     20.4%     6.4%  PASS <= 15.0%
    load25          2.434     0.0207     19.734    3528.0   241115     16.2%    43.9%  PASS <= 45.0%
    full_load       5.543     0.0203     21.649    3528.0   241115     13.6%   100.0%  reference

The 25%-load figure lies 1.1 points under its limit. Nets spent 13.6% to 20.4% of the window at X, mostly
the RAM stage registers and the logic behind them, which capture words of the memory models that were never
written. Such a net counts as not switching, and every figure is therefore low by the activity that those nets
would have in silicon. The idle window also holds the status read that ends the run, which opens the block
gate for a few cycles. The loads at the macro pins come from the typical-only Liberty views of the SRAM macros,
so the figures are estimates.

4 Scan chains
=============

The tracer followed each chain from ``scan_in`` through buffers and inverters to ``scan_out``. Chains 0 and 7
hold 749 flops and invert, chains 1 to 6 and 8 to 14 hold 750 and do not, and chain 15 on ``clk_fabric`` holds
64 and does not. The shift test in shift mode (``scan_mode`` and ``scan_en`` at 1, both clocks at 100 MHz)
passed 64 pattern bits through each chain after it had been filled, and read every one of them at
``scan_out`` with the traced length and polarity.

5 Failures on bad inputs
========================

Each check was seen to fail on a bad input written by ``tests/cases/project_checks/generate.py``. The
``test-*`` targets below expect the failure.

=============================  ====================================================  ===================================
Target                         Bad input                                             Failure seen
=============================  ====================================================  ===================================
``test-power-check``           Full-load activity given as the idle run              ``idle ... 100.0%  FAIL > 15.0%``
``test-clock-gating-check``    Netlist with one flop of four behind its gate         ``gated share 25.00%  FAIL``
``test-cells-check``           DEF with two SLVT cells of three on a large core      ``SLVT share 66.67%  FAIL``,
                                                                                     ``utilization ... 0.05%  FAIL``
``test-scan-trace``            The same small netlist, which has no chain            ``FAIL chain 0: stage 1 reaches 0``
``test-scan-shift-check``      Chain table with chain 3 one flop longer              ``chain 3: bit 5 read 1 ...``,
                                                                                     ``SCAN FAIL``
``test-reset-outputs-check``   The same small netlist, ``ahb_irq`` from a flop       ``10.000 ns: ahb_irq is x``,
                               without reset                                         ``RESET FAIL``
=============================  ====================================================  ===================================

The window rule was also seen to fail once by hand: a window of 4,000 ns on ``full_load`` gave ``full_load: power
window starts before the workload``.

6 Not checked
=============

Power was read at the typical corner alone, without glitches, and with the X time described in section 3. The
reset check holds every input idle and watches the control outputs for 64 core cycles after each reset has been
applied for four cycles of its clock. Its other outputs, such as addresses and read data, were not judged. The
shift test does not exercise capture, so it says nothing about the scan multiplexers' functional inputs.

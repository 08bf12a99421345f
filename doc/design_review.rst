==============================
Rayne-TBU design review record
==============================

The plan was reviewed against the requirements before design work began, and later work that changes the
architecture is reviewed in the same way.

1 Findings
==========

Each finding below is a failing case worked through the plan as first written. The fix is the one now in Rayne-TBU
specification, whose sections are given in brackets, and the last column names the testbench run, script, report
or protocol model that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - On an idle block the block-level and entry gates stay closed through a core reset, so gated flops keep old
       or unknown values and a queue entry can come up as done and send a phantom AR. Credit pulses that arrive
       while the block sleeps are never counted, and the first miss then waits for a credit forever.
     - Serious
     - The synchronized reset is ORed into every gate enable and held for at least four cycles. Both credit
       counters, the credit return and the core half of the AHB crossing sit before the block gate, and a waiting
       AHB request is a wake flag (3.3, 10.1).
     - Reset-state script. ``resets``: core reset on an idle block, then lookups that must miss. ``link``: many
       invalidations on an idle block, then misses. ``idle`` and ``load25`` with the power script.
   * - R2
     - A final fill for page P is followed by an ``INVALIDATE`` of P that overtakes it in the buffer or arrives
       while requests still wait to replay from the miss entry. ``INV_DONE`` goes out and the waiting requests
       leave with the old PA. In the other direction, ``INV_DONE`` waited for an AW result held behind an older AW
       miss, so a walk longer than about 1,090 cycles broke the sweep bound.
     - Serious
     - The engine takes an ``INVALIDATE`` only after earlier responses are applied and closes miss entries that
       hold a final result. At the end of the sweep it clears matching micro-TLB entries, returns held results to
       wait and marks operations in flight. ``INV_DONE`` waits only for the pipeline and the output registers, and
       one request credit is kept for it. A global invalidate follows the same procedure (6.2, 7.2, 7.4).
     - ``sweep``: fill then invalidate of one page with replays waiting, invalidate during a long walk with AW
       results held, the same with a global invalidate, and ``sweep_cycles``. ``full_load``. Link model
       counterexamples.
   * - R3
     - The link had no reset handshake. The two ends leave reset on different cycles and the initial credits are
       lost, so nothing is ever sent. A walk that survives a core reset of the block answers a reused miss tag with
       a wrong PA, and a pending ``INVALIDATE`` is never acknowledged.
     - Serious
     - Levels ``tcu_link_up`` and ``tcu_peer_up``. Credits are sent only while the other end's level is high and
       counted only while the receiver's own level is high. The TCU discards a port's walks and responses before
       raising its level, and the block sends its outstanding misses again (3.4, 8).
     - ``link``: TCU level rising late, TCU restart with misses and an ``INVALIDATE`` pending. ``resets``: core
       reset with a walk outstanding. Link model.
   * - R4
     - AW1 is accepted and its W beats pass the block, then a core reset clears AW1. The next AW is paired with
       AW1's data downstream, and the master waits for a B that never comes. A handshake on the edge that cleared
       the queue was also lost.
     - Serious
     - ``rst_core_n`` must also reset the master's port and the downstream path on all five channels, as an
       integration rule. The asserted reset forces ``s_axi_*ready``, ``m_axi_*valid`` and ``tcu_link_up`` low at
       once (3.4).
     - ``resets``: core reset in mid-traffic with the testbench's AXI models reset with it, and an access in the
       first cycle after release.
   * - R5
     - The kit's ``fakeram_256x128`` model ORs writes into an array that starts at X. The first fill keeps X in
       every zero bit, a refill stores the OR of old and new words and ECC drops it every time, and March C- fails
       at its first read.
     - Serious
     - The project's own model of both macros, in which a write replaces the word and the output goes to X after an
       edge without ``ce_in``, is used in every simulation (9.5).
     - ``ecc``: refill of a used way. ``ahb_mbist``: MBIST on every macro. ``main_hit_latency``.
   * - R6
     - SubstreamID-valid was missing from the micro-TLB and merge keys. A request with SubstreamID-valid high and
       SubstreamID 0 fills the micro-TLB, and a following request of the same stream without a substream hits that
       entry and leaves with the stage-1 PA.
     - Serious
     - SubstreamID-valid is part of every key, tag and filter, and SubstreamID counts as zero when it is low (4).
     - ``misses``: SubstreamID-valid alternating on one page.
   * - R7
     - After a sweep clears way 2 of set s, a lookup reads the old word at cycle t+1 and a refill of that way writes
       at t+2. A refill that set its valid bit with the write would be seen valid by the lookup at CMP, and the
       lookup would leave with the old PA after the acknowledgement.
     - Serious
     - A fill sets its valid bit at its own CMP edge, where sweeps and ECC drops clear bits and lookups sample
       them (5).
     - ``sweep``: refill racing a lookup of the old word. Pipeline model.
   * - R8
     - With a clock pin far south of a central root gate, three levels of gates in series, and the north macro
       clock pins at the far edge, insertion at SS came to about 400 ps against the limit of 350 ps.
     - Serious
     - LVT clock buffers and gates, a double-width trunk on M6 and M7, the ``clk_core`` pin directly south of the
       root gate, and an insertion budget of 90, 120 and 140 ps by segment (13).
     - Insertion and skew script on every routed run at SS.
   * - R9
     - A lookup that found the miss queue full was retried every few slots, reading all nine macros each time and
       taking slots from hits.
     - Minor
     - The lookup is parked until a miss entry frees (6.2).
     - ``misses``: eight misses outstanding under a stream of hits at one translation a cycle. ``ordering``.
   * - R10
     - Back-to-back lookups to a new page each miss the micro-TLB before the first fill lands, so the page was
       filled three times.
     - Minor
     - A micro-TLB fill is dropped when its key is present or was filled in the two cycles before (5).
     - ``hit_rate``: sequential accesses into new pages, with the micro-TLB checked for duplicates.
   * - R11
     - CMP, not RAM, was the critical stage, because the CD compare, the ASID select, the south-to-north wire and
       the TLB compare ran in series.
     - Minor
     - The ASIDs of both CD ways and the STE's VMID are broadcast so that the compares run in parallel, and the
       micro-TLB fill moved to OUT (14.2).
     - Placed and routed timing reports.
   * - R12
     - Chain 15, with about 100 fabric flops, cannot be balanced within 10% against core chains of about 700 flops.
     - Minor
     - The balance rule applies to chains 0 to 14 (10.2).
     - Scan check of the floorplan rules script in CI, and the scan shift simulation.
   * - R13
     - Standard-cell area was underestimated. About 10,400 flops at 0.3645 um\ :sup:`2` and 39,600 other cells
       take 7,200 to 8,000 um\ :sup:`2`, so the outline at 52% is about 200 um on a side rather than 195 um.
     - Minor
     - The estimate is restated, and the outline is fixed at RTL freeze from the measured cell area (12.1).
     - Utilization script on the first full pass.

2 Second reading
================

A second reading of the plan found the five cases below. Each held for the plan as written, and each was settled
by a decision that the specification now states.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - An ``INVALIDATE`` that reaches an idle block waits in the response buffer, which no wake flag covered, so the
       engine never starts and ``INV_DONE`` is never sent. An MBIST start written to an idle block opens the gate
       for the register write only, and the march never runs.
     - Serious
     - A non-empty response buffer and a running MBIST are wake flags, each a flop beside the block-level
       gate (10.1).
     - ``link``: ``INVALIDATE`` reaching an idle block. ``ahb_mbist``: MBIST started on an idle block.
   * - D2
     - A miss is outstanding when software changes a table and writes ``GINV``. The valid bits are cleared and
       ``GINV_BUSY`` falls, and then the walk's fills, read from the old table, are installed and replayed, so a
       stale translation is used after the global invalidate.
     - Serious
     - Outstanding miss entries are marked stale at a global invalidate. Their fills and final message are
       discarded, and the ``TRANSLATE`` is sent again with the same tag when the final message arrives (7.4).
     - ``sweep``: global invalidate with a walk in flight.
   * - D3
     - The TCU sends an ``INVALIDATE`` and then restarts. It treated the ``INVALIDATE`` as acknowledged when it
       raised its level again, while the block was still sweeping and translations from matching entries could
       still leave.
     - Serious
     - After ``tcu_peer_up`` falls, the block holds ``tcu_link_up`` low until its response buffer is empty and no
       invalidation is running or draining. The TCU treats the pending ``INVALIDATE`` as acknowledged only once it
       sees ``tcu_link_up`` high again (8).
     - ``link``: TCU restart with an ``INVALIDATE`` pending. Link model.
   * - D4
     - Two streams that share a context miss on one page, and their fills arrive on either side of an
       ``INVALIDATE`` of that page, so two ways of the set hold different translations until the sweep reaches it.
       An AND-OR way select returns the OR of the two PAs.
     - Serious
     - The main TLB, stage-2 TLB and CD cache select one matching way by fixed priority, the lowest way
       index (7.6).
     - ``sweep``: two ways holding different translations of one page.
   * - D5
     - MBIST overwrote every cache word and left the valid bits set. Its all-zero and all-one words are both valid
       codewords, so ECC accepted them, and lookups could hit entries whose fields were all zeros or all ones.
     - Serious
     - A BIST start stops issue, lets the pipeline empty and clears every valid bit of the four caches before the
       march, and issue resumes after it (10.3).
     - ``ahb_mbist``: MBIST under traffic, after which lookups that miss the micro-TLB must miss the caches.

3 Later findings
================

The cases below were found after the RTL freeze, by reasoning about the checks and from the surviving mutants of
run r09. None of them changes the architecture.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C2
     - Each macro's chip enable is the OR of its lookup, sweep, fill and BIST terms, and the wrapper assertion
       ``a_ce_reason`` checks the same four terms. A term that enables a macro without an access, such as a lookup
       enable that ignores the micro-TLB hit, passes the assertion and every functional check and shows only as
       power, which the power runs do not see because their lookups miss the micro-TLB.
     - Minor
     - The testbench counts each macro's enables in the SRAM models, apart from the RTL, and compares them with the
       accesses it caused: lookups that miss the micro-TLB, fills, sweep steps of each table and March C- steps.
     - ``idle``: no enable in the window. ``full_load`` and ``load25``: sweep steps exactly, lookup reads equal in
       all nine macros and bounded by the lookups. ``hit_rate``: none for 64 micro-TLB hits.
       ``main_hit_latency``: one each. ``ahb_mbist``: 2,560 and 640 steps. Fault
       ``utlb_hit_reads_macros``, caught in ``hit_rate``.
   * - C3
     - One lookup finds a corrected codeword in a macro and an uncorrectable one in a higher macro, or in a higher
       codeword of the same macro. ``ERR_INFO`` names the first macro and codeword and gives their syndrome, but
       bit 4 is the OR of the uncorrectable flags of every macro and codeword in the cycle, so the corrected error
       is reported as uncorrectable.
     - Minor
     - Bit 4 is taken from the kind of the first error, the codeword whose macro, number and syndrome
       ``ERR_INFO`` records, so it is set exactly when that codeword's error is uncorrectable (interface 6.1).
     - ``ecc``: six lookups with two codewords in error, set through the SRAM probes. The four whose first error
       is the corrected one failed on the frozen RTL and pass since commit 8ba0f44 (run r12).
   * - C4
     - Four mutants survived run r09: a correction term of the codeword 1 decoder of the STE macro inverted, the
       ASID compare of micro-TLB entry 8 stuck at equal, the MBIST fail mask never loaded, and the ISS term of the
       drain flag lost. ``ERR_INJECT`` reaches codeword 0 only, no test kept a micro-TLB entry through an
       invalidation that did not match it, the memories never failed, and no lookup was issued on the edge of the
       end point.
     - Minor
     - Tests only, through the SRAM probes and the enable counts. The interface now lists the micro-TLB entries
       that each invalidation type clears (4.7).
     - ``ecc``: six single and two double errors in every decoder of codewords 1 to 3. ``ahb_mbist``: a stuck bit
       in macros 3 and 7. ``sweep``: sixteen micro-TLB entries through six invalidations that match none of them,
       and a lookup at each delay after a one-set ``INVALIDATE``. The mutant check of run r12 caught 30 of 30 and
       20 of 20.

4 Plan review of release 1.1
============================

The ``CODEWORD`` field of release 1.1 had a plan review before its RTL and gate-level change were written. Release
1.1 implemented the field as a change of release 1.0's routed layout, and its plan is kept at commit e195d91. The
review read only the requirements, the specification change (Interface and register map, section 6.2 and the
register table) and that plan, and looked for faults between the change and the rest of the design. Its findings
are listed below with the fix taken and the test that covers it. The field now stands in the RTL and is
synthesized with the rest of the block, so the findings on the gate-level change (R4, R5 and R10) concern release
1.1 only.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The specification did not say that an injected error stays in the macro, is found again by every lookup
       that misses the micro-TLB and reads the set, and counts each time, nor that a micro-TLB hit reads no macro.
       An in-system test that looks up the same page repeatedly sees ``ERR_COUNT`` climb.
     - Major
     - Specification: section 6.2 states that a corrected word is not written back, that each macro read of the
       set finds the error again, that a micro-TLB hit reads no macro, and that a double error's refill writes a
       clean word. RTL unchanged, as in release 1.0.
     - ``ecc``, its ``ERR_INJECT`` cases (also run alone as ``ecc_inject``): ``ERR_COUNT`` checked after each
       corrected lookup and after each double error and its refetch.
   * - R2
     - An error left in a lower-numbered macro hides the injected one in ``ERR_INFO``, which records the lowest
       macro in error, so bits 6:5 do not show the injected codeword.
     - Minor
     - Specification: section 6.2 says ``ERR_INFO`` shows the injected codeword when it is the only error in that
       cycle, and that software clears ``ERR_STATUS`` and leaves no other error in the sets that it reads.
     - ``ecc``: each ``ERR_INJECT`` case starts from clean sets and checks ``ERR_INFO``. The masking rule itself
       is the release 1.0 rule of section 6.1, covered by ``ecc`` (finding C3).
   * - R3
     - ``CODEWORD`` 2 or 3 on macros 0 to 5 uses up the injection and injects nothing, which software cannot tell
       from a fault in the injection path, while ``MACRO`` 9 to 15 keeps it armed.
     - Minor
     - Specification: the outcome table of section 6.2 lists the legal pairs and is the reference; the first
       paragraph defers to it. The RTL keeps the release 1.0 arm logic, so the fill into ``MACRO`` clears the arm
       whatever ``CODEWORD`` holds. An ERROR response for such a write, as the review proposed, would change the
       AHB slave and its crossing for a case that software controls, and was not taken.
     - ``ecc``: codewords 2 and 3 on each of macros 0 to 5 (fill written unchanged, no event and no interrupt, the
       entry used without a second page walk, arm cleared, field read back as written).
   * - R4
     - A fill issued before ``BIST_CTRL.START`` uses the injection, and March C- then overwrites it, so the
       injection is lost although the specification said that an armed injection waits through MBIST.
     - Minor
     - Specification: section 6.2 now says that a fill issued before ``START`` can use the injection and that
       software arms an injection only while ``BIST_BUSY`` is low and no fill for that macro is outstanding. The
       gate-level change gates codewords 1 to 3 with ``NOT active`` because it acts after the BIST multiplexer;
       the equivalence proof shows this equal to the RTL, in which the multiplexer precedes every codeword.
     - Equivalence proof of release 1.1's netlist against its RTL. No test arms an injection across MBIST.
   * - R5
     - The plan gave no timing budget for the fill data into the macro pins, where an AND and an XOR are added at
       960 pins behind enables that carry the per-cycle fill term.
     - Minor
     - Plan: the layout change repairs the new nets at both corners and the run record gives the setup and hold of
       the macro data paths before and after. The enables keep the fill term, because the macro pins are compare
       points of the equivalence proof and a static mask would change them outside fills.
     - Sign-off timing on the release 1.1 layout (run r17).
   * - R6
     - The read side of codewords 1 to 3 was never reached by ``ERR_INJECT`` in release 1.0, so a fault there
       would need read-side gate changes that the plan does not bound.
     - Minor
     - None needed: release 1.0's ``ecc`` run already reaches every decoder of codewords 1 to 3 through the SRAM
       model probes (finding C4), on the RTL and in sign-off's gate-level simulation.
     - ``ecc`` (releases 1.0 and 1.1).
   * - R7
     - The plan did not list the test cases of the testbench change: every legal macro and codeword with SINGLE
       and DOUBLE, bits 55, 56 and 63 (the wrap of DOUBLE within the codeword), the arm clearing for codewords 1 to
       3, ``MACRO`` 9 to 15, read-back of every ``CODEWORD`` value, and reset of the field.
     - Minor
     - Test: the ``ERR_INJECT`` cases of ``ecc`` and the register checks of ``ahb_mbist``.
     - ``ecc``: every macro and codeword with SINGLE and DOUBLE, DOUBLE at bit 63 in codewords 1 and 3, bits 55
       and 56 of codeword 0 (release cases), ``MACRO`` 9 and 15 staying armed. ``ahb_mbist``: all fields read back
       (0x003F_3F03) and the reset value. Not covered: a write in the cycle of the consuming fill, a reset during
       an ``ERR_INJECT`` write, and a fill discarded after a global invalidate.
   * - R8
     - The new field registers add crossing paths from the fabric-domain write data to the core domain, which
       could be unconstrained if the exceptions named their endpoints.
     - Minor
     - None needed: the crossing constraints are written between the clocks, and the write-data registers are
       named by prefix in the qualified crossing. The read-back OR sits ahead of the core-domain read data
       register.
     - Sign-off ``crossings`` and ``constrained`` on the release 1.1 layout.
   * - R9
     - The plan reran no scan or project checks after the change, although two core and two fabric flops join the
       scan chains.
     - Minor
     - Plan: ``make signoff`` runs the project's checks (power, gating, cells, scan shift and capture, reset,
       views, clock) on both layouts.
     - Project checks on the release 1.1 layout.
   * - R10
     - The cell bounds of the layout change were circular and left out repair buffers and fill.
     - Minor
     - Plan: the bounds are fixed in release 1.1's sign-off configuration from the edit count of its edit script
       (2,119 cells) with a stated allowance for repair buffers. Fill is not counted by the frozen check.
     - Sign-off ``frozen`` and ``goals`` on the release 1.1 layout.
   * - R11
     - Software cannot tell release 1.0 from release 1.1, and could claim coverage of codewords 1 to 3 on a
       release 1.0 part.
     - Minor
     - Specification: section 6.2 gives the test (write ``CODEWORD`` = 1 with ``SINGLE`` and ``DOUBLE`` clear and
       read it back).
     - ``ahb_mbist``: ``CODEWORD`` reads back as written.

5 Plan review of release 1.2
============================

The implementation plan of release 1.2 (Specification, section 18, with sections 10.2 and 13) had a review that read
only the requirements and the plan, checked cell figures against the kit's Liberty files and worked concrete cases
through it. Its findings are listed below with the fix taken and the run that covers each. Run r19 holds the trial
layouts, runs r20 and r21 the first sign-off runs of the folded RTL's layouts, and run r22 the whole sign-off run of
the release 1.2 layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan did not name the latest sink. The free-running branch gains about 25 ps from its stage, so a
       latest sink there lands near 300 ps, and a latest gated sink or macro pin gains nothing from it.
     - Major
     - Plan: section 18.2 names the deepest gated branches (three gate levels, micro-TLB, miss queue and
       invalidation engine entries) as the ones the tree builder balances to, and takes the buffer behind the
       root gate out to speed them. The target stays 300 ps and is listed as missed where the layout misses it.
     - r19 (latest sink of each trial), r22 closure report (latest sink on sign-off's parasitics).
   * - P2
     - The root gate's largest size, ``ICGx8DC``, allows 92 fF at GCLK, and driving the trunk's second level
       directly could exceed it or slow its edge. Its enable needs 35.6 ps more setup at SS than ``ICGx2``.
     - Major
     - Flow: the gate drives the loads of the removed buffer (four in the release 1.2 layout), and the routed
       repair and sign-off's limit checks judge the net. The enable path is timed with the rest of ``func``.
     - r22 sign-off ``electrical`` and ``slack``.
   * - P3
     - Free-running to gated register paths lose hold at FF when the free-running branch moves by more than the
       gated ones.
     - Major
     - Plan: one padding stage, not two, leaves the free-running branch, which keeps it within the gated
       branches' range (trial 2 of r19 took both and needed about 700 hold cells on these paths).
     - r19 trials 2, 5 and 14; r22 closure report (hold cells by pin fed).
   * - P4
     - A scan hop between leaves under different gates carries the derates of the unshared clock paths, which the
       5 ps arrival bucket at SS does not cover, so such hops can miss hold at FF.
     - Major
     - Accepted: the routed repair mends those hops under their own margin of 12 ps, and the closure report
       counts the scan-input hold cells. Run r21 found that this round had mended none, because an exception of
       the first round stayed set, and failed hold at FF by 5.0 ps on a chain head. Ordering by tree topology was
       not tried.
     - r21 (the miss), r22 sign-off ``slack`` and closure report (scan-input hold cells).
   * - P5
     - A port buffer sized to a kit hold buffer drives the whole port net. The hold buffers allow 23 fF and pass
       the 320 ps transition limit only below about 18 fF.
     - Major
     - Flow: the sizing stops at the first cell that meets the hold target, and the repair on the global and
       routed wires and sign-off's limit checks judge the nets.
     - r22 sign-off ``electrical``.
   * - P6
     - 47,424 cells at the average size of the added cells would still take 52.4% of the frozen core and fail
       the utilization check.
     - Major
     - RTL and synthesis: one injection mask decoded in the cache array and the flip after the memory-test
       select, and three synthesis builds at high effort, give 44,613 cells and 51.95% at the floorplan.
     - Synthesis and the floorplan check of the release 1.2 netlist; ``check-cells`` in r22.
   * - P7
     - The fill data into the macro data pins had +48.3 ps on the layout tool's extraction in release 1.1, below
       the +50 ps target.
     - Major
     - The fill path is synthesized anew with the shared mask; sign-off's setup at SS in ``func`` is a goal.
     - r22 sign-off ``slack`` and goals.
   * - P8
     - The setup table of section 18.9 followed the rejected variant and left out path classes.
     - Minor
     - Plan: the table is replaced by the measured figures of the layout.
     - r22 closure report (worst paths split by part).
   * - P9
     - The stage delay of BUFx4 at the fabric root was misquoted, and matching the means ignores where the
       crossing endpoints sit, so crossings can still miss capture hold at FF.
     - Minor
     - Flow: the stage count comes from the timed mean arrivals, and the capture round of the routed repair mends
       what misses.
     - r22 sign-off ``slack`` in capture; closure report (capture hold cells).
   * - P10
     - The bound of 690 hold cells was not derived from the sources of hold misses, and the plan's own sources
       exceed it.
     - Major
     - Accepted: the bound stays the target. The closure report counts every hold cell by stage and pin fed, and
       a miss is listed in ``signoff/pending`` with its count and causes.
     - r22 closure report.
   * - P11
     - The repair rounds leave out shift mode and check hold at FF only.
     - Minor
     - Accepted: the scan-input round times the shift hops in ``func``, and sign-off times hold in ``func``,
       ``shift`` and capture at SS, TT and FF.
     - r22 sign-off ``slack``.
   * - P12
     - The restitched chains are not checked by the floorplan and scan check, which reads the placed DEF.
     - Minor
     - Checks: the scan shift and capture simulations trace the chains of the routed netlist. The hop count
       (11,314) is the scan flop count less the 16 chains.
     - r22 ``check-scan-shift`` and ``check-scan-capture``.
   * - P13
     - The power estimate left out the longer scan wires and the larger root gate.
     - Minor
     - Power is measured on the layout rather than estimated.
     - r22 sign-off ``power`` and ``make report-power``.
   * - P14
     - Several figures of the plan disagreed with each other.
     - Note
     - Plan: the figures are corrected and name their run.
     - Specification, section 18.

6 Plan review of release 1.3
============================

The plan of the 1.0 GHz grade (Specification, section 19) had a review that read only the requirements and that
section, and worked its figures through. Its findings are listed below with the fix taken and the run that covers
each. Run r24 holds the trials of the grade and the release layout (commit 8ac91b7, DEF md5 e91d4172), and run r25
the whole sign-off run of that layout at both grades, from a fresh clone. A finding that no run covers is marked
open, with the reason.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The netlist that ships, synthesized at 1,176 ps, had been run at 1,000 ps only as a placement, which left
       four endpoints failing, the worst a CD macro's read data through the ECC decode at -87.9 ps. Every figure of
       the plan came from b1 and s1, whose netlists were synthesized at 1,000 ps and will not ship, so the claim
       that the grade closes in the layout alone had no support.
     - High
     - The release netlist was laid out against 1,000 ps with s1's flow (trial t2), and then with the new grid as
       the release layout, which the layout tool read at +16.8 ps of setup at SS and +14.5 ps of hold at FF, with
       1,112 hold cells. Section 19.1 gives the release's figures of r25 beside those of s1.
     - r24 (t2 and the release layout). r25 sign-off of the release layout: setup at SS in ``func`` +200.3 ps at
       850 MHz and +24.3 ps at 1.0 GHz, hold at FF +13.7 ps in every mode, and ``SIGNOFF PASS`` at both grades.
   * - R2
     - s1 takes 52.04% at the floorplan and fails the 52% of the frozen outline, while the release netlist was
       unproven on timing, so no configuration of the plan met both 1,000 ps and the area.
     - High
     - Synthesis stays at 1,176 ps (commit 5ee1c47), which gives release 1.2's 44,613 cells and 51.95%. The layout
       closes the grade on that netlist, so no path group or tighter clock on the failing classes was needed, and
       none was tried.
     - r25: the project's cells check, 51.95% at the floorplan, and sign-off's slack at 1,000 ps (R1).
   * - R3
     - The RAM stage's margin at 1,000 ps rests on the macros' typical-only timing views and their 10% derate. The
       stage fails if the real access time at SS exceeds the typical figure by about 26%, and the plan left the
       230 ps between its stage estimate and release 1.2's routed path unexplained.
     - High
     - The integration notes give the RAM-stage and macro-input margins of both grades as estimates, with the slower
       access that the stage absorbs (section 10.4). No SS bound for the macros was obtained, and no margin was
       held back for one.
     - r25 sign-off's timing tables: RAM stage +24.3 ps at 1.0 GHz, which allows a macro access about 21% above
       its typical figure, and macro inputs +64.3 ps. Open: the macros' SS access time, which only the SoC's own
       SRAM views can give. The closure report on r25 splits the worst RAM-stage path at 1.0 GHz into 239.8 ps of
       derated clock to output, 647.2 ps of ECC decode and 6.5 ps of wire.
   * - R4
     - The block-level gate sits near the root, so an enable launched at the mean arrival has about 735 ps rather
       than the 965 ps of the budget table, and about 276 ps if it comes from an input port. The plan did not say
       which enables come from ports.
     - Medium
     - Sign-off times every clock-gate enable with propagated clocks, so the gate's own early clock is counted. Of
       the 143 enables, 46 are reached from input ports (``tcu_req_credit``, ``tcu_rsp_valid``, ``m_axi_a[rw]ready``,
       ``s_axi_a[rw]valid`` and ``ahb_hsel``). The budget table of section 19.2 was not split by gate level.
     - r25 sign-off's timing tables: the worst enable is the unit gate ``u_link.u_control_gate`` from
       ``tcu_req_credit``, +57.9 ps at 1.0 GHz and +233.9 ps at 850 MHz, and the worst from a register +77.2 ps
       at 1.0 GHz. Open: the budget by gate level, and a list of every enable with its source in the closure
       report.
   * - R5
     - An SoC that keeps release 1.2's clock balancing sees every port launch and capture about 47 ps earlier at
       SS, and its capture registers can lose hold at FF. The plan gave no FF insertion and did not say that the
       timing model changes.
     - Medium
     - The integration notes give the insertion of both clocks at SS, TT and FF, the port timing of both grades,
       the new timing models with the arcs that moved and their causes, and state that release 1.3 is not a timing
       drop-in for release 1.2 (sections 9.2, 10.1 and 10.2). Output hold is timed at FF with the specification's
       minimum output delay of 0 ps.
     - r25: output hold at FF +44.3 ps or more on every interface. The views check failed on one arc, the setup of
       ``tcu_req_credit`` at SS, 11.5 ps optimistic in the models, which the integration notes give (section 10.1).
   * - R6
     - The 1.93% and 1.97% drop of the new grid came from the project's own static analysis alone, and the plan did
       not say which macro power sign-off's IR check takes at 1.0 GHz. The full-load split into cells, macros and
       leakage did not add up against the macro allowances.
     - Medium
     - Sign-off's power and ir checks ran on the release layout in both configurations, with the locked workload
       and macro powers. Sign-off's macro power is each macro's Liberty power with the locked allowance of 4.0 or
       3.5 mW added, the same at both grades, so release 1.2's 63.65 mW held 6.99 mW of cells, about 22.2 mW of the
       macros' Liberty power and 34.5 mW of allowances. The integration notes give the split of each grade (section
       10.3).
     - r25 ``power`` and ``ir`` at 850 MHz: 63.89 mW, of it 7.23 mW in the cells and 56.66 mW in the macros (34.5 mW
       of allowances), and 1.34% on VDD and 1.32% on VSS at full load. At 1.0 GHz: 68.84 mW, 8.48 and 60.36 mW, and
       1.47% and 1.44%. Open: allowances scaled to 1.0 GHz, which the locked limits do not allow.
   * - R7
     - Wider M9 straps change the LEF that the plan called frozen, the denser M8 was not checked for spacing,
       density or vias, and the layout was not verified again after the grid change.
     - Medium
     - The new abstract was committed with the views (8ac91b7). Its signal pins equal release 1.2's, and only the
       M9 straps of VDD and VSS are wider (integration notes, section 9.2). The layout with the new grid was signed
       off whole. A reading of r25's DEF for this review found its 32 M7 straps and 1,024 M7-to-M8 vias all
       outside the 16 reserved bands.
     - r25: ``routing`` (0 router violations, opens or shorts), ``lvs`` 7 of 7, ``grid`` 7 of 7, ``rebuilt`` (the
       committed views equal the rebuilt ones), the views check (779 pins, 32 supply shapes, 16 bands open) and
       ``drc`` with 0 judged violations. The ASAP7 deck has no density rule, it ran on 89 of the die's 441 windows,
       and 85,000 markers in 15 rules that stock blocks also break were not judged, 37,475 of them V7 against M8.
       Open: density, and a DRC of the whole die.
   * - R8
     - The 25%-load ratio had no figure, idle used TT leakage alone, and two full-load powers were quoted.
     - Medium
     - The project's power check runs idle, 25% load and full load on the release layout at each grade, at the
       typical corner, and its full load is the one denominator of both ratios.
     - r25 power check: idle 8.6% and 25% load 38.2% of 6.515 mW at 850 MHz, and 7.4% and 37.4% of 7.565 mW at
       1.0 GHz, against 15% and 45%. Open: leakage at SS and 100 C, which no check computes.
   * - R9
     - Hold at FF across gated branches and between the two trees was shown for s1 only, with no insertion or skew
       at FF, and the SLVT hold screen ran only in ``func`` on the layout tool's parasitics.
     - Medium
     - Sign-off times hold at SS, TT and FF in ``func``, ``shift`` and capture on its own extraction of the release
       layout, and the integration notes give the insertion and skew of both clocks at FF (section 10.2).
     - r25 sign-off ``slack`` and ``clocks``: hold at FF +13.7 ps in every mode at both grades, ``clk_core`` skew
       41.0 ps at FF. Open: the SLVT screen in shift and capture, and a stated fallback where a hold miss could be
       fixed only on guarded nets.
   * - R10
     - Placeholders stood in the targets table and the power note, the setup at 1,176 ps was derived rather than
       measured, the IR row broke the table, and the plan did not say which measure the 350 ps insertion limit is
       judged on.
     - Low
     - The IR row was mended (b51f39a). Setup at 1,176 ps is measured on the release layout.
     - r25 sign-off at 850 MHz: +200.3 ps. Open: the placeholders of s1's latest sink and power at 1,176 ps, and
       the measure of the insertion limit, in section 19.
   * - R11
     - Section 19.2 says that each ``tcu_rsp_data`` bit runs from the east slot, while the link must sit on the
       north edge.
     - Low
     - None needed: the east slot is the eastern of the two slots between the north macro pairs (sections 12.2 and
       12.4), and the response and level pins stand in it on the north edge.
     - r25 floorplan check (777 signal pins, none on a wrong side) and views check (the abstract's 779 pins equal
       the DEF's).
   * - R12
     - Synchronizer resolution time falls by 176 ps with no MTBF figure, and no class covers recovery and removal
       at the outputs of the reset synchronizers.
     - Low
     - The bound on crossings and asynchronous inputs follows the core period, and sign-off times recovery and
       removal with the setup and hold of every mode.
     - r25 sign-off ``crossings`` and ``slack`` at both grades. Open: the MTBF at 1.0 GHz, and a recovery row in
       the class table of section 19.2.
   * - R13
     - s1 passed only slack, clocks and electrical checks, and the plan did not say which period the handed-off SDC
       carries, nor whether each grade has its own.
     - Low
     - The release layout was signed off whole at both grades. Each grade has SDC views of its own, at 850 MHz and
       1.0 GHz, and the SDC read-back checks both (integration notes, section 10.5).
     - r25: ``SIGNOFF PASS`` at both grades, with routing, DRC, LVS and IR, and the read-back of the 850 MHz SDC
       views (0 faults), and of the 1.0 GHz views (0 faults).

7 Release 1.4
=============

Release 1.4 closes the faults that the integration of release 1.3 found in its views and notes, and the open
points of the earlier reviews listed below. Each row gives the failing case, the fix and the run that covers it.
Run r27 holds the model-writer case and the hold trials, run r28 the whole sign-off run of the release layout at
both grades from a fresh clone (DEF md5 479d5f01), and run r29 the release run of the release commit. No new
testbench case failed on the RTL, so no RTL change was made for a failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The timing models gave ``tcu_req_credit`` 105.0 ps of setup at SS against 116.5 ps on the routed netlist of
       release 1.3 (r25), 11.5 ps optimistic, and the cause was not found.
     - High
     - The model writer leaves out arcs from one output of a cell to another, and the input's worst path ran A to
       CON and CON to SN through a full adder (r27, ``make model-writer-case``). The pulse is registered at the
       port, with the count taken as counter plus register, so the send cycles are unchanged (specification,
       section 20.1). The views check now also lists every port whose slack moves without such arcs.
     - Lockstep unit bench against release 1.3's link, 200,000 cycles with no difference, and its failing case.
       r28 views check: 0 faults in 270 figures, ``tcu_req_credit`` setup at SS -25.1 ps in the netlist and
       -25.2 ps in the model, and no port moved by the arcs between outputs.
   * - M2
     - Release 1.1's R7 left three ``ERR_INJECT`` cases untested: a write in the cycle of the consuming fill, a reset
       of either domain during a write, and a fill discarded after a global invalidate.
     - Medium
     - The outcomes were specified first (interface, section 6.2.1), and the cases were then written from that
       text into ``ecc``, ``resets`` and ``misses``, each with an access in the first cycle after a reset. No
       existing case or expectation changed. ``make test-bench-cases`` shows each new check failing on mutated
       RTL or a wrong expectation, and a new ``misses`` case catches the one mutant that survived before.
     - r28 ``bench`` (all twelve runs pass), ``coverage`` (lines 99.307%, branches 97.877%, as before) and
       ``mutants`` (30 of 30, from 29 of 30). Open: a probe mutant that keeps the core half of the register
       crossing out of a fabric reset survives, and the reset watch of ``m_axi`` and TCU requests has no failing
       case (README, section 1.2).
   * - M3
     - The closure report left the output ports out of its comparison with sign-off's tables, which gave them 36
       to 41 ps more slack than the report's paths on the same reference register.
     - Medium
     - The layout tool takes the other side of the reference register's clock for an output budget with a
       reference pin, early for setup and late for hold, and adds a reconvergence credit, where sign-off's timer
       takes the check's own side without one. The report now sets each such budget from the ideal edge less
       sign-off's arrival at the reference register, and the outputs are compared again.
     - r28 closure reports: every output class agrees within 1.0 ps at both grades, and the test case that moves
       only the output rows fails on each of them.
   * - M4
     - Release 1.3's R4 left the budget of clock-gate enables by gate level, and a list of every enable with its
       source, open.
     - Medium
     - The closure report lists all 143 gates with their level (one block, 27 unit and 115 entry gates), the
       registers and ports in each enable's fan-in, and the worst enable setup at SS of each level, compared with
       sign-off's table.
     - r28 closure reports: worst enable at SS at 1.0 GHz and 850 MHz of 408.9 and 584.9 ps (block), 76.1 and
       252.1 ps (unit) and 43.8 and 219.8 ps (entry). Open: the block gate differs from sign-off's figure by
       2.7 ps on a slew (``signoff/pending``).
   * - M5
     - On release 1.4's RTL the routed repair left 1,351 hold and delay cells, over release 1.3's bound of 1,253,
       and 44 of the 100 worst endpoints at 1.0 GHz carried one; allowing ``HB2xp67`` made both worse (r27).
     - Medium
     - A recovery step ends the routed repair and removes each hold cell whose worst hold path keeps the port margin
       without it (specification, section 20.2).
     - r28: 773 cells and none on the worst path at 1.0 GHz, hold at FF +9.8 ps in every mode. Open: 35 of the 100
       worst endpoints still carry one (``signoff/pending``).
   * - M6
     - ``make signoff`` from a fresh clone of release 1.3 did not exit 0, and its release runs were sign-off runs
       alone from a commit that was not the release.
     - Medium
     - The Makefile finds the flow scripts and the Python of the layout viewer without the environment, the views
       check passes, and ``signoff/pending`` holds the open rows of this layout alone. ``make signoff
       SIGNOFF_ARGS=--release`` runs in a fresh clone of the release commit with an empty environment.
     - r28 and r29 (run records).

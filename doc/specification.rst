=======================
Rayne-TBU specification
=======================

1 Design
========

Rayne-TBU is the translation buffer unit of a system MMU. It translates the AR and AW channels of one AXI4 port
for an I/O master from 48-bit virtual addresses to physical addresses, while R, W and B pass beside it. It caches
stream table entries (STE), context descriptors (CD) and translations, and sends what it misses to the shared
translation control unit (TCU) over a credit link. The TCU walks the tables, answers with fills and faults, and
sends invalidations. The server SoC carries twelve instances and the automotive SoC six, one for each I/O master.

The block is one flat hardened level, ``rayne_tbu``, in ASAP7 at 850 MHz. It contains nine SRAM macros and about
50,000 standard cells. A flat level suits a sign-off run of this size, and it keeps the 1,536 bits of macro read
data inside one placement. The ports, link messages and registers are specified in Interface and register map.
Setup is closed at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF, in the three modes of section 3.2.

2 Interfaces
============

Each group of ports has a fixed side of the outline. The table below gives the side, clock, pin count and external
delay of each group. The delays apply to inputs and outputs alike, in mode ``func``.

==================================  ==============================  =====  ==============  ====  ==============
Group                               Ports                           Side   Clock           Pins  External delay
==================================  ==============================  =====  ==============  ====  ==============
Upstream AXI4 slave, AR and AW      ``s_axi_ar*``, ``s_axi_aw*``    west   ``clk_core``    240   470 ps
Downstream AXI4 master, AR and AW   ``m_axi_ar*``, ``m_axi_aw*``    east   ``clk_core``    182   590 ps
TCU credit link                     ``tcu_*``                       north  ``clk_core``    230   590 ps
AHB-Lite slave and interrupt        ``ahb_*``                       south  ``clk_fabric``  87    1,125 ps
Scan                                ``scan_*``                      south  shift clocks    34    none
Clocks and resets                   ``clk_*``, ``rst_*``            south  none            4     none
==================================  ==============================  =====  ==============  ====  ==============

The external delays are counted from the mean clock arrival at the block's registers, so insertion delay does not
consume them, but skew does. The time left inside the block is the period less the external delay and the setup
uncertainty, as follows.

============================  ========  ========  ===========  ========
Group                         Period    External  Uncertainty  Inside
============================  ========  ========  ===========  ========
Upstream AXI                  1,176 ps  470 ps    35 ps        671 ps
Downstream AXI and TCU link   1,176 ps  590 ps    35 ps        551 ps
AHB-Lite                      2,500 ps  1,125 ps  75 ps        1,300 ps
============================  ========  ========  ===========  ========

Outputs are driven from flops and inputs are registered beside their pins, so most of each budget is wiring.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The two clocks are asynchronous to each other. In shift mode the tester drives both clock pins at 100 MHz.

================  ==================  ============  ==================  =================
Clock             ``func`` period     Shift period  Setup uncertainty   Hold uncertainty
================  ==================  ============  ==================  =================
``clk_core``      1.176 ns (850 MHz)  10 ns         35 ps               10 ps
``clk_fabric``    2.5 ns (400 MHz)    10 ns         75 ps               10 ps
================  ==================  ============  ==================  =================

The 1.0 GHz grade of ``clk_core``, built on the same layout, is planned in section 19.

3.2 Modes
---------

The block has three modes, set by the test pins as below. All three are timed at every corner of section 1.

===========  =============  ===========  ==============================================================
Mode         ``scan_mode``  ``scan_en``  Use
===========  =============  ===========  ==============================================================
``func``     0              0            Normal operation at the functional periods
``shift``    1              1            Scan shift at 100 MHz, with clock gates open and reset pins direct
``capture``  1              0            Scan capture at 100 MHz, with clock gates on their functional
                                         enables and reset pins direct
===========  =============  ===========  ==============================================================

3.3 Resets
----------

Both resets are active low. Each is asserted asynchronously and released through a two-stage synchronizer in the
clock domain that uses it. The synchronizer flops are the only flops with an asynchronous reset, because ASAP7 has
no scan flop with one. Every other flop resets synchronously from a synchronizer output, or has no reset where a
valid bit qualifies it. With ``scan_mode`` high each synchronizer passes its pin straight through, so the tester
controls reset directly. The block has the five synchronizers listed below.

================  ================  ===========================================================================
Reset pin         Synchronized to   Use
================  ================  ===========================================================================
``rst_core_n``    ``clk_core``      Resets the core domain (``u_core_reset``)
``rst_core_n``    ``clk_core``      Forces the handshake outputs low (``u_port_reset``, a copy with a light load)
``rst_core_n``    ``clk_fabric``    Tells the AHB slave that the core domain is in reset
``rst_fabric_n``  ``clk_fabric``    Resets the AHB slave and the fabric half of the register crossing
``rst_fabric_n``  ``clk_core``      Resets the core half of the register crossing
================  ================  ===========================================================================

A flop behind a closed clock gate never sees a synchronous reset, so the synchronized reset of each domain is ORed
into the enable of every clock gate in that domain. Each reset must be held low for at least four cycles of its
clock. The release timing at the ports is given in Interface and register map, section 3.1.

The two ``clk_core`` synchronizers of ``rst_core_n`` can release on different edges, because nothing bounds a first
stage that resolves late or a different arrival of the pin. Each output that ``u_port_reset`` gates therefore comes
from a flop that the core reset holds low and that rises no earlier than the first edge after the core release, so
no port takes or offers a transfer while the logic behind it is in reset, whichever synchronizer releases first.
The ingress queues' ready flops reset to 0 for this reason.

3.4 Core reset alone
--------------------

A core reset clears every ingress queue entry, the micro-TLB, every cache valid bit, the miss queue, the response
buffer, both credit counters, the invalidation engine, the error log and the core registers. Its asynchronous
assertion forces ``s_axi_*ready``, ``m_axi_*valid``, ``tcu_req_valid``, ``tcu_rsp_credit`` and ``tcu_link_up`` low
without waiting for an edge, so no handshake can happen on the edge that clears the queues. While the core domain
is in reset, AHB accesses to its registers complete with an ERROR response, and the link takes no response.

Requests accepted before the reset are lost. Because W, R and B bypass the block, a lost AW would leave its write
data unpaired downstream. ``rst_core_n`` must therefore also reset the master's port and the downstream path on all
five channels. This is an integration rule (Integration notes, section 2), and the testbench resets its AXI models
with ``rst_core_n``.

The fall of ``tcu_link_up`` tells the TCU that the port has restarted. The TCU then discards the port's walks,
responses and response credits, so that no answer to a miss tag issued before the reset can reach the new miss
queue. The rules for both ends, and the order in which the two levels rise again, are given in Protocol models.

3.5 Fabric reset alone
----------------------

A fabric reset resets the AHB slave and both halves of the register crossing. The core half is reset by the fabric
reset synchronized to ``clk_core``, so both halves restart together and no half-completed handshake survives. The
registers live in the core domain and keep their values, so translation continues unchanged. An AHB transfer in
progress when ``rst_fabric_n`` falls is abandoned, and its register write takes effect fully or not at all. While
the slave is in reset it takes no transfer.

3.6 Clock-domain crossings
--------------------------

The domains meet at the reset synchronizers, at the register handshake between the AHB slave and the core
registers, and at the interrupt level into ``clk_fabric``. The handshake passes a request and an acknowledge through
two-stage synchronizers, with address and data held stable meanwhile. Every path between the domains, and from an
asynchronous input, is limited to one core period (1.176 ns) of delay.

4 Units
=======

The block is divided into the units below. The clock column gives the clock each unit runs on: the free ``clk_core``,
the block clock behind the block-level gate (section 10.1), or ``clk_fabric``.

=====================  ======  ===================================================================================
Unit                   Clock   Function
=====================  ======  ===================================================================================
Ingress queues         free    Two queues of 8 entries (AR, AW). An entry holds its request from acceptance to the
                               downstream handshake, in states free, wait, pipe, miss and done, with its result.
Issue arbiter          block   One operation a cycle, by priority: fill write, sweep step, replay, then the oldest
                               waiting lookup, AR and AW in turn.
Micro-TLB              block   Fully associative in flops, ``UTLB_ENTRIES`` entries (16, accepted range 8 to 32),
                               keyed by StreamID, SubstreamID-valid, SubstreamID and VA page.
Way slices             block   One for each macro, holding the wrapper, ECC encoders and decoders, the RAM stage
                               register and the tag compare, placed at the macro's pins.
Miss queue             block   Eight entries with merge on the lookup key, each holding its final result until
                               every waiting request has been replayed.
Link interface         free    Request sender with its credit counter, the 4-entry response buffer, and the
                               response credit return.
Fill writer            block   Encodes each fill and writes one cache way at a time.
Invalidation engine    block   Matches by VMID, ASID, VA or IPA range, StreamID or SubstreamID, runs sweeps, and
                               tracks the drain before the acknowledgement.
Registers, error log   block   Enables, global invalidate, error log, error injection and MBIST control.
AHB-Lite slave         fabric  The slave and the fabric half of the register crossing.
MBIST controller       block   March C- on every macro at ``clk_core`` through the wrapper multiplexers.
Wake logic             free    The registered flags that open the block-level gate.
=====================  ======  ===================================================================================

SubstreamID counts as zero when SubstreamID-valid is low, in every key, tag and invalidation filter. SRAMs, clock
gates and synchronizers are used only through their wrappers.

5 Lookup pipeline
=================

The pipeline issues one operation a cycle and has a fixed length, so operations leave its stages in the order they
entered. The stages are listed below by the clock edge that ends each one. Edge e0 is the upstream handshake and e6
the downstream handshake with ``m_axi_*ready`` high, so a hit takes exactly 6 cycles.

=====  ======  ==================================================================================================
Edge   Stage   Work in the cycle before the edge
=====  ======  ==================================================================================================
e0     accept  Handshake on ``s_axi_*``. The request is written into its queue entry in state wait.
e1     ISS     The issue arbiter selects one operation.
e2     UTLB    Micro-TLB compare. On a miss, address and chip enable go to all nine macros, which sample them at
               e2 (the RAM edge). A fill presents its address and word to the one macro it writes.
e3     RAM     The macros read. Each way slice corrects its codewords and registers the corrected word and its
               error flags at e3.
e4     CMP     Tag compares in every slice in parallel, against the VA page, the ASIDs of both CD ways and the
               STE's VMID, all of which are broadcast. Then the final select with the STE and CD hits. Valid bits
               are sampled, set and cleared at e4.
e5     OUT     Permission check and attribute merge. The result goes into the queue entry, or straight into the
               channel's output register when the request is next to leave. Micro-TLB fill.
e6     leave   Downstream handshake.
=====  ======  ==================================================================================================

Every lookup that misses the micro-TLB reads all nine macros, because the stream's configuration is known only at
CMP. A micro-TLB hit takes its result from the UTLB stage and still leaves at e6. Each macro is enabled only for an
access of its own, as listed below, and its wrapper asserts that the chip enable is never high without exactly one
reason.

==================================  ==========================================================
Operation                           Macros enabled at e2
==================================  ==========================================================
Lookup that misses the micro-TLB    All nine, read
Lookup that hits the micro-TLB      None
Replay                              None, because the translation comes from the miss entry
Fill write                          The one way written
Sweep step                          Every way of the caches in the sweep's scope, read
MBIST step                          All nine, through the wrapper multiplexers
==================================  ==========================================================

A macro's output goes to X after any edge without ``ce_in``, so the RAM stage register captures in the cycle after
each read and the pipeline never stalls. The ingress queues, not the pipeline, absorb downstream back-pressure.

A fill writes its word at the RAM edge and sets its valid bit at its own CMP edge. A lookup that read the old word
before the write therefore still finds the way invalid when it compares. Setting the bit with the write would let
such a lookup leave with a translation that a sweep had just cleared.

A micro-TLB fill is dropped when an entry with the same key already exists or was filled in either of the two
cycles before, because back-to-back lookups to a new page all miss the micro-TLB before the first fill lands.

6 Ordering, misses and replay
=============================

6.1 Ordering
------------

Requests leave in the order of Interface and register map, section 4.5. Younger lookups go on while an older
request waits for a walk (hit-under-miss), and their results wait in their queue entries until the order lets them
leave. The outcome of every collision on one address or resource is listed in section 4.6 of the same document.

6.2 Misses and replay
---------------------

A lookup that misses at CMP joins the miss entry with the same StreamID, SubstreamID-valid, SubstreamID and VA page,
or allocates a free one and sends ``TRANSLATE`` tagged with that entry. A ``TRANSLATE`` is sent only while two or
more request credits remain, because one credit is kept for ``INV_DONE``. When all eight miss entries are in use,
the lookup returns to wait and is parked, and the arbiter skips it until an entry frees. Retrying it instead would
read all nine macros each time and take slots from hits.

The TCU answers each miss with zero or more fills and one final message, a fill marked ``last`` or a ``FAULT``, each
carrying the miss tag. The fill writer writes fills into the caches, one way per issue slot, ahead of every other
operation. A fill goes to the lowest-numbered invalid way of its set, otherwise to the way named by the cache's
round-robin counter. The final result stays in the miss entry, and each request waiting on it is replayed through
the pipeline with its translation taken from the entry. A later eviction can therefore never send a waiting request
back to the TCU. The entry frees once its last waiting request has replayed.

Responses are applied in arrival order. An ``INVALIDATE`` moves to the invalidation engine as soon as it reaches the
head of the response buffer, so fills behind it are never blocked by a sweep.

Faults are never cached. A faulted request leaves in its order with address zero and the fault flag set, and the
SoC interconnect routes it to its error slave, which answers on R or B and sinks the W data. The causes are listed
in Interface and register map, section 4.4.

7 Invalidation
==============

7.1 Sweep
---------

An ``INVALIDATE`` names a scope, and the engine reads every set of the caches that the scope covers, one set per
step, in the issue slots that lookups leave. While lookups are waiting, sweep steps and lookups alternate. The valid
bits are flops, so a match clears a bit at the step's CMP edge without writing the SRAM. Errors found by a sweep
step are handled as for a lookup (section 9.4). The sets swept by each type are listed in Interface and register
map, section 5.2.

7.2 Drain and acknowledgement
-----------------------------

The engine takes an ``INVALIDATE`` once every response that arrived before it has been applied. It first closes
every miss entry that holds a final result. Such an entry takes no more merges, and its waiting requests that have
not yet replayed return to wait, to be looked up again after the sweep.

When the last sweep step passes OUT, three things happen together. The micro-TLB entries that match the filter are
cleared. Every queue entry that holds a result outside an output register returns to wait. The operations still in
the pipeline are marked, so that they neither fill the micro-TLB nor keep their results except in an output
register. ``INV_DONE`` is sent once the marked operations have left the pipeline and every output register loaded
before that point has made its downstream handshake. The acknowledgement therefore never waits for a table walk.

7.3 Sweep time
--------------

A full sweep has 256 steps, and with lookups taking every other slot the steps occupy 512 cycles. The bound of
1,100 cycles, from the ``INVALIDATE`` entering the block to ``INV_DONE`` on ``tcu_req_valid``, leaves 588 cycles
for the responses applied ahead of the ``INVALIDATE``, the fills that take issue slots ahead of sweep steps, the
pipeline and output register drain, and the request message. The bound holds while ``m_axi_*ready`` stays high and
no MBIST run is in progress, because an MBIST run holds every sweep step for its whole length (section 10.3).

7.4 Global invalidate
---------------------

A write to ``GINV`` clears every valid bit of the four caches and the micro-TLB in one cycle, and then follows the
drain of section 7.2, with ``STATUS.GINV_BUSY`` falling in place of ``INV_DONE``. The TCU does not see a global
invalidate, so a walk in flight may return a translation read from the tables as they were before it. To keep such
a translation out of the caches, every outstanding miss entry is marked stale at the global invalidate. Fills and
the final message carrying a stale entry's tag are discarded, neither written nor replayed. When the final message
of a stale entry arrives, its mark is cleared and its ``TRANSLATE`` is sent again with the same tag, so its waiting
requests use the tables as they are after the global invalidate.

7.5 One invalidation at a time
------------------------------

The engine runs TCU invalidations and global invalidates one at a time, in the order it takes them. A global
invalidate written while a sweep runs starts after that sweep's ``INV_DONE``. The TCU sends no second
``INVALIDATE`` before the first is acknowledged, so at most one of each kind is ever waiting.

7.6 Duplicate ways
------------------

Two ways of one set can hold different translations of one page while a sweep runs. For example, two streams that
share a context miss on one page, the first fill arrives before an ``INVALIDATE`` of that page and the second after
it, and both stay valid until the sweep reaches their set. The main TLB, the stage-2 TLB and the CD cache therefore
select exactly one matching way by fixed priority, the lowest way index. An AND-OR select would merge the two
physical addresses into one that neither entry holds. Either translation is allowed until ``INV_DONE``.

8 TCU link
==========

Both directions use credits, and each end shows with a level that it is out of reset and ready. The levels,
credits and messages are specified in Interface and register map, sections 3.3 and 5.

When ``tcu_peer_up`` falls, the block clears its request credits and holds ``tcu_link_up`` low until its response
buffer is empty and no invalidation is running or draining. An ``INVALIDATE`` already buffered or running is carried
out in full, and its ``INV_DONE`` is not sent. The TCU treats that ``INVALIDATE`` as acknowledged only once it sees
``tcu_link_up`` high again, so it never relies on an invalidation whose sweep is still running. Misses still
outstanding are sent again with their own tags once both levels are high.

The link is covered by the link model of section 16.4. The rules it settles for a restart of either end, beyond
those above, are stated in Protocol models, and the rules the TCU keeps are listed in Integration notes, section 3.

9 Memories and ECC
==================

9.1 Macros
----------

The nine macros are the kit's fakeram views, listed below with the cache each serves. The macro numbers are those
of the error log and MBIST registers.

===========  =====================  =============  =====  ===========  =======  ===================
Cache        Macro                  Size (um)      Count  Sets x ways  Numbers  Codewords a word
===========  =====================  =============  =====  ===========  =======  ===================
Main TLB     ``fakeram_256x128``    16.72 x 84.0   4      256 x 4      0 to 3   2 (112 data bits)
Stage-2 TLB  ``fakeram_256x128``    16.72 x 84.0   2      256 x 2      4, 5     2 (112 data bits)
STE cache    ``fakeram7_64x256``    33.25 x 46.8   1      64 x 1       6        4 (224 data bits)
CD cache     ``fakeram7_64x256``    33.25 x 46.8   2      64 x 2       7, 8     4 (224 data bits)
===========  =====================  =============  =====  ===========  =======  ===================

The read buses total 6 x 128 + 3 x 256 = 1,536 bits, which the way slices reduce to 1,344 corrected data bits beside
the macros. Only compared results leave a slice. The valid bits are 4 x 256 + 2 x 256 + 64 + 2 x 64 = 1,728 flops.

9.2 Word contents
-----------------

Each word holds whole (64,56) codewords. Codeword k protects data bits 56k + 55 to 56k and occupies word bits
64k + 63 to 64k. The data fields of each cache are listed below. Unused bits are written as zero and are protected
like the rest. The main TLB and stage-2 TLB share one layout, and the stage-2 TLB leaves the ASID field zero.

===================  ============  ===========================================================================
Cache                Data bits     Fields (bit positions)
===================  ============  ===========================================================================
Main and stage-2     99 of 112     VA or IPA page bits 35:8 (27:0), ASID (43:28), VMID (59:44), PA page (95:60),
TLB                                read permitted (96), write permitted (97), device (98)
STE cache            35 of 224     StreamID bits 15:6 (9:0), mode (11:10), VMID (27:12), fault cause (34:28)
CD cache             53 of 224     StreamID (15:0), SubstreamID-valid (16), SubstreamID (36:17), ASID (52:37)
===================  ============  ===========================================================================

Neither macro has a write mask, so a fill writes a whole word.

9.3 Code
--------

The code is the systematic Hsiao form of the SEC-DED construction in Automotive SoC reliability test techniques,
section 8, with H = [A\ :sup:`T` | I\ :sub:`8`]. Its 56 data columns are the 8-bit vectors of weight three, so each
check bit covers 56 x 3 / 8 = 21 data bits. The column order is given in Interface and register map, section 8. A
lookup reads 6 x 2 + 3 x 4 = 24 codewords, each with its own decoder, and these decoders are the largest part of
the way-slice estimate in section 11.

Because each check bit covers an odd number of data bits, the all-ones word is a codeword, as is the all-zeros word.
ECC therefore accepts both kinds of word that MBIST leaves behind, and only the valid bits keep them from being used
(section 10.3).

9.4 Errors
----------

A single-bit error is corrected, the corrected data is used, and the event is logged. A double-bit error clears that
entry's valid bit at the CMP edge, the lookup continues as a miss for that entry, and the event is logged.

Software tests the decoders in system through ``ERR_INJECT``, which inverts one bit, or two neighbouring bits, of
the codeword that its ``CODEWORD`` field selects in the next fill written into the macro that ``MACRO`` selects.
Each of the 24 codewords that a lookup reads can be reached this way. The log and the injection register are
specified in Interface and register map, sections 6.1 and 6.2.

9.5 Simulation models
---------------------

``fakeram7_64x256`` has no model in the kit, and the kit's ``fakeram_256x128`` model ORs each write into an array that
starts at X. The project therefore has its own model of both macros, with the kit's module and port names, and uses
it in every simulation. A write replaces the word, the array starts at X, a read returns the word, and the output
goes to X after an edge without ``ce_in``.

10 Clock gating, scan and MBIST
===============================

10.1 Clock gating
-----------------

Gating has three levels. One block-level gate at the ``clk_core`` root drives the block clock, which serves the
pipeline, the caches, the miss queue, the invalidation engine, the registers and MBIST. Its enable is the OR of the
registered flags: queue occupied, miss outstanding, fill pending, response buffer not empty, sweep or drain
active, MBIST running, AHB request waiting, and the synchronized core reset. Each flag is a flop beside the gate, so
the enable settles early in the cycle even though the gate sits near the clock root.

The response-waiting and MBIST flags make sure that an ``INVALIDATE`` or an MBIST start reaching an idle block opens
the gate. The ingress queues, the link interface with both credit counters and the credit return, the core half of
the AHB crossing and the wake logic sit before the block-level gate, on entry-level gates enabled by their own
handshakes and pulses, so a credit pulse that arrives while the block sleeps is still counted.

Unit-level gates serve each way slice, the micro-TLB, the miss queue, the invalidation engine, MBIST and the AHB
side. Entry-level gates serve queue, micro-TLB, miss and response entries, and groups of valid bits. The RAM stage
register of each slice has its own gate, enabled in the cycle after a read of its macro. The synchronized reset is
ORed into every enable. Every gate is a wrapped ``ICGx1`` cell with its test enable on ``scan_en``. At least 90% of
flops must be behind a gate.

10.2 Scan
---------

Scan is full. The flow swaps the flops for ``SDFH`` scan flops after the floorplan and stitches 16 chains by
location after global placement. Chains 0 to 14 are on ``clk_core`` and chain 15 on ``clk_fabric``. With about
10,300 core flops, chains 0 to 14 hold about 690 flops each and must be balanced within 10%. Chain 15 holds about 100
flops and is exempt from the balance rule, because the fabric domain is far too small to fill a core-sized chain.
No chain mixes clocks or ends on the first stage of a synchronizer. ``SDFH`` has only a QN output, so the shift test
allows for inversion along a chain.

10.3 MBIST
----------

MBIST runs March C- on all nine macros in parallel at ``clk_core``, through the wrapper multiplexers and bypassing
ECC, with whole words of zeros and ones (Automotive SoC reliability test techniques, sections 6 and 7). The
algorithm is given in Interface and register map, section 6.3. Its ten operations per address take about 2,560
cycles over 256 addresses, and the 64-word macros are enabled only for addresses below 64.

A start written from software stops the issue of lookups, fills, replays and sweep steps, lets the pipeline empty,
and clears every valid bit of the four caches. The micro-TLB is kept, because the march does not touch it. The march
then runs, and issue resumes when it ends. Responses wait in the response buffer meanwhile, held back by their
credits. The valid bits must be cleared because the march leaves every word holding a valid codeword (section 9.3).

11 Size estimate
================

The planned size is 50,000 cells at ``UTLB_ENTRIES`` = 16, estimated by part as below.

==============================================  ======
Part                                            Cells
==============================================  ======
Micro-TLB                                       8,000
Ingress queues and issue                        5,000
Way slices, valid bits, compare (24 decoders)   16,000
Miss queue, link, fill writer                   5,500
Invalidation engine                             3,000
Registers, crossing, error log                  1,800
MBIST and wrapper multiplexers                  4,000
Synthesis and repair buffers                    6,700
Total                                           50,000
==============================================  ======

The micro-TLB part scales with its entry count at about 500 cells an entry, so the accepted range of 8 to 32 entries
gives about 46,000 to 58,000 cells. The count is chosen after trial synthesis, and throughput is the same at every
count in the range. The estimate holds about 10,400 flops, of which the valid bits (1,728), the RAM stage registers
(1,344 data bits) and the response buffer (512) follow from the cache geometry.

12 Floorplan
============

12.1 Outline
------------

The outline is near-square, and its area is set for 52% utilization, counted as standard cells and macros over the
core area. The macros take 6 x 16.72 x 84.0 + 3 x 33.25 x 46.8 = 8,427 + 4,668 = 13,095 um\ :sup:`2`. The standard
cells are estimated at 7,200 to 8,000 um\ :sup:`2`, from about 10,400 flops at 0.3645 um\ :sup:`2` (``SDFHx1``),
which give 3,791 um\ :sup:`2`, and 39,600 other cells at 0.086 to 0.106 um\ :sup:`2` each. The core area follows as
below.

=======================  ===================  ===================  ========================
Quantity                 Low estimate         High estimate        Frozen outline
=======================  ===================  ===================  ========================
Macros                   13,095 um\ :sup:`2`  13,095 um\ :sup:`2`  13,095 um\ :sup:`2`
Standard cells           7,200 um\ :sup:`2`   8,000 um\ :sup:`2`   7,847 um\ :sup:`2`
Core area at 52%         39,030 um\ :sup:`2`  40,570 um\ :sup:`2`  40,353 um\ :sup:`2` (51.9%)
Side of a square core    198 um               201 um               200.88 um
=======================  ===================  ===================  ========================

The outline was fixed at RTL freeze (commit 26473f5) from the cell area that synthesis of the frozen RTL gave,
45,238 cells with 11,316 flops counted at the area of their scan twins. The exact side at 52% is 200.68 um, which
rounds up to 200.88 um on the site and row grid, and the die adds a margin of 1.08 um on each side, 203.04 um
square. From the freeze on, an RTL change needs a reason from a report, a review or a failing test.

The die area is a goal of the sign-off limits, between 41,200 and 41,250 um\ :sup:`2`, so that the frozen outline
(203.04 x 203.04 = 41,225.2 um\ :sup:`2`) cannot drift.

12.2 Macro placement
--------------------

The macros stand flush with the core edge, with their pin edges facing channels that hold their way slices. Each
macro has its pins on one long edge in M4, with the read-data pins starting at the bottom of that edge and the
address, enable and clock pins at the top. Each macro is moved by less than one M4 pitch towards the core centre
so that its pins sit on tracks. The place and orientation of each macro are listed below.

====================  ======  ===========  ==========================================================================
Macro                 Number  Orientation  Place
====================  ======  ===========  ==========================================================================
Main TLB way 0        0       MY           North-west corner, facing way 1 across a 14 um channel
Main TLB way 1        1       R0           East of way 0
Main TLB way 2        2       MY           Centre of the north edge, facing way 3 across a 14 um channel
Main TLB way 3        3       R0           East of way 2
Stage-2 TLB way 0     4       MY           North edge, facing way 1 across a 14 um channel
Stage-2 TLB way 1     5       R0           North-east corner
CD cache way 0        7       R180         South edge, west of a 14 um channel centred under the die centre
CD cache way 1        8       MX           South edge, east of that channel
STE cache             6       MX           South-east corner, with its own 14 um channel on its west side
====================  ======  ===========  ==========================================================================

The north macros stand upright (R0 and MY), so their read-data pins are at the end nearest the block centre, and
the south macros are flipped (R180 and MX) for the same reason. Each north pair is 2 x 16.72 + 14 = 47.4 um wide and
84 um deep. The three pairs take 142 um of the north edge and leave two slots of about 29 um between them, which
carry the link wires and are kept free of cells by soft placement blockages. The CD pair takes 80.5 um centred on
the die, the STE cache and its channel take 47.3 um in the south-east corner, and about 60 um is left in the
south-west corner. A 64x256 slice holds twice the decoders of a 256x128 slice beside a macro half as tall, so the
south slices extend from their channels into the rows just north of the macros, next to the read-data pins.

12.3 Logic placement
--------------------

The logic follows the data flow from west to east. The ingress queues and the issue arbiter are placed west beside
the ``s_axi`` pins, the micro-TLB centre-west, the pipeline control and the invalidation engine in the centre, and
the OUT stage with the output registers east beside the ``m_axi`` pins. The link interface, the miss queue and the
fill writer are placed north-centre, under the centre pair and between the two slots. The AHB slave, the crossing,
the registers and the MBIST controller are placed in the south-west corner.

12.4 Pins
---------

Pins are grouped by channel in bit order, on M4 on the west and east edges and on M5 on the north and south edges,
two tracks (0.096 um) apart. The upstream pins stand on the west edge and the downstream pins on the east edge, AR
above AW, in one run of about 28 um each near the middle of the edge (y 66 to 95 um), level with the queues and
output registers that they feed. The link request pins are placed in the west slot between the north macros and the
response and level pins in the east slot, so their wires reach the link interface without crossing a macro. The AHB
pins, then the scan, reset and ``clk_fabric`` pins, are placed on the south edge of the south-west corner. The
``clk_core`` pin is placed on the south edge at the die centre, at the foot of the CD channel. The integration
notes list the pins of the final layout by interface, side, layer and span.

12.5 Routing layers
-------------------

Signals use M1 to M7, and M8 and M9 carry power only. The top reserves a third of the M7 tracks for its own buses.
M7 runs north to south, and the reserved tracks form routing blockage bands 4.17 um wide on a 12.5 um pitch across
the whole block, four in each 50 um of width, placed so that the bump columns fall between bands. The LEF abstract
shows the bands, so the top can route over the block. The wide read buses stay inside the slice channels on the
lower layers, so the loss of M7 falls mainly on the long CMP wires and the port wires.

12.6 Power grid
---------------

M1 and M2 carry the standard-cell rails, and M5 and M6 the straps. M5 straps over the macros join the macros' M4
supply stripes. The SoC's bumps lie on a 50 um grid, with VDD and VSS alternating, and the block takes its bump
rows and columns at 25 um from its origin and every 50 um after. M8 and M9 carry a mesh with a VDD and VSS strap
pair centred on every bump row and column, so each bump lands on a strap of its own net, and an M7 strap pair under
each bump column, clear of the reserved bands, joins M6 to the mesh. A core of about 200 um has 4 x 4 = 16 bumps
over it, eight on each net.

13 Clock tree
=============

The root of ``clk_core`` is the block-level gate, placed near the die centre directly north of the ``clk_core`` pin.
The tree serves about 10,400 flops and the nine macro clock pins, and the macros hang on the register tree rather
than on a tree of their own. The units before the block-level gate branch off at its input and are balanced with
the gated sinks. The macro clock pins lie at the top of each pin edge, at the far north and south edges, about
100 um from the root. The tree therefore uses LVT buffers and gates, and a trunk on M6 and M7 with a double-width
rule.

Insertion must stay within 350 ps and skew within 80 ps over every sink at SS, macro clock pins included. The
insertion limit is shared out by segment as below.

==============================================  =======================
Segment                                         Insertion budget at SS
==============================================  =======================
Pin to the output of the block-level gate       90 ps
Trunk to the unit-level gates                   120 ps
Unit and entry gates to the leaves              140 ps
Total                                           350 ps
==============================================  =======================

The root gate hangs directly on the root buffer at the pin, and the tree uses no buffer smaller than BUFx6f,
because a shared leaf buffer ahead of the gate and levels of BUFx4 with a few fF each took the tree over 350 ps
(runs r10 and r11). In run r12 the pin-to-gate segment took 80.1 ps, the gated sinks 191 to 222 ps after it, and the
latest sink 325.1 ps at SS, with 53.8 ps of skew.

The three segments add up to the limit, so each budget is a ceiling, not a target. With the pin away from the root
and ordinary buffers, the same three levels of gates were estimated at about 400 ps, which is why the pin is placed
under the root and the trunk is widened. The ``clk_fabric`` tree serves about 100 flops in the south-west corner and
is held to the same limits.

14 Timing budgets
=================

14.1 RAM stage
--------------

The RAM stage runs from the RAM edge, where the macros are clocked, to the RAM stage register. The kit's macro views
are characterized at the typical corner only, so their arcs are derated by 10% in the SS analysis. The stage is
budgeted as below, and every figure in the table is an estimate because it rests on the typical-only view.

==============================================  =========
Item                                            SS, ps
==============================================  =========
Macro clock to output, 218 ps typical plus 10%  240
Slice wiring and register setup                 110
ECC decode and correction                       480
Stage total                                     830
Period less setup uncertainty (1,176 - 35)      1,141
Margin                                          311
==============================================  =========

The margin also covers the skew between a macro clock pin and its slice registers, which the tree keeps within
80 ps. The hit latency of 6 cycles includes this stage, so the read and the check have no spare cycle to borrow.

14.2 CMP and UTLB stages
------------------------

The CMP stage crosses the outline, because the STE and CD slices are south and the TLB slices north. To keep the
crossing to one wire delay, the ASIDs of both CD ways and the STE's VMID are broadcast to every TLB slice, so all
tag compares run in parallel and only the final select waits for the STE and CD hits. The micro-TLB fill is moved
to OUT for the same reason. The UTLB stage ends with the chip enables of all nine macros, which must arrive 50 ps
typical (55 ps derated) before the RAM edge, after a 16-entry compare of the 73-bit key.

15 Power
========

15.1 Power targets
------------------

Full load is sustained lookups that all miss the micro-TLB while a sweep runs, with every macro active each cycle.
Standard-cell power is measured on the routed netlist with extracted parasitics, from the activity of the
testbench runs named below, and the runs of each ratio are analysed at the same corner.

========================================  =========================  ======================================
Target                                    Bound                      Measured from
========================================  =========================  ======================================
Idle standard-cell power                  At most 15% of full load   ``test=idle`` and ``test=full_load``
Standard-cell power at 25% request rate   At most 45% of full load   ``test=load25`` and ``test=full_load``
Flops behind clock gates                  At least 90%               Final netlist
SLVT cells                                At most 35% of cells       Final netlist
SRAM enabled without an access            Never, and none in idle    Enable counts of the SRAM models
========================================  =========================  ======================================

Idle means configured, with the caches filled and translation enabled, and no traffic. The block-level gate is then
closed, so idle power is the clock tree up to the gates and the leakage. Leakage counts in the idle target, so
standard cells use LVT and RVT, with SLVT only where a path needs it. The 25%-load run offers a quarter of the
full-load run's lookups and sweep steps, with the same address mix.

The SRAM models count each macro's enabled cycles apart from the RTL, and the testbench compares the counts with
the accesses it caused: lookups that miss the micro-TLB, fills, sweep steps of each table and March C- steps.
``idle`` must show no enable in its window, ``full_load`` and ``load25`` exactly their sweep steps and equal
lookup reads in all nine macros, at most one for each lookup, and ``hit_rate`` none for its 64 micro-TLB hits. The results of run r12 are given below, with the
power ratios of the same layout.

========================================  =========================  ===================================
Exit criterion                            Bound                      Run r12
========================================  =========================  ===================================
Idle standard-cell power                  At most 15% of full load   4.6% (0.295 of 6.415 mW)
Standard-cell power at 25% request rate   At most 45% of full load   35.1% (2.250 of 6.415 mW)
SRAM enabled without an access            Never                      Within bounds in seven runs, none in
                                                                     ``idle``
========================================  =========================  ===================================

15.2 IR drop
------------

The static drop must stay within 3% per rail at 1.25 times full-load power. A static drop scales with current, so
the limit is 3% / 1.25 = 2.4% per rail at full-load power, which is the figure the drop analysis is held to. The
macros are taken at 4.0 mW per active 256x128, 3.5 mW per active 64x256 and 0.1 mW when idle. At full load every
macro is active, which gives 6 x 4.0 + 3 x 3.5 = 34.5 mW of macro power, and the standard-cell power comes from
``test=full_load``. The 2.4% is the block's own share, and the drop in the SoC grid above the bumps adds to it.

The drop analysis of run r22 (release 1.2) took 63.7 mW at full load, with the macros' own power views (56.7 mW of
it in the macros). The worst drop of each rail is given below, with the figure at 1.25 times full-load power.

=====  ==================  ==================  ================================================================
Rail   At full load        At 1.25 times       Place
=====  ==================  ==================  ================================================================
VDD    15.81 mV (2.26%)    2.82%               (185.3, 24.4) um, on the STE cache macro in the south-east
                                               corner, 51 um from the nearest VDD bump
VSS    14.39 mV (2.06%)    2.57%               (193.6, 159.8) um, on stage-2 way 1 at the east edge, 41 um
                                               from the nearest VSS bump
=====  ==================  ==================  ================================================================

Both worst points lie where the nearest bump belongs to the other net. Release 1.0 gave 2.24% on both rails
(run r12).

15.3 Power runs
---------------

Each power run starts from a configured state. MBIST writes every word of the nine macros, sixteen misses are
held in the ingress queues by the downstream ports so that every queue and miss entry is written, an
``INVALIDATE`` of an unused VMID loads the sweep registers, and each page of the workload is looked up twice,
because a micro-TLB entry is filled only by a main-TLB hit. The run then prints ``FIGURE workload_start_ns`` and
the note ``warm-up done``, and its workload follows. The project check takes the last 3,000 ``clk_core`` cycles of
each run, which begin after the note, with the macro models holding their outputs between reads. Sign-off takes
``full_load`` from the figure to the end of the run.

The figures of run r12 are given below, at the typical corner on the routed netlist with extracted wires. No net
was at X in any window. The clock tree above the block-level gate takes 0.250 of the 0.295 mW of idle, and the
clock group half of the 25%-load power, because one lookup in eight cycles keeps the block-level gate open in most
cycles.

==============  ==========  ==============  ===========  ==========  ==========  ============
Run             Clock (mW)  Registers (mW)  Logic (mW)   Cells (mW)  Share       X time
==============  ==========  ==============  ===========  ==========  ==========  ============
``idle``        0.265       0.021           0.008        0.295       4.6%        0.00%
``load25``      1.126       0.750           0.374        2.250       35.1%       0.00%
``full_load``   2.000       2.581           1.833        6.415       100%        0.00%
==============  ==========  ==============  ===========  ==========  ==========  ============

16 Verification
================

16.1 Reference model
--------------------

The reference model is a transaction-level model of this specification, written before the RTL, and the testbench
uses it as its scoreboard. From the tables that the testbench's TCU model holds, it predicts for every accepted
request its downstream address, memory type and user bits, and the orders in which requests may leave. It is
untimed, and the timing figures are measured separately. Around an invalidation it holds the tables from before
and after. A request that makes its downstream handshake before ``INV_DONE``, or before ``STATUS.GINV_BUSY``
falls, may use either, and one that makes it later must use the tables from after.

The testbench is written from this specification and Interface and register map, apart from the RTL. Its TCU
model also keeps the rules of Integration notes, section 3.

16.2 Testbench runs
-------------------

The testbench selects one of twelve runs with ``+test=NAME``, and the twelve together take less than 40 seconds.
Each run checks every downstream request against the reference model and ends with ``BENCH PASS`` or ``BENCH FAIL``.
The runs and what each must contain are listed below.

====================  ===========================================================================================
Run                   Content
====================  ===========================================================================================
``full_load``         Sustained lookups on both channels that all miss the micro-TLB and hit the main TLB, with
                      back-to-back sweeps so that lookups take every other slot. The power workload.
``idle``              Configuration, cache fills and translation enabled, then a window without traffic in which no
                      macro may be enabled.
``load25``            A quarter of the full-load lookups and sweep steps, with the same address mix. Each sweep
                      starts four times a full-load sweep's length after the one before.
``hit_rate``          Back-to-back hits on one channel, then on the other. Sequential accesses into new pages, with
                      the micro-TLB checked for duplicate fills.
``main_hit_latency``  Single requests without contention: a micro-TLB hit, and a micro-TLB miss that hits the main
                      TLB.
``sweep``             A full 256-set sweep with lookups in every other slot. A fill and then an ``INVALIDATE`` of
                      the same page with replays waiting. An ``INVALIDATE`` during a long walk with AW results held
                      behind it. A refill racing a lookup of the old word. A global invalidate with a walk in
                      flight, and with the pattern of the fill case. A global invalidate written during a sweep.
                      Two ways holding different translations of one page.
``ordering``          AR order per ID, AW order across IDs, hit-under-miss, downstream back-pressure, and the
                      alternation of AR and AW.
``misses``            Merging, all eight miss entries in use under a stream of hits that must keep one translation a
                      cycle, SubstreamID-valid alternating on one page, every fault cause, and replay after the
                      cache entry was evicted. A VA invalidation beside a valid entry of the same valid-bit group.
``ecc``               Single and double errors injected into every macro and found by lookups and by sweep steps,
                      with the log, counters and interrupt checked. A refill of a used way. An ``ERR_INJECT``
                      write swept across the cycle of the fill that uses the armed injection. An injection that
                      stays armed while the fill of a miss made stale by a global invalidate is discarded.
``resets``            Each reset alone in mid-traffic, and an access in the first cycle after each reset ends. A
                      core reset on an idle block followed by lookups that must miss. A core reset with a walk
                      outstanding. AHB accesses during a core reset. Each reset alone during an ``ERR_INJECT``
                      write, with the injection left armed checked by a fill, and a request and an access in the
                      first cycle after the reset.
``ahb_mbist``         Every register and the access errors. MBIST on every macro, started on an idle block and
                      under traffic, after which every lookup that misses the micro-TLB must also miss the caches.
                      A global invalidate after a TCU restart while MBIST holds the old walk's answer, with the
                      final message or only a non-final ``FILL_TLB`` buffered, after which the read and later
                      lookups must take the new mapping.
``link``              The TCU level rising several cycles after the block's, an ``INVALIDATE`` reaching an idle
                      block, many invalidations on an idle block followed by misses, the credit kept for
                      ``INV_DONE``, and a TCU restart with misses and an ``INVALIDATE`` pending. Grants of 64,
                      100 and 255 request credits, each followed by 24 misses on both channels.
====================  ===========================================================================================

The testbench drives the block at its ports alone. Cases that need an internal event, such as one reset
synchronizer resolving an edge late or a clock gate's latch closing before a late enable, are unit benches in
``tests/unit``, which force that node: ``tb_core_release`` releases the core reset with either ``rst_core_n``
synchronizer an edge late and checks that the request offered at the release is taken once, after the core has left
reset, and ``tb_ahb_bridge`` asserts a core reset at a held register read with the reply gate closed over that edge
and checks the ERROR response.

16.3 Figures
------------

Three runs print a figure line, which sign-off compares with its bound. Sign-off takes a figure from the power
workload's run whenever that run prints it, so ``full_load`` prints none of these lines.

====================================  ====================  ==========================================  ========
Line                                  Run                   Meaning                                     Bound
====================================  ====================  ==========================================  ========
``FIGURE hit_rate_pct``               ``hit_rate``          100 x translations / cycles, for            >= 100
                                                            back-to-back hits on one channel
``FIGURE main_hit_latency_cycles``    ``main_hit_latency``  Handshake to handshake, for a micro-TLB     <= 6
                                                            miss that hits the main TLB
``FIGURE sweep_cycles``               ``sweep``             ``INVALIDATE`` in to ``INV_DONE`` out, for  <= 1,100
                                                            a full sweep with lookups in every other
                                                            slot
====================================  ====================  ==========================================  ========

The hit rate counts from the first to the last downstream handshake, and the latency from the upstream to the
downstream handshake without contention.

``full_load`` prints one line of its own, ``FIGURE workload_start_ns``, the time at which its workload starts after
the configured start of section 15.3. It has no bound, and sign-off's power window starts there.

16.4 Protocol models
--------------------

The link protocol and the lookup pipeline are model-checked before their RTL is written, at the smallest size at
which requests collide. The link model holds the messages, levels and credits of both ends, and a message that a
state does not expect is an error. The pipeline model follows the stages of section 5 cycle by cycle, with all
their tables and only the stalls and bypasses specified here. Both check ownership, data, order and deadlock, and
they run outside CI. What they leave out, the rules they settle and their results are given in Protocol models,
and each counterexample becomes a directed case in the ``sweep`` or ``link`` run.

16.5 Project checks
-------------------

The project's own scripts cover what sign-off does not measure. They run a shift simulation through every chain of
the scanned netlist, and a short four-state simulation in which no control output may be unknown after reset. They
compute the power ratios of section 15.1, the share of gated flops and the share of SLVT cells, and measure
insertion and skew on every routed run at SS. A floorplan script holds the placed design and the flow's settings to
the utilization, keep-outs, pin sides, macro orientations, scan chains and routing layers of sections 10.2 and 12.

17 Sign-off
===========

The sign-off configuration is ``signoff/rayne_tbu.toml``, which includes the specification's limits in
``signoff/rayne_tbu.limits.toml``. Sign-off covers function, equivalence, crossings, timing in the three modes at the
slow and fast corners with extracted parasitics, layout, the power grid, static IR drop, and DRC and LVS. No limit
is relaxed, and every timing exception has a written reason.

Each landing runs the lock, design and testbench checks, mutants from the first landing whose testbench passes, and
coverage from RTL freeze. It also runs the flow through global placement, which fails on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected supply, and the equivalence checker then
proves that netlist equal to the RTL. The early sign-off check and the floorplan rules run on the placed database.
A full rebuild from a clean checkout to GDS, with the complete sign-off run and the scripts of section 16.5, runs
outside CI. The design is signed off when one such run gives ``SIGNOFF PASS`` and the scripts pass. Until then each
miss stands in ``signoff/pending`` with its figure.

The hand-off views are the GDS, the LEF abstract with the M7 bands, the Liberty timing model, the netlist, the SPEF
and the SDC of each mode. Their use is described in Integration notes, section 5.

18 Release 1.2 implementation plan
==================================

Release 1.2 implements the RTL with the ``CODEWORD`` field from synthesis to GDS again, on release 1.0's outline,
macro places, pins, M7 bands and power grid. It changes the clock tree, the scan stitching, the hold repair and the
synthesized area, and it keeps the RTL's function, the constraints and the 16-chain scan plan. The baseline is
release 1.1, whose sign-off figures come from run r17 and were reproduced by run r18. Release 1.1 kept release 1.0's
clock tree and placement, so the tree and hold-buffer figures below come from the layout of run r12.

18.1 Targets
------------

The targets are listed below against the baseline, with the subsection that derives each.

==============================================  ======================  ========================  =======
Figure                                          Release 1.1             Release 1.2               Section
==============================================  ======================  ========================  =======
Latest ``clk_core`` sink at SS, sign-off's      325.1 ps (r12)          at most 300 ps            18.2
parasitics
``clk_core`` skew (sign-off)                    47.9 ps                 at most 80 ps             18.2
``clk_fabric`` mean arrival against             173.6 ps earlier        within about 12 ps        18.3
``clk_core``'s, SS
Scan-input hold cells, every stage              7,496 (r18)             a few tens                18.4
Hold and delay cells of hold repair, by pin     10,427 (r18)            at most 690               18.6
fed, every mode
Hold slack at FF, every mode                    +0.4 ps (capture)       at least +5 ps            18.6
Synthesized cells                               48,830                  at most 47,424            18.7
Standard-cell power at full load (TT)           7.14 mW                 below 7.14 mW             18.8
Setup slack at SS, ``func``                     +64.7 ps                at least +50 ps           18.9
==============================================  ======================  ========================  =======

Release 1.1 took 56.7% of the core after routing, with 63,370 placed cells and 624,542 um of wire, and its hold
slack at FF was +12.4 ps in ``func`` and ``shift``. The outline, the macros, the pins and the M7 bands do not change,
so the LEF abstract keeps release 1.0's pins. Since the pin placer's result follows the netlist, the floorplan
places each pin from a list written from release 1.1's LEF view (``flow/pin_positions.tcl``).

18.2 Core clock tree
--------------------

Every gated branch of ``clk_core`` passes the block-level gate, a unit gate and, in the queues, the micro-TLB, the
miss queue and the invalidation engine, an entry gate. The tree builder puts one large buffer behind each gate, so a
gate level costs about 60 ps at SS, and it balances every other branch to the deepest one. The free-running branch,
which leaves the trunk ahead of the block-level gate, starts with two single buffers in series beside the root gate
(DEF md5 2d403896), which only pad it. Two stages therefore go once the tree is built:

1. The first single buffer of the free-running branch is taken out, so that branch moves one stage (about 25 ps)
   earlier.
2. The large buffer behind the root gate is taken out, and the root gate takes the largest size of the kit's clock
   gates (``ICGx8DC``) and drives the trunk's second level itself. Every gated sink moves about 20 ps earlier.

The two moves keep the free-running and the gated sinks together, so that the paths between them, such as the queue
entries into the pipeline, keep their hold. Taking the second single buffer out of the free-running branch as well
moves it 25 ps ahead of the gated sinks, and a trial layout then needed over 700 hold cells on the paths from the
queues into the pipeline and the output registers (run r19). The macros stay on the register tree. The target is a
latest sink of at most 300 ps at SS on sign-off's parasitics, with the skew within 80 ps and a build target of 40 ps.

18.3 Fabric clock delay
-----------------------

The ``clk_fabric`` tree serves the 74 flops of the AHB side. In release 1.1 its mean arrival was 101.3 ps at SS,
173.6 ps ahead of ``clk_core``'s, which caused release 1.0's capture misses (Integration notes, section 6.1). Once
both trees stand, the flow inserts BUFx4 stages at the fabric root, one at a time, and times the mean arrival of the
fabric registers against that of the core registers at SS after each, until the gap is below half a stage. A stage
adds 13 to 15 ps at FF and 22 to 28 ps at SS, so six or seven stages are inserted and the fabric mean lands within
about 12 ps of the core's. The FF arrivals follow, because the same cells make up both trees. The capture-mode
crossings then meet hold as same-clock paths do, and the AHB port arcs of the timing models move by the added delay.

The fabric reset reaches the clears of ``u_crossing_reset_sync`` and ``u_fabric_reset_sync`` through the
``scan_mode`` bypass, a single buffer, against removal times of 30 to 46 ps at SS. These clears still miss removal
in capture after the delay, and they are repaired as in section 18.6.

18.4 Scan stitching
-------------------

The chain plan of section 10.2 stays, with 15 core chains of equal length and chain 15 on ``clk_fabric``. The
placement stitch by location is kept for the floorplan and scan check and the early sign-off run, and the chains are
stitched again once the clock tree stands, by the rules below.

1. Flops are grouped by their leaf clock net, and the leaves are taken in a serpentine through bands of 10 um by the
   centre of their flops. The sequence is cut into 15 core chains of equal length, so each chain keeps one stretch of
   the die.
2. Within a chain, flops follow in order of falling clock arrival at SS, in buckets of 5 ps, and by their place in
   the stretch inside a bucket. A hop then never captures more than 5 ps after it launches.
3. The two stages of a synchronizer stay next to each other, and no chain ends on a first stage.
4. The buffers that repair put on the placement chains are removed, and the port buffers of ``scan_in`` and
   ``scan_out`` are kept.

The kit's ``SDFHx1`` takes about 30 ps from clock to QN at FF and needs about 5 ps of hold on SI, so a hop on one
leaf meets hold with about 15 ps before the derate. In the trial layouts under 150 of 11,314 hops go to a later leaf,
by at most 4 ps (run r19).

18.5 Hold at the input ports
----------------------------

The input budgets hang on the register nearest the mean arrival, and every input bit fans out to the entries of its
queue or link. At FF the early derate on that register's clock path and the late derate on the entry's leave about
17 ps between them, and the 10 ps hold uncertainty comes on top, so a port path that is only the port buffer misses
hold at most entries. Repair would put one hold cell at each entry, eight for each bit. The flow instead sizes the
port's own buffer up to the kit's hold buffers (``HB1xp67`` to ``HB4xp67``) on the global routes, until the port meets
10 ps of hold, as long as the port's worst setup slack stays above 150 ps. No delay therefore lands on the stem of a
setup-critical port such as ``s_axi_arid``. In capture the same sizing applies to the reset ports alone.

18.6 Hold repair
----------------

Hold is repaired once, on the extracted routed layout, in four rounds: ``func`` with the scan inputs set aside, to
11 ps at FF, capture with the crossings and the fabric reset, to 11 ps, the scan inputs in ``func``, to 12 ps, and
the paths from the input ports alone, to 20 ps. A fifth round in ``func``, to 11 ps, runs only where a miss is left
(section 19.5). Sign-off's extraction read the worst register path 6 ps below the
layout tool's (r20), and a chain head 4.6 ps below it, since the two hang the input budgets on different registers
at the mean arrival (r21). The margins therefore leave at least +5 ps at sign-off. Each round's exceptions are
lifted when it ends, because reading the constraints again keeps them.

The repair takes the cell with the most delay for its area, which is ``HB1xp67`` or a plain ``BUFx2`` at about
10 ps a cell at FF, and strung 1,986 of them on the layout of r21. In these rounds only ``HB3xp67`` and ``HB4xp67``
are allowed, with ``BUFx2`` to ``BUFx4`` barred, so that one cell mends most misses: 1,253 cells at the same
slacks (r21). ``HB4xp67`` alone gave 1,080 cells but took 4.5 ps of setup. The setup repair of the earlier stages
runs with hold set aside and adds no hold cell.

The closure report counts every hold cell of the layout by stage and pin fed. Release 1.1 holds 10,427 of them
(run r18): 5,961 of the clock-tree stage, 2,399 of the global-route repair, 1,752 of the routed repair and 315 of
the ECO. The figure of 2,062 given for release 1.1 elsewhere counted only the last two stages, so the bound of 690
cells, a third of it, is a fifteenth of the real count. It stays the target.

18.7 Area
---------

A synthesis of the RTL with ``CODEWORD`` gave 48,830 cells (r17), 3,525 more than release 1.0's 45,305, while
release 1.1's hand-written change of the same function took 2,119. Synthesis merges the BIST multiplexer, the
codeword-0 injection and the encoder outputs into complex gates ahead of each macro data pin, and then builds them
again for the codewords that the injection now reaches. The target is at most 47,424 cells (45,305 + 2,119), that
is, no more than the hand-written change, by RTL structure or synthesis settings. This work is in progress, and its
levers are the following.

* One injection mask for each way store, decoded once from ``BIT``, ``DOUBLE`` and ``CODEWORD`` and applied by one
  XOR at each data bit, in place of logic for each codeword.
* The order of the encoder, the injection and the BIST multiplexer at the data pins, chosen so that their merge
  into complex gates is not repeated for each codeword.
* Synthesis settings that keep the encoder outputs apart from the multiplexer and the injection.

The utilization check of section 16.5 holds the synthesized cell area to 52% of the frozen core, which leaves
7,888 um\ :sup:`2` beside the macros, and release 1.0 took 7,856.3 um\ :sup:`2` (r18). The cells that the field
added in r17's synthesis averaged 0.087 um\ :sup:`2` (306 um\ :sup:`2` for 3,525 cells), at which 47,424 cells
would take about 8,040 um\ :sup:`2`, or 52.4%. Meeting that check as it stands needs about 150 um\ :sup:`2` less,
some 1,750 cells of that size, so the cell target alone does not secure it.

18.8 Power
----------

Standard-cell power at full load in release 1.1 was 7.140 mW of 63.756 mW (r17, typical corner): 1.972 mW in the
clock network, 2.517 mW in the registers, 2.496 mW in the other logic and 0.155 mW in its 10,427 hold cells
(``make report-power``, run r18). The changes of release 1.2 are estimated below.

=========================================  ===============  ================================================
Change                                     Estimate at TT   Basis
=========================================  ===============  ================================================
About 1,000 hold cells against 10,427      -0.14 mW         15 nW a cell, release 1.1's hold-cell power
                                                            over its count
Two clock buffers fewer at the head of     -0.01 mW         One BUFx8 and one BUFx24 at 850 MHz, about
the tree                                                    4.5 and 9 fJ a cycle with their loads
At least 1,406 fewer synthesized cells     -0.01 mW         7 nW a cell, as release 1.1's 2,608 added cells
                                                            raised cell power by 0.019 mW
Six or seven fabric delay stages           +0.01 mW         BUFx4 at 400 MHz, about 3 fJ a cycle each
Total                                      about 7.0 mW     about 0.15 mW below release 1.1
=========================================  ===============  ================================================

18.9 Setup timing
-----------------

Setup at SS in ``func`` must stay at or above +50 ps (release 1.1: +64.7 ps on ``s_axi_arid[4]``). The plan moves
the free-running branch one stage earlier, and the effects on setup are listed below.

===============================================  ==================  ===========================================
Paths                                            Change at SS        Note
===============================================  ==================  ===========================================
Block clock into the free-running branch, for    -30 to -40 ps       Each such path needs more than about +90 ps
example the OUT stage into the queue entries                         in release 1.1 to keep the target
Free-running branch into the block clock         +30 to +40 ps
Input ports into the free-running registers      about -23 ps        Section 18.5
Stem of ``s_axi_arid[4]``                        up to +153 ps       Hold delay moves off the stem
Fill data into the macro data pins               new synthesis       +48.3 ps in r17 on the layout tool's
                                                                     extraction, +64.7 ps or more on sign-off's
===============================================  ==================  ===========================================

The write path into the macro data pins is synthesized anew. The SDC read-back (Integration notes, section 5.5)
holds the layout tool's worst setup figure within 15 ps of sign-off's, so this path must meet the target on both
extractions.

19 Release 1.3 speed grade plan
===============================

Release 1.3 adds a 1.0 GHz grade of ``clk_core`` to release 1.2, with release 1.2's RTL, cycle counts, outline,
macros, pins and M7 bands. One layout is built against ``clk_core`` at 1,000 ps, and its GDS is signed off by
``signoff/rayne_tbu.toml`` at the specification's 1,176 ps and by ``signoff/rayne_tbu_1000.toml`` at 1,000 ps. Only
the core period changes in ``func``, and the bound on crossings and asynchronous inputs follows it to one core
period (1,000 ps). The external delays, the uncertainties, ``clk_fabric``, the shift and capture clocks, the
corners, the 5% derates and the macros' 10% derate stay those of sections 2, 3 and 14. The constraints take the
period from ``CLK_CORE_PERIOD`` (``constraints/rayne_tbu_period.sdc``), which the layout sets to 1,000. Synthesis
keeps the specification's 1,176 ps, so the netlist is release 1.2's and the grade's speed comes from the layout
(section 19.7).

The figures come from release 1.2's sign-off (r22) and release run (r23), from release 1.2's routed layout timed by
sign-off at 1,000 ps, and from two layouts built from synthesis at 1,000 ps. Run b1 kept release 1.2's flow, with
LVT and RVT cells alone. Run s1 (commit d816a81) adds the threshold-voltage plan and a guard that kept the hold
repair off setup-critical nets, in place of which the present flow has the setup bound of section 19.5, and its
slack, clocks and electrical checks at 1,000 ps passed in sign-off.

19.1 Targets
------------

The targets of the grade are listed below against release 1.2, with the figures of the trial layout s1, those of
the release (run r25, both sign-off runs of the layout of commit 8ac91b7) and the subsection that derives each.
Slacks are sign-off's at SS in ``func`` unless the row says otherwise.

=============================================  ============  ===============  ============  ============  =======
Figure                                         Release 1.2   Target           s1            Release 1.3   Section
=============================================  ============  ===============  ============  ============  =======
Setup slack at 1,000 ps                        -107.9 ps     at least 0 ps    +26.6 ps      +24.3 ps      19.2
Setup slack at 1,176 ps                        +68.1 ps      at least +50 ps  not run       +200.3 ps     19.2
Hold slack at FF, every mode                   +13.5 ps      at least +5 ps   +13.8 ps      +13.7 ps      19.5
Latest ``clk_core`` sink at SS (closure)       317.8 ps      at most 300 ps   not run       272.1 ps      19.4
``clk_core`` skew (sign-off)                   50.1 ps       at most 80 ps    28.4 ps       45.5 ps       19.4
Port registers from the mean arrival, SS       28.7 ps       at most 50 ps    14.2 ps       26.4 ps       19.4
SLVT cells                                     none          at most 35%      5.44%         4.42%         19.3
Idle cell power at 1.0 GHz, of full load       5.1% (850)    at most 15%      not run       7.4%          19.3
Cell power at full load, 1,176 ps              6.990 mW      at most 7.689    not run       7.230 mW      19.1
Hold and delay cells                           1,253         at most 1,253    1,205         1,112         19.5
Worst 100 ends with hold cells, 1,000 ps       95 (b1)       none             not run       44            19.5
Static IR drop at 1.25x, 1.0 GHz               3.31%         at most 3%       not run       2.03%         19.6
Synthesized cells                              44,613        at most 47,424   44,999 (*)    44,613        19.7
Utilization at the floorplan                   51.95%        51% to 52%       52.04% (*)    51.95%        19.7
=============================================  ============  ===============  ============  ============  =======

(*) s1 was synthesized at 1,000 ps. The release is synthesized at 1,176 ps, which gives release 1.2's netlist
(section 19.7). Release 1.2's setup at 1,000 ps is its routed layout timed at that period, its IR figure is scaled
from r22 in section 19.6, and its 95 worst ends are those of the trial b1, which kept release 1.2's flow. The
cell power at 1,176 ps is sign-off's at full load, against the goal of 7.689 mW, a tenth above release 1.2's.
The release misses one target: 44 of the 100 worst ends at 1,000 ps carry hold or delay cells (section 19.5).

19.2 Setup budgets by class
---------------------------

Every ``clk_core`` path in ``func`` has 176 ps less at 1,000 ps than at 1,176 ps, because the external delays, the
uncertainties and the derates are fixed in ps. The time left inside the block is 1,000 - 470 - 35 = 495 ps at the
upstream ports and 1,000 - 590 - 35 = 375 ps at the downstream and link ports, inputs and outputs alike, and
1,000 - 35 = 965 ps between registers, all before the setup time of the capturing cell and the derates. A RAM stage
has 965 - 240 = 725 ps after the macro's derated clock to output. The AHB-Lite ports keep their 1,300 ps.

Release 1.2's routed layout (r22, DEF md5 a79be5ff), timed by sign-off at 1,000 ps, failed setup at SS on 1,704
endpoints. They are split by class below, with the worst slack of each class on that layout, in b1 and in s1, all
from sign-off at 1,000 ps.

===============================  ===========  =======  ===========  ==========  ==========
Class                            Budget       Failing  Release 1.2  b1          s1
===============================  ===========  =======  ===========  ==========  ==========
Upstream inputs (``s_axi``)      495 ps       86       -68.0 ps     +41.9 ps    +31.2 ps
Downstream inputs (``m_axi``)    375 ps       53       -107.9 ps    +18.3 ps    +43.6 ps
Link inputs (``tcu``)            375 ps       90       -91.1 ps     +23.0 ps    +43.7 ps
Outputs                          495, 375 ps  7        -64.7 ps     +72.9 ps    +61.9 ps
Register to register             965 ps       1,186    -107.9 ps    +28.6 ps    +26.6 ps
RAM stage                        725 ps       68       -93.3 ps     +32.8 ps    +35.1 ps
Macro inputs                     965 ps       201      -79.3 ps     +59.5 ps    +64.6 ps
Clock-gate enables               965 ps       13       -54.9 ps     +47.2 ps    +99.5 ps
All endpoints                                 1,704    -107.9 ps    +18.3 ps    +26.6 ps
===============================  ===========  =======  ===========  ==========  ==========

The placement's repair alone does not close these. Release 1.2's netlist placed against 1,000 ps kept four failing
endpoints after it, on estimated wires and ideal clocks, the worst a CD macro's read data through the ECC decode at
-87.9 ps (trial placement of commit 9bfa019). In b1 and s1 the netlist was synthesized against 1,000 ps, which gave
44,999 cells and missed the clock by 40 ps on synthesis's own estimate of wires, tree and port buffers, and the
layout's repair at placement, after the tree and at global route sized, buffered and swapped threshold voltage. b1
reached +18.3 ps by sign-off in this way, and s1 +26.6 ps, where the layout tool read +17.4 ps after routing. The
classes closed as follows.

* Register to register and downstream inputs. The worst paths of release 1.2 carried hold cells, 86.3 ps of
  ``HB3xp67`` from ``u_aw_queue.state_q[6][2]`` into ``u_aw_output.data`` and 34 ps from ``m_axi_awready`` into
  ``u_aw_output.drain`` (r22). The setup bound of the hold repair (section 19.5) keeps hold cells off such paths,
  which leaves 21.6 and 73.9 ps for synthesis and repair to find.
* RAM stage. The worst read path of release 1.2 needed 93.3 ps more than its 965 ps. The stage's estimate of 830 ps
  (240 ps of macro, 110 ps of wiring and setup, 480 ps of decode) falls about 230 ps short of that routed path, and
  its margin of 135 ps at 1,000 ps no longer covers it.
  The placement's repair did not close the class on release 1.2's netlist (the trial placement above), and in b1
  the decoders synthesized against 1,000 ps did.
* Link inputs. Each ``tcu_rsp_data`` bit runs from the east slot to the four entries of the response buffer, a path
  of wire and buffers that the layout's repair sizes.
* Outputs, macro inputs and clock-gate enables. The seven outputs are ``tcu_req_valid`` and two ``tcu_req_data``
  bits from the link's request register, and the handshake valids, ``tcu_rsp_credit`` and ``tcu_link_up`` from the
  reset synchronizer ``u_port_reset`` that forces them low (section 3.4). These classes met with margin in b1.

19.3 Threshold voltage
----------------------

Synthesis maps to LVT and RVT cells alone, and the netlist that the equivalence checker proves and the floorplan's
area check contain no SLVT. The layout uses SLVT in two places, under the 35% bound of section 15.1.

1. Every buffer and gate of the ``clk_core`` tree, which shortens the insertion delay (section 19.4). The fabric
   delay stages stay BUFx4 in LVT, since they are there to add delay.
2. Data cells that the repair at placement, after the tree and at global route swaps for setup slack at SS.

SLVT data cells thus land on long paths, whose hold slack is large. Hold and delay cells, the hold buffers of
the input ports among them, are RVT, and short paths keep the cells that synthesis gave them. In s1 no
SLVT data cell lies on a path with less than 25 ps of hold slack at FF in ``func``, while 4,213 RVT and 193 LVT cells
do (open timer on s1's routed netlist with the layout tool's parasitics).

The cells of s1's routed layout, taps, fill and decaps aside, are split by threshold voltage below, with their leakage
at TT. The leakage is the open timer's on s1's routed netlist with the typical libraries, every input at one half
probability and no switching. The last column takes each SLVT cell as its LVT twin.

=====================  =======  ======  ============  =================
Threshold voltage      Cells    Share   Leakage, TT   Same cells in LVT
=====================  =======  ======  ============  =================
SLVT, clock tree       857      1.6%    25.8 uW       2.6 uW
SLVT, data             2,019    3.8%    12.6 uW       1.2 uW
LVT                    4,976    9.4%    4.1 uW        4.1 uW
RVT                    44,976   85.1%   5.1 uW        5.1 uW
Total                  52,828   100%    47.6 uW       13.0 uW
=====================  =======  ======  ============  =================

The SLVT cells add 34.7 uW at TT, 23.3 uW in the tree and 11.4 uW in data cells, about ten times what the same cells
leak in LVT. Release 1.2's netlist gives 9.7 uW by the same method. Idle is the clock tree above the block-level gate
and the leakage. Release 1.2 idled at 0.318 mW against 6.299 mW at full load, with 0.016 and
0.015 mW of leakage (project power check of r23 over its own window, at 1,176 ps). With the switching power scaled
by 1.176 and the SLVT leakage added, idle comes to (0.302 x 1.176 + 0.016 + 0.035) / (6.284 x 1.176 + 0.015 +
0.035) = 0.406 / 7.440 mW, about 5.5% of full load against the 15% bound. The project's power check follows the
simulated states and read 1.6 times this method's leakage on release 1.2. The SLVT cost may read up to about
0.06 mW there, which keeps idle under 6%.

19.4 Clock tree and port-register window
----------------------------------------

The tree keeps release 1.2's structure, with the block-level gate as its root at the die centre and up to three gate
levels to a register, and every buffer and gate is SLVT. The limits of 350 ps of insertion and 80 ps of skew at SS
stay, as does release 1.2's target of a latest sink at most 300 ps at SS on sign-off's parasitics, which its LVT
tree missed at 317.8 ps with a mean arrival of 265.8 ps (r22). In s1 the tree builder put the ``clk_core``
registers at 227.9 to 249.8 ps with 21.9 ps of skew. Sign-off's sink arrivals of s1 at SS have a mean of 218.9 ps,
46.9 ps earlier than release 1.2's, and span 28.4 ps up to 233.4 ps, against 50.1 ps up to 294.5 ps for release 1.2
on the same measure. The closure report's latest sink of the release is 272.1 ps (r25). A path whose launch and capture
clocks part near the root pays the 5% derate on both unshared branches, about a tenth of the insertion delay, and
the earlier tree returns about 5 ps to such paths at SS.

The BUFx4 stages at the ``clk_fabric`` root, which bring its mean arrival to that of ``clk_core``, are five in s1.
On sign-off's parasitics the two means are 208.1 and 218.9 ps at SS, within the 12 ps that release 1.2 aimed at.

The port budgets count from the mean arrival at the registers, so a port register clocked off the mean moves that
much time between the port's setup and its hold. Sign-off's clocks check holds every register on a port path, at
every corner, within 5% of the period or 30 ps of the mean arrival for ASAP7, and it applied the 5% at 1,176 ps
(58.8 ps, r22). At 1,000 ps the window is 50 ps for ``clk_core``, and it stays 125 ps for ``clk_fabric``. Release
1.2 kept its 2,953 core port registers within 28.7 ps of the mean at SS (r22). s1 keeps its 2,960 within 13.8 ps in
``func`` and within 14.2 ps in every mode.

19.5 Hold
---------

Hold is repaired as in release 1.2, once on the extracted routed layout in four rounds, ``func``, capture, scan
inputs and input ports, to margins of 11, 11, 12 and 20 ps at FF, with ``HB3xp67`` and ``HB4xp67`` in RVT alone
(r21). A hold cell on a path near the setup target costs clock rate, so the ``func``, scan and port rounds give the
hold repair a setup margin of its own: every path through a cell that it adds must keep the slack of the 100th worst
``func`` endpoint at SS plus 20 ps (``guard_endpoints`` and ``hold_setup_guard`` in ``flow/settings.tcl``), taken
again before each round. The 20 ps cover the port paths, whose budgets the layout tool and sign-off hang on different
registers; sign-off read the worst port path at 1,000 ps 15.9 ps above the layout tool (r30). Under that margin the
repair splits the loads of a net and delays only the branch that misses hold, such as the queue entries behind an
input bit that also feeds the order-ID compare. The capture round, whose clocks are slower, keeps every net whose
worst ``func`` setup slack at its driver lies under 150 ps from change. A fifth round with the plain setup margin of
10 ps repairs whatever miss the bound left, and the recovery of section 20.2 then removes the cells in excess.

A guard that kept the nets of each endpoint's worst path from change left the other inputs of a compare unguarded:
on the layout of r30 the capture round put an ``HB3xp67`` on ``s_axi_arid[0]`` ahead of the compare, and 71 of the
100 worst endpoints at 1,000 ps carried hold or delay cells. The hold and delay cells of each round of the present
repair on the layout of commit 346af8d (DEF md5 dca9749a) are listed below (r32, the layout tool's log).

==================================  ======
Round                               Cells
==================================  ======
``func``, scan inputs aside         627
Capture                             47
Scan inputs                         212
Input ports                         118
Fifth ``func`` round                5
Removed by the recovery             -439
Left                                570
==================================  ======

Release 1.2 holds 1,253 such cells, which the grade keeps as its bound, and none of the 100 worst ``func``
endpoints at SS at 1,000 ps may carry one on its path (closure report). On that layout no hold or delay cell lies on
the 100 worst endpoints, which reach from 38.7 to 90.8 ps, nor on the worst path at either grade, and the hold slack
at FF is +9.2 ps in every mode (sign-off, r32).

19.6 Power and IR drop
----------------------

All of the full-load power but the leakage scales with the clock. Release 1.2 took 63.65 mW at full load, 1.17 mW of
it leakage, and its static drop at full load was 2.26% on VDD and 2.06% on VSS (r22). At 1.0 GHz the same design
with the SLVT leakage of section 19.3 takes (63.65 - 1.17) x 1.176 + 1.17 + 0.035 = 74.68 mW, 1.173 times as much,
and the macro allowances of 4.0 and 3.5 mW become 4.70 mW for each active 256x128 and 4.12 mW for each 64x256.
A static drop scales with current, which gives the figures below against the limit of 3% per rail at 1.25 times
full load, or 2.4% at full load.

=====  ===========================  ==================  ===================
Rail   Full load, 1,176 ps (r22)    Full load, 1.0 GHz  1.25 times, 1.0 GHz
=====  ===========================  ==================  ===================
VDD    2.26%                        2.65%               3.31%
VSS    2.06%                        2.42%               3.02%
=====  ===========================  ==================  ===================

Both rails exceed the limit at 1.0 GHz. At the same currents the grid must lower the worst drop by at least 9.5% on
VDD (2.4% against 2.65%) and 0.7% on VSS. Both worst points lie where the nearest bump belongs to the other net, VDD
on the STE cache macro in the south-east corner, 51 um from the nearest VDD bump, and VSS on stage-2 way 1 at the
east edge, 41 um from the nearest VSS bump (section 15.2). A change of the grid must keep the following.

1. M8 and M9 carry power alone, and signals route on M1 to M7.
2. A third of the M7 tracks stays reserved for the SoC, in bands 4.17 um wide on a 12.5 um pitch, and M7 power
   stays clear of them.
3. The bumps are the SoC's, at 50 um pitch with VDD and VSS alternating.
4. The outline, the macro places, the pins and the LEF abstract stay frozen, and one layout serves both grades.
5. Straps added below M7 take signal tracks, so the setup and hold figures of sections 19.2 and 19.5 must be met
   again on the changed layout.

Most of the drop is taken laterally in the M8 and M9 mesh, between the bumps and the macros and corners farthest
from them, so the change stays on those two layers. M8, which carries no feed point, takes pairs of 2.0 um straps
every 6.25 um in place of 1.6 um pairs every 12.5 um, and each M9 strap is widened from 1.6 um to 2.0 um, centred on
the feed points of its bumps (``m8_strap`` and ``m9_strap`` in ``flow/settings.tcl``). M7 and below, the placement,
the tree and the signal routing are unchanged. The project's own static analysis, with sign-off's resistances,
feed points and power of each cell, reproduces release 1.2's 15.81 and 14.39 mV on its layout, and with every power
scaled to 1.0 GHz it gives 3.31% and 3.01% at 1.25 times on the old grid against 1.93% and 1.97% on the new one. The
release's own figures come from sign-off's ir check of each grade and ``make report-ir``.

19.7 Area
---------

The outline, the macros and the floorplan rules stay, and the speed must come from threshold voltage, sizing,
placement and the tree rather than from a larger netlist. Synthesis at 1,000 ps gave 44,999 cells with 11,340
registers (b1 and s1), 386 more than release 1.2's 44,613 and under the goal of 47,424. With each flop counted as its scan
twin, its 44,990 standard cells take 7,903.4 um\ :sup:`2`, which with the macros is 52.04% of the core. That exceeds
the floorplan's 52%, which leaves 7,888 um\ :sup:`2` beside the macros, by 15 um\ :sup:`2`, about 175 cells at 0.087
um\ :sup:`2` each (project cells check on s1, cell size of r17). Release 1.2 took 51.95%. The release therefore synthesizes at the specification's 1,176 ps, which gives release
1.2's netlist of 44,613 cells and 51.95%, and closes the grade in the layout alone. After routing, s1 takes 54.26% of the core with 52,828 cells and 6,227 taps,
against release 1.2's 54.24% with 51,342 cells.

20 Release 1.4 maintenance
==========================

Release 1.4 keeps release 1.3's outline, macros, pins, M7 bands, limits and both speed grades. It changes the
capture of ``tcu_req_credit``, adds a recovery step to the routed hold repair, and adds testbench cases for the
injection edges of Interface and register map, section 6.2.1.

20.1 Request credit input
-------------------------

On release 1.3 the timing models gave ``tcu_req_credit`` 105.0 ps of setup at SS, against 116.5 ps on the routed
netlist (run r25). The netlist's worst path from the pin passed a full adder of the credit counter from A to CON
(33.8 ps) and from CON to SN (26.5 ps), then a hold cell (79.1 ps) into ``credits_q[1]``. The model writer leaves
out arcs from one output of a cell to another, and took the adder's direct A-to-SN arc (43.9 ps) instead. Timed
with every CON-to-SN arc disabled, the netlist gives 105.03 ps, the model's figure. A one-adder case in ``tools/``
shows the same shortfall, 6.3 to 8.2 ps at input slews of 0 to 80 ps (run r27).

The pulse is therefore registered at the port. ``credit_q`` takes ``tcu_req_credit`` through one AND gate with the
link level, the peer level and reset, on the free clock, and the count seen by the send logic is ``credits_q +
credit_q``, held at 63 while ``credits_q`` is full. The counter takes that count less the message sent. A pulse sampled at edge N was added to ``credits_q``
at edge N in release 1.3 and could be spent from that cycle on, and it now sits in ``credit_q`` from edge N and is
counted in the same cycle. The credit loop's round trip, from a ``tcu_req_valid`` to the cycle in which its returned
credit can be spent, therefore keeps release 1.3's cycle count, and so does the request rate. A unit bench
(``tests/unit/tb_link_lockstep.sv``) drives release 1.3's link and the new one with the same random stimulus for
200,000 cycles and finds no output apart, and it fails on every cycle when the register is left out of the count.
The views check lists every port whose slack moves when the arcs between two outputs of a cell are left out, and
fails on any such port.

20.2 Hold cell recovery
-----------------------

The routed repair stage runs four hold rounds, and a fifth where a miss is left (section 18.6). On release 1.4's RTL
the four rounds added 1,351 hold and delay cells, where release 1.3 had 1,112, and left most repaired paths 30 to
60 ps above their margin at FF, often with a second ``HB3xp67`` where one would do. The first round alone put 1,020
cells on 690 endpoints whose worst miss was 11.1 ps. Each such cell costs about 2.6 times its FF delay at SS on the
setup of its path, and the setup bound of section 19.5 admits it only on a path with that setup to spare.

After the last round the stage extracts the wires again and ranks every hold cell by its spare, the worst hold
slack at its output less its own delay. From the most spare down, a cell is removed where the spare is at least the
port margin of 20 ps, the largest margin of the rounds, and the timing is updated after each removal. The stage
fails if the worst hold in ``func`` or capture then lies under the 11 ps margin. On the layout of commit d7cd422
the step removed 439 cells and left 570 (section 19.5), none on the worst ``func`` path at either grade or on the 100
worst endpoints at 1.0 GHz, and the worst hold at FF is +9.2 ps in sign-off, on ``tcu_rsp_data[119]`` (run r34).
Release 1.3's bound of 1,253 cells is met with room.

Allowing ``HB2xp67`` in the routed rounds, which helped on release 1.3's database (run r24), gave 1,594 cells on the
new RTL and 58 of the 100 worst endpoints with hold cells, so the routed rounds keep it barred (run r27).

=====================================
Rayne-TBU interface and register map
=====================================

1 Overview
==========

Rayne-TBU translates the read-address (AR) and write-address (AW) channels of one AXI4 port for an I/O master.
Each request is looked up by its StreamID, SubstreamID and virtual page, and leaves downstream with its physical
address or with a fault flag. The R, W and B channels do not pass through the block. Misses are sent to the shared
translation control unit (TCU) over a credit link, and the TCU answers with cache fills, faults and invalidations.
Software reaches the block through an AHB-Lite slave on the fabric clock. Everything on this page is visible at the
ports of ``rayne_tbu`` and is the reference for the testbench.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The block has two clocks that are asynchronous to each other. Both resets are active low and asserted
asynchronously.

=================  =====  =====  ===============================================================
Port               Dir    Width  Function
=================  =====  =====  ===============================================================
``clk_core``       in     1      Core clock, 850 MHz (1.176 ns) in func, 100 MHz in shift
``clk_fabric``     in     1      AHB-Lite clock, 400 MHz (2.5 ns) in func, 100 MHz in shift
``rst_core_n``     in     1      Core-domain reset, held for at least four ``clk_core`` cycles
``rst_fabric_n``   in     1      Fabric-domain reset, held for at least four ``clk_fabric`` cycles
``scan_mode``      in     1      Test mode; bypasses the reset synchronizers
``scan_en``        in     1      Scan shift enable and clock-gate test enable
``scan_in``        in     16     Scan chain inputs (chains 0 to 14 on ``clk_core``, 15 on ``clk_fabric``)
``scan_out``       out    16     Scan chain outputs; tied low in the RTL, driven once the chains are stitched
=================  =====  =====  ===============================================================

In functional use ``scan_mode`` and ``scan_en`` are held low.

2.2 Upstream AXI4 slave (AR and AW)
-----------------------------------

The AW channel has the same signals as the AR channel, named ``s_axi_aw*``. All are sampled on ``clk_core``.

=====================  =====  =====  ===================================================================
Port                   Dir    Width  Function
=====================  =====  =====  ===================================================================
``s_axi_arvalid``      in     1      Request valid
``s_axi_arready``      out    1      Request accepted; low while the AR queue is full or the core is in reset
``s_axi_arid``         in     8      AXI ID
``s_axi_araddr``       in     48     Virtual address (VA); bits 47:12 are the page, bits 11:0 the offset
``s_axi_arlen``        in     8      Burst length, passed through
``s_axi_arsize``       in     3      Beat size, passed through
``s_axi_arburst``      in     2      Burst type, passed through
``s_axi_arlock``       in     1      Lock, passed through
``s_axi_arcache``      in     4      Memory type, passed through or overridden (section 4.4)
``s_axi_arprot``       in     3      Protection, passed through
``s_axi_arqos``        in     4      Quality of service, passed through
``s_axi_aruser``       in     37     Bits 15:0 StreamID, bits 35:16 SubstreamID, bit 36 SubstreamID-valid
=====================  =====  =====  ===================================================================

A burst never crosses a 4 KB boundary (AXI4), so one translation serves the whole burst.

2.3 Downstream AXI4 master (AR and AW)
--------------------------------------

The AW channel has the same signals, named ``m_axi_aw*``. Every output is driven from a flop.

=====================  =====  =====  ===================================================================
Port                   Dir    Width  Function
=====================  =====  =====  ===================================================================
``m_axi_arvalid``      out    1      Translated request valid
``m_axi_arready``      in     1      Downstream accepts the request
``m_axi_arid``         out    8      AXI ID of the request
``m_axi_araddr``       out    48     Physical address (PA), or zero for a faulted request
``m_axi_arlen``        out    8      As received
``m_axi_arsize``       out    3      As received
``m_axi_arburst``      out    2      As received
``m_axi_arlock``       out    1      As received
``m_axi_arcache``      out    4      As received, or 0000 for a device page
``m_axi_arprot``       out    3      As received
``m_axi_arqos``        out    4      As received
``m_axi_aruser``       out    8      Bit 0 fault flag, bits 7:1 fault cause; zero when not faulted
=====================  =====  =====  ===================================================================

2.4 TCU credit link
-------------------

The link runs on ``clk_core``. Requests are 96 bits and responses 128 bits, one message a cycle at most in each
direction.

=====================  =====  =====  ===================================================================
Port                   Dir    Width  Function
=====================  =====  =====  ===================================================================
``tcu_req_valid``      out    1      Request message valid (one credit spent)
``tcu_req_data``       out    96     Request message (section 5.1)
``tcu_req_credit``     in     1      One-cycle pulse: the TCU returns one request credit
``tcu_rsp_valid``      in     1      Response message valid (one credit spent by the TCU)
``tcu_rsp_data``       in     128    Response message (section 5.2)
``tcu_rsp_credit``     out    1      One-cycle pulse: the block returns one response credit
``tcu_link_up``        out    1      The block is out of reset and ready
``tcu_peer_up``        in     1      The TCU is out of reset and ready for this port
=====================  =====  =====  ===================================================================

2.5 AHB-Lite slave
------------------

The slave runs on ``clk_fabric``. It supports single 32-bit transfers (``HSIZE`` = 010); ``HBURST``, ``HPROT``
and ``HMASTLOCK`` are not used and are not ports.

=====================  =====  =====  ===================================================================
Port                   Dir    Width  Function
=====================  =====  =====  ===================================================================
``ahb_hsel``           in     1      Slave select
``ahb_haddr``          in     12     Byte address
``ahb_htrans``         in     2      Transfer type; NONSEQ (10) and SEQ (11) start a transfer
``ahb_hwrite``         in     1      Write
``ahb_hsize``          in     3      Transfer size
``ahb_hwdata``         in     32     Write data, in the data phase
``ahb_hready``         in     1      Previous transfer on the bus has completed
``ahb_hreadyout``      out    1      This slave's data phase completes
``ahb_hrdata``         out    32     Read data
``ahb_hresp``          out    1      ERROR response (two-cycle, as AHB-Lite requires)
``ahb_irq``            out    1      Level interrupt from the error log
=====================  =====  =====  ===================================================================

3 Resets and link levels
========================

3.1 Core reset
--------------

``rst_core_n`` low forces ``s_axi_arready``, ``s_axi_awready``, ``m_axi_arvalid``, ``m_axi_awvalid``,
``tcu_req_valid``, ``tcu_rsp_credit`` and ``tcu_link_up`` low at once, without waiting for a clock edge, so no
handshake happens on the edge that clears the queues. The reset is released through a two-stage synchronizer, so the
logic leaves reset on the second ``clk_core`` edge after ``rst_core_n`` rises, and ``s_axi_*ready`` rises on the
third edge at the latest. A request offered in the first cycle after the release stays valid until it is accepted.

A core reset alone clears every ingress queue entry, every cache valid bit, the micro-TLB, the miss queue, the
response buffer, both credit counters, the invalidation engine, the error log and every core register (section 6
gives the reset values). Requests accepted before the reset are lost. Because W, R and B bypass the block, the
integration must reset the master's port and the downstream path on all five channels with ``rst_core_n``.

AHB accesses made while the core domain is in reset complete with an ERROR response. The fabric side sees the core
reset through a two-stage synchronizer, so an access whose address phase comes up to two ``clk_fabric`` edges after
``rst_core_n`` rises can still complete with ERROR.

3.2 Fabric reset
----------------

A fabric reset alone resets the AHB slave and both halves of the register crossing. A transfer whose address
phase is sampled on the first ``clk_fabric`` edge after ``rst_fabric_n`` rises is served normally, with wait states
until the slave has left reset. Core registers keep their values
and translation continues. An AHB transfer in progress when ``rst_fabric_n`` falls is abandoned; its register write
takes effect either fully or not at all.

3.3 Link levels and credits
---------------------------

The two levels bring the link up in a fixed order after a reset or restart of either end: ``tcu_link_up`` rises
first, while ``tcu_peer_up`` is low, and ``tcu_peer_up`` rises after it. Each end sends credit pulses only while it
sees the other's level high, and counts the pulses it receives only while its own level is high.

* The block raises ``tcu_link_up`` only while it is out of reset, sees ``tcu_peer_up`` low, its response buffer is
  empty and no invalidation is running or draining. It takes response messages only while ``tcu_link_up`` is high.
* When both levels become high, the block sends one ``tcu_rsp_credit`` pulse for each free response buffer entry (four
  after a reset), and then one for each response message it consumes.
* The TCU returns request credits as one-cycle pulses on ``tcu_req_credit`` once both levels are high, and then one
  for each request it consumes. It must grant at least two, and may grant any larger number. The block counts up to
  63 credits, and a pulse that finds the count at 63 leaves that credit unused.
* The block keeps one request credit for ``INV_DONE``: a ``TRANSLATE`` is sent only while two or more credits remain.
* When ``tcu_peer_up`` falls, the block clears its request credits and drops ``tcu_link_up``. An ``INVALIDATE`` already
  buffered or running is carried out in full, and its ``INV_DONE`` is not sent. Misses still outstanding are sent
  again, with their own tags, once both levels are high again.

3.4 TCU integration rules
-------------------------

The TCU keeps these rules. The block's behaviour is specified only for a TCU that keeps them. Rules 6 to 9 were
settled by the protocol models (Protocol models, sections 5 and 6).

1. At most one ``INVALIDATE`` is outstanding (sent and not yet answered by ``INV_DONE``).
2. The TCU keeps answering ``TRANSLATE`` requests while it waits for ``INV_DONE``.
3. A fill sent after an ``INVALIDATE`` reflects the translation tables as they are after that invalidation.
4. After its own restart the TCU raises ``tcu_peer_up`` for a port only after discarding that port's walks and
   responses. It treats that port's pending ``INVALIDATE`` as acknowledged only at that rise. A TCU that restarts
   after ``tcu_link_up`` rose and before it raised ``tcu_peer_up`` raises ``tcu_peer_up`` once it has discarded them,
   within the time of rule 9, without waiting for ``tcu_link_up`` to fall. The block keeps ``tcu_link_up`` high and
   waits in that case, and a TCU that waits for a fall of ``tcu_link_up`` never brings the link back.
5. Every fill and ``FAULT`` carries the tag of the ``TRANSLATE`` it answers, and each ``TRANSLATE`` is answered by zero
   or more fills followed by exactly one final message (a fill with ``last`` set, or a ``FAULT``).
6. When the TCU sees ``tcu_link_up`` fall, it discards the port's walks, responses and response credits.
7. When the TCU sees ``tcu_link_up`` fall while ``tcu_peer_up`` is high, it lowers ``tcu_peer_up``, as for its own
   restart.
8. After ``tcu_peer_up`` has been high at the block's pins and falls, for either reason, the TCU takes no request
   and raises ``tcu_peer_up`` only after it has seen ``tcu_link_up`` low and then high.
9. The TCU answers a change of ``tcu_link_up`` with the matching change of ``tcu_peer_up`` within five ``clk_core``
   cycles at the block's pins.

4 Translation
=============

4.1 Stream configuration
------------------------

Each StreamID has a stream table entry (STE) that gives its mode and VMID. A stream in mode TRANSLATE also needs a
context descriptor (CD), chosen by StreamID, SubstreamID-valid and SubstreamID, that gives its ASID. SubstreamID
counts as zero whenever SubstreamID-valid is low, in every key, tag and invalidation filter.

============  =====  ========================================================================
Mode          Code   Result
============  =====  ========================================================================
ABORT         0      Every request faults with the cause held in the STE
BYPASS        1      PA = VA, read and write allowed
TRANSLATE     2      Stage 1 or nested: main TLB entry tagged by VA page, ASID (from the CD) and VMID
STAGE2        3      Stage 2 only: stage-2 TLB entry tagged by IPA page (= VA page) and VMID
============  =====  ========================================================================

With ``CTRL.TRANS_EN`` low every request passes with PA = VA and ``m_axi_*user`` zero, and no cache is read. A
request is passed or translated by ``CTRL.TRANS_EN`` as it stands at the request's last lookup, and a replay keeps
the result of its miss entry.

4.2 Caches
----------

The caches below hold what the TCU sends. The valid bits are flops beside each cache, and every SRAM word holds whole
(64,56) SEC-DED codewords (section 8).

================  ======  ====  =======================================  ==========================================
Cache             Sets    Ways  Index                                    Tag
================  ======  ====  =======================================  ==========================================
Micro-TLB         1       16    none (fully associative)                 StreamID, SubstreamID-valid, SubstreamID, VA page
Main TLB          256     4     VA page bits 7:0                         VA page bits 35:8, ASID, VMID
Stage-2 TLB       256     2     IPA page bits 7:0                        IPA page bits 35:8, VMID
STE cache         64      1     StreamID bits 5:0                        StreamID bits 15:6
CD cache          64      2     StreamID bits 5:0 XOR SubstreamID 5:0    StreamID, SubstreamID-valid, SubstreamID
================  ======  ====  =======================================  ==========================================

A fill goes to the lowest-numbered invalid way of its set, or, when every way is valid, to the way named by the cache's
round-robin counter, which then advances. Each counter resets to way 0. Where two ways of one set match a lookup
(possible while a sweep runs), the lowest-numbered matching way is used. A micro-TLB fill is dropped when an entry with
the same key exists or was filled in the two cycles before.

4.3 Lookup and hit latency
--------------------------

A request is looked up in the micro-TLB first. On a micro-TLB miss all nine macros are read, and the request hits when
the STE, the CD (mode TRANSLATE) and the main TLB entry, or the STE and the stage-2 TLB entry (mode STAGE2), or the STE
alone (modes BYPASS and ABORT) are present. A hit of mode TRANSLATE, STAGE2 or BYPASS also fills the micro-TLB; ABORT
results are never kept in the micro-TLB.

The block completes one translation per cycle for back-to-back hits on one channel. Measured from the upstream
handshake edge to the downstream handshake edge with ``m_axi_*ready`` high and no other traffic, a micro-TLB hit and a
main-TLB hit both take 6 cycles. A request that hits leaves no earlier than 6 cycles after its handshake.

4.4 Result
----------

The result leaves on the downstream channel of the request.

* Translated: ``m_axi_*addr`` = {PA page, VA bits 11:0}, ``m_axi_*user`` = 0. ``m_axi_*cache`` = 0000 when the entry's
  device bit is set, otherwise as received.
* Faulted: ``m_axi_*addr`` = 0, ``m_axi_*user`` = {cause, 1}. All other fields are as received.

A request faults when its stream is in mode ABORT (cause from the STE), when the TCU answers its miss with ``FAULT``
(cause from the message), when the translation does not permit the access, or when the TCU's final message cannot
give a translation. Faults are never cached. The SoC interconnect routes faulted requests to an error slave, which
answers on R or B and sinks the W data.

=======  ===============================================================================
Cause    Meaning
=======  ===============================================================================
0x7F     Write to a page without write permission (AW)
0x7E     Read from a page without read permission (AR)
0x7D     The final message of a miss was a fill that gives no translation (section 5.2)
other    As sent by the TCU in ``FAULT`` or in an ABORT STE; the TCU does not use 0x7D to 0x7F
=======  ===============================================================================

4.5 Ordering
------------

AR requests leave in acceptance order per AXI ID; AR requests with different IDs may leave in any order. AW requests
leave in acceptance order for all IDs, because W data follows the AW order. Younger requests keep being looked up
while older ones wait for a walk (hit-under-miss), and their results wait in their queue entries until the order lets
them leave. Each ingress queue holds eight requests from acceptance to the downstream handshake, so a channel accepts
no ninth request until one has left.

4.6 Misses
----------

A request that misses joins the outstanding miss with the same StreamID, SubstreamID-valid, SubstreamID and VA page,
or allocates one of eight miss entries and sends ``TRANSLATE`` with that entry's tag. While all eight are in use the
request waits until one frees. The TCU's fills are written into the caches. Its final message sets the miss entry's
result, and every request waiting on the entry is then completed from that result, whether or not the cache still
holds the entry. A miss entry is freed once every request waiting on it has been completed.

Requests that meet on one resource are resolved as follows.

=============================================  ==================================================================
Case                                           Outcome
=============================================  ==================================================================
Two misses to one page and stream              One ``TRANSLATE``; both complete from its final message
Misses to one page from different streams      One ``TRANSLATE`` for each stream key
A fill and a lookup on one set                 The lookup sees the new entry only if it reads the set after the
                                               fill's write; otherwise it sees the old state (way invalid or old
                                               word). Either result is correct.
A fill and an invalidation                     A fill that arrived before the ``INVALIDATE`` is written before the
                                               sweep starts and is swept; rule 3 covers fills after it.
A replay and an invalidation                   A request that has not completed when the sweep ends is looked up
                                               again; one already in an output register leaves with its result
                                               before ``INV_DONE``.
A global invalidate and a TCU invalidation     One runs at a time, in the order taken; a global invalidate written
                                               during a sweep starts after that sweep's ``INV_DONE``.
A global invalidate and a walk in flight       The walk's fills and final message are discarded and its
                                               ``TRANSLATE`` is sent again, so its waiting requests use the tables
                                               as they are after the global invalidate.
Two ways matching one lookup                   The lowest-numbered way is used
AR and AW requests waiting at once             The issue slot alternates between the channels
=============================================  ==================================================================

4.7 Invalidation
----------------

An ``INVALIDATE`` names a scope (section 5.2). The block sweeps every set of the caches that the scope covers, one set
per step, in the issue slots that lookups leave; while lookups wait, sweep steps and lookups alternate. A matching
entry's valid bit is cleared. An invalidation may clear more entries than its filter names; it never leaves a matching
one.

The block takes an ``INVALIDATE`` once every response that arrived before it has been applied. It first closes every
miss entry that holds a final result: requests waiting on it that have not completed are looked up again. When the last
sweep step ends, matching micro-TLB entries are cleared, every request holding a result outside an output register is
looked up again, and operations still in the pipeline keep no result except in an output register. The operation
issued on the edge at which the last sweep step passes OUT counts as in the pipeline. ``INV_DONE`` is sent once those
operations have left the pipeline and every output register loaded before that point, or loaded by one of those
operations, has made its downstream handshake. ``INV_DONE`` therefore never waits for a walk.

From the ``INVALIDATE`` entering the block to ``INV_DONE`` on ``tcu_req_valid``, a full sweep of 256 sets takes at
most 1,100 ``clk_core`` cycles while lookups take every other issue slot, provided ``m_axi_*ready`` stays high, no
MBIST runs and the TCU sends at most 570 fills and final messages while the sweep runs. Fills go first in the issue
order, so each of them costs the sweep one cycle of the 588 that Specification, section 7.3 leaves beside the 512
cycles of sweep steps. The other 18 cycles are three for the entry and take of the ``INVALIDATE``, four for the
fills that can stand ahead of it, and eleven for the drain and ``INV_DONE`` after the last sweep step.

A global invalidate (register ``GINV``) clears every valid bit of the four caches and the micro-TLB in one cycle, marks
every outstanding miss entry (its fills and final message are discarded and its ``TRANSLATE`` sent again), marks
every fill write in the pipeline, including one issued on the same edge, so that it sets no valid bit, and then
follows the same procedure, with ``STATUS.GINV_BUSY`` falling in place of ``INV_DONE``. A TCU ``INVALIDATE`` of type
ALL also clears every valid bit in one cycle, without a sweep.

Each micro-TLB entry holds its key, the VMID of its STE and, in mode TRANSLATE, the ASID of its CD. The ASID is zero
for an entry of mode STAGE2 or BYPASS. Matching entries are cleared at the end point, the edge at which the last
sweep step passes OUT, and type ALL and a global invalidate clear every entry with the caches as well. The table
below gives the entries that each type clears. Fields that a row does not name are not compared, and every other
entry is kept. Type 7 is handled as ALL. A lookup marked at the end point fills no micro-TLB entry.

==============  ===========================================================================================
Type            Micro-TLB entries cleared
==============  ===========================================================================================
ALL, ``GINV``   Every entry
VMID            VMID equal to the message's
ASID            VMID and ASID equal to the message's
VA              VMID and ASID equal, and VA page in the aligned block of 2\ :sup:`n` pages that holds the base
                page or, when the base page is not a multiple of 2\ :sup:`n`, in the aligned block after it
                (n as in section 5.2)
IPA             VMID equal, whatever the page
STE             StreamID equal
CD              StreamID, SubstreamID-valid and SubstreamID equal (SubstreamID zero when SubstreamID-valid
                is low)
==============  ===========================================================================================

4.8 Errors in the caches
------------------------

A single-bit error in a codeword is corrected, the corrected data is used, and the event is logged. A double-bit
error clears that entry's valid bit, the lookup continues as a miss for that entry, and the event is logged. Errors
found by a sweep step are handled the same way.

5 Link messages
===============

5.1 Requests
------------

Fields not listed are zero.

=========  ========  ==================================================================
Opcode     Bits      Field
=========  ========  ==================================================================
any        1:0       Opcode: 1 = ``TRANSLATE``, 2 = ``INV_DONE``
TRANSLATE  4:2       Miss tag (0 to 7)
TRANSLATE  20:5      StreamID
TRANSLATE  21        SubstreamID-valid
TRANSLATE  41:22     SubstreamID (zero when SubstreamID-valid is low)
TRANSLATE  77:42     VA page (VA bits 47:12)
=========  ========  ==================================================================

5.2 Responses
-------------

Fields not listed are zero. A response with an opcode not listed is consumed and ignored.

============  ========  ====================================================================
Opcode        Bits      Field
============  ========  ====================================================================
any           3:0       Opcode: 1 ``FILL_STE``, 2 ``FILL_CD``, 3 ``FILL_TLB``, 4 ``FILL_S2``,
                        5 ``FAULT``, 6 ``INVALIDATE``
fills, FAULT  4         ``last``: the final message of the miss (always 1 for ``FAULT``)
fills, FAULT  7:5       Miss tag
FILL_STE      23:8      StreamID
FILL_STE      25:24     Mode (section 4.1)
FILL_STE      41:26     VMID
FILL_STE      48:42     Fault cause for mode ABORT
FILL_CD       23:8      StreamID
FILL_CD       24        SubstreamID-valid
FILL_CD       44:25     SubstreamID
FILL_CD       60:45     ASID
FILL_TLB      43:8      VA page
FILL_TLB      59:44     ASID
FILL_TLB      75:60     VMID
FILL_TLB      111:76    PA page
FILL_TLB      112       Read permitted
FILL_TLB      113       Write permitted
FILL_TLB      114       Device memory
FILL_S2       43:8      IPA page
FILL_S2       75:60     VMID
FILL_S2       111:76    PA page
FILL_S2       114:112   Read permitted, write permitted, device (as ``FILL_TLB``)
FAULT         14:8      Fault cause
INVALIDATE    10:8      Type (table below)
INVALIDATE    26:11     VMID
INVALIDATE    42:27     ASID
INVALIDATE    58:43     StreamID
INVALIDATE    59        SubstreamID-valid
INVALIDATE    79:60     SubstreamID
INVALIDATE    115:80    Base page (VA or IPA bits 47:12)
INVALIDATE    121:116   Range: 2\ :sup:`n` pages from the base page (n = 0 to 36)
============  ========  ====================================================================

The final message gives the miss entry's result. ``FILL_TLB`` and ``FILL_S2`` give the PA page and permissions they
carry. ``FILL_STE`` gives PA = VA for mode BYPASS and a fault with the STE's cause for mode ABORT. A ``FILL_STE`` of
mode TRANSLATE or STAGE2, or a ``FILL_CD``, marked ``last`` gives a fault with cause 0x7D. Every fill, the final one
included, is also written into its cache.

The invalidation types and the caches they clear are listed below. A range covers pages from the base page to the
base page plus 2\ :sup:`n` - 1, and a range that passes the top page ends there. Range values above 36 are taken as
36 in every cache.

======  =====  ====================================================  ==================================================
Type    Code   Cleared entries                                       Sets swept
======  =====  ====================================================  ==================================================
ALL     0      Every entry of every cache                            None (one cycle)
VMID    1      Main TLB, stage-2 TLB and micro-TLB entries of VMID   256
ASID    2      Main TLB and micro-TLB entries of ASID and VMID       256
VA      3      Main TLB and micro-TLB entries of ASID and VMID       2\ :sup:`n` from base page bits 7:0 (wrapping),
               whose VA page is in the range                         or 256 when n is 8 or more
IPA     4      Stage-2 TLB entries of VMID in the IPA range, and     256
               main TLB and micro-TLB entries of VMID
STE     5      STE, CD and micro-TLB entries of StreamID             64
CD      6      CD and micro-TLB entries of StreamID,                 64
               SubstreamID-valid and SubstreamID
======  =====  ====================================================  ==================================================

6 Registers
===========

Registers are 32 bits wide at word-aligned byte addresses and live in the core domain, behind a handshake crossing
from the AHB slave. An access takes several ``clk_fabric`` wait states. Only word transfers are accepted. An access to
an address not listed, of another size, or made while the core domain is in reset completes with an ERROR response
and has no effect. Reads of the WO registers ``GINV`` and ``BIST_CTRL`` return zero, and writes to the RO registers
``STATUS``, ``ERR_INFO`` and ``BIST_STATUS`` are ignored. Both complete with OKAY. Bits not listed read as zero and
ignore writes.

=======  ===============  ======  ====================================================================
Offset   Name             Access  Fields
=======  ===============  ======  ====================================================================
0x000    ``CTRL``         RW      0 ``TRANS_EN`` (reset 0), 1 ``UTLB_EN`` (reset 1), 2 ``IRQ_EN`` (reset 0)
0x004    ``STATUS``       RO      0 ``GINV_BUSY``, 1 ``BIST_BUSY``, 2 ``LINK_UP``, 3 ``PEER_UP``,
                                  4 ``INV_BUSY``, high from the take of a TCU ``INVALIDATE`` until its
                                  ``INV_DONE`` is sent, or until its drain ends where no ``INV_DONE`` is sent
0x008    ``GINV``         WO      0 ``START``: writing 1 starts a global invalidate (ignored while ``GINV_BUSY``)
0x010    ``ERR_STATUS``   RW1C    0 ``CE`` corrected error seen, 1 ``UE`` uncorrectable error seen,
                                  2 ``OVF`` an error of a kind already recorded
0x014    ``ERR_INFO``     RO      3:0 macro, 4 uncorrectable, 6:5 codeword, 15:8 set, 23:16 syndrome, 31 valid
0x018    ``ERR_COUNT``    RW      15:0 corrected events, 31:16 uncorrectable events, saturating;
                                  any write clears both
0x020    ``ERR_INJECT``   RW      0 ``SINGLE``, 1 ``DOUBLE``, 11:8 ``MACRO``, 13:12 ``CODEWORD``, 21:16 ``BIT``;
                                  every field resets to 0
0x030    ``BIST_CTRL``    WO      0 ``START``: writing 1 starts MBIST (ignored while ``BIST_BUSY``)
0x034    ``BIST_STATUS``  RO      0 ``BUSY``, 1 ``DONE``, 2 ``FAIL``, 24:16 ``FAIL_MASK`` (one bit per macro)
=======  ===============  ======  ====================================================================

Macros are numbered 0 to 3 for main TLB ways 0 to 3, 4 and 5 for stage-2 ways 0 and 1, 6 for the STE cache, and 7 and
8 for CD ways 0 and 1.

6.1 Error log
-------------

Each lookup or sweep step that finds a corrected codeword counts one corrected event, and each that finds an
uncorrectable one counts one uncorrectable event. Only the words of valid ways are checked, so an error in an invalid
way is neither corrected nor logged. ``ERR_INFO`` records the first event after ``ERR_STATUS`` was last cleared to zero,
so a partial clear, or a clear that leaves ``OVF`` set, keeps the recorded event. ``OVF`` sets on an event whose ``CE``
or ``UE`` bit is already set. Where several codewords are in error in that cycle, ``ERR_INFO`` records the
lowest-numbered macro in error and, within it, the lowest codeword in error, and bit 4 and the syndrome belong to that
codeword: bit 4 is set only when that codeword is uncorrectable, whatever the other codewords hold. Its ``valid`` bit
falls when ``ERR_STATUS`` is cleared to zero. ``ahb_irq`` is high while ``IRQ_EN`` is set and ``CE`` or ``UE`` is set;
it follows a change within four ``clk_fabric`` cycles.

6.2 Error injection
-------------------

With ``SINGLE`` set, the next fill written into macro ``MACRO`` has bit ``BIT`` of its codeword ``CODEWORD``
inverted, and ``SINGLE`` then clears. ``DOUBLE`` inverts bits ``BIT`` and (``BIT`` + 1) mod 64 of that codeword in the
same way. Codeword bits 55:0 are data and 63:56 check bits, and codeword k occupies word bits 64k + 63 to 64k, so a
double error never spills into the next codeword. The table below gives the codewords that each macro holds.

The error stays in the macro until that word is filled again or MBIST runs, because a corrected word is not written
back. Every lookup that misses the micro-TLB and reads that set, and every sweep step that reads it, therefore finds
the error again and counts it in ``ERR_COUNT`` (section 6.1). A lookup that hits the micro-TLB reads no macro. A double
error drops the entry at the CMP stage, and its refill writes a clean word. ``ERR_INFO`` reports the codeword in bits
6:5 when the injected error is the only one in that cycle, since it records the lowest-numbered macro in error.
Software therefore clears ``ERR_STATUS`` and leaves no other error in the sets that its test lookup reads.

The outcome of each field value is listed below. The fill that uses the injection is the first fill into macro
``MACRO`` after the write, whatever ``CODEWORD`` holds. With both ``SINGLE`` and ``DOUBLE`` written as 1, the injection
is a double error.

===================================  ==================================================================================
Field values                         Outcome of the next fill into macro ``MACRO``
===================================  ==================================================================================
``SINGLE`` = ``DOUBLE`` = 0          Nothing is armed and the fill is written unchanged
``MACRO`` 0 to 5, ``CODEWORD`` 0, 1  Bit ``BIT`` (and ``BIT`` + 1 for ``DOUBLE``) of that codeword is inverted;
                                     ``SINGLE`` and ``DOUBLE`` clear
``MACRO`` 0 to 5, ``CODEWORD`` 2, 3  The 128-bit word holds no such codeword: the fill is written unchanged, and
                                     ``SINGLE`` and ``DOUBLE`` clear as for a legal codeword
``MACRO`` 6 to 8, ``CODEWORD`` 0-3   Bit ``BIT`` (and ``BIT`` + 1 for ``DOUBLE``) of that codeword is inverted;
                                     ``SINGLE`` and ``DOUBLE`` clear
``MACRO`` 9 to 15                    No macro is selected: nothing is injected and the injection stays armed until
                                     ``ERR_INJECT`` is written again
===================================  ==================================================================================

``CODEWORD`` reads back as written, all four values included. MBIST writes bypass the injection. A fill issued before
``BIST_CTRL.START`` completes before MBIST begins and can use the injection, which March C- then overwrites, so
software arms an injection only while ``BIST_BUSY`` is low and no fill for that macro is outstanding. An injection that
is still armed when MBIST begins waits for the first fill after it.

6.2.1 Injection at the edges of a fill, a reset and a global invalidate
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The outcomes below follow from the rules above and from sections 3.1 and 3.2. Where the order of two events is
decided by the cycle in which a write crosses into the core domain, both orders are allowed, and each gives the
outcome stated for it; nothing else may be seen.

* **A write in the cycle of the consuming fill.** A write to ``ERR_INJECT`` that takes effect in the ``clk_core``
  cycle in which a fill into the armed ``MACRO`` is written does not change that fill: the fill uses the injection
  that was armed before the write, with its fields, and the write's fields are armed afterwards, exactly as
  written. The consumption does not clear the arm that the write sets, so with ``SINGLE`` or ``DOUBLE`` written as 1
  the next fill into the written ``MACRO`` uses the written injection. A write that takes effect in an earlier cycle
  replaces the armed fields before the fill, which then uses the written injection; a write in a later cycle arms
  the next fill. Software that cannot place its write against the fill therefore sees one of two outcomes: the fill
  carries the old injection and the written one waits for the next fill, or the fill carries the written
  injection. It never sees both injections lost, a fill with fields mixed from the two, or ``SINGLE`` and
  ``DOUBLE`` reading 0 while the written injection has not been used.
* **A core reset during a write.** A core reset alone clears ``ERR_INJECT`` (section 3.1), whether the write in
  flight took effect before the reset or not. After the reset ``ERR_INJECT`` reads 0 and no fill carries an
  injection until software writes the register again. The write itself completes with OKAY if it took effect
  before the reset and with ERROR otherwise; either answer is allowed for a write whose data phase overlaps the
  reset. During the reset no ``s_axi`` request is accepted, no ``m_axi`` or TCU request is offered, and no AHB
  access has an effect.
* **A fabric reset during a write.** A fabric reset alone abandons the AHB transfer in progress, and its write takes
  effect fully or not at all (section 3.2). After the reset ``ERR_INJECT`` reads either the value it held before the
  write or the written value, every field of the one or the other, and the next fill into the macro that the read
  value names carries the injection that the read value describes. Translation continues through the reset, and the
  AHB slave takes no transfer while it is in reset.
* **A fill discarded after a global invalidate.** A fill of a miss entry that a global invalidate marked stale is
  discarded and writes no macro (Specification, section 7.4), so it does not use the armed injection: the injection
  stays armed, ``SINGLE`` and ``DOUBLE`` read back unchanged, and the first fill that is written into ``MACRO``
  afterwards carries it. The discarded translation is never hit: the request that waited on it is translated again
  from the tables as they are after the global invalidate, and a later lookup of that page misses until that new
  translation is filled.

In each reset case, a request or access made in the first cycle after the reset ends is served as section 3.1 or
3.2 states for that cycle.

``CODEWORD`` was added in release 1.1. On release 1.0 bits 13:12 read as zero and the injection always reaches
codeword 0, so software recognizes a release 1.0 part by writing ``CODEWORD`` = 1 with ``SINGLE`` and ``DOUBLE``
clear and reading back zero.

6.3 MBIST
---------

Writing ``BIST_CTRL.START`` stops the issue of lookups, fills, replays and sweep steps, waits for the pipeline to empty,
clears every valid bit of the four caches (the micro-TLB is kept), and runs March C- on all nine macros at ``clk_core``,
bypassing ECC: {⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0)}, with whole words of zeros and ones (Automotive
SoC reliability test techniques, section 6). ``BUSY`` is high from the write until the test ends; ``DONE`` then sets and
issue resumes. ``DONE`` clears when a run starts. ``FAIL_MASK`` has a bit for each macro that read a wrong value.
Requests and responses wait meanwhile. Every cache entry is invalid after the test. A global invalidate written while
MBIST runs takes effect at once, unless it waits for a TCU invalidation (section 4.6), and ``GINV_BUSY`` can fall while
``BIST_BUSY`` is still high.

7 Power management
==================

Clocks are gated at block, unit and entry level, so an idle block (configured, no traffic) draws little clock power.
The block-level gate opens for queue occupancy, an outstanding miss, a pending fill, a response waiting in the
buffer, a sweep or drain in progress, MBIST, a pending AHB request and reset, so an ``INVALIDATE`` or a
register access reaching an idle block is always served. Each SRAM is enabled only for a lookup, a fill or a sweep
step that uses it, or an MBIST step.

8 ECC
=====

Each codeword has 56 data bits (bits 55:0) and 8 check bits (bits 63:56). The code is the systematic Hsiao form of
the SEC-DED construction in Automotive SoC reliability test techniques, section 8: H = [A\ :sup:`T` | I\ :sub:`8`],
whose data columns are the 56 eight-bit vectors of weight three in ascending numeric order (column 0 is 0x07, column 1
is 0x0B, column 55 is 0xE0). Check bit j is the XOR of the data bits whose column has bit j set, so each check bit
covers 21 data bits. A non-zero syndrome equal to a column is corrected; any other non-zero syndrome is
uncorrectable. The main TLB and stage-2 TLB words hold two codewords (112 data bits) and the STE and CD words four
(224 data bits).

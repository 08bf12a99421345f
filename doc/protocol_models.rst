===============
Protocol models
===============

1 Models
========

Two Murphi models check the TCU link and the lookup pipeline of Rayne-TBU at the smallest size at which requests
collide. The link model holds both ends of the credit link, message by message. The pipeline model follows the
stages of Rayne-TBU specification, section 5, one ``clk_core`` edge per step. Both are checked by the explicit-state
model checker ``rumur``, whose generated C is compiled with ``-O2 -mcx16 -pthread`` and run on four threads.

``make model`` at the top, or ``make -C model/murphi``, runs every check and prints one verdict line for each model. It
fails when a check fails or a model does not finish within five minutes. ``make -C model/murphi counterexamples``
turns each rule of section 6 off in turn and must see a check fail each time, so every case of section 5 is shown
again on demand. Both commands write into ``build/murphi``. They run outside CI.

Each model keeps an abstract page map in which every page maps to an old or a new translation. The TCU or software
moves a page from old to new before it invalidates it, and the page is retired when the invalidation is
acknowledged (``INV_DONE`` sent, the TCU taking its restart as the acknowledgement, or ``STATUS.GINV_BUSY``
falling). A retired page's old translation must never again leave the block, nor be held in a cache, the
micro-TLB, a queue entry or an output register.

2 Link model
============

2.1 Contents
------------

The block end holds two requests that look up two pages, a miss queue with merge, the translation cache, a response
buffer, the request credit counter with one credit kept for ``INV_DONE``, the invalidation engine, the global
invalidate (Rayne-TBU specification, section 7.4), the core reset and ``tcu_link_up``. The TCU end holds one walk for
each tag, the tables, the response credits, one ``INVALIDATE`` at a time and its restart with ``tcu_peer_up``. The
TCU answers a walk with an optional ``FILL_TLB``, then a final ``FILL_TLB`` or a ``FAULT``, each with its tag.
Messages, credit pulses and level changes travel in wire order in each direction. A message that a state does not
expect stops the check.

The sizes are listed below.

====================================  ======  ==============
Item                                  Model   Block
====================================  ======  ==============
Miss tags                             2       8
Pages                                 2       any
Lookups in flight                     2       16
Response buffer entries               2       4
Request credits granted by the TCU    2       TCU's choice
Events in flight on each wire         8       set by wire delay
``INVALIDATE`` and global invalidate  1 each  any
Core resets and TCU restarts          1 each  any
====================================  ======  ==============

2.2 Checks
----------

* Credits: neither counter goes negative or above the buffer it stands for, and while both levels are high and no
  level change is in flight, the credits held, in flight and spent add up to the buffer size in each direction.
* Tags: the TCU never holds two walks for one tag, no response arrives for a tag that is not outstanding or that
  has been given to another page, and a walk exists only for an outstanding tag of its page.
* Data: no retired translation leaves the block or stays in its cache.
* Deadlock: from every reachable state a state is reachable in which every lookup has completed, every miss entry is
  free and no invalidation is pending (a ``liveness`` property), and no state other than such a one is stuck.

2.3 Left out
------------

The lookup pipeline, which the pipeline model covers, so a lookup completes in one step. The four fill types (one,
``FILL_TLB``, stands for all, because the rules do not depend on the cache a fill goes to), invalidation scopes other
than one page, ECC, MBIST and clock gating. Timing appears only through the order of events on each wire and through
the rule of section 6 on the length of a core reset.

3 Pipeline model
================

3.1 Contents
------------

The model has the AR and AW ingress queues with entry states free, wait, pipe, miss and done, plus the state of an
entry held in its output register. It has the issue arbiter with its priority (fill write, sweep step, replay,
oldest waiting lookup) and its alternation of AR and AW and of sweep steps with waiting lookups. The stages are ISS,
UTLB, RAM, CMP and OUT and one output register for each channel. The micro-TLB drops a fill whose key is present
or was filled in the two cycles before. One main TLB set has two ways, valid bits in flops, lowest-way selection and
a round-robin victim. The miss queue merges, parks a lookup that finds it full, keeps the final result for the
replays and marks entries stale at a global invalidate. The invalidation engine closes answered entries, sweeps the
set, clears the micro-TLB, returns held results to wait, marks the operations in flight and drains them and the
output registers before ``INV_DONE``. A fill writes its word at the RAM edge and sets its valid bit at its CMP edge,
and a lookup reads its words at the RAM edge and samples the valid bits at CMP.

Each channel carries a StreamID of its own, so a miss key is the channel and the page, while the main TLB is tagged
by page alone, as for two streams that share a context. Two miss entries then meet up to four keys, so a lookup can
find the miss queue full, and two fills of one page can land in the two ways.

The sizes are listed below.

==============================  ======  ==========
Item                            Model   Block
==============================  ======  ==========
Queue entries per channel       2       8
AXI IDs on AR                   2       256
Pages                           2       any
Micro-TLB entries               1       16
Main TLB sets and ways          1 x 2   256 x 4
Miss entries                    2       8
Response buffer entries         2       4
Sweep steps per invalidation    1       up to 256
==============================  ======  ==========

3.2 Runs
--------

The environment offers requests, downstream ready on each channel, final fills, one ``INVALIDATE`` and one write of
``GINV``. Requests are offered up to a budget. With both invalidations and three requests, an exploratory run without the
liveness check reached 15.7 million states in seven minutes, over the limit. The model is therefore checked in the
three runs below, whose times add up against the limit of five minutes.

===================  ========  ==============  =================
Run                  Requests  ``INVALIDATE``  Global invalidate
===================  ========  ==============  =================
``pipeline_sweep``   3         1               0
``pipeline_global``  3         0               1
``pipeline_both``    2         1               1
===================  ========  ==============  =================

3.3 Checks
----------

* Data: no retired translation leaves the block or is held in the TLB, the micro-TLB, a queue entry or an output
  register.
* Order: AR requests leave in acceptance order per ID and AW requests in acceptance order.
* Ownership: an entry in state pipe has exactly one operation in the stages and no other entry has one, an entry
  is in its output register exactly when that register names it, a waiting entry points at a live miss entry of its
  key, an answered miss entry still has a request to replay, and no two micro-TLB entries share a key.
* Deadlock: a ``liveness`` property as in the link model, and no stuck state other than the drained one.

3.4 Left out
------------

The link and its credits (a ``TRANSLATE`` goes out at once), ``FAULT`` and fills that are not final, the STE, CD
and stage-2 caches, ECC errors, MBIST, sweeps of more than one set, and more than three requests in a run. An
``INVALIDATE`` and a global invalidate meet only in runs of two requests.

4 Results
=========

The checks were run with ``make -C model/murphi`` on Sun Dec 20 19:06:42 UTC 2026, with Rumur version
v2025.02.02-1 on four threads, and again for release 1.4 with ``make model`` on Tue Dec 22 17:46:22 UTC 2026 on the
same version. Every check passed both times, with the same state counts. The times below are those of the first run.

===================  ======  ==========  ========  ===============
Run                  Result  States      Time (s)  Release 1.4 (s)
===================  ======  ==========  ========  ===============
``link``             pass    1,930,514   64        43
``pipeline_sweep``   pass    1,433,724   127       77
``pipeline_global``  pass    818,486     75        43
``pipeline_both``    pass    398,230     35        22
===================  ======  ==========  ========  ===============

The link model takes 64 s and the pipeline model 237 s in all. ``make -C model/murphi counterexamples``, run on
Sun Dec 20 19:13:06 UTC 2026, showed every case of section 5 again with its rule turned off.

5 Counterexamples
=================

Each case below was found by a model before its rule (section 6) was settled, on the plan or on the rules of the
cases before it, and the rule was then put into the model.
Each is a directed case of the testbench, in the ``link`` or ``sweep`` run. The events are those at the block's ports;
the testbench's TCU model keeps the rules of section 6 except where a case says otherwise.

**PM1. Core reset while the link is up.** Both levels are high and the TCU holds all its response credits, with a
walk outstanding. ``rst_core_n`` is held low for four cycles. The block leaves reset, raises ``tcu_link_up`` and, with
both levels high, sends one ``tcu_rsp_credit`` pulse for each of its four free entries. A TCU that kept its credits
now counts eight for four entries, and the outstanding walk answers with a tag that the new miss queue does not hold
or has given to another page. The model reports the response credits not adding up. The testbench case checks that
the block's response buffer never overflows and that no response for a tag issued before the reset reaches the
cache or the replays.

**PM2. TCU restart while it still sees the old tcu_link_up.** Both levels are high and an ``INVALIDATE`` has just
been sent. The TCU restarts and lowers ``tcu_peer_up`` for one cycle. The block drops ``tcu_link_up`` in answer,
but the TCU, reading ``tcu_link_up`` as it was before the block saw the restart, takes it as high again and counts
the ``INVALIDATE`` as acknowledged while the block's sweep is still running. A ``TRANSLATE`` sent just before the
block saw the restart reaches the TCU after it is up again, so credits of two sessions mix. A TCU that raises its
level without having seen ``tcu_link_up`` at all leaves the block waiting for ``tcu_peer_up`` to be low, a
deadlock. The model reports one of these, depending on which its threads reach first. The testbench case drops
``tcu_peer_up`` during a sweep with a ``TRANSLATE`` going out, and checks that ``tcu_link_up`` falls, stays low
until the sweep and its drain end, rises only while ``tcu_peer_up`` is low, that no ``INV_DONE`` is sent for that
``INVALIDATE``, that the ``TRANSLATE`` is sent again with its own tag, and that the block then holds exactly the
credits granted.

**PM3. Core reset while tcu_peer_up stays high.** The TCU discards the port's walks, responses and credits when it
sees ``tcu_link_up`` fall, but keeps ``tcu_peer_up`` high. The block leaves reset and raises ``tcu_link_up`` at
once. The TCU restarts before it has seen that rise. The block answers with a fall and a rise of ``tcu_link_up``,
and the TCU, seeing two rises and a fall of ``tcu_link_up`` in a row, grants the request credits twice. The model
reports the request credits not adding up. A variant, where the block waited for a remembered fall of
``tcu_peer_up`` after a reset rather than for its low level, deadlocked on a TCU restart followed by a core reset
before ``tcu_link_up`` rose again. The testbench case resets the core while both levels are high and checks that
``tcu_link_up`` stays low until ``tcu_peer_up`` has been low, and repeats with a TCU restart followed by a core reset
before ``tcu_link_up`` rises, after which the link must come up.

**PM4. Core reset within the link round trip.** The block raises ``tcu_link_up`` and is reset on the next cycle,
before the TCU's rise of ``tcu_peer_up`` has reached it. The block leaves reset while that rise is still on the
wire, sees ``tcu_peer_up`` low and raises ``tcu_link_up`` again. It then counts the credits that the TCU granted on
the first rise and spends one on a ``TRANSLATE``, which the TCU, having seen the fall and the second rise,
accepts in its next session and answers with a second grant. The model reports request credits above the TCU's
buffer. The testbench case resets the core for the minimum four cycles starting one cycle after ``tcu_link_up``
rises, with the TCU model answering each change of ``tcu_link_up`` after its longest allowed delay, and checks the
credits and that no ``TRANSLATE`` is answered twice.

**PM5. Fill in flight at a global invalidate.** An AW request misses on page P and its walk reads P's old
translation. The TCU answers with a final ``FILL_TLB``. Software then remaps P and writes ``GINV`` so that the clear
of the valid bits falls on an edge after the fill is issued and before its CMP edge. The fill sets its valid bit
after the clear, ``STATUS.GINV_BUSY`` falls once the AW request has left, and P's old translation is valid in the
main TLB. A later lookup of P would leave with it. The model reports a retired translation held. The testbench case
moves the ``GINV`` write over a window of twelve cycles around the arrival of the fill, waits for ``GINV_BUSY`` to
fall, and checks that an AR request to P misses and leaves with the new translation.

**PM6. Marked result loaded after the drain point.** Page P is in the main TLB. AR request A1 to P hits and waits in
the AR output register with ``m_axi_arready`` low, and fills the micro-TLB. An ``INVALIDATE`` of P arrives. A2, with
A1's ID and page, hits the micro-TLB and is still in the pipeline when the sweep step passes OUT, so it is marked.
``m_axi_arready`` rises on the edge at which A2 reaches OUT, so A1 leaves and A2 loads the output register on the
same edge. No marked operation remains and no output register loaded before the marking point is still full, so
``INV_DONE`` goes out, and A2 leaves after it with P's old translation. The model reports a retired translation
held. The testbench case repeats the pattern with ``m_axi_arready`` released 0 to 10 cycles after the
``INVALIDATE`` reaches the block, and checks that no request leaves with the old translation after ``INV_DONE``.

6 Rules settled
===============

The link rules below complete Interface and register map, sections 3.3 and 3.4, and Integration notes, section 3.
They fix the order in which the levels return after a restart of either end: ``tcu_link_up`` rises first, while
``tcu_peer_up`` is low, and ``tcu_peer_up`` rises after it.

==========  ====  ================================================================================================
Rule        Case  Statement
==========  ====  ================================================================================================
TCU         PM1   When the TCU sees ``tcu_link_up`` fall, it discards the port's walks, responses and response
                  credits.
TCU         PM2   After ``tcu_peer_up`` falls, for its own restart or by the rule below, the TCU takes no request
                  and raises ``tcu_peer_up`` only after it has seen ``tcu_link_up`` low and then high. A pending
                  ``INVALIDATE`` counts as acknowledged at that rise.
TCU         PM3   When the TCU sees ``tcu_link_up`` fall while ``tcu_peer_up`` is high, it lowers
                  ``tcu_peer_up``, as for its own restart.
Block       PM3   The block raises ``tcu_link_up`` only while it sees ``tcu_peer_up`` low, its response buffer is
                  empty and no invalidation runs or drains. It takes responses and counts credit pulses only while
                  ``tcu_link_up`` is high.
Timing      PM4   The TCU answers a change of ``tcu_link_up`` with the matching change of ``tcu_peer_up`` within
                  five ``clk_core`` cycles at the block's pins. The answer to a reset that starts just after
                  ``tcu_link_up`` rises then arrives before the block leaves reset, which takes at least four
                  cycles and two synchronizer edges.
Pipeline    PM5   At a global invalidate every fill write in the pipeline, including one issued on the same edge,
                  is marked, and a marked fill sets no valid bit.
Pipeline    PM6   An output register loaded by a marked operation is drained like one loaded before the marking
                  point: ``INV_DONE``, or the fall of ``STATUS.GINV_BUSY``, waits for its handshake.
==========  ====  ================================================================================================

The pipeline model also fixes two points that the plan leaves open. The operation issued on the edge at which the
last sweep step passes OUT, or at which a global invalidate clears the valid bits, counts as in flight and is marked.
A miss entry frees when the last request waiting on it issues its replay, because the replay carries the
translation with it.

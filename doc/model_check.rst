.. =============================================================================
.. model_check.rst : Murphi models of the messages and the top pipeline
.. =============================================================================

=====================================
Siskin-UOC Protocol Models
=====================================

-----------
1 Models
-----------

Two Murphi models check the ordering rules of the interface specification
(section 8) and the top's pipeline. Both are checked with rumur, whose C
output is compiled with ``-O2 -mcx16`` and run on two threads. Every state
reachable from reset under every input the neighbours may drive is explored,
and a failed assertion, a failed invariant or a deadlock stops the run with
a trace.

``murphi/uoc_messages.m`` holds the units as actors that exchange messages:
fetch, the top's lookup side, one bank, the micro-op queue, the decoders, the
line builder and the instruction cache. Each rule delivers one message, in
any order the channels allow, and a message that the receiving state does not
expect is an error. The model has no clock, so it covers every timing of the
messages, including those the RTL cannot produce.

``murphi/uoc_pipeline.m`` holds the top cycle by cycle, one rule per clock
edge, with the stages and registers of the RTL (``uoc_sequencer``,
``uoc_hit_queue``, ``uoc_grant``, ``uoc_credit``, ``uoc_inval_ctrl`` and the
frame and request logic of ``uoc_line_builder``). Its stalls and bypasses are
only those of the RTL.

1.1 Messages model
~~~~~~~~~~~~~~~~~~

The state and the size of the messages model are as follows.

==========================  ===================================================
State                       Size
==========================  ===================================================
Tag file and line store     one set of two ways, one line valid at reset
Lookups                     two of thread 0, each answered hit or miss
Hit queue                   two entries per thread
Bank channel                three messages (compare, read, write, clear)
Response, micro-op slots    one each per thread
Micro-op queue              8 entries, lines of 4 or 8 micro-ops
Frames                      one per thread, beats of four micro-ops
Bad frames (thread 0)       bad beat count, bad end offset, twelve micro-ops,
                            first beat inside an open frame
Invalidations               one, of the only page
==========================  ===================================================

Thread 1 sends one good frame of one or two beats and no lookup. Its frame
interleaves with thread 0's frame beat by beat (rule C11).

1.2 Pipeline model
~~~~~~~~~~~~~~~~~~

The state and the size of the pipeline model are as follows.

==========================  ===================================================
State                       Size
==========================  ===================================================
Banks, sets, ways           two banks of one way, two sets (set 1 is the last
                            set and has no probe)
Stages per thread           L0 with its issue register, L1, L2a with the tag
                            reads, a hit queue of four entries, reservation,
                            read descriptors, L4 line registers, L5 packer
Lines                       full (8 micro-ops, end offset 64) or head (3)
Micro-op queue              24 entries per thread, flag at 16 credits,
                            leftover register of 15 slots
Builder                     input stage, waiting line, ``wr_req``, held
                            request, granted flag, open victim bank
Invalidation                registered at the top (c), banks and south edge
                            (c+1), builder (c+2)
==========================  ===================================================

The model starts from one of four resets. The two lines loaded at reset
place a crossing over two banks (full lines in bank 0 set 0 and bank 1
set 1) or inside bank 0 (with head lines in bank 0 set 1 and bank 1 set 0 as
well). A mixed start gives thread 0 three lookups and thread 1 one, with one
fill and one invalidation. A deep start gives thread 0 five lookups alone.

1.3 Why these sizes
~~~~~~~~~~~~~~~~~~~

Each size is the smallest at which the requests of the rules meet.

* Two banks are needed for a crossing over two banks and for the grant of
  one thread's second line against the other thread's first line. Two sets
  are needed for a crossing, and one way per bank already lets a set hold a
  line twice.
* Thread 0 needs a crossing pair H and N, and a third lookup to see N
  answered from saved fields ahead of a lookup of its own. Thread 1 needs one
  lookup to meet thread 0 on a bank.
* One fill gives one write, which meets lookups in the queue, at L2a and at
  the grant (rules C2 to C4). One invalidation meets the fill, the write and
  the lookups (rules C6 to C8).
* A queue of 24 entries is the least above the 16 credits the flag needs that
  still lets a full line be granted while another waits in the queue.
* In the messages model, one set of two ways lets a write replace a line
  that a waiting lookup hit while the other way stays valid. Two beats make a
  good line of eight micro-ops and a third beat makes twelve.

-------------
2 Properties
-------------

Both models check ownership, data, order and deadlock. The properties and the
rules they cover are listed below. P marks the pipeline model and M the
messages model.

==========  ===================================================  =====  ==========
Group       Property                                             Model  Rules
==========  ===================================================  =====  ==========
Ownership   one access per bank and cycle (reservation, write,   P      C10
            threads)
Ownership   no read of a bank in the cycle after its write       P      C4
Ownership   no first line of a thread in its reserved cycle      P      4.3
Ownership   no write grant while ``wr_req`` is low or no line    P, M   F1, C8
            waits, no grant or drop the builder does not expect
Ownership   no report, response or micro-ops a receiver does     M      L4, L6
            not expect
Data        the line read is the line whose tag hit              P, M   C2 to C4
Data        no lookup accepted after an invalidation hits a      P, M   C6
            line of the page from before it
Data        no line of an invalidated page stays valid once      P, M   C7, C8
            the clear reached the tags
Data        tag and line store agree for every valid entry       P      F8
Data        a line is written only from a frame the decoders     M      F3 to F7
            closed good
Order       responses in acceptance order, one per lookup        P, M   L4
Order       micro-ops in response order, a crossing's X2 once    P, M   L6, C1
Order       the lookup absorbed by a crossing is found in the    P      C1, 3.3
            stage that holds it
Credits     queue never overflows, credits plus micro-ops in     P, M   U3, U4
            flight equal the queue size, grants within credits
Credits     packer leftover at most 15, hit queue at most four   P      4.2, 4.5
Deadlock    rumur's stuttering check                             P, M
Deadlock    an eligible head or write waits at most 5 cycles     P
Deadlock    once every input is spent and the units are empty,   P, M
            no lookup, response, micro-op, line or credit is
            left over
==========  ===================================================  =====  ==========

The drained state restarts the model from reset, so that the end of the
inputs is not taken as a deadlock.

------
3 Runs
------

``make model`` builds both verifiers under ``build/model/`` and runs them
with a limit of 300 s. It fails when a verifier reports an error or a
deadlock, does not print ``No error found`` or runs out of time.
``make model-selftest`` copies each model to ``build/model/seed/``, applies
one protocol bug with sed and passes only if rumur then reports an error.
Neither target is part of CI.

The runs were made with rumur v2025.02.02-1 and gcc 12.4.0, two threads,
``--pack-state off`` and stuttering deadlock detection, on the working tree at
commit 5facd3a with ``murphi/`` and ``mk/model.mk`` uncommitted. The
figures are as follows.

==================  ==========  ===========  =======  ======
Model               States      Rules fired  Seconds  Result
==================  ==========  ===========  =======  ======
``uoc_messages``    2,388,594   9,514,300    20       pass
``uoc_pipeline``    3,447,600   11,327,662   198      pass
==================  ==========  ===========  =======  ======

The seeded bugs and what rumur reported are as follows.

================  ===============================================  ======================================
Model             Seeded bug                                       Reported
================  ===============================================  ======================================
``uoc_messages``  the top grants a write while the drop of an      invariant "no line of an invalidated
                  invalidation is on its way to the builder        page stays valid" failed
``uoc_pipeline``  writes blocked for three edges after an          "bank open for a write while the
                  invalidation instead of four                     request is low"
================  ===============================================  ======================================

-------------------
4 What is left out
-------------------

The models leave out the following. The testbench covers them where noted.

* The register port, CTRL, FLUSH, the counters and resets. FLUSH acts as an
  invalidation of every page, and with one page the invalidation already
  removes every line.
* Revision B0 and ``CTRL.FUSED_HITS_CRACKED``.
* Addresses other than offset 0, more than one page, and modes and variants.
  Every line of a set matches every lookup of that set, which gives more hits
  than the RTL and so more collisions.
* The exact pseudo-LRU victim. Any bank may be chosen.
* Micro-op data. Lines are told apart by an identity and a count, and the
  packer is checked by counts only.
* In the pipeline model, multi-beat frames, the fill disable, bad frames and
  a second write. Writes at consecutive edges are therefore not reached, and
  the single ``recent`` location of the hit queue is not put under load.
* A full hit queue. With three lookups of thread 0 in the mixed runs, and with
  ``lookup_ready`` falling at 16 credits in the deep runs, at most four
  lookups of a thread are in flight, so the issue hold and the overflow
  assertion are not reached.
* The latency bound of rule L7 and the throughput of section 3.4, which the
  workload and crossing runs of the testbench measure.
* In the messages model, lookups of thread 1, and more than one frame per
  thread.

------------------------
5 Decisions of the model
------------------------

The specification is silent on the points below, and the models take the
RTL's behaviour or the choice given. They are written to be folded into the
specification.

1. Writes are not granted at the four edges c+1 to c+4 after an invalidation
   accepted at edge c, and the builder drops the frames and the waiting line
   of the page at c+3. The specification (section 4.7) and rule C8 name two
   edges.
2. A write is granted only when ``wr_req`` has been up for two cycles, and no
   write is granted at two consecutive edges. The grant does not read
   ``wr_req``, so the block of item 1 must cover the edge after the drop.
3. The chain bit of the head is the follows bit of the lookup right behind
   it, wherever that lookup stands (queue entry 1, L2a, L1 or L0).
4. The lookup absorbed by a crossing is marked in the stage that holds it.
   The issue rule guarantees that it never waits in L0 without issuing, and
   the model checks this.
5. The second line of a crossing is checked against the acceptance of N, not
   of H, for rule C6.
6. A report registered at w+1 or w+2 is marked against the one write of the
   two previous edges, which suffices because writes never follow each other
   at consecutive edges.
7. A response and its micro-ops are paired in order whichever comes first,
   and a miss carries none.
8. The instruction cache offers an invalidation only while no decoder is
   inside a frame and no beat is on the port (rule V2). A frame whose first
   beat the builder takes after the top accepted the invalidation is new code.
9. A grant sent to the builder before an invalidation reaches it before the
   drop.
10. The top of the messages model accepts a lookup only while the thread's
    credits cover a full line, the scaled form of ``lookup_ready`` (rule L2).

-----------------
6 Counterexamples
-----------------

No counterexample was found against the design at commit 5facd3a. The
traces found while the models were written were model errors and are
described below, with the trace of the pipeline model's seeded bug, which
reproduces the hazard that the fourth blocked edge removes.

6.1 Model errors
~~~~~~~~~~~~~~~~

The messages model reported three errors of its own environment, each fixed
in the model.

* A decoder of thread 1 sent three beats without a last beat and could
  neither close nor abandon its frame, a deadlock. Thread 1 now sends one or
  two beats.
* A drop of an invalidation marked the decoder's current frame bad although
  the builder's open frame was one the decoder had abandoned. Frames now
  carry a serial so that the drop marks only the frame it met.
* A frame sent after the invalidation was offered, but taken by the builder
  after the drop, was counted as old code. The age of a frame now starts when
  the builder takes its first beat.

6.2 Write of a dropped line
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With writes blocked for three edges only, the trace is as follows. The bench
covers it: with the fourth blocked edge removed, the runs races, reset_core
and random stop on the grant's own check, and they pass on the design.

=====  ====================================================================
Edge   Event (thread 0, page 0x1)
=====  ====================================================================
a      beat of a frame with ``fill_first`` and ``fill_last`` at 0x1000,
       count 4, end offset 64, accepted
a+1    invalidation of page 0x1 accepted (c), the line waits
c+1    ``wr_req`` rises
c+2    tags of the page cleared, the request is held
c+3    the builder drops the line and lowers ``wr_req``, the victim bank
       opens
c+4    write granted with ``wr_req`` low, the old line is written
c+5    tag of 0x1000 valid again
=====  ====================================================================

A lookup of thread 0 at 0x1000 accepted after c must then miss (rules C6 and
C7), and no write may be granted from c+1 to c+4.

.. =============================================================================
.. specification.rst : Siskin-UOC micro-op cache specification
.. =============================================================================

========================================
Siskin-UOC Micro-op Cache Specification
========================================

--------
1 Design
--------

Siskin-UOC is the micro-op cache of a two-thread server core, one per core
and 96 per die, built in ASAP7 for a 1.2 GHz core clock. It keeps the
micro-ops that the decoders produced for a 64-byte fetch window, so that a
thread fetching the same code again bypasses the decoders.

Each thread presents one lookup per cycle, made of a 48-bit virtual fetch
address, two ISA-mode bits and a fused-mode bit. A hit is answered on the
fetch interface, and the micro-ops of the line are sent to the micro-op queue,
up to eight per thread and cycle. A miss is answered at once. The decoders
then send the decoded code as a frame, which the line builder packs into a
line and writes into the cache. Page invalidations from the instruction cache
remove every line of a 4 KB page.

The cache has 64 sets of 4 x ``WAYS_PER_BANK`` ways held in four banks. A line
holds up to eight 64-bit micro-ops. A way holds 512 micro-ops (64 sets of
eight slots). The capacity follows the sizing parameter as listed below, and
throughput does not depend on it.

================  =====  =========  ===============  ===============
WAYS_PER_BANK     Ways   Micro-ops  Macros per bank  Macro
================  =====  =========  ===============  ===============
1                 4      2,048      2                fakeram7_64x256
2                 8      4,096      8                fakeram7_128x64
3                 12     6,144      8                fakeram_256x64
================  =====  =========  ===============  ===============

Delivery peaks at 16 micro-ops per cycle, eight for each thread. The
dual-thread hit workload (section 3.4) must sustain at least 10 micro-ops per
cycle, and a lookup must reach the micro-op queue within eight cycles when no
bank conflict delays it. The pipeline of section 4 takes seven.

The logic is placed in three hardened levels. The bank partition is placed
four times, the delivery partition once, and the top holds the lookup
sequencers, the grant and the control logic (section 5). The ports and the
rules that can be seen at them are given in the interface specification.

-----------------------------
2 Address, line and tag
-----------------------------

2.1 Address
~~~~~~~~~~~

The fetch address is divided into the fields below.

==============  =========  ================================================
Field           Bits       Use
==============  =========  ================================================
window offset   A[5:0]     start of the line within its 64-byte window
set             A[11:6]    one of 64 sets, even half for A[6] = 0
page            A[47:12]   compared in the tag and by page invalidation
window          A[47:6]    the 64-byte window
==============  =========  ================================================

Because sets are indexed by A[11:6], the 64 sets are the 64 windows of one
page, and the window after set 63 lies in the next page.

2.2 Tag entry
~~~~~~~~~~~~~

A tag entry holds 57 bits. The 56-bit tag (``TAG_W``) is packed from its most
significant bit down in the order of the table, and the valid bit is kept
beside it.

==========  ====  ==========================================================
Field       Bits  Meaning
==========  ====  ==========================================================
valid       1     cleared by reset and by invalidation
page        36    A[47:12] of the line's start address
offset      6     A[5:0] of the line's start address
isa_mode    2     ISA mode the line was decoded in
variant     1     1 for a fused line, 0 for a cracked line
end_offset  7     window offset after the last instruction, 1 to 64
count       4     micro-ops in the line, 1 to 8
==========  ====  ==========================================================

An end offset of 64 marks a line that runs to the end of its window. Because
the builder keeps only lines whose end offset is above their start offset, the
next fetch address of a hit is always beyond the lookup address.

2.3 Line
~~~~~~~~

A line is 512 bits. Slot k (0 to 7) occupies bits 64k+63 to 64k. A line of
count n holds its micro-ops in slots 0 to n-1 in program order, and the other
slots are undefined. The line of set s and way w of a bank is stored at word
{w, s} of the bank's line store, which has ``LINE_ADDR_W`` address bits (6, 7
or 8 at one, two or three ways).

Ways are numbered across the banks by the global way number
g = bank x ``WAYS_PER_BANK`` + way. Where several lines match a lookup, the
line with the lowest g is used.

---------
3 Lookups
---------

3.1 Match and probe
~~~~~~~~~~~~~~~~~~~

A lookup with address A, mode M and fused bit F hits a valid line of set
A[11:6] whose page, offset, isa_mode and variant equal A[47:12], A[5:0], M
and F. A thread therefore hits only lines built for its mode and variant.

In the same cycle the lookup probes set s+1 for a line at offset 0 of the
next window with the same page, mode and variant. Each bank has four tag read
ports, one per thread in the even half and one in the odd half. Set s and set
s+1 always fall in different halves, which lets both threads compare a set
and its successor in each cycle. Set 63 is not probed, because its next window is in
the next page. Each bank reports for each thread and probed set whether it
hit, and gives the lowest matching way with its variant, count and end offset.

3.2 Responses
~~~~~~~~~~~~~

Each accepted lookup receives one response, in order per thread. A hit
reports the line's variant, its micro-op count and the next fetch address,
which is the window base plus the line's end offset. A miss reports a count of
0 and the lookup's own address. The fetch unit chooses the next lookup, and
the cache does not check that lookups are sequential. The response fields
are listed in the interface specification, section 2.

3.3 Line crossing
~~~~~~~~~~~~~~~~~

A line that runs to its window end is usually followed by a line at offset 0
of the next window. The two are delivered under one grant when a lookup H
hits such a line X1, the probe found the following line X2, and the same
thread's next lookup N asks for exactly that window with the same mode and
fused bit. H is answered with X1. N is answered from X2 and reads nothing
itself, and the micro-ops of X2 follow those of X1 in the same packing step.

N must already be accepted when H is granted, but it may still wait in the
lookup register. Whether N follows H is decided when N is accepted, and an
invalidation accepted between the two acceptances cancels it. When any
condition fails at the grant of H, H is delivered alone and N looks itself up
later. The interface specification, rule C1, gives the exact condition.

Delivering X2 as part of the response to H would deliver it a second time
when N is then looked up, and granting N separately costs a second bank
read. Answering N from the crossing avoids both.

3.4 Throughput
~~~~~~~~~~~~~~

The peak of 16 micro-ops per cycle is reached when both threads receive
eight in a cycle. Because a thread receives at most one response per cycle,
its rate is bounded by the mean count of the lines it hits. A crossing saves the
bank read of the lookup it answers but not its response cycle. For windows of
16 micro-ops held in lines of 8, 5 and 3, each thread receives 16 micro-ops
in three cycles, 5.3 per cycle, and both threads together 10.7. Bank
conflicts may then cost no more than about 6% of the cycles if the sustained
figure of 10 is to be held.

The workload run of the testbench measures the figure, and the figure of 10
applies to that run's placement. Each thread's code is 16 windows in
consecutive sets, thread 0's in sets 0 to 15 of one page (mode 1, not fused)
and thread 1's in sets 32 to 47 of another page (mode 2, fused). Each window
holds lines of 8, 5 and 3 micro-ops, the last ending at the window end. The
code is filled once after a core reset. Both threads then look up their code
in a loop from its first window, one lookup per cycle whenever
``lookup_ready`` allows, and the micro-op queue frees up to eight entries per
cycle and returns their credits in the next cycle. Micro-ops are counted over
2,000 cycles after 100 cycles of warm-up.

Other placements of the two codes can lose more cycles to bank conflicts
between the threads (section 4.3), and the figure of 10 is not required of
them. ``make workload-placements`` runs the same workload with both first
sets and thread 1's lead (the number of lookups by which its loop starts
ahead) drawn at random for seeds 1 to 200, and gave the figures below on the
RTL of release 1.2, the same in revisions A0 and B0. No lookup missed in any
of these runs, so the loss is in cycles in which a head waits for its bank.

=====================  ==========  =====  ======  ========
Placement              Runs        Mean   Lowest  Below 10
=====================  ==========  =====  ======  ========
Workload run           1           10.67  10.67   0
16 windows, random     200         10.49  9.31    9
4 windows, random      200         10.60  9.14    13
=====================  ==========  =====  ======  ========

----------
4 Pipeline
----------

4.1 Stages
~~~~~~~~~~

Edges are counted from the acceptance of a lookup at edge 0 and give the
earliest edge of each stage. The stages are listed below.

=====  ====  ====================  =============================================
Stage  Edge  Where                 Registered at the edge
=====  ====  ====================  =============================================
L0     0     top, north strip      lookup register, held until the lookup issues
L1     1     each bank             compare registers of both threads
L2a    2     each bank             read registers at each tag half, with copies
                                   of the lookup key (row-select fan-out and
                                   32:1 tag read in the cycle before)
L2b    3     top, middle channel   hit reports of the four banks, into the hit
                                   queue (compare, way select and swap of main
                                   and probe in the bank in the cycle before)
L3     4     top to bank macros    grant, with ce, we and address taken by the
                                   granted macros, response register, read
                                   descriptors and pLRU update records
L4     5     delivery              first and second line registers per thread
L5     6     delivery              8-slot output register per thread, which
                                   drives the queue pins
=====  ====  ====================  =============================================

A hit accepted at edge 0 has its micro-ops on the queue pins after edge 6,
and the queue takes them at edge 7. The remaining cycle of the eight-cycle
limit covers one wait for a busy bank or a reserved second line. Nothing
after L3 stalls.

The tag lookup takes two cycles in the bank. After the first placement the
one-cycle L2 path, from the row-select registers through the 32:1 tag read to
the report pins, needed about 1,100 ps against the 658 ps of section 11.1.
The eight-cycle limit had left two cycles for added register stages, and one
of them is spent here. In L2a each read port selects its set into read
registers at its tag half, and the row selects may be replicated per way or
field group to cut their fan-out. The page, offset, mode and fused bit of the
lookup and its odd-set and last-set bits are registered beside them. In L2b
the bank compares the read entries, selects the lowest matching way, swaps
main and probe by the set's half, and drives ``hit_main`` and ``hit_probe``
to the top through logic alone.

4.2 Lookup register and hit queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The L0 register of each thread holds a lookup until it issues to the banks,
which it does when the thread's hit queue occupancy plus its lookups in L1
and L2a is at most 3, counted from registered state. The queue has four
entries. It cannot overflow whatever the grant does, and a thread whose head
is granted in each cycle still issues one lookup per cycle. The top keeps its
own copy of each thread's lookup in L1 and in L2a. The banks never stall, and
no stall signal crosses a partition edge.

``lookup_ready`` comes from registers only. It is 1 when the core is out of
reset, the L0 register is empty or issuing, and the thread's credit flag is
set.

A queue entry holds the lookup (A, M and F), the next window A[47:6] + 1
computed before the queue, whether the lookup follows the one before it,
an absorbed flag with the saved fields of X2, and the main and probe reports
of the four banks. The head is a fixed register, which keeps a queue
select off the L3 path.

4.3 Grant
~~~~~~~~~

The grant is the one-cycle L3 path, from the top's registers to the pins of
the granted macros. Its inputs are the queue heads with their per-bank hit
bits, the crossing flags, the credit and packer flags, the bank reservations,
the banks written in the previous cycle and the registered write-open flag
of each bank. The path is a 4:1 priority select across banks, an
arbitration among at most four requesters per bank, and an address select,
about 12 gate stages and 210 um of wire (section 11).

In each cycle the head of each thread is handled as follows:

* A head with no main hit left after stale marking is popped and answered as
  a miss, without a bank.
* A head that was absorbed by a crossing is popped and answered from its saved
  fields, without a bank.
* A hitting head needs a grant of its line's bank and the thread's credit and
  packer flags.

A bank is not granted when it is reserved for the cycle, or when it was
written in the previous cycle, because its tag is written one edge after the
macro. Otherwise a bank grants one access per cycle, to the reservation
first, then the write, then the threads.

A head claims every bank in which it has a main hit and, when the lookup
behind it asks for the next window, every bank in which it has a probe hit.
The claims are taken from the raw hit bits, which keeps the lowest-bank
select and the end offset off the path to the macro pins, so a bank may be
granted to a line that is not used and then performs an idle read. A claim
for a second line is withdrawn from a bank that the other thread claims for
a first line, so a first line never waits for the other thread's crossing.
Between claims of the same kind, the thread that lost the last conflict
wins, and this one-bit priority flips at each conflict it resolves.

A crossing is granted with both lines in the same cycle when they are in
different banks and the thread wins both banks. When both lines
are in one bank, the first is granted and the bank is reserved for the second
in the next cycle against the write and the other thread, and the thread gets
no other grant in that cycle. A crossing that cannot be granted in one of
these two ways is not taken, and H is granted alone.

The builder's write request is granted in the victim bank when the
registered victim is ready (section 4.8), the bank is free, and writes are
not held off by an invalidation (section 4.7). These conditions are
registered as the bank's write-open flag, which alone grants the write, so
``wr_req`` stays off the path to the macro pins. A bank is opened only for a
request that was up in the cycle before and not granted then. The top then drives ce, we and the address
{victim way, set} to that bank, sends the tag write, and returns
``wr_grant``. The builder holds ``wr_req`` low for at least one cycle after a
grant or a drop.

The response, the read descriptors of each thread and the pLRU update records
are registered at the grant edge. A second line that was reserved for the
next cycle is described then as that cycle's first line, with its count.

4.4 Stale hits
~~~~~~~~~~~~~~

A write granted at edge w writes the macros at edge w and the tag entry at
w+1. The top registers the write and clears the hit bit of that bank wherever
the main or probe hit lies on the written set and way, as listed below.

=====  ===========================================================
Edge   Hit bits cleared
=====  ===========================================================
w+1    every queue entry, and every report registered at w+1
w+2    every report registered at w+2
=====  ===========================================================

The reports registered at w+2 were read into L2a at w+1, before the new tag
could be seen. To avoid a read that returns new data against an old tag, the
bank is blocked for reads in the cycle after the write. A crossing decides
staleness once, at the grant of H, for both of its lines, and a crossing once
granted is delivered whole.

4.5 Credits and packing
~~~~~~~~~~~~~~~~~~~~~~~

The top counts the queue credits of each thread in 7 bits. The count starts at
``QUEUE_ENTRIES`` = 64, never exceeds it, and in each cycle adds the returned
credits and subtracts the micro-ops granted. ``uop_credit`` is registered at
the south edge before it is counted, so credits returned in one cycle are
added in the next. The registered credit flag is set when the count after this
cycle's update is at least 16, the most that one cycle can grant to a thread
(two lines of eight). A reserved second
line is covered by the flag checked for its first line, because the two lines
hold at most 16 micro-ops.

Each thread's packer joins its leftover micro-ops, the first line and the
second line at L5, at most 7 + 8 + 8 = 23. It loads the first eight into the
output register and keeps the rest, at most 15, in a 15-slot leftover
register. To hold the leftover at 7 or less when a grant's lines arrive, the
top keeps a copy P of the leftover as it will be once every grant so far has
reached L5. P becomes max(0, P + n - 8) in each cycle in which n micro-ops
are granted, and the thread is granted only while P is at most 7. The packer
flag is computed for each possible n and selected by the grant, to keep the
sum off the L3 path. With no arrivals the leftover drains by eight per cycle.

The read descriptor of each thread names the lines that the delivery takes.
It is registered at the grant edge and holds for one cycle, in which the
granted banks present the lines on ``rd_data``. The delivery registers the
lines at L4 and packs them at L5, so the lines of a grant at edge g are
packed at edge g+2, behind the leftover. The fields of one thread are listed
below. Each field has a port of its own, named ``rdd_`` and the field, which
holds both threads with thread 0 in the low bits.

================  ====  ==========================================================
Field             Bits  Meaning
================  ====  ==========================================================
``first_valid``   1     a first line is read
``first_bank``    2     bank whose ``rd_data`` holds the first line
``first_count``   4     micro-ops in the first line, 1 to 8
``second_valid``  1     a second line is read, only together with a first line
``second_bank``   2     bank of the second line, never that of the first line
``second_count``  4     micro-ops in the second line, 1 to 8
================  ====  ==========================================================

4.6 Line builder
~~~~~~~~~~~~~~~~

The line builder in the delivery partition keeps one open frame and one line
buffer per thread, chosen on each beat by ``fill_thread``, and applies the
frame rules to each thread separately. Beats of the two threads may
interleave. Every fill pin ends in a register of the fill input stage, and
the frame checks run on those registers in the cycle after the beat is
accepted. A good frame, once closed, becomes a write request with the set
start[11:6], the tag {start[47:12], start[5:0], isa_mode, variant,
end_offset, count} and the line. No beat is taken while a line waits for its
write (the interface specification, rule F1), so at most one line waits at a
time and the requests of the two threads need no arbiter. Each byte slice of
the delivery partition holds its byte of both line buffers.

``wr_req``, ``wr_set``, ``wr_tag`` and ``wr_data`` are driven straight from
flops, which load in every cycle and hold the waiting line from the rise of
``wr_req``. When the victim's bank is free, a line whose last beat is
accepted at edge a passes the steps below.

=====  =============================================================
Edge   Step
=====  =============================================================
a      last beat registered in the fill input stage
a+1    frame checked, line complete and waiting
a+2    ``wr_req``, ``wr_set``, ``wr_tag`` and ``wr_data`` registered
a+3    set registered at the pseudo-LRU (section 4.8)
a+4    victim and the bank's write-open flag registered
a+5    write granted and macros written, ``wr_req`` falls
a+6    tag entry written, ``fill_ready`` registered at 1
=====  =============================================================

A beat can then be accepted at a+7, so frames of one beat are taken at most
once in seven cycles. A busy victim bank or an invalidation (section 4.7)
delays the grant.

``fill_disable`` passes a register at the top's south edge and two in the
builder, the second in step with the fill input stage, so that the late
control bit stays off the frame checks. The interface specification, rule
C14, gives the beats that it acts on. The frame and drop rules are given in
the interface specification, section 4.

4.7 Invalidation
~~~~~~~~~~~~~~~~

An invalidation accepted at edge c is registered at the top at c and
registered again in the banks at c+1. At c+2 every tag entry of the page has
its valid bit cleared by a compare in the entry. The delivery partition's
copy passes one more register at the top's south edge, so the builder
registers it at c+2 and at c+3 drops every frame of the page that is open or
waits for its write, including a frame whose first beat was accepted at c+1
or c+2. A FLUSH register write is issued the same way as an invalidation of
every page (``inval_all``).

No write is granted at edges c+2 to c+4. The block starts from the top's
register of the accept, not from the pin, so that the pin's late accept
stays off the write grant. The builder drops a waiting line of the page at
c+3, and because the write-open flag is registered from the request of the
cycle before, the block lasts one edge longer, so that no bank is opened
for the dropped line. A write granted at c or earlier writes its tag by
c+1, and the clear at c+2 removes it. A write granted at c+1 writes its tag
at c+2, the clearing edge, and the bank compares a tag written at its
clearing edge with the invalidation and writes it invalid when the page
matches.

A lookup accepted after c reaches L1 at c+2 at the earliest and reads its tags
into L2a at c+3, after they were cleared. The instruction cache raises
``inval_valid`` for a page only when the decoders hold no older instructions
of it, so that a frame beginning after the invalidation carries new code.

4.8 Replacement
~~~~~~~~~~~~~~~

Each set has a pseudo-LRU tree over all its ways. A 3-bit tree chooses the
bank, and each bank has a tree over its ways. At three ways that tree has two
bits, bit a choosing way 0 against ways 1 and 2 and bit b way 1 against way
2. At two ways it has one bit, and at one way none. The victim follows the
bits, an access points the bits on its path away from the accessed way, and
validity is ignored. The trees take 704 flops at three ways, 448 at two and
192 at one.

After reset the bank tree of set s points at bank s mod 4 and each way tree
at way 0. The first fills of consecutive sets then spread over the four
banks.
Updates of one cycle are applied in the order thread 0 (first line, then
second line), thread 1, fill. They may be applied one cycle after the grant,
because the victim is only a hint. The top registers the requested set in
each cycle, reads the victim from that register and registers it in the
next cycle, and marks it ready two cycles after ``wr_req`` rises. The set
arrives late from the delivery partition, and the extra cycle keeps the
64-way victim select off that path.

----------------------
5 Partitions and units
----------------------

The units are placed in three hardened levels. ``WAYS_PER_BANK`` is set in
``uoc_pkg`` and never overridden at an instance, and modules below the
partition level take no parameters. The planned sizes and the counts of the
first synthesis at three ways are listed below. The planned sizes add up to
about 204,000 cells.

+------------------------------------------------+----------------------+----------+--------------+
| Unit                                           | Level and instance   | Planned  | Synthesis    |
|                                                |                      | cells    | count        |
+================================================+======================+==========+==============+
| Tag file in even and odd halves with two read  | ``uoc_bank``,        | 36,000   | 35,750 each  |
| ports each, lookup and invalidation compares,  | ``u_bank0`` to       | each     |              |
| line store                                     | ``u_bank3``          |          |              |
+------------------------------------------------+----------------------+----------+--------------+
| Delivery crossbar (bank select, packers,       | ``uoc_delivery``,    | 40,000   | about 31,000 |
| output registers) and line builder (line       | ``u_delivery``       |          |              |
| buffers, write port)                           |                      |          |              |
+------------------------------------------------+----------------------+----------+--------------+
| Lookup sequencers, hit queues, hit select and  | ``siskin_uoc``       | 20,000   | about 18,000 |
| bank grant, pseudo-LRU, credit counters,       |                      |          |              |
| invalidation control, register port, reset     |                      |          |              |
| synchronizers                                  |                      |          |              |
+------------------------------------------------+----------------------+----------+--------------+

The bank's planned size was corrected from 58,000 cells after the first
synthesis (section 5.3).

5.1 Partition edges
~~~~~~~~~~~~~~~~~~~

The partition edges carry the groups below, with widths at two and three
ways. Their budgets follow from the stage table of section 4.1.

+----------------------------+------------------------+-----------+------------------------------+
| Group                      | Between                | Bits      | Stage                        |
+============================+========================+===========+==============================+
| ``cmp_``                   | top to each bank       | 104       | L1, registered in the bank   |
+----------------------------+------------------------+-----------+------------------------------+
| ``hit_main``,              | each bank to top       | 56 or 60  | L2b, registered at the top's |
| ``hit_probe``              |                        |           | inputs                       |
+----------------------------+------------------------+-----------+------------------------------+
| ``mem_ce``, ``mem_we``,    | top to each bank       | 9 or 10   | L3, one cycle                |
| ``mem_addr``               |                        |           |                              |
+----------------------------+------------------------+-----------+------------------------------+
| ``tagw_``                  | top to each bank       | 64 or 65  | L3, registered in the bank   |
+----------------------------+------------------------+-----------+------------------------------+
| ``inval_``                 | top to banks and       | 38        | registered at the receiver,  |
|                            | delivery               |           | the delivery's copy first at |
|                            |                        |           | the top's south edge         |
+----------------------------+------------------------+-----------+------------------------------+
| ``rd_data``                | each bank to delivery  | 4 x 512   | L4                           |
+----------------------------+------------------------+-----------+------------------------------+
| ``wr_data``                | delivery to all banks  | 512       | L3, from the builder's flops |
+----------------------------+------------------------+-----------+------------------------------+
| ``rdd_``                   | top to delivery        | 28        | L3 to L4                     |
+----------------------------+------------------------+-----------+------------------------------+
| ``wr_req``, ``wr_set``,    | delivery and top       | 64        | from the builder's flops,    |
| ``wr_tag``, ``wr_grant``   |                        |           | ``wr_req`` and ``wr_set``    |
|                            |                        |           | registered at the top,       |
|                            |                        |           | ``wr_tag`` and ``wr_grant``  |
|                            |                        |           | L3                           |
+----------------------------+------------------------+-----------+------------------------------+

A bank has about 1,270 signal pins, 1,024 of them the read and write data on
its south edge.

5.2 Bank estimate
~~~~~~~~~~~~~~~~~

The bank's cells grow with the number of ways. The count per way is estimated
below, with one cell per flop, 31 two-input select cells per bit of a 32:1
read port, and about 48 cells per 36-bit page compare.

======================================================  ==============
Item, per way of a bank                                 Cells (planned)
======================================================  ==============
Tag flops (64 entries of 57 bits)                       3,648
Read ports (four 32:1 selects of 57 bits)               7,068
Invalidation compares (64 entries)                      3,072
Lookup compares (four ports)                            240
Entry clock gates                                       64
Total per way                                           about 14,100
======================================================  ==============

A bank therefore counts about 14,000 cells at one way, 28,000 at two and
42,000 at three. Three ways come nearest to the planned 58,000 and keep the
macro count at 32.

5.3 Sizing
~~~~~~~~~~

``WAYS_PER_BANK`` is chosen within 1 to 3 as the setting whose synthesized
bank comes nearest to 58,000 cells. If the bank is still off, the planned
size is corrected, and the bank is neither padded nor cut in function. The
first synthesis counted the bank as follows (Sizing run: cell counts and ways
per bank, section 2).

=============  ===============  ===============
WAYS_PER_BANK  Estimate (5.2)   Synthesis count
=============  ===============  ===============
1              14,000           12,702
2              28,000           23,972
3              42,000           35,750
=============  ===============  ===============

Three ways comes nearest to 58,000 and is kept. The bank's planned size is
corrected to about 36,000 cells, and the floorplan is sized from the
synthesis count (Siskin-UOC floorplan, section 2). The RTL was still changing
when the counts were taken, and the sizing is run again at RTL freeze.

----------
6 Memories
----------

Each bank stores its lines in SRAM macros behind the wrapper
``uoc_line_ram``. The macros of a setting are listed below.

=============  =================  ==============  =========  ===========
WAYS_PER_BANK  Macro              Size (um)       Per bank   Words used
=============  =================  ==============  =========  ===========
1              fakeram7_64x256    33.25 x 46.80   2          64 of 64
2              fakeram7_128x64    16.72 x 21.60   8          128 of 128
3              fakeram_256x64     16.72 x 42.00   8          192 of 256
=============  =================  ==============  =========  ===========

The macros of a bank share ce, we and address, and a bank reads or writes one
512-bit line per cycle. The macros are single-port, and the grant arbitrates
each bank between the two threads' reads and the builder's write. Read data
holds after a read until the next read.

The line is stored byte-sliced. Macro m holds byte m of all eight slots, its
bit 8k+i being bit 64k+8m+i of the line. Each macro column then lines up with
its byte slice in the delivery partition, and the 2,560 data wires between
the partitions run straight down. At one way each of the two macros holds
four bytes of each slot, its bit 32k+i being bit 64k+32m+i of the line.

The project provides a behavioural model of these macros, since the kit
ships none. Their Liberty is characterized at a single typical condition. Macro arcs
carry a 10% derate at the sign-off corners, and the figures that rest on
them (the L3 and L4 timing and the macro power) are estimates. Because all
pins of these macros are on M4 at the left edge, a macro is placed in R0 or
MY only. The macro area of a bank is 2,890 um2 at two ways and 5,620 um2 at
three.

-----------
7 Floorplan
-----------

The top outline is a 2:1 rectangle. The four banks and the delivery partition
are stacked as full-width strips, so that each byte slice runs straight
down. The regions are listed below for two ways (an outline of about
420 x 210 um) and three ways (about 490 x 245 um, with channels near 6 um so
that the taller macro still lets the banks start at 60%).

+-----------------+---------------+-----------------+----------------------------------------------+
| Region          | Two ways (um) | Three ways (um) | Contents                                     |
+=================+===============+=================+==============================================+
| North strip     | 410 x 10      | 480 x 10        | lookup sequencers, lookup and response       |
|                 |               |                 | registers, ``clk`` entry, invalidation and   |
|                 |               |                 | register port at the east end                |
+-----------------+---------------+-----------------+----------------------------------------------+
| ``u_bank0`` to  | 410 x 32 each | 480 x 46 each   | macros in two groups of four at the ends,    |
| ``u_bank3``     |               |                 | the tag file and its invalidation compares   |
|                 |               |                 | between them                                 |
+-----------------+---------------+-----------------+----------------------------------------------+
| Channels (five) | 410 x 10 each | 480 x 6 each    | top logic, with the hit queues, grant and    |
|                 |               |                 | pseudo-LRU at the middle of the channel      |
|                 |               |                 | between ``u_bank1`` and ``u_bank2``          |
+-----------------+---------------+-----------------+----------------------------------------------+
| ``u_delivery``  | 410 x 18      | 480 x 17        | eight byte slices under the macro columns,   |
|                 |               |                 | fill registers and builder control at the    |
|                 |               |                 | west end                                     |
+-----------------+---------------+-----------------+----------------------------------------------+

The strips and five channels stack to 10 + 4 x 32 + 18 + 5 x 10 = 206 um at
two ways and 10 + 4 x 46 + 17 + 5 x 6 = 241 um at three, inside outlines of
210 and 245 um. The channels stay below the 12 um limit. At one way the
46.8 um macro fits neither bank strip, and the floorplan would be redrawn.
The outline is fixed at RTL freeze from placed utilization, and the run
records hold the figures.

7.1 Banks and delivery
~~~~~~~~~~~~~~~~~~~~~~

Inside a bank the eight macros sit in one row, in two groups of four at the
strip's ends, at a pitch of 30 um. Each gap of about 13 um west of a macro
gives its left-edge pin column room for access. The tag file fills the
236 um between the groups, even sets west of the middle and odd sets east
of it, under the bank's control pins. The macros cover M1 to M4 over all
but 4.4 um of the bank's 46.44 um core, and the bank's top layer, M5, runs
north to south, so no east-west wire of the bank crosses a macro; with the
macros in the middle and the tag halves at the ends, the wires to the far
half overflowed global routing. With the macro columns at the same x in
each bank, one bank abstract serves all four copies in R0.

Bank control pins are at the middle of the bank's north edge, and its data
pins on its south edge in the pin column of their macro, two M5 tracks
apart. The delivery's byte slices stand under the same columns, and its
north edge carries all four read buses and the write bus, 320 pins a slice
about 0.091 um apart.

Read data of ``u_bank0`` runs down on M7 over the banks below, over the two
groups of columns. The fill pins of the delivery stand on its west edge, so
``fill_uop`` enters at the west end, and its stage registers are left free
of the slices, so that the beats cross to the slices in the next cycle.

7.2 Pins, layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fetch pins are at the middle of the north edge, and the queue pins along
the south edge under the slices, with ``uop_data`` placed byte slice first.
The fill pins are at the south end of the west edge, and the invalidation and
register pins at the north end of the east edge.

Signals route on M1 to M5 in a bank, M1 to M6 in the delivery partition and
M1 to M7 at the top. The bank grid ends on M5 straps with its pins on M5, and
the delivery grid on M6. The top adds M6 and M7 straps over the banks, and
its M7 straps are its supply pins, so its grid stays within M1 to M7.

-----------
8 Clocking
-----------

The block has two clocks, listed below.

===========  ===========================================  =====================
Clock        Period                                       Domain
===========  ===========================================  =====================
``clk``      0.833 ns (1.2 GHz) in func, 10 ns in shift   everything but the
                                                          register handshake
``reg_clk``  10 ns (100 MHz), asynchronous to ``clk``     register-port
                                                          handshake only
===========  ===========================================  =====================

The core clock is half the DDR5-4800 memory clock. Setup is checked at SS,
0.63 V, 100 C and hold also at FF, with an uncertainty of 25 ps for setup and
10 ps for hold. The insertion delay is at most 650 ps and the skew at most
120 ps, to match the branch predictor and the decoders. The skew between the
top's L3 registers and the macro clock pins is held to 60 ps, on which the L3
margin rests.

The clock enters at the middle of the north edge, runs down a spine through
the channels, and branches up and down from the middle channel to the
``clk`` pin of each partition at the middle of its north edge.

Clock gates sit behind ``uoc_clock_gate``, one for each tag entry, with
``scan_en`` on the test enable. A gate drives the 57 flops of its entry
(about 26 fF). An ICGx1 would drive that with 364 ps of slew at SS, above the
library's 320 ps. The wrapper therefore uses ICGx4, and the tree builder
buffers each gated net to hold the 60 ps clock-pin slew of sign-off at
typical. A bank has
192 gates at three ways and 128 at two.

The control registers are clocked by ``clk``. The register port crosses by a
four-phase request and acknowledge (``uoc_reg_port``). ``reg_req`` is
registered on ``reg_clk`` by a flop that ``reg_rst_n`` clears, and that flop
is synchronized into ``clk`` by ``uoc_sync``. Two levels return to
``reg_clk`` through synchronizers of their own: the ``clk`` side's view of
the request, and ``done``, the answer. Address, write bit and data are
captured as the request flop rises, and it rises only while both returning
levels are 0, that is once the ``clk`` side has seen the previous request
fall. The ``clk`` side performs the access while it sees the request and
``done`` is 0, loads the held read data at the request's first access only,
and raises ``done``. The ``reg_clk`` side takes the held data into
``reg_rdata`` at the first edge at which it sees ``done``, raises ``reg_ack``
then, and holds it until ``reg_req`` falls. Address, data and read data
cross without synchronizers, because these rules hold them stable whenever
the other side samples them, and they take no reset. The request's
synchronizer on ``clk``, the flag of the held data and the returning
synchronizers take no reset, so that they keep the state of a transfer
through the other domain's reset. ``reg_ack`` and ``reg_rdata`` are driven
by ``reg_clk`` flops.

--------
9 Resets
--------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through
``uoc_reset_sync``, a two-stage synchronizer in their own domain. The core
reset has three synchronizers, each placed beside the pins that it gates, so
that no gate signal crosses the die. The synchronizers are listed below.

======================  =============  ==============================================
Instance                Input          Drives
======================  =============  ==============================================
``u_core_reset_sync``   ``rst_n``      reset tree, and the gates of
                                       ``lookup_ready``, ``lookup_resp_valid`` and
                                       ``inval_ready``
``u_south_reset_sync``  ``rst_n``      gates of ``uop_valid`` and ``uop_count``
``u_fill_reset_sync``   ``rst_n``      gate of ``fill_ready``
``u_reg_reset_sync``    ``reg_rst_n``  register-port flops on ``reg_clk``
======================  =============  ==============================================

The synchronizer flops are the only flops with an asynchronous reset, and
they stay off the scan chains. Every other flop has a synchronous reset or
none, because the ASAP7 scan flop has no asynchronous reset. The
synchronized core reset reaches the partitions and the top's logic through a
registered tree of two stages. The tree has a leaf for each partition and
for each region of the top's logic, among them the top's registers at the
south edge, which hold the registered ``uop_credit`` and the delivery's
copies of the invalidation and of ``CTRL.FILL_DISABLE``. The gated pins are 0 from the
first cycle of a reset, two cycles before the partitions see it, and stay 0
until the core leaves reset, because the logic behind them is then held in
reset by the tree.

9.1 Core reset alone
~~~~~~~~~~~~~~~~~~~~

A core reset clears the pipeline stages, the hit queues, the credits (back to
64), the packers, the pseudo-LRU (to its reset state), the tag valid bits,
the line builder, the counters and CTRL. Lookups in flight get no response,
micro-ops not yet delivered are lost, and open frames are dropped. The line
stores keep their contents, but no line is valid. While the core is in reset,
no port behind it accepts a transfer, and no register access is performed.
The register side waits and performs the access after the core leaves reset
if the request is still held, a second time if it was performed before the
reset, in which case the held read data of the first access stand. The
fetch unit, the decoders and the micro-op
queue must be reset with ``rst_n``, because the credits restart at 64.

9.2 Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register-port reset holds ``reg_ack`` at 0 and clears the request flop, so
the ``clk`` side performs nothing and drops its answer. A request held
through the reset is taken again once the ``clk`` side has seen the request
fall. The cache, CTRL and the counters keep their state. An access that the
``clk`` side had already performed stands.

9.3 Minimum lengths
~~~~~~~~~~~~~~~~~~~

``rst_n`` must be held low for at least 16 ``clk`` cycles, and ``reg_rst_n``
for at least 4 ``reg_clk`` cycles. The lengths are made up as listed below.
Assertion passes the synchronizer at once, and its depth sets only the
release, two edges after the pin rises.

+----------------------------------------------------+---------------+-------------------+
| Item                                               | ``rst_n``     | ``reg_rst_n``     |
|                                                    | (clk cycles)  | (reg_clk cycles)  |
+====================================================+===============+===================+
| Synchronizer, asynchronous assertion               | 0             | 0                 |
+----------------------------------------------------+---------------+-------------------+
| Reset tree of two registered stages                | 2             | 0                 |
+----------------------------------------------------+---------------+-------------------+
| Synchronous reset edge, which clears every         | 1             | 1                 |
| pipeline stage at once, so no stage needs draining |               |                   |
+----------------------------------------------------+---------------+-------------------+
| Register-port handshake, whose synchronizers and   | 0             | 0                 |
| held data take no reset, so that neither reset     |               |                   |
| holds a level for the other domain (section 8)     |               |                   |
+----------------------------------------------------+---------------+-------------------+
| Margin                                             | 13            | 3                 |
+----------------------------------------------------+---------------+-------------------+
| Minimum length                                     | 16            | 4                 |
+----------------------------------------------------+---------------+-------------------+

-----------------
10 Modes and test
-----------------

The modes are func and shift. In shift ``scan_en`` is held at 1 and both
clocks run at 100 MHz. In the RTL ``scan_en`` drives only the test enable of
the clock gates, and ``scan_out`` is tied to 0. The chains are stitched in the
layout.

There are 16 scan chains at ``scan_in[15:0]`` and ``scan_out[15:0]``, and no
chain mixes clocks. They are assigned as follows.

==================  ==============  ===========  ===========
Chains              Level           Clock        Count
==================  ==============  ===========  ===========
``[3b+2:3b]``       ``u_bank<b>``   ``clk``      3 per bank
``[13:12]``         ``u_delivery``  ``clk``      2
``[14]``            top             ``clk``      1
``[15]``            top             ``reg_clk``  1
==================  ==============  ===========  ===========

At three ways a bank holds about 11,150 flops, of which 10,944 are tag flops,
so each of its chains is about 3,700 flops long.

-----------
11 Budgets
-----------

11.1 Setup
~~~~~~~~~~

Setup is budgeted at SS, 0.63 V, 100 C, with 5% derates and 25 ps of
uncertainty. A loaded LVT gate stage costs about 25 ps (NAND2 23 ps, AO22
39 ps at 30 ps slew and 2.5 fF), a scan flop's clock-to-output about 100 ps,
and a repeated wire on M4 or M5 about 0.57 ps/um. The internal paths are
budgeted as follows, out of the 833 ps period.

+----------------------+--------------------------------+--------+------------------------+---------+
| Path                 | Fixed costs (ps)               | Left   | Planned use (ps)       | Margin  |
|                      |                                | (ps)   |                        | (ps)    |
+======================+================================+========+========================+=========+
| L2 in one cycle as   | 100 clock-to-output, 20 setup, | 658    | 17 stages (425), 250   | 90      |
| planned, bank        | 25 uncertainty, 30 OCV         |        | um of wire (143)       |         |
| register to top      |                                |        |                        |         |
| register             |                                |        |                        |         |
+----------------------+--------------------------------+--------+------------------------+---------+
| L3, top register to  | 100 clock-to-output, 55 macro  | 523    | 12 stages (300), 210   | 103     |
| macro pins           | setup, 25 uncertainty, 60      |        | um of wire (120)       |         |
|                      | skew, 40 ECO reserve, 30 OCV   |        |                        |         |
+----------------------+--------------------------------+--------+------------------------+---------+
| L4, macro to         | 240 macro access, 20 setup, 25 | 548    | 250 um of wire (143),  | about   |
| delivery line        | uncertainty                    |        | 4:1 select (50)        | 350     |
| register             |                                |        |                        |         |
+----------------------+--------------------------------+--------+------------------------+---------+

The L3 margin of about 100 ps rests on the 60 ps skew between the top's L3
registers and the macro clock pins and on SLVT cells in that cone where
repair needs them.

The planned L2 did not close after the first placement, and L2 now takes two
cycles (section 4.1). L2a and L2b carry the same fixed costs as the planned
L2, so each is left 658 ps. L2b holds the 40 ps ECO reserve, because the tag
compare lies in it.

11.2 Ports
~~~~~~~~~~

A port's budget is the part of the period spent outside the block. The time
left inside, after the 25 ps of uncertainty and the flop's setup (20 ps) or
clock-to-output (100 ps), is as follows.

================================  ===========  =========  ===========
Ports                             Budget (ps)  Direction  Inside (ps)
================================  ===========  =========  ===========
``lookup_`` (north)               375          in         413
``lookup_`` (north)               420          out        288
``fill_`` (west)                  415          in         373
``fill_ready`` (west)             415          out        293
``uop_`` (south)                  330          out        378
``uop_credit`` (south)            330          in         458
``inval_`` (east)                 455          in         333
``inval_ready`` (east)            455          out        253
``reg_`` (east, ``reg_clk``)      4,000        in         5,955
``reg_`` (east, ``reg_clk``)      4,000        out        5,875
``scan_`` and others in func      250          in         538
``scan_`` and others in func      250          out        458
================================  ===========  =========  ===========

The scan port and any other port are budgeted at 30% of the period, which is
250 ps in func. Each port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with
10 fF.

11.3 Area
~~~~~~~~~

The area is planned with a scan flop at 0.36 um2 and other cells at about
0.08 um2. At two ways the bank's 7,296 tag flops and 20,700 other cells come
to about 4,300 um2, and at three ways its 10,944 tag flops and 31,000 other
cells to about 6,400 um2. The planned 5,000 and 7,000 um2 leave
about 15% and 9% for buffering and repair. The planned area of each level and
the utilization of its region of section 7 are as follows.

+--------------------------------+--------+---------+---------+---------+-------------+
| Level                          | Cells  | Macros  | Cells   | Region  | Utilization |
|                                |        | (um2)   | (um2)   | (um2)   |             |
+================================+========+=========+=========+=========+=============+
| ``uoc_bank``, two ways         | 28,000 | 2,890   | 5,000   | 13,120  | 60%         |
+--------------------------------+--------+---------+---------+---------+-------------+
| ``uoc_bank``, three ways       | 42,000 | 5,620   | 7,000   | 22,080  | 57%         |
+--------------------------------+--------+---------+---------+---------+-------------+
| ``uoc_delivery``, two ways     | 40,000 | 0       | 4,400   | 7,380   | 60%         |
+--------------------------------+--------+---------+---------+---------+-------------+
| ``uoc_delivery``, three ways   | 40,000 | 0       | 4,400   | 8,160   | 54%         |
+--------------------------------+--------+---------+---------+---------+-------------+
| ``siskin_uoc``, two ways       | 20,000 | 0       | 2,300   | 24,600  | 9%          |
+--------------------------------+--------+---------+---------+---------+-------------+
| ``siskin_uoc``, three ways     | 20,000 | 0       | 2,300   | 19,200  | 12%         |
+--------------------------------+--------+---------+---------+---------+-------------+

The top's region is the north strip and the five channels, which it shares
with the routing between the partitions. Its low utilization leaves room for
that routing.

These areas follow the estimate of section 5.2. The regions of the layout
are sized from the synthesis counts of section 5 instead (Siskin-UOC
floorplan, section 2).

11.4 IR drop and cell types
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static IR drop is limited to 2% per rail. Because the drops of the levels
add, the limit is divided into 1.0% at the top and 1.0% in each partition.
The locked bank limits give 2.0 mW for each two-way macro
(``fakeram7_128x64``), and the bank configuration adds the same 2.0 mW for
``fakeram_256x64``, a figure that stays open. A bank carries 16 mW of macro
power at two or three ways, and the 32 macros carry 64 mW.

SLVT is held to at most 25% of the cells of each level by using RVT for the
flops and the clock tree, LVT for logic, and SLVT only where repair needs it.

-----------------
12 Revision B0
-----------------

Revision A0 is frozen at netlist freeze and ships without the change below.
B0 is made from the frozen A0 database by one functional ECO, and A0's RTL
and scripts stay as they are. Both revisions are delivered.

B0 adds ``CTRL.FUSED_HITS_CRACKED`` (CTRL bit 1), a ``clk`` flop in the top's
register block that resets to 0 and joins an existing clock leaf and the
top's ``clk`` scan chain. It also adds one bank input pin,
``fused_hit_en``, which the flop drives. No top pin changes, because the
response already reports the delivered variant. Since the bit reads 0 in A0,
software can tell the revisions apart by writing it and reading it back.

12.1 Match rule
~~~~~~~~~~~~~~~

With the bit set, a lookup with F = 1 also matches a valid cracked line of
set A[11:6] whose page, offset and isa_mode equal A[47:12], A[5:0] and M. A
lookup with F = 0 matches as in section 3.1, and so does every lookup while
the bit is clear. The change is made in the tag compare of each read port
(``uoc_tag_read``, read cycle L2a), which ignores the variant difference of a
cracked entry under the bit. The selects behind the compare have no enable,
and they choose among the matches as follows.

1. Inside a bank (``uoc_bank_match``, L2b), a cracked match gives way to a
   fused match in a higher way. The bank reports its lowest fused matching
   way if there is one, and otherwise its lowest matching way. The main and
   the probe report are chosen alike.
2. At the top (``uoc_grant``, L3), the first line is taken from the banks
   whose main report is fused if any such bank hit, and otherwise from all
   banks that hit, lowest bank first. The first line is therefore the fused
   match of lowest global way number, or the cracked match of lowest global
   way number when no fused line matches.
3. The second line of a crossing is the probe report of the lowest bank
   that hit. The crossing takes it only when its variant equals that of the
   first line and it is the line that N's own lookup would get by rules 1
   and 2: a fused line, or a cracked line while no bank's probe report is
   fused. Otherwise H is delivered alone and N waits for its own lookup.
   A second line chosen fused first, as the first line is, would change
   the select of every second-line field, where this check changes only the
   crossing's term.

With the bit clear every match has the lookup's own variant, so the
fused-first selects and the variant check change nothing and B0 behaves as
A0. The table below gives the outcome for a fused lookup with the bit set.

==================================================  ==========================================
Matching lines                                      Line delivered
==================================================  ==========================================
fused and cracked in one bank, cracked way lower    the fused line
cracked in a lower bank, fused in a higher bank     the fused line
cracked lines alone                                 the cracked line of lowest global way
X1 cracked, probe: cracked lines alone              X2 is the cracked line, and the crossing
                                                    may chain it
X1 cracked or fused, probe: cracked in the lowest   no crossing, and N is answered from its
bank and fused in a higher bank                     own lookup with the fused line
==================================================  ==========================================

12.2 Register bit
~~~~~~~~~~~~~~~~~

A CTRL write stores bit 1 in B0 and ignores it in A0, where it reads 0. Only
the core reset clears the bit (section 9.1), and a register-port reset keeps
it. The bit is read in one cycle of each lookup, the L2a read cycle between
the lookup's L1 and L2a edges, where it enters the mismatch registers of
every read port. Neither the bank's select nor the grant reads it, so a
lookup sees exactly one value of the bit, for its main compare and its probe
alike.

The flop takes a written value at the access edge W of the write (interface
rule P2). A lookup whose L1 edge is at W or later is compared under the
written value, and one whose L1 edge is before W under the old value. A
lookup that issues from L0 at once has its L1 edge one edge after its
acceptance (section 4.1), so the lookups accepted at edge W-1 or later see
the written value and those accepted at W-2 or earlier see the old one. A
lookup that waits in L0 is compared under the value at its later L1 edge. A
lookup answered from a crossing takes X2, which the probe of H found under
the value that H saw.

With the bit at 0 the fused-first selects still read the variant bits of
registers that the compare fills, so B0 equals A0 only in the states that
lookups can reach, not register by register. The bank is proved equal to A0
from a reset by induction, and the top rests on the bench (Revision B0
bench, function checks and equivalence, section 4).

The change touches the tag compare and the report select in each bank and
the top's hit select on the L3 path. The variant term of the compare lies
in the L2a read cycle, ahead of the mismatch registers. Macros, the clock
tree and the top-level pins stay frozen. At most 150 cells may be added,
counted flat (about 20 in each bank copy and 50 at the top, 130 in all), and
400 moved. Section 11.1 plans a 40 ps reserve on L2b and L3 for the change.
The A0 layout holds 6.7 ps of it at SS on L2b at the top (top run T31), and
the Revision B0 ECO record gives what the change costs there.

----------------
13 Verification
----------------

The hardened levels are ``siskin_uoc``, ``uoc_bank`` and ``uoc_delivery``,
each signed off in func and shift against the targets of this
specification. The top's testbench tests the partitions where they stand. Its
workload run is the dual-thread hit workload and reports the micro-ops per
cycle, which must reach 10. The ordering rules of the interface
specification, section 8, are also model-checked (``make model``). The run
records hold the measured figures and the state at RTL freeze.

13.1 Points fixed by the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two protocol models (the Siskin-UOC Protocol Models, section 5)
needed the following points, which this specification did not state
before. The design follows each of them.

1. A write is granted only after ``wr_req`` has been up for two cycles, and
   never at two consecutive edges. The grant does not read ``wr_req`` in its
   own cycle, so the block of section 4.7 must cover the edge after the
   builder's drop.
2. The chain bit of a hit queue's head is the follows bit of the lookup right
   behind it, wherever that lookup stands (queue entry 1, L2a, L1 or L0).
3. The lookup absorbed by a crossing is marked in the stage that holds it.
   The issue rule guarantees that it never waits in L0 without issuing.
4. The second line of a crossing is checked against the acceptance of the
   absorbed lookup, not of the head, for rule C6.
5. A report registered at w+1 or w+2 is marked stale against the one write
   of the two previous edges, which is enough because writes never follow
   each other at consecutive edges.
6. A response and its micro-ops are paired in order, whichever comes first,
   and a miss carries none.
7. The port rule for invalidations is V2 of the interface, and frames open
   at an invalidation follow its rule C7. The messages model offers
   invalidations only between frames. A frame whose first beat the builder
   takes after the top accepted the invalidation is new code.
8. A write grant sent to the builder before an invalidation reaches it
   before the drop.

13.2 RTL freeze
~~~~~~~~~~~~~~~

The RTL is frozen at commit 0ab44d2, the last commit that changed ``rtl/``.
At that state all twelve bench runs pass at every level, and line and
branch coverage is 100% at every level. The routed layouts of bank run 38,
delivery run 31 and top run T26 were made from it. The top's setup on the
banks' hit reports, which had been the reason to hold the freeze back, was
closed in the layout (the top-level timing runs, section 6) and needed no
RTL change. A later change to the RTL needs a reason from a sign-off or
flow report, a review finding or a failing test, and is recorded in the run
records with that reason.

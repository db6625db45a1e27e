.. =============================================================================
.. interface.rst : Siskin-UOC ports, registers and ordering rules
.. =============================================================================

======================================
Siskin-UOC Interface Specification
======================================

-------
1 Ports
-------

Siskin-UOC faces fetch on its north edge, the decoders on its west edge, the
micro-op queue on its south edge, and the instruction cache and a register
port on its east edge. All ports other than the register port are on ``clk``.
A per-thread field of width W is packed with thread 0 in the low bits, and
the field of thread t occupies bits W(t+1)-1 to Wt.

The budget of an input is its arrival after the clock edge, spent outside the
block. The budget of an output is the time that the receiver needs before the
next edge. In shift every port is budgeted at 30% of the 10 ns period. The
specification, section 11.2, derives the time left inside. The ports are
listed below.

=========================  =====  ===  =====  ===========  ======  ==================================================
Port                       Width  Dir  Edge   Clock        Budget  Meaning
=========================  =====  ===  =====  ===========  ======  ==================================================
``clk``                    1      in   north                       core clock, 1.2 GHz in func, 100 MHz in shift
``rst_n``                  1      in   any    ``clk``      async   core reset, active low
``reg_clk``                1      in   east                        register-port clock, 100 MHz
``reg_rst_n``              1      in   east   ``reg_clk``  async   register-port reset, active low
``lookup_valid``           2      in   north  ``clk``      375 ps  a lookup is offered, one bit per thread
``lookup_addr``            96     in   north  ``clk``      375 ps  fetch address, 48 bits per thread
``lookup_isa_mode``        4      in   north  ``clk``      375 ps  ISA mode, 2 bits per thread
``lookup_fused``           2      in   north  ``clk``      375 ps  fused mode, one bit per thread
``lookup_ready``           2      out  north  ``clk``      420 ps  a lookup offered in this cycle is accepted
``lookup_resp_valid``      2      out  north  ``clk``      420 ps  a response is presented
``lookup_resp_hit``        2      out  north  ``clk``      420 ps  1 for a hit
``lookup_resp_fused``      2      out  north  ``clk``      420 ps  variant of the delivered line
``lookup_resp_count``      10     out  north  ``clk``      420 ps  micro-ops of the response, 5 bits per thread
``lookup_resp_next_addr``  96     out  north  ``clk``      420 ps  fetch address after the delivered micro-ops
``fill_valid``             1      in   west   ``clk``      415 ps  a beat is offered
``fill_thread``            1      in   west   ``clk``      415 ps  thread of the beat
``fill_first``             1      in   west   ``clk``      415 ps  first beat of a frame
``fill_last``              1      in   west   ``clk``      415 ps  last beat of a frame
``fill_addr``              48     in   west   ``clk``      415 ps  start address of the line, on a first beat
``fill_isa_mode``          2      in   west   ``clk``      415 ps  ISA mode of the line, on a first beat
``fill_fused``             1      in   west   ``clk``      415 ps  variant of the line, on a first beat
``fill_count``             3      in   west   ``clk``      415 ps  micro-ops in the beat, 1 to 4
``fill_uop``               256    in   west   ``clk``      415 ps  four micro-op slots, slot j at bits 64j+63 to 64j
``fill_end_offset``        7      in   west   ``clk``      415 ps  end offset of the line, on a last beat
``fill_ready``             1      out  west   ``clk``      415 ps  a beat offered in this cycle is accepted
``uop_valid``              2      out  south  ``clk``      330 ps  micro-ops are presented, one bit per thread
``uop_count``              8      out  south  ``clk``      330 ps  micro-ops presented, 4 bits per thread
``uop_data``               1024   out  south  ``clk``      330 ps  eight micro-op slots, 512 bits per thread
``uop_credit``             8      in   south  ``clk``      330 ps  queue entries freed, 4 bits per thread
``inval_valid``            1      in   east   ``clk``      455 ps  an invalidation is offered
``inval_page``             36     in   east   ``clk``      455 ps  page to invalidate, address bits 47 to 12
``inval_ready``            1      out  east   ``clk``      455 ps  an invalidation offered in this cycle is accepted
``reg_req``                1      in   east   ``reg_clk``  4.0 ns  register request
``reg_write``              1      in   east   ``reg_clk``  4.0 ns  1 for a write
``reg_addr``               6      in   east   ``reg_clk``  4.0 ns  register word address
``reg_wdata``              32     in   east   ``reg_clk``  4.0 ns  write data
``reg_ack``                1      out  east   ``reg_clk``  4.0 ns  register acknowledge
``reg_rdata``              32     out  east   ``reg_clk``  4.0 ns  read data, valid while ``reg_ack`` is 1
``scan_en``                1      in   any    ``clk``      30%     scan shift enable, 0 in func
``scan_in``                16     in   any    chain        30%     scan chain inputs
``scan_out``               16     out  any    chain        30%     scan chain outputs, no meaning in func (RS7)
=========================  =====  ===  =====  ===========  ======  ==================================================

The scan chains are clocked by ``clk`` except chain 15, which is clocked by
``reg_clk`` (the specification, section 10).

------------------------
2 Lookups and responses
------------------------

**L1** A lookup of thread t is accepted at a rising edge of ``clk`` at which
``lookup_valid[t]`` and ``lookup_ready[t]`` are both 1. Its fields are sampled
only at that edge, and a lookup that has not been accepted may be changed or
withdrawn. Each thread can have a lookup accepted in each cycle, and the two
threads are independent.

**L2** ``lookup_ready[t]`` is driven from registers and does not depend on
any input in the same cycle. It is 0 in reset (rule RS1), and it falls while
fewer than 16 credits of thread t remain after the grants in flight. Its
timing is otherwise not specified, and a testbench does not check it beyond
rules L7 and RS2.

**L3** A lookup with address A, mode M and fused bit F matches a valid line
whose page, offset, isa_mode and variant equal A[47:12], A[5:0], M and F.
Such a line can only be in set A[11:6]. Where several lines match, the line
with the lowest global way number is used (the specification, section 2.3).
In revision B0 with ``CTRL.FUSED_HITS_CRACKED`` set, a lookup with F = 1 also
matches a cracked line of the same address and mode. It is then answered with
the fused match of lowest global way number, or with the cracked match of
lowest global way number when no fused line matches (rule C18).

**L4** Each accepted lookup receives exactly one response, presented for one
cycle with ``lookup_resp_valid[t]`` = 1. Responses of a thread come in the
order of acceptance, at most one per cycle. There is no ready, and the fetch
unit must take every response.

**L5** The response fields are set as follows, where X is the line used and
{A[47:6], 6'b0} the base of the lookup's window.

=================================  ===  =============  ===========  ==============================
Case                               hit  fused          count        next_addr
=================================  ===  =============  ===========  ==============================
Hit on line X                      1    X.variant      X.count      {A[47:6], 6'b0} + X.end_offset
Answered from a crossing (C1)      1    X2.variant     X2.count     {A[47:6], 6'b0} + X2.end_offset
Miss, including a stale hit (C2)   0    0              0            A
=================================  ===  =============  ===========  ==============================

The next address is a 48-bit sum, and an end offset of 64 carries into the
next window. ``lookup_resp_count`` has 5 bits per thread, and its values are
0 to 8.

**L6** Each hit response of thread t is matched by count micro-ops at the
``uop_`` port of thread t, the line's slots 0 to count-1 in order. The
micro-ops of successive responses follow one another in response order,
packed back to back, so that one cycle can carry the end of one line and the
start of the next. A miss carries no micro-ops. A response and its micro-ops
may appear in either order in time.

**L7** A lookup accepted at edge 0 is answered after edge 4 at the earliest,
and on a hit its first micro-op is on the ``uop_`` pins after edge 6 at the
earliest, unless it is answered from a crossing (rule C1), whose micro-ops
follow those of H. When neither it nor an earlier lookup of its thread waits for a
bank, and its thread keeps at least 16 credits, its first micro-op is on the
pins after edge 7 at the latest, so that the queue takes it within eight
cycles.

------------------------------
3 Micro-op output and credits
------------------------------

**U1** In each cycle ``uop_count[t]`` (0 to 8) gives the number of micro-ops
of thread t in slots 0 to count-1 of ``uop_data[t]``, and ``uop_valid[t]`` is
1 exactly when the count is not 0. Slot k of thread t occupies bits
512t+64k+63 to 512t+64k. Slots at and above the count are undefined.

**U2** There is no ready. The queue must take all micro-ops presented, and
the credits guarantee it room.

**U3** After a core reset each thread holds 64 credits. The queue returns on
``uop_credit[t]`` the number of entries of thread t freed in that cycle, 0 to
8. Values above 8 are illegal, and the queue must not return more credits
than micro-ops it has received from the thread. At each edge the micro-ops
of thread t presented since the reset, less the credits returned, are at most
64.

**U4** A thread gets no new grant while fewer than 16 of its credits remain
after the grants in flight, so delivery pauses while the queue is full and
resumes once credits return. A credit returned in one cycle is counted in the
next cycle, together with that cycle's grants (the specification, section
4.5).

-------------
4 Fill frames
-------------

**F1** A beat is accepted at a rising edge of ``clk`` at which ``fill_valid``
and ``fill_ready`` are both 1. ``fill_ready`` is driven from a register. It is
0 in reset (rule RS1), for one cycle after every accepted last beat, and in
every cycle in which a complete line of either thread waits for its write,
and 1 in every other cycle. It rises again one edge after the edge at which
the line's write is granted, which is the sixth edge after the last beat at
the earliest (the specification, section 4.6), or at edge c+3 when an
invalidation or a flush accepted at edge c drops the waiting line (rule C7).
A beat that has not been accepted may be changed or withdrawn.

**F2** A beat belongs to thread ``fill_thread``. Each thread has at most one
open frame, and rules F3 to F7 apply to the beats of each thread separately.
Beats of the two threads may interleave in any order.

**F3** A beat with ``fill_first`` = 1 opens a frame with the start address
``fill_addr``, the mode ``fill_isa_mode`` and the variant ``fill_fused``. If
the thread has an open frame, that frame is dropped and the new beat opens a
new one. The three fields are ignored on other beats.

**F4** Each beat appends ``fill_count`` micro-ops, taken from slots 0 to
``fill_count``-1 of ``fill_uop``. Slots at and above the count are ignored.

**F5** A beat with ``fill_last`` = 1 closes the frame with the end offset
``fill_end_offset``, and it may also be the first beat. The end offset is
ignored on other beats.

**F6** A beat with ``fill_first`` = 0 for a thread that has no open frame is
ignored.

**F7** A frame is dropped, and writes nothing, when any of the following
holds:

* a beat has a count of 0 or above 4,
* the frame holds more than eight micro-ops,
* its end offset is not above the offset of its start address (bits 5 to 0)
  or is above 64,
* a first beat of its thread arrives while it is open (rule F3),
* an invalidation of its page or a flush meets it (rule C7),
* ``CTRL.FILL_DISABLE`` is set (rule C14).

**F8** A good frame writes one line. Its tag holds the page and offset of the
start address, the mode, the variant, the end offset and the sum of the beat
counts (the specification, section 2.2), and its micro-ops are stored in beat
order and slot order. It is written into set A[11:6] of its start address in
place of the pseudo-LRU victim (rule C12). The builder does not check whether
the set already holds the same line.

--------------
5 Invalidation
--------------

**V1** An invalidation is accepted at a rising edge of ``clk`` at which
``inval_valid`` and ``inval_ready`` are both 1. ``inval_ready`` is driven from
a register. It is 0 in reset (rule RS1) and in the cycle in which a FLUSH
write with bit 0 set is issued, and 1 otherwise. One invalidation can be accepted per
cycle.

**V2** The instruction cache raises ``inval_valid`` for a page only when the
decoders hold no instruction of that page older than the invalidation. A
frame of the page whose first beat comes after the invalidation therefore
carries new code.

**V3** An accepted invalidation removes every line of page ``inval_page``,
and a FLUSH write removes every line. Rules C6 to C9 order them against
lookups, fills and writes.

-----------------
6 Register port
-----------------

**P1** The register port uses a four-phase handshake. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` valid, and holds
all four stable until ``reg_ack`` is 1. It then lowers ``reg_req`` and waits
for ``reg_ack`` to be 0 before it raises ``reg_req`` again.

**P2** Each request performs one access to the register at word address
``reg_addr``, in the ``clk`` domain, at a ``clk`` edge after the rise of
``reg_req`` and before the rise of ``reg_ack``. A write stores
``reg_wdata``. A read presents the register's value at that edge on
``reg_rdata``, which is stable while ``reg_ack`` is 1.

**P3** ``reg_ack`` and ``reg_rdata`` are driven from ``reg_clk`` flops. The
handshake has no fixed latency. ``reg_rdata`` is undefined after a write and
while ``reg_ack`` is 0.

**P4** A read of a counter returns a value between its counts at the rise of
``reg_req`` and at the rise of ``reg_ack``. A counter counts the responses of
its thread with ``lookup_resp_hit`` = 1 (HITS) or 0 (MISSES), responses
answered from a crossing included, and wraps at 2\ :sup:`32`.

The registers are listed below. Addresses are word addresses. A write to a
read-only register or to an address not listed has no effect, and a read of
an address not listed returns 0. Only the core reset sets the reset values.

=======  ===========  ======  ===========  ==============================================
Address  Name         Access  Reset        Meaning
=======  ===========  ======  ===========  ==============================================
0x00     ID           RO      0x55C0_0A00  block identifier, the same in A0 and B0
0x01     CTRL         RW      0x0000_0000  bit 0 FILL_DISABLE drops every fill frame
                                           while set, bit 1 FUSED_HITS_CRACKED lets a
                                           fused lookup hit a cracked line (B0 only,
                                           reads 0 in A0), other bits read 0
0x02     FLUSH        WO      none         writing 1 to bit 0 removes every line, reads 0
0x03     SCRATCH      RW      0x0000_0000  32 bits that software writes and reads back to
                                           test the register path
0x04     HITS0        RO      0x0000_0000  hit responses of thread 0
0x05     HITS1        RO      0x0000_0000  hit responses of thread 1
0x06     MISSES0      RO      0x0000_0000  miss responses of thread 0
0x07     MISSES1      RO      0x0000_0000  miss responses of thread 1
=======  ===========  ======  ===========  ==============================================

Bit 1 of CTRL, ``FUSED_HITS_CRACKED``, is stored in revision B0 only, and
in A0 a write ignores it. It resets to 0 with the core, and a register-port
reset keeps it. Rule C18 gives the value under which each lookup is
compared.

--------
7 Resets
--------

**RS1** ``lookup_ready``, ``fill_ready``, ``inval_ready``,
``lookup_resp_valid``, ``uop_valid`` and ``uop_count`` are 0 from the cycle in
which ``rst_n`` falls until the core leaves reset, because the top gates them
with the outputs of its reset synchronizers (the specification, section 9).
``uop_credit`` is ignored over the same time. The partitions see the reset
two cycles later through the registered tree, and from the third ``clk`` edge
after ``rst_n`` falls until the core leaves reset no register access is
performed. A transfer accepted before ``rst_n`` falls is lost with the rest
of the core state.

**RS2** The core leaves reset at the fourth ``clk`` edge after ``rst_n``
rises, two edges in the synchronizer and two in the reset tree, or one edge
later when the synchronizer resolves late. ``lookup_ready``, ``fill_ready`` and
``inval_ready`` rise within ten ``clk`` cycles after ``rst_n`` rises, and a
transfer offered in the first cycle in which they are 1 is accepted.

**RS3** A core reset empties the cache. Lookups accepted before it receive no
response, micro-ops not yet presented are lost, open frames are dropped, the
credits return to 64, and CTRL and the counters return to their reset values.

**RS4** The fetch unit, the decoders and the micro-op queue must be reset
with ``rst_n``, and the queue must be empty when the core leaves reset.

**RS5** From the first ``reg_clk`` edge after ``reg_rst_n`` falls until the
register domain leaves reset, ``reg_ack`` is 0 and no request is taken. The
register domain leaves reset at the second or third ``reg_clk`` edge after
``reg_rst_n`` rises, and a request held at that time is taken as a new
request. The ``clk`` domain keeps its state.

**RS6** ``rst_n`` must be held low for at least 16 ``clk`` cycles and
``reg_rst_n`` for at least 4 ``reg_clk`` cycles (the specification, section
9.3). Either reset may be asserted at any time, alone or with the other.

**RS7** In func ``scan_out[k]`` shows the inverted state of the last register
of chain k. The value has no meaning and must not be used, but it is known
after reset, because every chain ends on a register that the reset of its
clock clears. ``scan_out[14:0]`` are known from the third ``clk`` edge
after ``rst_n`` falls, when the partitions' registers and the top's registers
behind the reset tree are cleared, and ``scan_out[15]`` from the first
``reg_clk`` edge after ``reg_rst_n`` falls. A core reset alone leaves
``scan_out[15]`` as it was, and a register-port reset alone leaves
``scan_out[14:0]``.

----------------------
8 Concurrent requests
----------------------

The rules below give the outcome wherever requests can meet on one address
or resource, or state that the order is free.

**C1** Line crossing. Let H be a lookup of thread t and N the lookup of
thread t accepted next after H. N is answered from a crossing with H when all
of the following hold at the grant of H:

* H hits a line X1 with an end offset of 64,
* the probe made with H's compare found X2, the matching line of lowest
  global way number in set A[11:6] + 1 at offset 0 with the page, mode and
  variant of H, and neither X1 nor X2 has been marked stale (C2),
* N was accepted at an edge before the grant edge of H,
* the address of N is {H.A[47:6] + 1, 6'b0}, and its mode and fused bit
  equal those of H,
* no invalidation and no FLUSH was accepted at any edge from the acceptance
  of H up to, but not including, the acceptance of N,
* the grant can take both lines, in one cycle from two banks, or from one
  bank with the bank reserved for the next cycle.

H is then answered with X1 and N with X2 (rule L5), the micro-ops of X2
follow those of X1, and N reads nothing more. Otherwise H is delivered alone,
and N is looked up by itself. The last condition depends on the other thread
and on writes, so whether N is answered from the crossing is free. N's
response and micro-ops are the same either way unless a write or an
invalidation comes between (rules C2 and C6). In revision B0 with
``CTRL.FUSED_HITS_CRACKED`` set, X2 is chosen as rule C18 gives, and the
crossing joins it only when it has the variant of X1. The probe is not made
from set 63.

**C2** Write against a waiting lookup. A write that replaces the entry at
(bank, set, way) marks stale every accepted lookup not yet granted whose main
or probe hit is on that entry, including lookups whose tags are read at the
edge at which the write is granted or at the next edge. A stale main hit is
answered as a miss, or as a hit on another line that matched at the lookup's
compare (possible only when a set holds the same line twice). A stale probe
hit cancels the crossing.

**C3** Granted lookups are delivered whole. Staleness is decided once, at the
grant of H, for both lines of a crossing. Once granted, a lookup's lines are
delivered as they were at the grant, whatever writes, invalidations or
flushes follow.

**C4** Read against write on one bank. A read granted in cycle c returns the
line as it was before any write granted in cycle c+1 or later, and a bank is
not read in the cycle after it is written. With rules C2 and C3, the
micro-ops delivered for a hit are those written with the tag that matched.

**C5** Fill against a lookup of the same line. A lookup accepted at or after
the first edge at which ``fill_ready`` is 1 following the last beat of a good
frame finds the frame's line, or a matching line of lower global way number
(rule L3), unless the line has since been replaced or invalidated. A lookup accepted earlier may hit or miss it.

**C6** Invalidation against lookups. For an invalidation accepted at edge c,
a lookup accepted after c does not hit a line of the page that was valid at
c, nor a line built from a frame whose first beat was accepted at or before
c. A lookup accepted at or before c may hit or miss such a line, and a lookup
that hits is delivered whole. A FLUSH write acts the same way on all lines,
with c its access edge (rule P2). Lookups accepted after ``reg_ack`` of the
flush rises therefore never hit a line that was valid before it.

**C7** Invalidation against a fill being built. For an invalidation accepted
at edge c, a frame of the page whose first beat was accepted at or before c
is dropped if it is open or waiting for its write at edge c+3, and a line of
such a frame that was written earlier is cleared (C8). A frame of the page
whose first beat is accepted at edge c+1 or c+2 may be dropped or kept. A
frame whose first beat is accepted later is built normally. A flush applies
this rule to the frames of all pages.

**C8** Invalidation against a write. After an invalidation or a flush is
accepted, no line is written after the edge that follows the acceptance edge
until the entries are cleared and the builder has dropped the frames of the
page, or of every page for a flush (the specification, section 4.7). A line
of the page that waits for its write is therefore either written at that
edge or earlier, and cleared with the other lines, or dropped by rule C7.

**C9** Invalidation against invalidation. Invalidations are accepted one per
cycle, and each acts by rules C6 to C8 from the edge that accepted it. A FLUSH write and a
port invalidation are never accepted at the same edge, because
``inval_ready`` is 0 in the cycle in which the flush is issued.

**C10** Two threads on one bank. A bank reads or writes one line per cycle.
A reservation for a crossing's second line goes first, the builder's write
next, and the threads last. Between the threads, a first line goes before the
second line of the other thread's crossing, and that crossing is then not
taken (rule C1). When both threads need the bank for lines of the same kind,
the thread that lost the previous conflict is granted. Each thread's
responses and micro-ops keep their order, and the order between the two
threads is free.

**C11** Frames of two threads. Frames of the two threads may interleave beat
by beat, and each is built and checked separately. For the beats thread 0
first, thread 1 first, thread 1 last and thread 0 last, both lines are
written if their frames are good. The last beat of thread 0 waits for
``fill_ready`` (rule F1) until the line of thread 1 is written. Write requests
are served in the order in which their frames closed.

**C12** Replacement and pseudo-LRU order. A line is written in place of the
pseudo-LRU victim of its set (the specification, section 4.8), whether or not
another way is empty. Updates of one cycle to one set are applied in the order
thread 0 first line, thread 0 second line, thread 1 first line, thread 1
second line, fill, and take effect one cycle after the grant. Only the lines
delivered update the trees, and an idle read does not. The victim of a
write granted at edge g is read from the trees as they stand after edge g-2,
so the lines granted at edges g-2 and g-1 do not move it.
After a core reset every tree of set s is in a fixed state. The bank tree
points at the half that holds bank s mod 4 and, in both halves, at the bank
whose number has the parity of s, so the first victim is bank s mod 4 and the
second is bank (s + 2) mod 4. Each way tree points at way 0, and then at way 1
before way 2. The first victim of set s is therefore way 0 of bank s mod 4. A
testbench that does not model the trees must accept a miss for any line
whose set has received a write since the line was written.

**C13** Grants against credits. A line is granted only when the credits of its
thread cover it, counting the grants in flight (rule U4), so nothing after
the grant stalls and the queue never overflows.

**C14** Fill disable against frames. The builder acts on a new value of
``CTRL.FILL_DISABLE`` for every beat accepted from the third edge after the
access edge of the write (rule P2) on. While it acts, every beat is dropped, an
open frame is dropped with it, and a line that already waits for its write is
still written. A frame whose last beat is accepted after ``reg_ack`` rises for
a write that sets ``CTRL.FILL_DISABLE`` is therefore dropped. A frame whose
last beat was accepted earlier may be written or dropped. After a write that
clears the bit, a frame whose first beat is accepted after ``reg_ack`` rises
is built normally, and an earlier frame may be written or dropped.

**C15** Register access during a reset. While the core is in reset, the
register side waits. The access is performed after the core leaves reset if
``reg_req`` is still 1, and ``reg_ack`` rises only then. While the register
domain is in reset, ``reg_ack`` is 0 and no access starts.

**C16** Core reset during a register transfer. The handshake completes, and
the next transfer is normal. If ``reg_req`` is still 1 when the core leaves
reset, the access is performed then, a second time if it was also performed
before the reset. A write performed only before the reset is undone by it. A
read returns the value at an access before the reset, the value at the access
after it, or 0. ``reg_ack`` rises once in the transfer, after its own access,
and stays 1 until ``reg_req`` falls.

**C17** Register-port reset during a transfer. ``reg_ack`` is 0 from the
first ``reg_clk`` edge of the reset. The access is performed or not,
depending on whether the ``clk`` side had seen the request, and a write that
was performed stands. A request still held when the register domain leaves
reset is taken as a new request and performed again. The ``clk`` domain is
not otherwise affected.

**C18** ``CTRL.FUSED_HITS_CRACKED`` against lookups (revision B0). A write
stores the bit at its access edge W (rule P2). Each lookup reads the bit in
one cycle only, the cycle after the edge at which the banks take the lookup
(L1 in the specification, section 4.1), so its main compare and its probe
see the same value. The banks take a lookup at the edge after its
acceptance unless it waits in the lookup register. A lookup accepted at edge
W-1 or later is therefore compared under the written value. One accepted at
W-2 or earlier is compared under the old value, or under the written value
if it waited and the banks took it at W or later. Since W comes before the
rise of ``reg_ack``, every lookup accepted after ``reg_ack`` rises is
compared under the written value.

With the bit set, a fused lookup chooses among its matches as follows.

* Each bank reports, for the main set and the probed set alike, its lowest
  fused matching way, or its lowest matching way when no fused line matches.
* The first line X1 comes from the lowest bank whose main report is fused,
  or from the lowest bank that hit when none is.
* X2 of a crossing (C1) is the probe report of the lowest bank that hit.
  N is answered from the crossing only when X2 has the variant of X1 and is
  the line that N's own lookup would get, a fused line or a cracked one
  while no bank's probe report is fused. Otherwise N is looked up by itself
  and answered by the two rules above.

With the bit clear every match has the lookup's own variant, and each of
these choices is the lowest global way, as in revision A0.

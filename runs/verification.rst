.. =============================================================================
.. verification.rst : bench mutants and coverage at every level
.. =============================================================================

Bench mutants and coverage at every level
=========================================

The testbench of the top (``siskin_uoc_tb`` with ``uoc_bench_pkg`` and the
reference model) was judged by the sign-off command's coverage and mutant
checks at each level. The partitions are judged through the same twelve runs,
``uoc_bank`` at instance ``dut.u_bank0`` and ``uoc_delivery`` at
``dut.u_delivery``; only the top's regs run takes ``+counters`` (section
3.6). The bars are 90% of lines and of branches, 26 of 30
mutants drawn over all modules and 14 of 20 drawn in control logic.

1 Commands
----------

Each check of each level ran alone, one after another, with its own output
folder, which also names the run below.

::

    signoff run signoff/LEVEL.toml --only coverage --out build/verif/cov-LEVEL
    signoff run signoff/LEVEL.toml --only mutants  --out build/verif/mut-LEVEL

The RTL of the working tree changed while the runs were made. The final runs
were therefore made in copies of commits 5facd3a and b820b6f holding the
bench files of the working tree (``tb/siskin_uoc_tb.sv`` and
``tb/uoc_bench_pkg.sv``). The model was not changed.

2 Results
---------

The figures of each run are listed below. The first runs used the bench of
commit ff0fe79 (the delivery's already with the page patterns of section
3.1), while the top's pLRU and grant were being changed in the working tree.
The interim runs used the bench of section 3 except the queue positions of
section 3.4.

=================  ===================  =============  ==========  ==========  ======  ========
Level              Run                  RTL            Mutants     Control     Lines   Branches
=================  ===================  =============  ==========  ==========  ======  ========
``siskin_uoc``     signoff-mut          a98bfeb        24 of 30    11 of 20    --      --
``uoc_bank``       first                ff0fe79, top   27 of 30    19 of 20    100%    100%
                                        changing
``uoc_delivery``   first                ff0fe79, top   23 of 30    20 of 20    100%    100%
                                        changing
``uoc_bank``       interim              74ecdce        29 of 30    20 of 20    100%    100%
``uoc_delivery``   interim              74ecdce        24 of 30    20 of 20    100%    100%
``siskin_uoc``     interim              74ecdce        27 of 30    18 of 20    100%    100%
``uoc_bank``       final                5facd3a        29 of 30    20 of 20    100%    100%
``uoc_delivery``   final                5facd3a        24 of 30    20 of 20    100%    100%
``siskin_uoc``     final                5facd3a        27 of 30    17 of 20    100%    100%
``siskin_uoc``     final                b820b6f        27 of 30    17 of 20    100%    100%
``uoc_delivery``   packer phase         f90f4f3        30 of 30    20 of 20    100%    100%
``uoc_bank``       bench checks         f90f4f3        29 of 30    20 of 20    100%    100%
``siskin_uoc``     sign-off, run T26    f90f4f3        27 of 30    17 of 20    100%    100%
``siskin_uoc``     pseudo-LRU phase     f5971a8        29 of 30    20 of 20    100%    100%
``siskin_uoc``     same, B0             f5971a8        29 of 30    20 of 20    100%    100%
``siskin_uoc``     bridge check         682a6b6        29 of 30    20 of 20    100%    100%
``siskin_uoc``     same, B0             682a6b6        29 of 30    20 of 20    100%    100%
``siskin_uoc``     counters, reset      0b12234        29 of 30    20 of 20    100%    100%
``siskin_uoc``     same, B0             0b12234        29 of 30    20 of 20    100%    100%
``uoc_bank``       CI                   0b12234        29 of 30    20 of 20    100%    100%
``uoc_delivery``   CI                   0b12234        30 of 30    20 of 20    100%    100%
``siskin_uoc``     CI                   0b12234        29 of 30    20 of 20    100%    100%
``uoc_bank``       B0                   0b12234        29 of 30    20 of 20    100%    100%
=================  ===================  =============  ==========  ==========  ======  ========

Line and branch coverage was complete at every level from the first run
(bank 65 lines and 18 branches, delivery 125 and 42, top 592 and 235 at
5facd3a), so no exclusion was needed. ``uoc_delivery`` missed the bar of 26
until the packer phase of section 4.2, and every level now meets both bars.
The bank's last row comes from ``signoff run signoff/uoc_bank.toml --only
bench,coverage,mutants``, since the bench changed while the bank's whole
sign-off of run 38 ran (it gave the same figures). The top's last row comes
from its whole sign-off. Neither coverage check left a line or branch
uncovered. The rows of f5971a8, with the pseudo-LRU phase of section 3.5, come
from ``signoff run signoff/siskin_uoc.toml --only
lock,design,bench,coverage,mutants,gatesim -j 6`` and the same on B0's top
configuration, both passing every check (mutants 655 s and 679 s, bench
``rtl_simulation_s`` 34.1 s and 33.7 s, the two runs side by side). Top
survivors 22, 23 and 101 (100 in the B0 draw's numbering of section 3.5)
are now caught by the sweep run in both revisions, and the packer select of
section 4.2 is the one survivor left. With the check of bridge writes of
section 3.5 (682a6b6) the same two runs again passed every check with the
same survivor (mutants 679 s and 702 s, ``rtl_simulation_s`` 31.9 s and
36.2 s). The rows of 0b12234, with the counter carry of section 3.6 and the
pseudo-LRU reset state of section 3.7, come from the same two runs on a
later machine (``--out build/signoff-only/a0-function`` and
``b0-function``, the B0 configuration of ``make
build/b0/signoff/siskin_uoc.toml``), which passed lock, design, bench,
coverage and mutants with the same survivor (mutants 850 s and 792 s,
``rtl_simulation_s`` 86.4 s and 85.8 s side by side). Their gatesim check
could not run, since that machine's build held no partition views, and
failed on the missing files. In the clone that CI laid out (section 6),
``signoff run signoff/siskin_uoc.toml --only gatesim`` then passed 24 of 24
(352 s) on that clone's synthesized and routed netlists of the top; the
regs run with ``+counters`` took 20.4 s to 26.5 s in each of its eight
gate-level runs. After ``make eco-b0-uoc_bank eco-views-b0-uoc_bank
eco-b0-siskin_uoc`` in the same clone, B0's gatesim (``--only gatesim`` of
``build/b0/signoff/siskin_uoc.layout.toml``) passed 24 of 24 as well (278 s;
regs 22.7 s to 27.7 s). The CI rows come from ``make ci`` on a clean clone of
0b12234, and the B0 bank row from ``signoff run
build/b0/signoff/uoc_bank.toml --only lock,design,bench,coverage,mutants``
(``rtl_simulation_s`` 56.7 s), each with the survivors of the earlier rows.

3 New test phases
-----------------

Each phase below was run once against the mutant it targets and failed there,
while passing without it. A drawn mutant was run through the mutant bench of
its run, rebuilt with the new bench. Where the draw had moved on, a copy of
the RTL file with the fault switched on by a plusarg stood in.

3.1 Sweep of every tag entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause. The sweep wrote pages 0x00A00 to 0x00A0B, so the upper page bits of
every tag were 0, and each line was looked up by the thread given by its
way's parity. A tag bit stuck at 0 in the compare of read port 1 (bank
survivors 20 and 29 of the first run, page bits 27 and 32) could not show.
No entry held a line through a core reset, so an entry whose clock gate stays
shut in reset (survivor 96) kept its line unseen.

Fix. The sweep now fills with the page pattern 0xA_AAAA_AAAA or its
complement, XORed with the global way, and varies offset, mode, variant,
count and end offset with set, way and pass. After each full fill every line
is looked up by both threads, and the single checks alternate the thread with
the way and bit 1 of the set. With only the first pattern invalidated, a bank
run on the working tree kept survivor 11 (an invalidation page bit stuck at 1
in one entry's compare), so the pages of a complementary fill are now
invalidated as well, one way at a time and last way first. The sweep ends
with a full cache and a core reset, after which every line must miss. The
steering hits alternate between the threads from pass to pass.

::

    mutant 20: BENCH FAIL at cycle 6316: thread 1: lookup 449 of thread 1 (addr aaaaaaaaa001, mode 0, cracked)
      seen: miss, fused 0, count 0, next aaaaaaaaa001
    mutant 96: BENCH FAIL at cycle 35682: thread 1: lookup 18345 of thread 1 (addr aaaaaaaaa782, mode 0, fused)
      seen: hit, fused, 5 micro-ops, next aaaaaaaaa7bb

3.2 Micro-op contents
~~~~~~~~~~~~~~~~~~~~~

Cause. A micro-op carried the line's serial number in bits 63 to 48, so bits
61 to 63 were always 0 in a run of fewer than 8,192 lines. A fill stage bit
stuck at 0 in byte 7 (delivery survivor 28) could not show. Fix. Every
micro-op is now a 64-bit mix of serial number and slot. The crossing and
frames runs catch survivor 28.

3.3 Split crossings of every count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing run adds 30 crossings in set pairs 52 to 57, each looked up by
both threads: first lines of 1 to 8 micro-ops against a second line of 8, and
second lines of 1 to 7. Both lines of a pair are the i-th fill of their sets
from the reset state of the trees, so they always lie in different banks and
are read in one cycle. It drives every joint count of 1 to 8 with every
second-line count into each packer of both threads, where the earlier runs
met most of these pairs only by chance. Counters on the packers saw every
one of the 15 pairs on each thread in the crossing run. A copy of
``uoc_packer`` whose first second-line slot needs two micro-ops failed in
this phase (``micro-ops of lookup 559 of thread 0 ... match no line it may
deliver``).

3.4 Crossing held by credits while its second line is replaced
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause. The stale marking of hits held in the hit queue (``uoc_hit_queue``,
lines 116 to 122) was only reached when a write happened to meet a waiting
crossing, which the race rounds leave to chance (survivors 92 and 108 of
a98bfeb, and 92 of the interim run, queue entry 3 of thread 0).

Fix. The credits run starts with twelve rounds, alternating the thread. The
second line's set is filled by the sweep's exact steering, the second line is
written into way r of round r and then made the pLRU victim. Seven lines of
eight use up the thread's credits with the micro-op queue returning none, and
up to three more wait ahead of the crossing, so that the crossing waits at
every position of the queue. A fill of the second line's set is then written,
on odd rounds with the second line's own address and new contents, and the
credits are released. Both stale-marking paths for queue entries failed in
round 0 as copies of ``uoc_hit_queue`` with the marking switched off, and the
drawn survivor 92 failed in round 6.

::

    BENCH FAIL at cycle 552: thread 0: lookup 19 of thread 0 (addr 000000300440, mode 0, cracked)
      seen: hit, cracked, 8 micro-ops, next 000000300470
      allowed in the lookup's window: miss
      test step: fill against a crossing held by credits, round 0

The register-port synchronizer's first stage stuck at 1 (survivor 21 of
a98bfeb) is caught by the existing step of the reset_reg run that resets the
port again just after the second edge of its release (``CTRL read 00000001,
expected one of 00000000``).

3.5 Pseudo-LRU update of every record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause. Top survivors 22, 23 and 100 (section 4.3) lose or add one write of
one tree bit. The interface specification (rule C12) makes the victim exact:
a write granted at edge g takes the victim of the trees as they stand after
edge g-2. The model follows that exactly only while the lookups and writes of
a set are settled apart. Where they overlap, ``victims`` also accepts the
victim of every state that leaves out a trailing run of lookup updates of the
last ``VICTIM_LAG`` cycles, in any cycle of the write's window, and a set
with more than 128 states is followed without its trees (one set in the fills
run and six in the races run). A victim one update away from the exact one
then passes. The sweep, which keeps every tree exact, makes no crossing, so
the records of second lines (1 and 3) never write a tree there, and its
steering hits passed with the first way bit of bank 0 in set 43 written by
every first line of thread 0.

Fix. The sweep run now ends, after its core reset, with a phase that fills
every way of every set with lines at offset 0 and then takes each record in
turn: thread 0 first lines, thread 0 second lines, thread 1 first lines and
thread 1 second lines, each against bank 1 and against bank 3. In each step
two hits of the other thread aim the victim of every set at that bank, one in
the bank beside it and one in the other half, the record hits a line there,
and three lines are written into the set. The aiming hits write the root and
the pair bit afresh. A shortest run of steering hits would not do: a bit that
an earlier lost update left wrong may already hold the value that the record
is to write, and the loss does not show. With the trees exact the first
write lands in the other half, the second in the bank beside the one hit and
the third in the other half again, so the three victims read the root and
pair bits that the hit and the first write changed. The bench checks that the
model's tree gives those banks, and every line that the writes displaced is
then looked up and must miss; a write that landed anywhere else left one of
them in place. Second lines come from crossings out of a one-micro-op bridge
line in the set below, in another bank, and each crossing is confirmed by a
cycle that carries both lines. Those steps take the sets of one parity at a
time, and set 0 has none, since set 63 is not probed. The hit way is chosen
so that a thread 0 first line in bank 1 disagrees with bank 0's first way
bit, and a thread 1 second line in bank 3 with bank 2's second way bit. The
model is not changed: in these steps its window holds one victim.

The faults were switched on by plusargs in a copy of ``uoc_plru.sv`` built
with the bench of each side: survivor 22 as the lower pair bit of set 43 for
thread 0's second line, survivor 23 as the inverted ``second_writes`` bit 14
(record 3, thread 1's second line, bank 2) in every set and in one set, and
survivor 100 (101 in the A0 run) as ``first_writes`` bit 0 held at 1 in
every set and in one set. The bench before the phase passed all twelve runs
with survivor 22, with survivor 23 in every set and in set 43, and with
survivor 100 in set 43. It failed with survivor 100 in every set (fills and
random runs) and in set 0 (fills run), so those two copies are not the
survivor as drawn. With the phase the sweep run failed on survivor 22
(cycle 54122, thread 0 second lines against bank 1), on survivor 100 in
every set and in set 43 (cycles 50588 and 50663, thread 0 first lines against
bank 1) and on survivor 23 in every set (cycle 67586, thread 1 second lines
against bank 3), for example::

    BENCH FAIL at cycle 50663 (42201.862 ns): thread 1: lookup 20311 of thread 1 (addr 07e0000f6ac0, mode 2, cracked, accepted at cycle 50658)
      seen: hit, cracked, 2 micro-ops, next 07e0000f6ad0
      allowed in the lookup's window:
        miss
      test step: pseudo-LRU: thread 0 first lines hit bank 1

Survivor 23 in set 43 alone still passed the sweep run of that first form
of the phase.

A copy of the bench with the phase also reachable as a run of its own
(``+test=trees``, the same tasks without the sweep before them) was run
against the copies of every set, four at a time within seven minutes.
Survivor 100 failed in all 64 sets. Survivor 23 failed in 52 sets and passed
in set 0, which no second line reaches, and in the 11 sets 1, 7, ..., 61 (set
number 1 mod 6). The lost bank-tree update of survivor 22 was run as every
record, set and bit for sets 0 to 37 and 43 (589 copies): all failed except
the six of second lines in set 0, which cannot occur.

Cause of the passes in the sets 1 mod 6. A copy of the mutant with a print
of every tree update of the faulty set was run in sets 1 and 7, and the two
followed the same course. In the step of thread 1's second lines against
bank 1, the odd sets come first, and there the record hits way 1 of bank 1,
since the way is the set number mod 3. The fault writes bank 2's second way
bit to 1 and the model keeps 0, but bank 2's first way bit is 0, so the
write that lands in bank 2 takes way 0 and does not read the bit. In the same
record's step over the even sets the set holds the bridge line of the set
above, and that line lands in bank 2, whose first way bit is now 1: in way 2
of the design and in way 1 of the model. No lookup followed a bridge write,
so the design kept the line of way 1 and the model that of way 2. In the step
against bank 3 the second write then goes into way 1 of the design and way 2
of the model. Both end up holding the same lines, those of ways 1 and 2
swapped and the bit inverted, which no later victim or lookup tells apart,
and the one line that the step looks up for bank 2, the one the model's
second write displaced, misses in the design because the bridge had already
displaced it.

Fix. After each round of bridge writes settles, the line that each bridge
displaced in the model is looked up and must miss, and the round fails
unless the model shows exactly one displaced line per bridge. In sets 1 and
7 that lookup hits, and the trees run fails in the step of thread 1's second
lines against bank 1 over the even sets (cycles 22237 and 22240)::

    BENCH FAIL at cycle 22240 (18525.503 ns): thread 0: lookup 3406 of thread 0 (addr 07e00061e1c0, mode 2, cracked, accepted at cycle 22235)
      seen: hit, cracked, 6 micro-ops, next 07e00061e1e0
      allowed in the lookup's window:
        miss
      test step: pseudo-LRU: thread 1 second lines hit bank 1, sets of parity 0

With the check the trees run failed on survivor 23 in 63 of the 64 one-set
copies, and in the copy of every set at cycle 22237. Set 0 passes, as
before. The eleven sets 1 mod 6 fail at cycles 22237 to 22267 in the step
above, and the other 52 sets in the steps against bank 3, as they did
before. In the sweep run of a copy of the bench with the check, built on the
fault copies of ``uoc_plru.sv``, survivor 23 now fails in each of the
eleven sets 1 mod 6 (cycles 64903 to 64933, set 43 at 64924) and passes in
set 0, and the copies that failed it before still do: survivor 22 (cycle
54157), survivor 23 in every set (64903) and survivor 100 in every set and in
set 43 (50588 and 50663). With no fault switched on, the copy passes.

The lost bank-tree update was then run in the 375 copies left, every record
(0 to 4) and bit (0 to 2) of sets 38 to 42 and 44 to 63, with the plusargs
``+mutant=2 +mutant_record=R +mutant_set=S +mutant_bit=K``. Against the
sweep run of the bench before the check, built in a copy of the tree that
differs from efbb7c3 only in the workload run's placement plusargs and the
trees entry, all 375 failed: 225 in the sweep before the phase (100 while
every way of every set is filled, 100 while every entry is overwritten and
25 in the refill after the invalidations) and 150 in the phase's steps of
second lines. Against the trees run of the bench with the check all 375
failed as well, 100 while the phase fills every way and 275 in its steps.
The 699 copies that had failed the trees run before (583 of the lost update,
64 of survivor 100 and 52 of survivor 23) all still fail it, and the six
lost-update copies of second lines in set 0 still pass. Of the 960
lost-update copies, those six are the only ones that pass. The lost-update
copies were not run against the sweep run of the bench with the check.
Some of the trees runs used a build of the bench without compiler
optimization, which builds in under two minutes instead of about twenty and
runs about three times slower.

3.6 Counter carry
~~~~~~~~~~~~~~~~~

Cause. Each counter of the interface specification's rule P4 is 32 bits wide
in two halves, the upper one stepping when the lower wraps. No run made more
than a few thousand responses of one kind on one thread, so no read ever
showed bit 16, and a carry taken on ``&hits[t][15:1]`` instead of
``&hits[t][15:0]`` (``uoc_regs.sv``, line 86: one response early, at
0xFFFE) passed every run.

Fix. With the plusarg ``+counters``, which the top's configuration and
``make test`` give the regs run, that run takes every counter through the
carry before its fused phases. Both threads loop over eight lines of two
micro-ops each (page 0x00134, thread 0 in sets 0 to 7 and thread 1 in sets 8
to 15) until each count is 48 short of 0xFFFF; single lookups then bring both
threads' HITS to 0xFFFF, 0x1_0000 and 0x1_0001, and each counter, read at a
settled point, must equal the count of hits seen at the pins. The MISSES
counters follow in the same way with lookups of a page that holds no line.
The loops take about 131,000 cycles. Judged by the model they took 134 s in
a build without compiler optimization, and 62 s when the bench judges them
itself at the pins: every response must be of the loop's kind (a hit with a
count of 2, or a miss), every lookup must be answered, and the micro-ops
delivered must come to two a hit; their contents are not compared in the
loops. The model is then given the counts, and judges the single lookups
and the reads as in every other run. The partitions' configurations run
regs without the plusarg, since the counters are in the top.

Run. The fault was built as a copy of ``rtl/`` with that line alone changed,
with the bench of 0b12234 and without compiler optimization. Its regs run
(with ``+counters``) failed at the read at 0xFFFF::

    BENCH FAIL at cycle 75658 (63023.100 ns): register 4 read 131071, expected 65533 to 65535
      test step: HITS counters through the carry into bit 16

Its reset_core run passed. The same build on an unchanged copy passed both
runs, its loops taking 64,917 hits and 65,274 and 65,275 misses.

3.7 Pseudo-LRU reset state
~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause. A core reset returns every tree to its reset state (specification,
sections 4.8 and 9.1): the bank tree of set s points at bank s mod 4 and
each way tree at way 0. A way tree whose first bit kept its value through
the reset (``first <= '0`` taken out of the reset branch of
``uoc_plru.sv``, line 189) passed every run. To show, a core reset must
come while a first bit stands at 1; the bank's first line after it then
lands in way 1 instead of way 0, and that shows only when a later line of
the bank displaces a different line than the model's and the displaced line
is looked up. The sweep's core reset, for one, follows a fill of every way,
whose last write in each bank, in the order in which its steering hits run,
goes to way 1 or way 2 and leaves the bit at 0 (a reading of the sweep, not
traced).

Fix. The reset_core run now ends with two rounds, each a core reset at a
settled point followed by twelve lines into every set, one line into every
set per settled round, with no lookup between them. From the reset state
they land in way 0, way 1 and way 0 again of each bank, so the third line of
each bank displaces its first. The bench checks that the model's tree of
every set then has every first bit pointing away from way 0, looks up every
line, and requires 256 misses (lines 0 to 3 of every set) and 512 hits; the
model judges each lookup. Because the first round leaves every first bit at
1, a tree that keeps the bit through the reset places the second round's
first line of each bank in way 1 and its third in way 2, and the first line
still hits. The second way bit is not covered this way: kept through a
reset, it only swaps the lines of ways 1 and 2 of a bank, which by the
symmetry of the tree no lookup tells apart (a reading, not run).

Run. The fault was built as in section 3.6. Its reset_core run failed in
the first round, since the run's earlier traffic had left first bits at 1::

    BENCH FAIL at cycle 8595 (7159.218 ns): thread 0: lookup 1554 of thread 0 (addr 07d000000000, mode 0, cracked, accepted at cycle 8590)
      seen: hit, cracked, 1 micro-ops, next 07d000000018
      allowed in the lookup's window:
        miss
      test step: pseudo-LRU reset state, round 0

A copy of the bench that runs only the two rounds, from the run's first
reset, passed the first round on the fault and failed the second (cycle
11717, the first line of set 0), as the fix intends. The fault's regs run
passed, and the unchanged copy passed reset_core.

4 Survivors left
----------------

4.1 Bank
~~~~~~~~

Survivor 3 takes the reset away from one copy of the registered invalidation
valid. No input shows it. The bank's inputs come from top registers that are
reset at the same edge, the tag-write register is reset with it, and an entry
opened for a clear in the first cycle after reset is already invalid.

4.2 Packer
~~~~~~~~~~

All six delivery survivors and survivor 4 of the top sat in the packer
(``uoc_packer.sv`` lines 59, 103 to 104 and 150 to 151). They are selects of
a first-line slot at a position above the slot, which only a leftover meeting
a new line would use, selects and stream positions of a second line behind a
joint count of 9 to 15 (second_select 149 is position 18, joint 13), and
constant or AND-input faults that only add slots past the count. The top
never produces these cases. A split crossing granted in cycle c is always
followed in cycle c+1 by its absorbed lookup, which is popped without a
grant, so the leftover of a crossing drains before the thread's next line
arrives, and no first line ever meets a leftover. Counters on the two
packers in the workload, crossing, credits, random, races and fills runs saw
a leftover meet a first line 0 times, and a second line only behind joint
counts of 1 to 8. About 120 of the 192 select flops of each packer can
therefore never be 1 from the top's pins, which the specification (section
4.5) sizes for 7 + 8 + 8 micro-ops.

The crossing run now ends with a phase at the partition's own ports. The
bench may not reach inside the design under test, so it holds a second copy
of ``uoc_delivery`` (``siskin_uoc_tb.delivery``), which is reset with the
core and idles outside the phase. On each thread every leftover of 0 to 7
meets a first line of every count, alone or with a second line of every
count, which puts second lines behind joint counts of 1 to 15. The 576 cases
are shuffled per thread, each set up by one cycle of lines, with idle cycles
while the leftover is above 7, and random data in every slot of every bank.
A reset over a full leftover and 24 more cases follow. The prediction
(``uoc_packing`` in the reference model) is written from section 4.5 of the
specification, which now also lists the fields of the read descriptor and
when the delivery takes its lines. The count, the valid bit and every
micro-op below the count are compared at each edge, and the phase fails
unless each thread met all 576 cases. It adds 1,432 cycles to the crossing
run (4,276 in all), and compared 1,370 and 1,372 packings with micro-ops on
the two threads. A copy of ``uoc_packer.sv`` without the select of position 10
from first-line slot 3 failed in this phase::

    BENCH FAIL at cycle 2848 (2372.800 ns): thread 0 at the delivery ports: 8 micro-ops, not as packed
      slot 2: 0000000000000000, expected 1d204a339b8ecefd
      packed: leftover 9, first line 0, second line 0
      test step: packing at the delivery partition's ports

The mutant check of the delivery on the working tree then caught every
mutant of the draw, and all six former survivors (6, 11, 22, 24, 26 and 29)
failed in the crossing run at this phase. Survivor 4 of the top (the select
of position 6 from first-line slot 2, a leftover of 4 meeting a line) still
survives, because it sits in the top's own copy of the packer, which only
the top's pins drive. The row ``uoc_delivery:mutants`` was then taken out
of ``signoff/pending``.

::

    signoff run signoff/uoc_delivery.toml --only mutants --out build/verif_packer/mut
    signoff run signoff/siskin_uoc.toml --only mutants --out build/verif_packer/mut-siskin_uoc

The results of the two checks are listed below.

================  ============  ============  ============  ============
Level             All,          Control,      All,          Control,
                  before        before        after         after
================  ============  ============  ============  ============
``uoc_delivery``  24 of 30      20 of 20      30 of 30      20 of 20
``siskin_uoc``    27 of 30      17 of 20      27 of 30      17 of 20
================  ============  ============  ============  ============

The delivery's coverage stayed at 100% of 125 lines and 42 branches. The
twelve runs took 21.2 s, one after another on a shared machine, against
20.2 s for the bench of 9cfe001 in the same conditions, and the crossing run
grew from 0.5 s to 0.7 s. The sign-off bench check of the delivery, four runs
at a time, measured 25.5 s (``rtl_simulation_s``) and passed every run.

Survivor 4 was run again as a copy of ``uoc_packer.sv`` in which the select
of position 6 from first-line slot 2 is held at 0 in thread 1 of
``dut.u_delivery`` only, with a print at the first edge at which the select
would have loaded 1. The bench before section 3.5 and the bench with it both
passed all twelve runs on that copy, and the print never appeared. The
leftover of a split crossing granted at edge c is packed at c+2, and the grant
pops the absorbed head at c+1 without a bank (``pop`` and ``rdd_first_valid``
in ``uoc_grant.sv``), so the packing at c+3 has no line and the leftover
drains before the thread's next line arrives. By that reading of the grant,
which no formal run has confirmed, no stimulus at the top's pins reaches the
case, and the top's bench checks nothing inside the design, so the mutant
stays a survivor at the top in both revisions.

4.3 Pseudo-LRU and hit queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top survivors 22, 23, 100 and 109 corrupt one update of one pLRU tree bit
(the lower pair bit of set 43 for thread 0's second line, bank 2's second way
bit for thread 1's second lines, bank 0's first way bit written by every
first line of thread 0, and the lower pair bit of set 57 rewritten from
thread 0's idle record). A corrupted bit shows only when a write uses it
before a hit rewrites it, and in the sweep the steering hits can rewrite it
first. Survivor 97 clears the main hit of one entry and bank in thread 0's hit
queue, and shows only when a hit waits at that entry.

Whether these are caught depends on timing. Survivors 97 and 100 were caught
in the interim run and survive the final one, and survivor 92 went the other
way. A rebuilt mutant bench confirmed that the steering by alternating
threads and the new queue positions of section 3.4 made the difference, so
neither survivor is tied to the RTL change between the two runs. A phase that
writes without steering right after crossings of each thread, and one that
holds a hit of each bank at each queue position of each thread, would reach
them. Crossings of every line pair after the complementary refill were tried
and did not catch 22, 23 or 109, so they were left out. The phase of section
3.5 catches 22, 23 and 100 as the sign-off draws them (section 2); of the
plusarg copies, only survivor 23 in set 0, which no second line reaches,
still passes it now that bridge writes are checked. 97 and 109 were not run
against it.

5 Run time
----------

The twelve runs took these wall times in the bench check of the final state
(``rtl_simulation_s`` 18.5).

============  ========  ============  ========
Run           Time (s)  Run           Time (s)
============  ========  ============  ========
workload      0.6       reset_core    0.5
crossing      0.4       reset_reg     1.6
fills         0.7       reset_both    1.2
races         1.2       regs          2.0
frames        0.0       random        1.2
credits       1.3       sweep         7.7
============  ========  ============  ========

They total 18.5 s against the limit of 40 s, and took 28.4 s on cores shared
with other work. With the phase of section 3.5 the sweep run took 13.6 s in
``make test`` and 14.1 s in ``make test REVISION=B0``, two runs at a time on
cores shared with builds, and every run passed in both revisions. Against the bench of ff0fe79 the sweep grew from about 5 s
and the credits run from about 0.4 s. The bench check gives
``bench_uops_per_cycle=10.67``.

With the check of bridge writes (section 3.5) the sweep run makes 251 more
lookups (23,643), all misses. Run after the builds, on cores shared with
mutant runs, it took 11.5 s in A0, against 11.4 s for the bench before the
check (the fault copy with no fault switched on) started at the same time,
and 11.8 s in B0. ``make test`` took 21 min 9 s and
``make test REVISION=B0`` 21 min 29 s, builds included, side by side on
cores shared with mutant runs, and every run passed in both.

With the phases of sections 3.6 and 3.7 (0b12234) the sign-off command's
bench check of the top, run alone on a later machine (``--only
design,bench``), gave ``rtl_simulation_s`` 81.7 s, against 48.2 s for the
bench of 148a951 run the same way on that machine just before it. The regs
run with ``+counters`` took 27.1 s (2.9 s before) and reset_core 19.9 s
(13.0 s); the other ten runs took 35.1 s (32.3 s). The 40 s that the
command asks for was already missed on that machine and is now missed by
41.7 s; the command notes that over 40 s makes gatesim and mutants slow.
No shorter stimulus at the pins reaches bit 16 of a counter: each count
needs 65,535 responses of one thread, and the two threads' loops through
both counters take about 131,000 cycles of the whole design, about 24 s in
that build. ``make test`` and ``make test REVISION=B0`` on 0b12234 passed
all twelve runs (41 min 20 s and 40 min 28 s, builds included, on cores
shared with CI), with ``FIGURE uops_per_cycle 10.67``; in both the counter
loops took 64,917 hits on each thread and 65,274 and 65,275 misses.

6 CI
----

``SIGNOFF_CI_CHECKS`` is now ``lock,design,bench,coverage,mutants``, so that
``make ci`` runs both checks at every level, and ``uoc_delivery:mutants`` is
open in ``signoff/pending`` (section 4.2). The function checks took the times
below in the final state, each level run alone on three cores.

=================  =======  =======  ========  =========
Level              Design   Bench    Coverage  Mutants
                   (s)      (s)      (s)       (s)
=================  =======  =======  ========  =========
``uoc_bank``       4        52       111       363
``uoc_delivery``   4        51       85        186
``siskin_uoc``     5        54       85        1,167
=================  =======  =======  ========  =========

The function checks of the three levels take about 36 minutes together,
against about 3 minutes for design and bench alone, and the top's mutants
take 19.5 of them.

On 0b12234, with the phases of sections 3.6 and 3.7, ``.ci/run`` on a clean
clone with an empty HOME passed in 3,653 s on a later machine, on cores
shared with other runs. Its function checks passed at every level, with
``rtl_simulation_s`` of 46.7 s (bank), 56.3 s (delivery) and 79.8 s (top),
and each level's final report gave the figures of bank run 49, delivery run
43 and top run T38. The lock check had no lock
to compare and was not applicable.

7 Not checked
-------------

Between 5facd3a and b820b6f only ``siskin_uoc.sv``, ``uoc_inval_ctrl.sv``
and ``uoc_sequencer.sv`` changed. The top was measured again on b820b6f, with
the same survivors, and the partitions were not, so their figures rest on
5facd3a. ``make test`` passes all twelve runs on b820b6f with
``FIGURE uops_per_cycle 10.67``.

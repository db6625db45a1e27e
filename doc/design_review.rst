.. =============================================================================
.. design_review.rst : findings against the specification and their fixes
.. =============================================================================

==========================
Siskin-UOC Design Review
==========================

------------------------
1 Findings before design
------------------------

Findings R1 to R15 were shown against the specification before any design
work, each by a concrete failing case, and the specification was fixed for
each. A high finding breaks function or a target in normal operation, and a
medium finding does so only in a rarer case or costs margin. A finding stays
open until the test or run that covers it passes, and the statuses are
those of the current RTL, on which all twelve runs of the bench pass. A
finding that cites the model check (``make model``) is closed only while that
check is in the build and passes. The findings are listed below.

+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+
| ID   | Failing case                                   | Severity | Fix                                            | Covered by                         | Status |
+======+================================================+==========+================================================+====================================+========+
| R1   | A crossing's second line could be replaced     | high     | Staleness is decided once, at the first grant, | ``+test=races``, a fill against a  | closed |
|      | after the response went out. Thread 0 hits X1  |          | for both lines. The second line is read in the | crossing in 12 rounds, its lines   |        |
|      | in bank 0 and X2 in bank 2, X1 is granted with |          | same cycle from another bank, or its bank is   | in two banks and in one.           |        |
|      | the response, a fill writes the entry of X2 in |          | reserved for the next cycle against writes and | ``make model``, both models pass.  |        |
|      | that cycle, and X2 is read one cycle later     |          | the other thread. See the specification,       |                                    |        |
|      | with the new line's micro-ops.                 |          | sections 4.3 and 4.4, and the interface        |                                    |        |
|      |                                                |          | specification, rules C2 and C3.                |                                    |        |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+
| R2   | The credit check did not cover a crossing. At  | high     | The credit flag counts the grants of its own   | ``+test=credits``, credits held    | closed |
|      | 16 credits a line of 8 is granted, the next    |          | cycle, and a thread is granted only while at   | from 0 to 64 under crossings of    |        |
|      | cycle's flag still shows 16, and a crossing of |          | least 16 credits remain. See the               | 8 + 8, with the queue filled to    |        |
|      | 8 + 8 follows, 24 micro-ops for 16 free        |          | specification, section 4.5, and the interface  | 64.                                |        |
|      | entries.                                       |          | specification, rule U4.                        |                                    |        |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+
| R3   | The packer had nowhere to keep leftover        | high     | Each thread's packer has a leftover register,  | ``+test=crossing``, every pairing  | closed |
|      | micro-ops. Lines of 3 and 8 leave 3 after the  |          | and the top tracks the leftover ahead of the   | of lines of 3, 5 and 8 and a       |        |
|      | first eight-wide output, every later full line |          | lines and holds grants that would overflow it  | leftover of 7, and                 |        |
|      | leaves 3 more, and nothing after the grant may |          | (sized by S5). See the specification, section  | ``+test=credits``.                 |        |
|      | stall.                                         |          | 4.5.                                           |                                    |        |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+
| R4   | The workload stayed below 10 micro-ops per     | high     | A crossing reads its two lines in one grant,   | ``+test=workload``, 10.67          | closed |
|      | cycle. Windows of 16 micro-ops in lines of 8,  |          | in one cycle from two banks, so up to four     | micro-ops per cycle, held to at    |        |
|      | 5 and 3, with one bank read per line, give 9.3 |          | lines a cycle reach the crossbar. After S1 the | least 10 by the sign-off goal      |        |
|      | per cycle for two threads once bank conflicts  |          | lookup answered from a crossing needs no bank  | check.                             |        |
|      | are counted.                                   |          | read. The bound is derived in the              |                                    |        |
|      |                                                |          | specification, section 3.4.                    |                                    |        |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+
| R5   | Back-to-back crossings took nine cycles        | medium   | A lookup issues only while its queue, L1 and   | ``+test=crossing``, latency check  | closed |
|      | without a bank conflict, because the hit queue |          | L2a hold at most three lookups (queue and L1   | of rule L7 on back-to-back         |        |
|      | did not count the lookup register or the       |          | at most two before R16), counted from          | crossings (400 lookups, worst 7    |        |
|      | second grant of a crossing.                    |          | registered state, and ``lookup_ready`` follows | cycles).                           |        |
|      |                                                |          | that. See the specification, section 4.2, and  |                                    |        |
|      |                                                |          | the interface specification, rule L7.          |                                    |        |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+
| R6   | Two crossings in a row from 24 credits also    | high     | As R2.                                         | ``+test=credits``, with credits    | closed |
|      | overflow the queue, the case of R2 reached by  |          |                                                | held at 24 among the other holds.  |        |
|      | another path.                                  |          |                                                |                                    |        |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+
| R7   | A crossing could go stale between its two      | high     | As R1. A crossing once granted is delivered    | ``+test=races``, an invalidation   | closed |
|      | reads. Its first line is read from bank 0      |          | whole. See the interface specification, rule   | of the page around the two reads   |        |
|      | while a write replaces its second line in idle |          | C3.                                            | of a one-bank crossing in 12       |        |
|      | bank 2, and answering a miss after the first   |          |                                                | rounds, and the fill rounds of R1. |        |
|      | line was delivered repeats that line.          |          |                                                | ``make model``, both models pass.  |        |
|      |                                                |          |                                                |                                    |        |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+
| R8   | In B0 a crossing could join a cracked first    | high     | In B0 a crossing joins a second line only of   | ``+test=fused`` and the B0 phases  | closed |
|      | line to a fused second line under one variant  |          | the first line's variant. See the              | of ``+test=regs`` on revision B0   |        |
|      | bit, and eight micro-ops would reach the queue |          | specification, section 12, and the interface   | (``REVISION=B0``,                  |        |
|      | in the wrong format.                           |          | specification, rule C1.                        | runs/b0_bench.rst): a crossing of  |        |
|      |                                                |          |                                                | two variants never chains, and a   |        |
|      |                                                |          |                                                | wrong design that chains them      |        |
|      |                                                |          |                                                | fails. The bank's and the top's B0 |        |
|      |                                                |          |                                                | layouts by ECO (runs E11 and E23)  |        |
|      |                                                |          |                                                | pass sign-off's equivalence check  |        |
|      |                                                |          |                                                | against the B0 RTL.                |        |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+
| R9   | The register port accepted a write while its   | medium   | ``reg_req`` is registered on ``reg_clk`` by a  | ``+test=reset_reg``, a write       | closed |
|      | own domain was in reset. With only             |          | flop that ``reg_rst_n`` clears, and that flop  | request held through the reset     |        |
|      | ``reg_rst_n`` asserted and ``reg_req`` held at |          | is synchronized into ``clk``. See the          | with changing address and data,    |        |
|      | 1, the ``clk`` side synchronized the pin and   |          | specification, section 8, and the interface    | taken as a new access at the       |        |
|      | wrote a control register from changing address |          | specification, rules C15 and C17.              | release.                           |        |
|      | and data.                                      |          |                                                |                                    |        |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+
| R10  | Malformed frames were kept. A beat with a      | medium   | A frame with a beat count of 0 or above 4,     | ``+test=frames``, each malformed   | closed |
|      | count of 7 writes undefined slots, and a frame |          | more than eight micro-ops, an end offset not   | frame followed by lookups of both  |        |
|      | whose end offset equals its start makes a line |          | above its start or above 64, or a first beat   | threads that must miss.            |        |
|      | whose next address is its own, which traps     |          | inside an open frame is dropped. See the       |                                    |        |
|      | fetch.                                         |          | interface specification, rules F3 and F7.      |                                    |        |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+
| R11  | The bank strip fitted only the two-way macro,  | high     | The floorplan is given for two and three ways, | Sizing run, section 2, and the     | closed |
|      | while the cell count points to three ways      |          | and the first synthesis count decides the      | bank's floorplan check,            |        |
|      | (about 28,000 cells at two ways against 58,000 |          | setting. See the specification, sections 5.3   | ``make check-floorplan-uoc_bank``, |        |
|      | planned). The 42 um tall ``fakeram_256x64``    |          | and 7.                                         | with 0 checks failed.              |        |
|      | does not fit the two-way strip.                |          |                                                |                                    |        |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+
| R12  | The tag file could not fit in the middle 150   | high     | The macros sit in the middle of the bank and   | The bank's utilization check,      | closed |
|      | um of the bank, with about 6,700 um2 of cells  |          | the tag halves at its ends and beside the      | ``make util-check-uoc_bank``, with |        |
|      | for 5,400 um2.                                 |          | macros, even sets west and odd sets east. See  | every cell placed. The tag file    |        |
|      |                                                |          | the specification, section 7.1.                | now stands between the macro       |        |
|      |                                                |          |                                                | groups at the strip's ends (the    |        |
|      |                                                |          |                                                | floorplan runs of the bank strip), |        |
|      |                                                |          |                                                | 75% full at 172 rows (bank run     |        |
|      |                                                |          |                                                | 49).                               |        |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+
| R13  | The one-cycle L3 path did not close. 310 um of | high     | Per-bank request bits are registered in L2 so  | Routed timing at SS. Bank run 49   | closed |
|      | wire (177 ps), 16 loaded stages (400 ps) and   |          | that L3 has about 12 stages, the macro row in  | meets its final report with the    |        |
|      | 100 ps of clock-to-output make 887 ps against  |          | the middle cuts the wire to about 210 um, the  | tag file under the control pins,   |        |
|      | the 833 ps period.                             |          | skew between L3 registers and macro clock pins | top run T34 meets sign-off (+7.1   |        |
|      |                                                |          | is held to 60 ps, and SLVT is used where       | ps), and flat timing of the routed |        |
|      |                                                |          | repair needs it. See the specification,        | levels meets setup (+6.5 ps). The  |        |
|      |                                                |          | sections 4.3, 7.1 and 11.1.                    | L3 registers lie within 56.0 ps of |        |
|      |                                                |          |                                                | the macro clock pins at SS and     |        |
|      |                                                |          |                                                | 57.9 ps at FF (``make              |        |
|      |                                                |          |                                                | clock-tree``, T34).                |        |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+
| R14  | One ICGx1 per tag entry drives 57 flops (26    | medium   | The wrapper uses ICGx4, and the tree builder   | Routed clock trees. The bank's     | closed |
|      | fF) with 364 ps of slew at SS, above the       |          | buffers each gated net for 60 ps of clock-pin  | sign-off clocks check passes,      |        |
|      | library's 320 ps, and takes a third of the     |          | slew at typical. See the specification,        | clock-pin slew at TT included      |        |
|      | insertion-delay limit.                         |          | section 8.                                     | (bank run 38). ``make clock-tree`` |        |
|      |                                                |          |                                                | on the routed levels flat (top run |        |
|      |                                                |          |                                                | T26): insertion 628.6 ps at SS and |        |
|      |                                                |          |                                                | 371.1 ps at FF, skew 70.1 and 54.6 |        |
|      |                                                |          |                                                | ps.                                |        |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+
| R15  | The delivery strip lacked horizontal tracks.   | medium   | Each byte slice holds its byte of both line    | Global route of the delivery: no   | open   |
|      | With the builder at the west end, 448 write    |          | buffers, so only ``fill_uop`` runs along the   | overflow on 122 rows with the      |        |
|      | bits and 40 controls ran east on about 90% of  |          | strip. See the specification, sections 4.6 and | slices held under their columns    |        |
|      | the free M4 and M6 tracks.                     |          | 7.1.                                           | (delivery runs 37 and 38); nine    |        |
|      |                                                |          |                                                | attempts at the planned 74 rows    |        |
|      |                                                |          |                                                | overflowed (runs/delivery_60.rst). |        |
|      |                                                |          |                                                | The strip starts at 36.5% against  |        |
|      |                                                |          |                                                | 60%                                |        |
|      |                                                |          |                                                | (``check-floorplan-uoc_delivery``, |        |
|      |                                                |          |                                                | listed open).                      |        |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+

----------------------
2 Findings after fixes
----------------------

Findings S1 to S5 were shown against the specification after the fixes of
section 1, and it was fixed again for each. They are listed below.

+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+
| ID   | Failing case                                   | Severity | Fix                                            | Covered by                         | Status |
+======+================================================+==========+================================================+====================================+========+
| S1   | Thread 0 looks up 0x1000 and then 0x1040. The  | high     | The second line is delivered only when the     | ``+test=crossing``, 0x1000 then    | closed |
|      | line at 0x1000 runs to its window end and the  |          | thread's next lookup is already accepted and   | 0x1040 with each line delivered    |        |
|      | probe finds the line at 0x1040. Delivering     |          | asks for that window, and that lookup is       | once, and ``+test=workload``.      |        |
|      | both lines for the first lookup delivers the   |          | answered from the crossing. See the            | ``make model``, both models pass.  |        |
|      | second again when 0x1040 is looked up, and     |          | specification, section 3.3, and the interface  |                                    |        |
|      | delivering it only then costs a second bank    |          | specification, rule C1.                        |                                    |        |
|      | read and takes the workload below 10.          |          |                                                |                                    |        |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+
| S2   | Old code could enter the cache after its page  | high     | The instruction cache raises ``inval_valid``   | ``+test=races``, an invalidation   | closed |
|      | was invalidated, by a frame of older           |          | only when the decoders hold no older           | against open frames and lookups in |        |
|      | instructions whose first beat followed the     |          | instructions of the page. Writes are held off  | 10 rounds, and random traffic.     |        |
|      | invalidation, or by a write granted in the     |          | after an invalidation until the builder has    | ``make model``, both models pass.  |        |
|      | cycle in which the entries compare.            |          | dropped the frames of the page, and a tag      |                                    |        |
|      |                                                |          | written at the clearing edge is compared with  |                                    |        |
|      |                                                |          | the invalidation. See the specification,       |                                    |        |
|      |                                                |          | section 4.7, and the interface specification,  |                                    |        |
|      |                                                |          | rules V2, C7 and C8.                           |                                    |        |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+
| S3   | It was not defined whether the frames of the   | high     | Each thread has one open frame and one line    | ``+test=fills``, the interleaving  | closed |
|      | two threads may interleave. For thread 0       |          | buffer, and every frame rule applies per       | of the failing case, and           |        |
|      | first, thread 1 first, thread 1 last, thread 0 |          | thread. See the specification, section 4.6,    | ``+test=frames``, ``make model``   |        |
|      | last, a single frame for both threads would    |          | and the interface specification, rules F2 and  | (both models pass).                |        |
|      | drop or mix the two lines.                     |          | C11.                                           |                                    |        |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+
| S4   | After reset the first victim of every set was  | medium   | The pseudo-LRU resets so that the first victim | ``+test=fills``, the first line of | closed |
|      | in bank 0, so the first line of every set went |          | of set s is in bank s mod 4. See the           | every set, and ``+test=sweep``,    |        |
|      | to the same bank and the threads met there on  |          | specification, section 4.8, and the interface  | every way of every set from the    |        |
|      | their hits.                                    |          | specification, rule C12.                       | reset state of the trees.          |        |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+
| S5   | The 8-slot leftover register could not hold a  | high     | The leftover register holds 15 slots, and a    | ``+test=crossing``, a leftover of  | closed |
|      | leftover of 7 and two lines of 8. Of those 23  |          | thread is granted only when its leftover will  | 7 followed by a crossing of 16,    |        |
|      | micro-ops, 15 remain after eight leave.        |          | be at most 7 when the grant's lines reach L5.  | and ``+test=credits``.             |        |
|      |                                                |          | See the specification, section 4.5.            |                                    |        |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+

-----------------------------------
3 Findings from the first placement
-----------------------------------

Finding R16 came from the first placement of the bank, and the pipeline was
changed for it. It is listed below.

+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+
| ID   | Failing case                                   | Severity | Fix                                            | Covered by                         | Status |
+======+================================================+==========+================================================+====================================+========+
| R16  | After the first placement the one-cycle L2     | high     | L2 takes two cycles in the bank, a read into   | Placed timing of the bank at SS,   | closed |
|      | needed about 1,100 ps against 658 ps at SS, on |          | registers (L2a) and the compare (L2b), and the | met after placement repair and     |        |
|      | the path from the row-select registers through |          | hit queue holds four entries. See the          | after the clock tree (Layout runs, |        |
|      | a 32 x 174-bit read to the report pins.        |          | specification, sections 4.1, 4.2 and 4.4.      | run 1).                            |        |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------------+--------+

The change is held to the same review as the plan. A hit now reaches the
micro-op queue in seven of the eight cycles allowed, which leaves one cycle
for a wait. The hit queue grows to four entries, and the issue rule counts
the lookup in L2a. A write now marks hits stale at two edges after its grant
instead of one, because a report registered at the second edge read its tags
before the new tag was written. The bench runs ``+test=workload``,
``+test=crossing`` and ``+test=races`` cover these effects, and the pipeline
model (``make model``) checks them as well.

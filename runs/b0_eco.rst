.. =============================================================================
.. b0_eco.rst : revision B0 by gate edits on the routed bank
.. =============================================================================

Revision B0 by gate edits on the routed bank
============================================

Revision B0 is made from A0's final databases and never placed anew. The
bank's ECO was built and run on A0 bank run 49, and the top's on A0 top run
T31 (sections 5 and 6.3).

1 RTL recut for the budget
--------------------------

The first B0 RTL (commit cd4dbaa) read the register bit in the bank's
compare and again at the grant, and rewrote the bank's way select as a
one-hot mux. Synthesis of it added 73 cells to each bank copy and 145 to the
grant, far over the specification's 150 cells for the whole design with each
bank counted four times. Commit 43d6e21 recut it for an edit of a few gates
at fixed places:

- The variant rule moves into the tag read (L2a). The read register of the
  variant difference of each way takes the difference only where the line is
  fused or the bit is clear, which is one gate ahead of each of the twelve
  such registers of a bank. These registers had 130 ps of setup slack at SS
  in A0.
- The bank's select gives a cracked match way to a fused match in a higher
  way, and the grant's first line gives a cracked bank's report way to a
  fused one. Neither needs the enable, because only a lookup under the bit
  can match both variants, so every lookup sees one value of the bit.
- The second line of a crossing is the lowest bank's probe hit, and a
  crossing takes it only when its variant equals the first line's.

2 Edits found in the netlist
----------------------------

``eco/b0_edits.py`` reads A0's final netlist and finds the nets to edit by
their function, not their names: random words (16 x 64 patterns, the
mismatch registers at 15% ones and the live bits at 85%) run through every
cell's Liberty function from the registers, and a net whose signature equals
a way's match, or its complement, is a match root when its driver is not a
buffer or inverter of another such net. The script also checks that each
variant-difference register is fed by the line's variant against the key.
Synthesis had built each of the four read ports differently, as its lines
show::

    b0_edits: u_even.g_read[0].u_read: match roots way 0 +, way 1 --, way 2 -
    b0_edits: u_even.g_read[1].u_read: match roots way 0 -, way 1 +-, way 2 -
    b0_edits: u_odd.g_read[0].u_read: match roots way 0 +-, way 1 -, way 2 -
    b0_edits: u_odd.g_read[1].u_read: match roots way 0 -, way 1 +, way 2 -
    b0_edits: uoc_bank: 30 cells added, 60 pins moved, 8 cells removed

Each port takes three OA21 at its variant registers, one gate for the fused
match above way 0 in each polarity that its roots need, and one AO21 or OA21
for each of ways 0 and 1, with an inverter where a way has roots of both
polarities. One inverter of the enable serves the bank. Roots of one
polarity share their new gate, and the drivers of the others are removed
with the gates that then drive nothing (8 cells).

``eco/b0_layout.tcl`` reads A0's ``6_final.odb``, removes the fill, adds the
input ``fused_hit_en`` on M5 at x = 212.556 um of the north edge, west of
the compare and invalidation inputs, and applies the edits. Each new cell
starts at the middle of the cells on its nets, nets to more than eight
cells aside, and is legalized with every A0 cell locked. Only the 90 nets
whose pins changed are routed again. A second round sizes only the new
cells, with SLVT free. ``make eco-b0-uoc_bank`` runs both scripts, the final
report and the GDS merge into ``build/b0/uoc_bank``.

3 Runs
------

The runs below were made on A0 bank run 49 at 8 threads.

====  ==============================================  ==============  ==========  =========  ====
Run   Change                                          Setup SS (ps)   Hold (ps)   A0 moved   DRC
====  ==============================================  ==============  ==========  =========  ====
E1    new cells at the middle of all their pins       -229.8          +3.0        0          0
E2    high-fanout nets left out of the middle, the    -87.9           +3.1        0          0
      selects' gates in SLVT
E3    E2 and a sizing round of the new cells          -85.0           +3.1        0          0
E4    E3 with the fused match above way 0 built from  -31.1           +3.1        0          0
      the read registers (45 cells)
E6    E3 with the select that synthesis built from    -88.2           +3.1        0          0
      parts of the matches built again (31 cells)
E7    E6 with the enable's own budget and a round of  -1.4            +3.1        0          0
      SLVT swaps in place (192 A0 cells)
E8    E7 with the select and the variant rule merged  +5.1            +3.0        11         0
      into A0 gates (24 cells, section 4)
E9    E8 with a buffer at the enable's pin (25        +5.1            +3.1        9          0
      cells)
E11   E9 with 16 output buffers at their pins and     +5.2            +3.0        26         0
      the hit paths in SLVT (section 6)
====  ==============================================  ==============  ==========  =========  ====

In E1 the twelve variant gates were drawn towards the enable's pin, and the
entry variant's inverter drove 29.9 fF at 477 ps of slew. E4
(``ECO_FUSED_FROM=registers``) builds the fused match of ways 1 and 2 from
their read registers, an AND5 of the five no-mismatch outputs and a NOR2 of
the inverted live and variant bits a way, with an AO22 or AOI22 across the
two ways. That is two gate levels after the registers where the match roots
are three or more, and it gained 54 ps, but adds 15 cells a bank (45, or 180
for four copies), and its worst path then starts at a mismatch register
whose output the new AND5 loads to 12.9 fF (134.7 ps where A0 took about
100). E3 was kept over E4, because only its count leaves the top room
within the budget, and ``make eco-b0-uoc_bank`` made it a second time with
the same final report, which reads::

    slack  slow  setup  wns    -85.0 ps  tns     -1735.1 ps
    slack  fast  setup  wns      0.0 ps  tns         0.0 ps
    limits  0 slew, 0 capacitance, 0 fanout violations
    drc  0 router violations
    unrouted  0 signal nets

A0 met setup on the same report (bank run 49). All 68 failing ends are
hit reports against their 150 ps budget. The worst, ``hit_probe[6]``, had
+90.8 ps in A0 and now starts from way 2's match (531.8 ps after the edge),
then passes the fused-match gate (45.0 ps), the new select of way 0 into
its twelve loads (60.4 ps) and its inverter (15.6 ps) before A0's select
and report gates.

Sign-off's equivalence check of E3 against the B0 RTL's synthesis then
failed on 26 of 572 outputs, the fields and way bit of thread 1's reports
(``hit_main[15:27]`` and ``hit_probe[15:27]``). In ``u_odd.g_read[1]``
synthesis had built the select of way 1 as an OAI21 of two parts of way
0's mismatch and way 1's match, so it never passed through a match root of
way 0, and the root edits left it with A0's term for way 0. The script now
checks its own result: it applies the edit list to the netlist, runs six
sets of words through it and through the B0 RTL's synthesis keyed by
register name, and compares every hit output and register input (12,161
ends). On E3's list this check found the same 26 outputs. Selects that keep
A0's function after the root edits are found in A0's netlist by that
function and built again from the new matches, one gate each, and the
check then passed on all six sets. E6 is the B0 bank's layout, with 31
cells added and 9 gates removed, and reads -88.2 ps of setup at SS.

E6's sign-off (``make signoff-b0-uoc_bank``, 1,270 s) is OPEN with 27
checks passed, equivalence and the RTL check against B0 among them, and
its frozen check counts 31 cells added, 9 removed, 0 moved and 196 nets
routed again. Setup at SS is open::

    fail setup/func/SS: -0.046816 ns (at least 0), fused_hit_en to u_even.g_read[0].u_read.mismatch_q[10]$_DFF_P_/D; 12 of 24986 endpoints miss
    fail output_setup/func/SS: -0.030758 ns (at least 0), u_odd.g_read[0].u_read.mismatch_q[11]$_DFF_P_/QN to hit_probe[6]; 4 of 575 endpoints miss

The second is the select's cost above. The first comes from the
constraints: the new input shares the invalidation inputs' 600 ps budget in
the A0 constraints, which are frozen, while it passes the enable's inverter
and a variant gate before its registers. A budget of its own for B0 has
not been set.

E7 takes both misses of E6's sign-off away. The enable now has a budget of
its own in ``eco/uoc_bank.b0.sdc``, which reads A0's constraints and sets
``fused_hit_en`` to arrive 450 ps after the mean clock arrival. The bit
comes straight from its control register at the top, whose clock-to-Q of
about 100 ps and up to 530 um of repeated wire to the farthest bank's pin
(0.57 ps/um) take about 400 ps. The invalidation inputs keep their 600 ps,
which their logic at the top needs. A third round of ``eco/b0_layout.tcl``
then walks every path within the 5 ps setup margin back to its launch and
swaps each LVT or RVT cell on it to the SLVT cell of the same footprint, so
no cell moves and no wire is routed again. The walk stops at the launching
register or macro, so no clock cell changes. It swapped 192 A0 cells in
three passes::

    [INFO FLW-0972] SLVT pass 1: 184 cells swapped, worst setup -11.0 ps
    [INFO FLW-0972] SLVT pass 2: 5 cells swapped, worst setup -1.4 ps
    [INFO FLW-0972] SLVT pass 3: 3 cells swapped, worst setup -1.4 ps
    [INFO FLW-0973] 192 cells swapped to SLVT, 192 of them A0's

The flow's final report reads -1.4 ps at SS on ``hit_probe[6]``, every cell
of which is now SLVT. The flow times that output against the clock arrival
of its reference register (243.2 ps, against 289.3 ps at the launching
register), and sign-off, which counts the budgets from the mean arrival,
reads the hit reports' worst at +50.4 ps (``hit_probe[23]``). The bank's SLVT share is
0.48% (``scripts/vt_share.py`` on the final netlist).

E7's sign-off (``make signoff-b0-uoc_bank SIGNOFF_RECORD=1``, 1,194 s) passed
slack, and its frozen check counts 31 cells added, 9 removed, 192 resized, 0
moved and 196 nets routed again. Its only failure was the pending row of
E6's slack, which then had nothing under it and was removed. The release run
that followed (``make signoff-b0-uoc_bank SIGNOFF_RELEASE=1``, 1,283 s) ended
SIGNOFF PASS with 29 checks passed, among them equivalence with the B0 RTL's
synthesis, the RTL check, frozen and record::

    setup/func/SS         +5.9 ps   wr_data[219] to u_line_ram...g_macro[3]...u_macro/wd_in[27]
    output_setup/func/SS  +50.4 ps  u_odd.g_read[1].u_read.fields_q[23] to hit_probe[23]
    hold/func/FF          +2.3 ps
    power                 47.8 mW, static drop 0.55%

The worst setup path is A0's own, which had +6.1 ps in bank run 49.

4 Runs E8 and E9, the select in A0 gates
----------------------------------------

E7's 31 cells a bank take 124 of the 150 that the specification allows for
the whole design, and its hit reports leave the bank about 100 ps later than
A0's. Run E8 (``ECO_SELECTS=merged``, the default of ``mk/eco.mk``) puts the
new terms into A0 gates where the function allows, so that an A0 cell takes
a master with one or two more inputs and keeps its name. ``ECO_SELECTS=added``
gives E7's list again, line for line, and its layout again read -1.4 ps at
SS after 192 swaps.

4.1 Edits
~~~~~~~~~

The variant rule of L2a needs no gate of its own at most registers. Synthesis
built each variant difference as an XNOR2 of the key's QN and the line's
variant, which is an inverter's output in ten of the twelve. The XNOR2
becomes an AO22 of v & ~k and ~v & k & ~en, and the last term comes from one
NOR2 of the key and ``fused_hit_en`` a port. Where the variant is an OR4's
output, an inverter gives ~v. The enable's inverter of E7 is no longer
needed.

In L2b the preferred match of ways 0 and 1 is p = m & g, or ~p = ~m | t,
where t is a fused match in a way above while the way's own line is
cracked. A root driven by an AND or NAND takes g as one more input, a root
driven by an OR or NOR takes t, and a gate that cannot grow passes the need
to its fan-in when every load of that net is a root of the same way. Roots
of the other polarity take their loads from the grown one, through an
inverter or buffer that they already drive where there is one (a buffer
becomes an inverter). Each term is one gate on the match of the way above.
Where that match must not pass a changed gate, since the term would then
wait for another term, a copy of the root's A0 gate gives it. Way 2's match
is taken from a NOR3 beside its OR3, which saves a stage on the latest
input of every term. The closing check of section 2 then runs as before.

The edit list is summarized in the table below, for one bank.

=============================================  =====  ===========================
Edit                                           Cells  A0 cells changed
=============================================  =====  ===========================
Variant rule, NOR2 of key and enable a port    4      12 XNOR2 to AO22
Inverters of a variant that is an OR4          2
Terms on the way above (NAND3, OR3, NOR3,      17     9 root gates, one buffer
OA33) and copies of match roots                       among them
Select rebuilt from new matches                1      1 OAI21 removed
Gates that drive nothing after the moves       0      2 removed
Total                                          24     21 changed, 3 removed
=============================================  =====  ===========================

``eco/b0_layout.tcl`` takes a new command, ``eco_swap``, for a changed cell.
A database master swap keeps only masters of the same pins, so the
instance is made anew under its name, at its place and orientation, and its
nets are routed again. The changed cells are legalized with the new ones,
every other cell locked, and may move. The sizing round also sizes the A0
gates that drive the inputs of new and changed cells, since the terms load
them (``ECO_SIZE_DRIVERS``, which ``ECO_SELECTS=merged`` sets). The SLVT
round is that of E7.

4.2 Results
~~~~~~~~~~~

The edits and the layout were made by ``make eco-b0-uoc_bank`` (75 s at 8
threads) and the views by ``make eco-views-b0-uoc_bank``. The script's
closing lines read::

    b0_edits: check, seed 3, even: 0 of 12161 hit outputs and register inputs differ from the B0 synthesis
    b0_edits: variant check, 3 seeds: 0 of 36 variant-difference registers differ from (v ^ k) & (v | ~en)
    b0_edits: uoc_bank: 24 cells added, 35 pins moved, 3 cells removed, 21 changed

The layout's rounds report::

    [INFO FLW-0967] 11 A0 cells moved, 6 of them changed
    [INFO FLW-0969] B0 sized slow: setup -41.7 ps, hold 25.8 ps
    [INFO FLW-0973] 117 cells swapped to SLVT, 117 of them A0's
    [INFO FLW-0969] B0 swapped slow: setup 5.1 ps, hold 25.8 ps

The five moved cells that the edits did not change are the OR4 and OR3
gates of way 2's match, which the sizing round made larger. Every moved
cell has another master. E7 and E8 are compared in the table below, each
from its own final report and views.

=======================================  ===========  ===========
Figure                                   E7           E8
=======================================  ===========  ===========
Cells added a bank (four banks)          31 (124)     24 (96)
Cells removed a bank                     9            3
A0 cells changed by the edits            0            21
A0 cells moved a bank (four banks)       0            11 (44)
A0 cells swapped to SLVT                 192          117
Setup before the SLVT round, SS (ps)     -88.2        -41.7
Setup, SS (ps)                           -1.4         +5.1
Setup, FF (ps)                           +74.1        +74.0
Hold, FF (ps)                            +3.1         +3.0
Hold, SS (ps)                            +26.0        +25.8
Router violations, unrouted nets         0, 0         0, 0
=======================================  ===========  ===========

The worst setup path of E8 at SS is A0's own (``wr_data`` into
``u_line_ram``), and the worst hit report has +9.0 ps (``hit_probe[6]``).
The view arcs from ``clk`` at the first entry of the max tables of the slow
views are given in the table below in ps, rise and fall.

=================================  ===========  ===========  ===========
Arc                                A0           E7           E8
=================================  ===========  ===========  ===========
``hit_probe[12]``                  701 / 730    805 / 815    777 / 808
``hit_probe[6]``                   737 / 739    826 / 817    814 / 819
Worst of ``hit_probe``, 30 bits    744          835          819
Worst of ``hit_main``, 30 bits     744          811          810
=================================  ===========  ===========  ===========

E8 gains 28 ps of rise on ``hit_probe[12]`` and 16 ps on the worst probe
report, but not on the worst main report, and its mean over all 60 bits is
about 6 ps later than E7's. Both layouts stop where the SLVT round meets
the 150 ps output budget, and E7 needed 75 more swaps to get there, which
took its hit paths further. E8's gain at the same point of the flow is
clearer, 46.5 ps of setup before the SLVT round. A trial with a 60 ps
margin for the SLVT round swapped 4,398 cells, left hold at FF at -15.2 ps
and gained no more than 7 ps on the worst reports, so it was not kept.

The closing check of section 2 draws the line's variant from a deep AND of
the entries, which is set in nearly every word, so the variant rule at the
twelve registers was all but unchecked there. Sign-off's equivalence check
covers it, and passed on E7. A list whose AO22 took the enable in place of
the kept key passed all six sets. The script now checks
each such register again with the first gate before the variant's
inverters and buffers free, against (v ^ k) & (v | ~en). That check found
the wrong list (3 of 36 in three seeds) and passes E7's and E8's lists.

4.3 Sign-off of E8, and run E9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E8's sign-off (``make signoff-b0-uoc_bank SIGNOFF_RECORD=1``, 1,263 s) failed on two
checks. The frozen check found 15 names in the exceptions that match no
change: the configuration excepted every changed cell, and a cell that
keeps its place under another master is no change of placement. Only the
removed cells and those that the layout run moved (``moved.txt``, written by
``eco/b0_layout.tcl``) are excepted now. The electrical check found
``fused_hit_en`` driving logic with no buffer, since E8 drops E7's enable
inverter and the port drives the four NOR2 gates of the ports directly.
Run E9 adds a ``BUFx6f`` at the port, which makes 25 cells a bank (100 for
four). Its layout reads::

    b0_edits: uoc_bank: 25 cells added, 35 pins moved, 3 cells removed, 21 changed
    [INFO FLW-0967] 9 A0 cells moved, 6 of them changed
    [INFO FLW-0969] B0 sized slow: setup -46.2 ps, hold 25.8 ps
    [INFO FLW-0973] 134 cells swapped to SLVT, 133 of them A0's
    [INFO FLW-0969] B0 swapped slow: setup 5.1 ps, hold 25.8 ps

E9's sign-off (record run, 1,299 s) passed every check it runs, 28 of
them. Its frozen check counts 25 cells added, 3 removed, 158 resized, 9
moved and 269 nets routed again, against E7's 31, 9, 192, 0 and 196::

    setup/func/SS         +5.2 ps   wr_data[219] to u_line_ram...g_macro[3]...u_macro/wd_in[27]
    output_setup/func/SS  +64.1 ps  u_even.g_read[0].u_read.mismatch_q[11] to hit_probe[12]
    hold/func/FF          +1.4 ps   wr_data[137] to u_line_ram...g_macro[1]...u_macro/wd_in[17]
    power                 47.8 mW, static drop 0.55%

The release run that followed (``make signoff-b0-uoc_bank SIGNOFF_RELEASE=1``,
1,467 s) ended SIGNOFF PASS with 29 checks passed, record among them, so
E9 is the B0 bank from here on, and ``make eco-b0-uoc_bank`` builds it. Its
views and hand-off were built again (13 files, manifest check 0 failures),
and its SLVT share is 0.38%. In its slow view the latest arcs from ``clk``
at the first table entry are 774 and 817 ps (rise and fall) to
``hit_probe[12]``, 822 ps at worst over the probe reports and 815 ps over
the main reports, 83 ps later than A0's on average over the 60 bits.

5 The top, a first trial
------------------------

``eco/b0_top_edits.py`` reads the top's final netlist with the partitions as
boxes and keys its random words by register and port name, so that the same
words drive a synthesis of the B0 RTL. Every end (register inputs, partition
inputs and the top's outputs, 10,363 in all) is compared between the edited
netlist and that synthesis. On A0's final netlist against A0's synthesis
the comparison finds no difference in eight sets of words. The edits were
made in this order, each kept only where it lowered the count of differing
end bits (16,046 between A0 and B0 at the start):

- the register bit as an SDFH flop beside ``u_regs.fill_disable``, on its
  clock leaf and after it in its scan chain, with an AO33 for its write and
  an inverter and a buffer to the four banks' ``fused_hit_en``;
- the read-back as an AO21 on the root of ``read_data[1]``;
- the fused-first main hits of each thread, substituted into 66 input pins
  of the 127 gates that the head's hit registers load, with 5 shared gates
  twinned, leaving 186 end bits;
- the crossing's variant check on each thread's crossing term.

The list adds 33 cells, over the 30 that the bank's 120 leave, and still
differs from B0 at 27 to 62 ends in each of the eight checking sets of
words, every one of them behind the grant's first line (``resp_next_addr``,
``read_valid``, ``resp_hit``, ``resp_fused``, and bank 0's ``mem_ce``).
Some A0 gates take the raw hit for a claim and the first line's select at
once (``remap13826`` joins ``~h0`` and ``~grant_ok``), and twinning whole
gates three levels deep did not separate them. The script therefore exits
with an error, and ``make eco-b0-siskin_uoc`` stops there.

Laid out once from that list (A0's final DEF read with the B0 bank's LEF,
since a master read from a database cannot gain a pin; 0 A0 cells moved;
92 and then 21 nets routed again; 0 router violations), the top's final
report read -147.6 ps of setup at SS (TNS -32,944.7 ps, 899 ends), with
hold met at both corners. 546 of the ends are the hit reports into the hit
queues, behind the B0 bank's later outputs (958 ps from the clock edge to
``u_bank3/hit_probe[12]``), and 353 are new, from the head's hit registers
through the fused-first gates into ``u_credit`` and ``u_sequencer`` (worst
-147.3 ps, ``payload[67]`` to ``u_credit.leftover[2]``). That layout is not
B0 and was not signed off.

The same list was laid out again (E5b) with E7's bank views, and with the
SLVT round of section 3, which swapped 1,331 cells (1,325 of them A0's).
The final report then read -88.0 ps of setup at SS (TNS -1,645.1 ps), with
hold met at both corners. The worst ends are ``u_sequencer.ready`` of each
thread (-88.0 and -76.6 ps), from the head's hit registers through the
list's fused-first gates into the grant's count and ``u_credit``, and the hit
queues' control registers behind the bank's hit reports (-58.9 ps on
``g_thread[0].u_hit_queue.control[14]``). A sizing round on that layout
(``repair_timing`` with sizing up and pin swaps free on every cell, 5 ps of
margin) found 66 failing ends and changed no cell.

The second kind shows where the top's budget stands. The table below times
the path from ``u_bank3/hit_probe[12]`` to that register on A0's top
database and extraction (top run T31), first with A0's bank views and then
with E7's. The top's own part is the same in both: 203.4 ps of logic after
the bank's pin and 26.4 ps of setup, more than the 150 ps that the bank's
output budget leaves outside the bank. A0 met it on the bank's own margin
(hit reports at +90.8 ps inside the bank in run 49), and B0's select uses
most of that margin.

==========================  ===============  ===============  ===============
Figure (SS, ps)             A0 bank views    E7 bank views    E9 bank views
==========================  ===============  ===============  ===============
Clock at ``u_bank3/clk``    164.7            164.7            164.7
Bank's clock to output      799.1            888.2            890.1
Arrival at the register     1,167.1          1,255.6          1,257.6
Required                    1,179.5          1,179.5          1,179.5
Slack                       +12.4            -76.1            -78.1
==========================  ===============  ===============  ===============

A second search for the top's list ran on the same netlist and check,
with the word sets that the check uses, and none of its lists passed. The
table below gives the differing ends in each of the check's sets (seeds 2
and 3, each with even words, hits at 0.8 and 0.2, and register writes).

==========================================  =====  ===================  ===================
List                                        Cells  Seed 2               Seed 3
==========================================  =====  ===================  ===================
E5's list                                   33     59 / 62 / 30 / 59    34 / 49 / 27 / 34
Search scored on four sets, with one-gate   39     5 / 2 / 3 / 5        2 / 2 / 6 / 2
patches
First-line nets rebuilt from hits h & (f |  123    13 / 25 / 23 / 13    6 / 6 / 15 / 6
~any fused), placed by search
==========================================  =====  ===================  ===================

Both searches fit their own training words, most of all on the rare
crossing words, and the check caught every list. Every B0 first-line net
equals A0's with each thread's hits h replaced by h & (f | ~any fused), but
A0's netlist shares gates between the raw-hit claims and the first line
(``remap13826``, the terms of the banks below, both halves of the first
grant's OR). A count of the pieces that a correct list needs (the register
bit 4 or 5, the fused-hit terms 4, the crossing's variant check 4, the
fused-first selects 8 or more, and copies of the shared gates about 10)
gives 30 to 35 cells. That is over the 26 that E7 leaves, and within the
54 that E8 leaves.

A third list builds the first line's signals rather than searching gate
by gate. It finds each thread's hits, variants and second-line variant by
signature, builds the absence of a fused hit, the fused-first hit of each
bank in both polarities, the variant check and the window ends gated by
it, and gives every gate input fed by the hit trees the fused-first hit,
except in the hit queues. A classification over four word sets keeps 70 of
178 such inputs on the raw hit (claims, read-address selects and
second-line terms). Shared A0 gates get a copy, and a load moves to the
copy only where no end that was right turns wrong. It adds 42 cells (12
AND2, 6 OA21, 5 OAI21, 5 AO22, 4 AOI22, 2 XOR2, 2 OR2, 2 INV, AO21, AO33,
BUF and the SDFH of the register bit, 10 of them copies of A0 gates) and
removes 2, and it passed the check's eight sets of seeds 2 and 3 with no
end differing. On sets of other seeds it differed at 1 to 3 ends in 9 of
12 (``u_grant.resp_next_addr[48]``, ``read_valid[3]`` and
``reserved_thread[1]``, thread 1's first line and crossing, each in 1 or 2
of 1,024 words), so it is not B0. The check now runs six seeds, with
crossing and upper-bank biases beside the four of before (``CHECK_SEEDS``,
36 sets). On this list it finds no difference in the sets of seeds 2 and 3
and 24 differing ends in those of seeds 31, 37, 41 and 53, and the script
exits with that count, so ``make eco-b0-siskin_uoc`` stops there.

Laid out once from that list (E10, 4 threads), the top's final report read
-78.7 ps of setup at SS (TNS -1,492.4 ps), hold met at both corners, 0 A0
cells moved, 104 and then 25 nets routed again, 1,186 cells swapped to SLVT
and no router violation. The worst ends are those of E5b,
``u_sequencer.ready`` of each thread (-78.7 and -64.9 ps) and thread 0's
hit-queue control registers (-60.2 ps).

6 Run E11, the hit reports at the top
-------------------------------------

E9's bank met its own budgets, but on A0's top database its hit reports
reached the hit queues 78.1 ps late. The arc from ``clk`` to
``u_bank3/hit_probe[12]`` in E9's slow view was 890.1 ps against 799.1 ps in
A0's, and 60 of the 240 hit pins of the four banks had negative slack at the
top. Part of the loss lay in the layout that E9 kept from A0. The hit pins
sit together near the middle of the bank's north edge, and the flow's output
buffers of 16 of them stood 71 to 120 um inside, midway along the wire from
their logic. The top's load then hung behind about 100 um of M4 and M5
(``output843`` drove 62.7 fF, and ``hit_probe[12]`` reached its pin with
306 ps of slew), while the bank's own sign-off sets only 10 fF on its
outputs. The select of B0 added the rest, about 75 ps on every hit field,
which the bank's output budget of 150 ps allows but the top's logic behind
the pins does not (section 5).

Run E11 adds two steps to ``eco/b0_layout.tcl``, both for the ports of
``ECO_PORT_DRIVERS`` (``hit_main*`` and ``hit_probe*``):

- An output buffer whose net goes to its pin alone and which stands further
  than ``ECO_PORT_REACH`` (65 um) from it is put at the pin and legalized
  with the edits, and the sizing round may size it. Nearer drivers stay,
  because their logic is weak and would then drive the wire itself. A first
  try that moved every driver over 20 um (52 of them, inverters among them)
  made 23 pins later at the top than E9 and left 23 under zero.
- After the SLVT round of section 3, the hit ports take an output budget of
  ``ECO_HIT_BUDGET`` (235 ps), which is what A0's hit reports met with their
  margin, and the cells on hit paths that miss it are swapped to SLVT in
  place by the same walk. The level's own constraints are then read again,
  so the database and its constraints keep the 150 ps budget.

The ECO's log reads::

    [INFO FLW-0975] 16 output drivers brought to their pins
    [INFO FLW-0967] 26 A0 cells moved, 6 of them changed
    [INFO FLW-0973] 64 cells swapped to SLVT, 64 of them A0's
    [INFO FLW-0969] B0 hit budget slow: setup -75.3 ps, hold 25.8 ps
    [INFO FLW-0976] 109 cells swapped to SLVT on the hit reports
    [INFO FLW-0969] B0 final slow: setup 5.2 ps, hold 25.8 ps

The hit round stops at -42.5 ps against 235 ps, where every cell of the
worst paths is SLVT. A budget of 270 ps swapped 132 cells and moved the
top's worst pin by 0.3 ps, so 235 ps was kept. The table below times the
four banks' hit pins on A0's top database and extraction (top run T31) with
each bank's slow view, in ps at SS.

========================================  =========  ================  ============
Figure                                    A0 views   E9 views          E11 views
========================================  =========  ================  ============
Arc ``clk`` to ``u_bank3/hit_probe[12]``  799.1      890.1             793.9
Load on that pin (fF)                     38.5       38.5              14.5
Worst slack at a hit pin                  +2.8       -78.1             -9.8
Hit pins under zero, of 240               0          60                2
Mean arrival against A0's                 0          +85.4             +35.7
Latest arrival against A0's               0          +121.3            +97.6
Top's setup WNS / TNS                     +2.8 / 0   -78.1 / -3,448.3  -9.8 / -13.4
========================================  =========  ================  ============

The two pins left under zero are ``u_bank0/hit_main[22]`` and ``[9]`` into
thread 1's hit queue payload, which the top's own SLVT round covers
(section 6.1). E11's bank has 25 cells added, 3 removed, 21 changed and 26 A0 cells
moved (104 for four copies), and 173 cells swapped to SLVT, which brings its
SLVT share to 0.47% (``scripts/vt_share.py``).

E11's record run of sign-off (``make signoff-b0-uoc_bank
SIGNOFF_RECORD=1``, 1,288 s) passed, with 28 checks passed and its frozen
check counting 25 cells added, 3 removed, 199 resized, 26 moved and 303
nets routed again::

    setup/func/SS         +7.1 ps   wr_data[219] to u_line_ram...g_macro[3]...u_macro/wd_in[27]
    output_setup/func/SS  +71.3 ps  u_line_ram...g_macro[6]...u_macro/rd_out[31] to rd_data[247]
    hold/func/FF          +1.9 ps
    power                 47.8 mW, static drop 0.55%

The hit reports are no longer the worst outputs, and the worst setup path
is A0's own. The release run that followed (``make signoff-b0-uoc_bank
SIGNOFF_RELEASE=1``, 1,237 s) ended SIGNOFF PASS with 29 checks passed. The
bank's hand-off views were built again from E11 (13 files, manifest check
0 failures), and the func SDC keeps the 150 ps budget of the hit reports.

6.1 The top with E11's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third list of section 5 builds each thread's fused-first hits in three
levels (AOI22, AND2, then OA21 or OAI21). It now builds them in two, as the
hit of bank b gated by f or X, where X is an OA222 of the other three banks'
``~h | ~f`` taken straight from the registers' QN. ``no_fused`` is one OA21
of bank 0's term and bank 0's X. The function is the same, and the check of
section 5 again finds the same 24 ends differing on seeds 31 to 53, so this
list (44 cells) is still not B0. It was laid out with E11's bank views at 4
threads, as E10 was, to see where the top's timing stands. Since
``make eco-b0-siskin_uoc`` stops at the check, the layout and report steps
of its recipe were run by hand on the script's list, each trial in a work
area of its own. The results are
given in the table below.

===  ========================================  ================  ====  =======  =====  ===
Run  Change                                    Setup SS (ps)     Hold  To SLVT  Moved  DRC
===  ========================================  ================  ====  =======  =====  ===
E10  third list, E9's views                    -78.7 / -1,492.4  met   1,186    0      0
E12  first line in two levels, E11's views     -76.6 / -362.1    met   1,119    0      0
E13  E12 with the A0 drivers of the new gates  -74.5 / -206.1    met   341      0      0
     sized (``ECO_TOP_SIZE_DRIVERS``)
===  ========================================  ================  ====  =======  =====  ===

No bank-to-hit-queue path fails in E12 or E13. Every failing end starts at a
head variant register of bank 0 or bank 3 (``payload[67]`` or
``payload[109]`` of a hit queue) and ends at ``u_sequencer.ready``,
``u_credit.grant_ok``, ``u_credit.leftover`` or ``credits[5]``, 8 ends in
E13. The worst path of E13 reads, in ps at SS::

    payload[67]/QN            SDFHx1_R     131.8   fanout 5, 5.9 fF
    _3356_/Y                  INVx1_SL      53.0   fanout 5, 6.3 fF
    eco_b0_t0_b0_hit_first_n  OAI21x1_SL    54.0   fanout 8, 14.1 fF
    remap13823 ... u_sequencer.ready (A0's grant count and credit check)

A0 met ``u_sequencer.ready`` with +83.1 ps (top run T31), so the first line
costs about 160 ps here. The register's QN is 37 ps slower than in A0
because the new gates load it, and the OAI21 has no stronger size. A
round that also swapped the launching registers to SLVT reached -71.3 ps,
but broke hold at SS (-13.7 ps) and was not kept.

6.2 Closing the top's first line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The head's variant registers are SDFHx1 cells with few loads in A0. The
first line puts three or four new gates on each QN, and bank 0's inverted
hit then waits for the register, A0's inverter of the variant and an
OAI21, the largest OAI21 in the kit, into eight loads. Each step below was
judged on a layout of E13's list with E11's views, the list edited by hand
(E14 to E21) or made by the script (E22), with the setup figures of the
ECO's own timing at SS. Hold was met in every run and no run left a
router violation.

===  ================================================================  ==============  =====
Run  Change                                                            Setup SS (ps)   Cells
===  ================================================================  ==============  =====
E14  bank 0's inverted hit as an AO21 of the QNs and an inverter of X  -76.1 / -232.2  46
E15  E14 with the registers that the new gates load in SLVT            -17.1 / -17.1   46
E18  E15 with a copy of bank 0's AO21 for ``remap13823``               -10.5 / -10.5   47
E19  E18 with the A0 loads of the new nets sized too                   -7.7 / -7.7     47
E20  E19 with the registers swapped ahead of sizing                    -4.4 / -4.7     47
E21  E20 with a second sizing round after the SLVT round               +0.1            47
E22  the script's list, bank 0's loads split by name                   +2.9            48
===  ================================================================  ==============  =====

The changes kept are these. Bank 0's inverted hit of each thread is one
AO21x2 of the registers' QN and an inverter of the other banks' term, and
a copy takes the first half of its loads by name, since one gate drove
eight (``SPLIT_LOADS``). Registers that the new gates load take their SLVT
twin in place before sizing (``ECO_LAUNCH_VT``, 17 registers), since the
twin keeps the footprint, the clock pin and the clock wires. The sizing
round covers the A0 gates that drive or take the new nets
(``ECO_SIZE_LOADS``), and runs again after the SLVT round
(``ECO_SIZE_ROUNDS``). ``mk/eco.mk`` sets all of these for the top. Tried
and not kept were the SLVT walk continued into every launching register
(-71.3 ps, and hold at SS fell to -13.7 ps), gate cloning in the sizing
round (no gate was cloned), and the capturing register in SLVT (no gain).

E22's list adds 48 cells (10 AND2, 5 AO21, 5 AO22, AO33, BUF, 4 INV, 8
OA21, 6 OA222, 3 OAI21, 2 OR2, SDFH and 2 XOR2) and still differs from B0
at the same 24 ends as the lists before it. Its flow's final report reads
0.0 ps at both corners with no slew, capacitance or fanout violation. The
sign-off command's slack check alone (``--only slack`` on a configuration
made by ``make signoff-b0-siskin_uoc``'s generator and pointed at E22's
work area) reads +11.6 ps of setup at SS, from
``g_thread[0].u_hit_queue.control[0]`` to ``u_sequencer.ready``, and +6.0
ps of hold at FF. With the banks' 100 the budget stands at 148 of 150.

6.3 The top's list made B0 (E23)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lists before failed the check only on rare words, in which one thread
crosses into the next window while it wins the banks. The classification of
the first-line leaves read four plans of words in which such crossings came
up a few times in a thousand. Five plans now bias the words towards one
thread's crossings, with the other thread's hits rare and the banks free
(``cross 0``, ``cross 1``, and ``upper 0`` and ``upper 1`` with the hits in
banks 2 and 3, seeds 59 to 73, none of them a seed of the check). They come
first, and the classification reads the first 8 of the 17 plans. The check
gained the ``cross 0`` and ``cross 1`` biases and now runs 48 sets. A
second command of ``eco/b0_top_edits.py`` applies a list to A0's final
netlist, with the banks' new pin, and ``make eco-equiv-b0-siskin_uoc``
checks that netlist for equivalence against the B0 RTL.

Both checks were seen to fail on wrong lists, as the table below shows.

==========================================  =============================  ====================================
List                                        Script's check                 Equivalence against the B0 RTL
==========================================  =============================  ====================================
E10's list (42 cells)                       24 ends in 15 of 24 new sets   not equivalent at
                                                                           ``lookup_resp_next_addr[48]``
A passing list with one move dropped        53 ends                        not equivalent at
                                                                           ``u_delivery.rdd_second_valid[1]``
E23's list (47 cells)                       0 ends in 48 sets              equivalent
==========================================  =============================  ====================================

E23's list, made by ``make eco-b0-siskin_uoc`` with the first line of
section 6.2, adds 47 cells (10 AND2, 5 AO21, 4 AO22, AO33, BUF, 4 INV, 8
OA21, 6 OA222, 3 OAI21, 2 OR2, SDFH and 2 XOR2), moves 98 pins and removes
2 cells, so the design adds 147 cells of the 150 allowed. The equivalence
check proves 6,569 points (1,183 outputs and 5,386 pins of the partitions,
the banks' ``fused_hit_en`` among them), with the registers free and
``scan_en`` at 0. A list of 41 cells with the first line in three levels
was also proved equivalent, but its layout missed setup by 72.8 ps.

E23's layout (4 threads, about one minute) reads, in the ECO's own timing::

    [INFO FLW-0977] 17 registers that the new cells load swapped to SLVT
    [INFO FLW-0969] B0 sized slow: setup -68.5 ps, hold 16.2 ps
    [INFO FLW-0973] 121 cells swapped to SLVT, 118 of them A0's
    [INFO FLW-0969] B0 swapped slow: setup -4.4 ps, hold 16.2 ps
    [INFO FLW-0969] B0 resized slow: setup -2.6 ps, hold 16.2 ps

Its final report reads -2.6 ps of setup at SS (one end), hold met, no
slew, capacitance or fanout violation, 0 router violations and 3 A0 cells
moved. The sign-off command's slack check alone reads +5.7 ps of setup at
SS, from ``g_thread[0].u_hit_queue.control[0]`` to ``u_sequencer.ready``,
and +6.0 ps of hold at FF.

The first whole sign-off run of that layout was stopped, because its drop
run could not count the current of the 47 new cells, whose supply pins were
on no net. A DEF holds no global connection rules, so the layout script's
``global_connect`` had tied nothing, and the fillers were left the same way
(308,044 supply pins on no net in all, counted by the check below). The
trials from E10 on had the same defect. The script now adds the level's
rules for VDD and VSS after it reads a DEF, and it stops with FLW-0978 if
any supply pin is left on no net. The layout made again with it reads
the same timing, and no supply pin is on no net.

The register bit joins the top's chain of ``clk`` behind
``u_regs.fill_disable``. ``make scan-check-b0-siskin_uoc`` simulates the
shift of the B0 top's final netlist with the B0 banks' final netlists and
A0's chain report, whose chain of ``clk`` is made one register longer for
the ECO's new register. All 16 chains pass (chain 14 at 3,713 registers).
With A0's report unchanged the check fails, since the netlist holds 3,789
scan registers and the chains 3,788. ``make eco-equiv-b0-siskin_uoc`` on
the list again reads equivalent.

A second whole run was stopped once its frozen check had failed, on three
clock buffers (``clkbuf_0_clk``, ``clkbuf_1_0__f_clk``,
``clkbuf_leaf_3_clk``) that the SLVT walk had swapped, and on the register
bit, a new sink. The walk and the sizing rounds now leave every cell that
drives a clock net alone, which swaps 118 cells where 121 were swapped
before and changes neither the timing nor the bank's layout (the same DEF),
and ``eco/siskin_uoc.b0.toml`` excepts the register bit as a new sink on the
clock leaf of its neighbour.

The third run (``make signoff-b0-siskin_uoc SIGNOFF_RECORD=1``, 4,141 s)
ended as below. Every check of the ECO's own passed: equivalence with the
B0 RTL's synthesis and the RTL check, frozen (the clock tree, the pins and
the outline unchanged, placement within its excepted cells), bench,
coverage, mutants, gate-level simulation, DRC, LVS, electrical and power
(229.5 mW). Slack passed with +4.3 ps of setup and +5.7 ps of hold. The
levels check fails on A0's delivery, whose report is FAIL, and the drop
(5.07% on VDD and 4.06% on VSS at the delivery's node) and the die-area
goal are open on A0's pending reasons::

    SIGNOFF FAIL siskin_uoc-b0-layout (not signed off): 27 passed; failed: levels; open: ir, goals

``make eco-budget`` then reads the bank's and the top's reports and passes::

    uoc_bank            4     25     26        3      199
    siskin_uoc          1     47      3        2      140
    design                   147    107
    eco_budget: PASS 147 added of 150, 107 moved of 400

The top's hand-off views of B0 were built from E23
(``make handoff-siskin_uoc REVISION=B0``, 13 files, manifest check 0
failures), with the delivery's build area linked to A0's. The release run
that followed (``make signoff-b0-siskin_uoc SIGNOFF_RELEASE=1``, 4,158 s)
ended SIGNOFF FAIL with 28 checks passed, the record check among them, and
ir, levels and goals failed, the items that the ordinary run reports as
failed or open and no other.

6.4 The top's ECO again on A0's final top (E24)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Delivery run 43 changed the delivery's views, so A0's top was laid out
again from its clock tree (T33), and the B0 bank's layout and the top's ECO
were made again from the new A0 final databases with ``make
eco-b0-uoc_bank eco-views-b0-uoc_bank eco-b0-siskin_uoc FLOW_THREADS=8``
(1,594 s, most of it the edit search). The bank's ECO read the same as E11
(64 and 109 cells swapped to SLVT, +5.2 ps in its own timing). The top's
edit search on T33's netlist gave a list of 47 cells (10 AND2, 5 AO21, 4
AO22, AO33, BUF, 4 INV, 8 OA21, 6 OA222, 3 OAI21, 2 OR2, SDFH and 2 XOR2)
that moves 98 pins and removes 3 cells, with 0 ends differing in the 48
sets of its check, and ``make eco-equiv-b0-siskin_uoc`` proved the edited
netlist equivalent to the B0 RTL. The layout reads, in the ECO's own
timing::

    [INFO FLW-0977] 19 registers that the new cells load swapped to SLVT
    [INFO FLW-0970] 22 cells resized, 11 of them A0 drivers of the edits
    [INFO FLW-0969] B0 sized slow: setup -97.4 ps, hold 17.6 ps
    [INFO FLW-0973] 334 cells swapped to SLVT, 334 of them A0's
    [INFO FLW-0969] B0 swapped slow: setup 5.4 ps, hold 17.6 ps
    [INFO FLW-0969] B0 resized slow: setup 5.4 ps, hold 17.6 ps

Its final report meets setup and hold at both corners, with no slew,
capacitance or fanout violation, 0 router violations, no antenna and no
unrouted net, and 4 A0 cells moved (``u_grant._1239_``, ``_1280_``,
``_1282_`` and ``_1295_``). ``make scan-check-b0-siskin_uoc`` passes on 16
chains. ``make checks-b0`` on bank E11, delivery run 43 and top E24 passes
the four-state run and the SLVT share (0.68% overall, 1.27% in the top's
own cells); the clock tree's L3 registers stand 57.5 ps from the macro
clock pins at SS and 61.0 ps at FF against 60 ps, and flat timing misses
only A0's port paths, -9.9 ps of setup on ``lookup_ready[0]`` and -3.8 ps
of hold at FF on ``lookup_addr`` into the sequencers. E23's miss on
``u_sequencer.ready`` is gone. The B0 hand-off of the bank and the top was
built again (``make handoff-uoc_bank handoff-siskin_uoc REVISION=B0``, 13
files each, manifest check 0 failures).

The bank's layout was written anew with the same content, and its GDS with
it, so its release run was made again (``make signoff-b0-uoc_bank
SIGNOFF_RELEASE=1``, 1,370 s): SIGNOFF PASS, 29 checks. The top's ordinary
run (``make signoff-b0-siskin_uoc SIGNOFF_RECORD=1``, 4,483 s) passed 28
checks, frozen (7 placement changes and the register bit excepted),
equivalence, levels, slack (+7.3 ps of setup, +5.9 ps of hold), bench,
mutants, gate-level simulation, DRC and LVS among them, and is open only on
A0's two items::

    SIGNOFF OPEN siskin_uoc-b0-layout (not signed off): 28 passed; open: ir, goals

``make eco-budget`` then reads::

    uoc_bank            4     25     26        3      199
    siskin_uoc          1     47      4        3      363
    design                   147    108
    eco_budget: PASS 147 added of 150, 108 moved of 400

The top's release run was not made on E24.

7 What is open
--------------

- The top's two sign-off items, which B0 keeps with A0's grid and outline:
  the static drop under the sign-off command's model of a hardened
  partition (a tool row, with the project's own analysis passing on A0),
  and the die-area goal.
- A0's flat port misses and L3 skew at FF, which B0 keeps with A0's frozen
  tree (``make checks-b0``: -9.9 ps of setup on ``lookup_ready[0]``,
  -3.8 ps of hold at FF on ``lookup_addr``, 61.0 ps at FF).
- The project's drop analysis with each partition's grid (``make ir-flat``)
  was not run on B0, and the top's release run was not made on E24.

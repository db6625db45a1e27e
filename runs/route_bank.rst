.. =============================================================================
.. route_bank.rst : bank hold at the invalidation pins and first routing
.. =============================================================================

Routing runs: bank hold at the invalidation pins, and global routing
====================================================================

The bank partition was taken from its clock tree toward routing. Hold after
the tree was first cleared at the invalidation inputs, by a minimum delay
that the top's registers guarantee. The routing stages were then added to the
flow, and global routing of the committed strip (480.000 x 49.140 um) stopped
on overflow, because the macro row leaves too few east-west tracks. Trial
strips 24 rows taller and more routed with no router violation, and missed
setup at the slow corner by 59 to 108 ps.

1 Commands
----------

Every run used 8 threads on cores 0 to 7. The last command was run again
after the bank's synthesis, layout results and stamps had been removed, and
rebuilt the bank from synthesis up to the same failure.

::

    make cts-uoc_bank FLOW_THREADS=8
    make grt-uoc_bank FLOW_THREADS=8
    make final-uoc_bank FLOW_THREADS=8

The trial strips ran the stock flow's steps directly, from a copy of the
bank settings kept outside the repository that changed only ``DIE_AREA``,
``CORE_AREA`` and the scan folder. The run numbers below are those of the
table of runs.

2 Hold at the invalidation inputs
---------------------------------

The bank registers every invalidation bit in eight copies, one for each
group of eight rows in each tag half, and the copies share the port's input
buffer. With a minimum input delay of 0 the port is timed from the early
mean clock arrival (387.9 ps at the slow corner), while a copy on a late
leaf is clocked at 468.7 ps with the late derate. ``inval_page_q[24]``,
80 um from its pin, therefore needed about 100 ps of path and had 71 ps.
Hold repair put its buffers at the port, ahead of all eight copies, and the
farthest copies, with 4 to 25 ps of setup slack, failed setup by up to
52 ps. The repair took those buffers back and reported 41 endpoints whose
hold it had given up for setup. The failing copies that were looked at had
38 to 59 ps of setup slack of their own, so the window was there, only not
on a shared net.

The minimum delay understated the budget. The top's invalidation registers
drive these pins straight from their outputs, over at least 250 um from the
east end of the north strip, and the top's clock tree of run 5 delivered
the earliest ``inval_page`` change at a bank pin about 160 ps after the
bank's mean register clock at the fast corner. The inputs are now
credited 60 ps in both modes (the Siskin-UOC partition port budgets,
section 5), the sign-off configuration bounds them the same way, and the
top's hold repair meets the rest against the bank's view, where its path
uses 436 of its 600 ps.

The clock tree stage gave the following before and after the change.

=========================================== ================= =================
Figure after the clock tree                 Minimum 0 (run 4) Minimum 60 (run 6)
=========================================== ================= =================
Hold WNS, slow / fast (ps)                  -28.6 / -16.0     0.0 / -0.04
Hold TNS, slow / fast (ps)                  -159.7 / -99.6    0.0 / -0.04
Endpoints given up to setup                 41                2
Hold buffers                                2,428             2,378
Setup WNS, slow (ps)                        0.0               0.0
Design area (um2)                           14,124 (64%)      14,120 (64%)
=========================================== ================= =================

The one endpoint left below zero is ``tagw_tag_q[10]``, at -0.04 ps at the
fast corner.

3 Routing stages
----------------

Each level has three routing targets in ``mk/route.mk``. Each stage carries
a content stamp of the stage before it, its own hook scripts and the thread
count, and refuses any count but 8, so that its results repeat.

=================== ============================================== =====================================
Target              Stage                                          Report
=================== ============================================== =====================================
``grt-LEVEL``       global route, repair on its parasitics and     ``build/LEVEL/reports/grt.rpt``
                    antenna check, fails on overflow
``route-LEVEL``     filler cells, detailed route with antenna      ``build/LEVEL/reports/route.rpt``
                    repair, fails on any router violation
``final-LEVEL``     final database, DEF and netlist, merged GDS    ``build/LEVEL/reports/final.rpt``
``picture-LEVEL``   picture of the final DEF                       ``build/LEVEL/reports/LEVEL_routed.png``
=================== ============================================== =====================================

The hooks are ``grt_pre.tcl`` (routing layers and the layer adjustment of
the level's settings), ``route_pre.tcl`` (filler and decap cells ahead of
the router, so that it sees the decap cells' M1 shapes) and
``route_post.tcl``. Each report gives slack at both corners, the tracks over
the adjusted capacity, router violations, antenna nets, unrouted nets, wire
length, filler count and area. A failed global route is reported from its
``5_1_grt-failed.odb``. The bank routes signals on M2 to M5 and clocks on
M4 and M5, with a layer adjustment of 0.25.

4 Global route on the committed strip
-------------------------------------

The eight macros obstruct M1 to M4 over 42.0 of the core's 46.44 um, and M5,
the bank's top signal layer, runs north to south. Wires between the tag
halves at the strip's ends and the pins, macro pin columns and logic of the
middle 240 um can only pass in the 2.2 um of rows above and below the
macros, on M2 and M4. The router counted 928 nets across the edges of the
macro row (x = 133.4 and 343.1 um) against 409 tracks, and stopped with the
following congestion::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              406667        182539           44.89%             6 /  0 / 20762
    M3              615040        220477           35.85%             0 /  3 / 58
    M4              450686        286463           63.56%             5 /  0 / 17226
    M5              572059        162071           28.33%             0 /  2 / 68
    Total          2044452        851550           41.65%            11 /  5 / 38114
    [ERROR GRT-0116] Global routing finished with congestion.

At the end 18,128 gcell edges were short of free tracks. The layer
adjustment holds back only a quarter of the tracks, and the top signal layer
is fixed by the bank's limits, so no routing setting closes a factor of 2.3.
Timing on the congested route (slow setup -374.0 ps, hold -86.2 ps) says
nothing of the layout and was not used.

5 Trial strips
--------------

The strip was made taller in whole rows with the macros kept in the middle,
and the flow run from the floorplan. The results were as follows, with
slack at the slow corner after detailed routing and extraction.

========= ========== ======================= =================== ========= ========== ===================== ============= =============
Rows      Die (um)   Global route            Over adjusted       Tightest  Router     Setup WNS / TNS (ps)  Hold WNS      Design area
added                                        capacity (tracks)   area      violations                       slow / fast   (um2)
========= ========== ======================= =================== ========= ========== ===================== ============= =============
16        53.460     overflow, 914 nets      8,533               191%      n/a        n/a                   n/a           13,993 (58%)
                     across 662 tracks
24        55.620     passed                  8,298 to 2,554      140%      0          -108.3 / -20,892      -13.9 / -8.2  14,397 (57%)
32        57.780     passed                  7,422 to 1,624      136%      0          -75.7 / -19,715       0.0 / 0.0     14,427 (55%)
40        59.940     passed                  5,937 to 1,295      131%      0          -59.2 / -4,777        0.0 / 0.0     14,474 (53%)
========= ========== ======================= =================== ========= ========== ===================== ============= =============

The over-capacity figures are those of the first route and of the route after
repair. The tightest area is the router's estimate of the fullest gcells
against what detailed routing can fill, at the north edge of the macro row
in every trial. Design area is that of the last stage reached. Each detailed
route took 14 to 57 s.

The worst setup paths of every trial end at ``tagw_tag_q``, ``tagw_set_q``
and the macros' ``wd_in`` pins. These registers stand at their pins, and
``tagw_`` has the same window as ``inval_`` had, a 600 ps budget with a
minimum of 0. In the 24-row trial the path from ``tagw_tag[5]`` to its
register, 5 um away, held seven hold buffers and took 288 ps at the slow
corner against 181 ps of room. With ``tagw_`` credited 60 ps as well, in a
trial copy of the constraints (run 12), the 24-row strip met hold after the
tree with the full 6 ps margin, and after routing missed setup by 81.2 ps
(TNS -16,342 ps) with hold met at both corners. Its worst paths then ran
from the compare pins into ``row_select_q`` and into the tag entries' clock
gate enables, at the far ends of the strip.

6 Sign-off of the 24-row trial
------------------------------

The logic, timing, layout and deck groups of the sign-off were run on the
24-row trial, from a copy of the bank's configuration whose files named the
trial's results. The outcome was as follows.

=============== =========== ===========================================================================
Check           Result      Figure
=============== =========== ===========================================================================
size, placement pass
structure, grid pass
crossings,      pass
equiv, rtl
lvs, macros,    pass        lvs traced metal and vias only, the kit has no deck
routing, drc                drc ran on 58 of 288 windows
parasitics,     pass
corners, sdc,
constrained,
exceptions
slack           fail        setup -105.9 ps at SS (``tagw_tag[5]``), 707 of 24,986 endpoints, and
                            hold -6.7 ps at ``tagw_set_q[3]``
clocks          fail        port register skew 56.2 ps against 41.65 (``tagw_tag_q[12]``), 37 of 1,354
electrical      fail        slew 351.5 ps against 320 at 22 scan enable pins of the even half, all
                            behind one BUFx3 with 23 loads over about 100 um
power           open        the locked macro power names ``fakeram7_128x64``
ir              error       the drop run stops on the same macro power entry
=============== =========== ===========================================================================

Short excerpts of that report are kept with the bank's sign-off records.

7 Open and not checked
----------------------

The bank is not routed on its committed strip, so no ``6_final.odb`` or GDS
of it exists, and the whole sign-off of the committed bank was not run. The
strip's height is a floorplan decision, and 24 rows (6.48 um) is the least
of the trials that routed. Setup after routing is the next limit in every
trial, through the ``tagw_`` window and the macro write data. The scan
enable slew and the port register skew are layout faults that a routed bank
on the chosen strip must clear. The delivery partition was not routed.

8 Routing on the strip of 196 rows
----------------------------------

The bank was then laid out from synthesis on the strip of 196 rows
(480.000 x 55.620 um) that the trials had chosen, with ``tagw_`` credited
60 ps of hold like ``inval_`` (the Siskin-UOC partition port budgets,
section 5). Global routing passed in every run, detailed routing left no
violation, and the bank reached GDS through a new repair stage after
detailed routing. The last layout (run 22) fails sign-off on setup alone
among the timing and layout checks, by 34.0 ps at SS. The run numbers are
those of the table of runs (runs 13 to 22).

::

    make cts-uoc_bank FLOW_THREADS=8
    make abstract-place-uoc_bank abstract-cts-uoc_bank FLOW_THREADS=8
    make final-uoc_bank FLOW_THREADS=8
    signoff run signoff/uoc_bank.toml --out build/signoff/uoc_bank -j 8

The views for the top were written after the tree of run 13 and again after
that of run 21, and ``build/uoc_bank/ABSTRACTS_READY`` was touched both
times. Views of the routed run 22 were written by
``make abstract-final-uoc_bank``. Every run used 8 threads on cores 0 to 7.

9 Scan enable slew
------------------

The 24-row trial failed the slew limit of 320 ps at 22 SE pins of the even
tag half, behind one BUFx3 with 23 loads. A margin of 20% on every design
repair (``SLEW_MARGIN``, run 13) cost setup at global route, so the margin
was kept to the repair at global route (run 16). Sign-off of run 18 still
found 46 SE pins of the even half's clock gates at 360.8 ps.

The cause is the case analysis on ``scan_en``, which holds it low in ``func``
and high in ``shift``. The timer propagates no slew over the held nets, so
no repair of the flow saw the tree's slews (the route report counted no slew
violation), while sign-off holds every net to the limit. The repair at global
route (``grt_post.tcl``) now lifts the case analysis on ``scan_en`` for
design repair only, and reads the constraints again before timing repair.
The repair then found 142 slew violations and added 135 buffers on 128 nets.

==================================== ================ ================
Sign-off, electrical                 Run 18           Run 19
==================================== ================ ================
Slew, ``func`` and ``shift`` at SS   46 pins over,    pass
                                     360.8 ps
Electrical items passed              11 of 13         13 of 13
==================================== ================ ================

10 Port register clocks
-----------------------

Sign-off holds every register on a port path to 5% of the period
(41.65 ps) about the mean clock arrival of all registers, at each corner.
The route report now prints the same figure for the 1,354 port registers
that sign-off finds (line ``ports``). After detailed routing the worst port
register stood 19 to 29 ps from the mean at SS in runs 18, 19 and 21, and
sign-off passed the check in every run. Global routing overstates it: it
read up to 79 ps (``odd_set_q[1]``, run 15) and 74 ps (``tagw_way_q[0]``,
run 21), and put the whole tree 46 to 51 ps later than extraction did.

A change that put each macro's clock buffer at its register leaf instead of
at the macro, one macro to a net, spread the macro clocks at global routing
from 67 ps before to 121 ps after the mean (run 14), and was taken back. No
change to the tree was kept for this check.

Run 19's tree, aimed at a slew of 60 ps at the register pins, gave 4 pins
at 60.5 ps at TT, over the limit of 60 ps. The leaves now aim at 50 ps
(run 21), which lengthened the tree from a mean of 402 ps to 469 ps at SS
after the tree.

11 Global route and its repair
------------------------------

The port budgets count from the register nearest the mean clock arrival,
which the tree stage picks on placement estimates. At global routing that
register stood 42 ps after the mean, so the constraints are now read again
in ``grt_post.tcl``, as sign-off reads them, before timing is repaired there
(``SKIP_INCREMENTAL_REPAIR``). The runs at global routing were as follows,
at SS.

=== =============================================== ==================== =================
Run Change                                          Setup WNS / TNS (ps) Fast setup WNS
=== =============================================== ==================== =================
13  stock repair, slew margin on every repair       -201.9 / -66,009     -46.8
14  constraints read again, macro buffers at leaves -221.4 / -75,872     -148.0
15  constraints read again                          -244.4 / -66,137     -26.8
16  as 15, slew margin at global route only         -194.5 / -38,466     -29.1
17  as 16, a second repair round                    -188.5 / -57,089     -65.4
=== =============================================== ==================== =================

The estimates at global routing are far from extraction. Run 16 read
-194.5 ps there and -58.7 ps after detailed routing, with the same cells.
Each repair there also padded hold with 1,300 to 1,400 buffers, whose routes
round the crowded rows cost the worst paths about 70 ps. The second round of
run 17 gained 6 ps of WNS and lost 18.6 ns of TNS, and was not kept.

12 Repair after routing
-----------------------

A repair stage now stands between detailed routing and the final database
(``make eco-LEVEL``, ``flow/common/eco.tcl``). It extracts the routed
database, reads the constraints against the routed tree, repairs setup and,
where it fails, hold, legalizes only new and resized cells, destroys the
wires of the nets whose pins were added, moved or resized, and routes again.
It fails on any router violation and keeps the router's database as it was.
The final stage takes its database in place of the copy of the stock fill
step. Tried on the routed bank of run 18 (-57.7 ps by the stage's own
extraction), the repair gave the following.

========================================== ======================= ========================
Repair                                     Cells changed by round  Setup WNS by round (ps)
========================================== ======================= ========================
Setup and hold, hold margin at every end   1,589 / 7,447           -35.9 / -141.9
Setup, hold only where it fails            23 / 28 / 6,211         -46.2 / -30.0 / -156.5
As above, no smaller cells                 11 / 18 / 4             -53.9 / -39.2 / -39.2
As above, no finishing steps               23 / 28 / 6,211         -46.2 / -30.0 / -156.5
As above, no new buffers                   23 / 28 / 6,119         -46.2 / -30.0 / -203.6
========================================== ======================= ========================

The rounds that lost were those in which the repair resized some 5,000 to
7,000 cells, mostly down, on paths that met, and the 11,000 to 14,000 nets
routed again came out slower than it had foretold. On run 19 the same
repair lost in its first round (5,522 cells, -77.8 to -104.9 ps), and its
new buffers alone lost 68 ps where it had foretold a gain of 6. The stage
now repairs setup with larger cells and faster thresholds only, in three
rounds, and repairs hold only where it fails. On run 19 that took setup
from -77.8 to -50.4 ps in 79, 25 and 6 cells, and on run 21 from -115.2 to
-32.1 ps in 127, 155 and 266 cells. Sign-off of run 21 found one net over
the slew limit (``rebuffer1946/A``, 328.2 ps), which the route report had
counted too, so the stage now runs design repair first where the extracted
wires break a slew limit (run 22, -36.0 ps).

13 Sign-off of the routed bank
------------------------------

The whole sign-off ran on runs 18, 19, 21 and 22. The outcome was as
follows, at SS for setup.

=========== ===================== ===================== ===================== =====================
Check       Run 18                Run 19                Run 21                Run 22
=========== ===================== ===================== ===================== =====================
slack       -27.8 ps, 274 of      -51.0 ps, 469         -30.8 ps, 703         -34.0 ps, 763
            24,986 endpoints      endpoints             endpoints             endpoints
electrical  46 SE pins at         pass                  1 pin at 328.2 ps     pass
            360.8 ps
clocks      pass                  4 clock pins at       pass                  pass
                                  60.5 ps at TT
power, ir   open                  open                  open                  open
record      error                 error                 error                 error
others      pass                  pass                  pass                  pass
=========== ===================== ===================== ===================== =====================

Hold, routing, drc, lvs, equivalence, gate-level simulation and mutants
passed in each run. The worst setup paths of run 22 start at
``cmp_addr[55]`` and ``cmp_addr[57]``, and 661 of its 763 failing endpoints
lie on input paths, 211 of them at the macros' ``wd_in`` from ``wr_data``
(worst -21.4 ps). The record check asks for the bank's row in
``runs/signoff.csv``, which is written by a run with ``--record`` and was
not made.

In run 19, 384 of the 469 failing endpoints lie on input paths: 198 at
``inval_page_q`` from ``inval_page``, 136 at the row selects from
``cmp_addr``, 31 at the macros from ``mem_`` and ``wr_data``, 17 at the other
invalidation and tag-write registers, and 2 at the read keys. The other 85 are
clock gate enables of the odd tag half from the ``inval_page_q`` copies. The
worst input path shows the cause::

    u_odd.g_row[8].g_way[2].u_entry.tag[41]$_DFF_P_/CLK   0.4297   reference, late
    inval_page[14] (in)                                   1.0358   600 ps budget
    inval_page_q[14]$_DFF_P_/D                            1.1910
    inval_page_q[14]$_DFF_P_/CLK                          1.1909   capture, early
    slack (VIOLATED)                                     -0.0510

The budget counts from a register behind a tag entry's clock gate, taken
late with the 5% derate, and the capture register is an ungated one taken
early, so the clock alone takes 72 ps of the 208 ps that the budget leaves
inside the bank. The path itself took 161 ps. The clock gate enables lose
120 to 135 ps to their gates' early clock in the same way.

14 SLVT cells in the repair after routing
-----------------------------------------

Runs 30 to 33 give the repair after routing the SLVT cells, which every
earlier stage bars (the bank's layout settings and ``mk/flow.mk``), so that
it can speed the short input paths of section 13, whose clock alone takes
most of their time. The repair also bars the common list of cells now: it
had not set any, and the final netlist of run 22 held 21 cells of the
barred ``xp`` sizes. A step of the global-route hook gives an input port's
logic loads a buffer of their own again where a repair had rebuffered the
port net (one port in run 30).

The layout up to routing is that of the settings alone; run 30 and run 33
gave the same figures at every stage. With three rounds (run 30) the repair
took setup from -104.3 to -54.8 ps by its own extraction, swapping 113, 237
and 259 cells to SLVT. Eight rounds (runs 31 and 33) went on to -14.5 ps,
and the last three rounds changed 11, 1 and 0 cells. The final stage's own
report reads -35.5 ps on the same database, at the ``hit_`` outputs, where
the repair had read them as met; sign-off read -17.4 ps at SS on 141 of
24,986 endpoints, against -34.0 ps on 763 in run 22, and none of its five
worst paths is a ``hit_`` output. Its worst path runs from ``inval_page[30]``
through the port buffer and three SLVT cells into ``inval_page_q[30]``: the
reference register, behind a tag entry's clock gate and two more buffers,
is clocked at 445 ps, and the capture register at 357 ps.

Run 32 lowered each input budget of the bank by 20 ps, so that the budgets
would allow for that. Its synthesis and placement came out otherwise, and
detailed routing stopped after 31 rounds with 5 shorts on M2 and M4 beside
the west edge of macro 7, above and below the macro row. Routing the nets of
those shorts again in the same session did not converge either (10 to 28
violations over 45 more rounds), so the budgets were left as they were and
the bank was laid out again as run 31 (run 33).

.. image:: ../doc/images/uoc_bank_routed.png
   :width: 600

The picture is the routed bank of run 38.

15 Repair for the top's hit paths (runs 34 to 38)
-------------------------------------------------

The top's hit reports missed setup by 78.3 ps at sign-off (top run T22),
after the bank had delivered them inside their 150 ps output budget. From
run 34 the repair after routing times the ``hit_`` outputs against 230 ps
(``uoc_bank_ECO_OUTPUT_BUDGETS`` in ``mk/route.mk``) and writes the
database with the bank's own constraints. Its own extraction then read
-21.4 ps against the 230 ps budget and -37.4 ps against the bank's own. Run
35 is run 34 laid out again on a new machine, with the same figures at
every stage.

Run 36 built the bank's tree from LVT buffers, to shorten the insertion
delay that the top's registers are balanced to. The mean clock arrival at
SS fell from 419.4 to 397.8 ps only, the final report read -4.6 ps, and 23
of the 1,352 port registers (``tagw_tag_q``) lay up to 56.7 ps from the
mean arrival, over the 41.7 ps that the port skew allows. It was not taken.

Run 37 removes hold buffers on paths that miss setup in the repair after
routing (``flow/common/eco.tcl``), where the hold slack behind a buffer,
less its own shortest delay, stays above the hold margin. The repair had
padded the bank's paths at the tree stage on estimated wires. The first
round removed 662 of 1,373 such buffers, and the repair ended at -15.1 ps
against the 230 ps ``hit_`` budget and -32.8 ps (TNS -570 ps, against
-2,302 ps in run 35) against the bank's own. Run 38 changed only the
``clk`` slew that the bank's tree view states (25 ps in place of 20, for
the top's tree, top run T26), and its layout is that of run 37.

The whole sign-off of run 38 (``signoff run signoff/uoc_bank.toml --record
--out build/signoff/uoc_bank -j 6``) read the following slack. Its bench,
coverage and mutant checks ran while the bench's packer phase was being
written, so they were repeated on commit f90f4f3, with the same outcome
(29 of 30 mutants, 20 of 20 in control, full coverage).

========================  =====================  =====================
Figure                    Run 33                 Run 38
========================  =====================  =====================
Setup WNS at SS           -17.4 ps               -16.1 ps
Failing endpoints         141 of 24,986          119 of 24,986
Worst path                ``inval_page[30]`` to  ``inval_page[30]`` to
                          ``inval_page_q[30]``   ``inval_page_q[30]``
========================  =====================  =====================

16 Open and not checked
-----------------------

Setup of the routed bank is not met at sign-off (-16.1 ps, run 38), on
input paths whose budgets count from a reference register that is clocked
about 85 ps after the registers that capture the ports. The budgets or the
tree have to change for that; lower budgets were tried once (run 32) and
did not route. The difference between the final stage's report and the
repair's, on the ``hit_`` outputs, was not traced. Power and IR stay open
on the locked macro power.

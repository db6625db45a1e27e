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

.. =============================================================================
.. floorplan.rst : floorplan sizes of the partitions and the top
.. =============================================================================

Siskin-UOC floorplan
====================

Siskin-UOC is laid out as four copies of the bank partition ``uoc_bank``
(``u_bank0`` to ``u_bank3``), one delivery partition ``uoc_delivery``
(``u_delivery``) and the top ``siskin_uoc``. The partitions are full-width
strips stacked from north to south, so that byte slice m of the line runs
straight down from macro m of every bank into slice m of the delivery. The
sizes below follow from the placed cell counts at ``WAYS_PER_BANK`` = 3,
scan flops included (the implementation plan, section 9). They are
estimates until the RTL is frozen, and are derived again from each new
count.

1 Outline
---------

The top is a 2:1 rectangle of 612.900 x 306.450 um. Its regions, from the
north, are as follows.

================ ================ ====================================================================
Region           Size (um)        Contents
================ ================ ====================================================================
North strip      480 x 12.15      sequencers and lookup registers under the fetch pins; invalidation
                                  control and register port at the east end
``u_bank0``      480.000 x 55.620 bank strip
Channel          480 x 7.02       top logic, wiring to bank 1's control pins
``u_bank1``      480.000 x 55.620 bank strip
Middle channel   480 x 11.88      hit queues, grant and credit counters, in its middle 220 um
``u_bank2``      480.000 x 55.620 bank strip
Channel          480 x 7.02       buffers
``u_bank3``      480.000 x 55.620 bank strip
Channel          480 x 7.02       top logic, read descriptors and write request to the delivery
``u_delivery``   480.000 x 33.480 delivery strip
South margin     480 x 5.13       queue pin wiring
================ ================ ====================================================================

Every strip stands at x = 66.528 um, a multiple of 0.432 um, so that the
partitions' M5 pins and sites fall on the top's tracks and sites. Strip
edges fall on whole rows of 0.27 um.

2 Sizes from the cell counts
----------------------------

Partitions start at 60% utilization at the floorplan stage, counting the
macros, the tap cells and the scan flops (SDFH in place of DFFHQN). The
counts and the sizes that follow from them are given in the table below.
Cell area is the floorplan's cell area with the scan flops, without taps,
and the macro area is that of the LEF outlines (8 x 16.72 x 42.0 um).

================ ======== ========= ============ ============ ======== ============== ================
Level            Cells    Registers Cells (um2)  Macros (um2) Rows     Core (um)      Die (um)
================ ======== ========= ============ ============ ======== ============== ================
``uoc_bank``     35,851   12,101    7,522        5,618        196      477.41 x 52.92 480.000 x 55.620
``uoc_delivery`` 33,219   7,752     5,715        0            122      479.14 x 32.94 480.000 x 33.480
================ ======== ========= ============ ============ ======== ============== ================

A row of 0.27 um holds 128.9 um2 of the bank's core and 129.4 um2 of the
delivery's, and the tap cells add 0.66 and 0.34 um2 a row. The delivery's 74
rows would give 60.1% at the counts above, but global routing of that strip
overflowed on every east-west layer (the delivery routing runs). 120 rows
was the least of the trial strips that routed, and the strip has 122, so
that its north edge stands 42 nm under one of the top's M4 tracks, as the
74-row strip's did: at 120 rows the edge stood 6 nm under a track and the
top's router left 153 violations on M4 and V4 at the delivery's pins there. The
delivery therefore starts at about 36%. The bank's 172 rows gave 59.8%, but
global routing of that strip overflowed, because the macro row leaves only
its upper and lower rows for east-west wires (the layout runs, routing of
the bank). 196 rows was the least that routed, so the bank starts at 52.5%,
below the 60% target. The bank's core is 10.92 um taller than its 42.0 um
macros, which stand in its middle, and the 1.35 um between core and die
holds the supply ring. The delivery's core has one row of margin.

The strip width of 480 um holds the 240 um macro row in the middle and the
two tag halves at the ends. The outline's height is the south margin of
5.13 um, the strips (255.96 um), three channels of 7.02 um (26 rows each),
the middle channel of 11.88 um (44 rows), a north strip of 12.15 um and one
row to the die edge, which is 306.450 um. Its width is twice that, so each
side holds about 53.5 um beside the strips. A channel must not exceed
12 um.

3 Bank
------

The eight ``fakeram_256x64`` macros stand in one row in the middle 240 um,
macro m at the east side of column m (30 um wide, from x = 120 + 30m),
which leaves 13 um west of each macro for its pin column. Every macro pin
is on M4 at the macro's west edge, so the macros are placed in R0. Macro x
is a multiple of 0.432 um and y a multiple of 0.048 um (1.824 um), so that
the M3, M4 and M5 tracks meet the pins. Rows stop 1 um from each macro.

The tag halves are held at the ends by inclusive placement regions: the
even half (``u_even``), its compares and the even row-select registers west
of the macro row, the odd half east of it. Only the hit reports then cross
to the middle.

The bank's pins are placed as follows, all on M5.

=================================== ============================================== =========
Pins                                Place                                          Pitch (um)
=================================== ============================================== =========
``clk``                             middle of the north edge                       
``cmp_*``, ``inval_*``              north edge, west of ``clk``                    0.192
``hit_*``, ``mem_*``, ``tagw_*``    north edge, east of ``clk``                    0.192
``rst_n``, ``scan_*``               north edge, east end of the control pins       0.192
``wr_data``, ``rd_data`` byte m     south edge under column m, write and read      0.227
                                    bits side by side
=================================== ============================================== =========

The grid has M1 and M2 rails, M5 straps of 0.12 um every 5.4 um, which are
the partition's supply pins, and an M4 and M5 ring in the margin, which
joins the rail sections that the macro row cuts apart. The M5 straps cross
the macros' M4 supply bars.

4 Delivery
----------

The delivery has no macros. Its byte slices lie under the bank columns, and
its pins are placed as follows, all on M5.

========================================= ============================================= =========
Pins                                      Place                                         Pitch (um)
========================================= ============================================= =========
``rd_data0`` to ``rd_data3``, ``wr_data`` north edge under slice m                      0.091
``clk``                                   middle of the north edge, between slices 3, 4
``rdd_*``, ``wr_*``, ``inval_*``, others  north edge, west of slice 0                   0.192
``uop_data`` byte m                       south edge under slice m                      0.227
``uop_valid``, ``uop_count``              south edge, east of slice 7                   0.192
``fill_*``                                south edge, west end                          0.367
========================================= ============================================= =========

The grid has M1 and M2 rails, M5 straps and M6 straps of 0.288 um every
5.4 um, which are the partition's supply pins.

5 Top
-----

The partitions are placed from the abstracts of their own layouts. The top's
hit queues, grant and credit counters are held by an inclusive region in
the middle 220 um of the channel between ``u_bank1`` and ``u_bank2``, which
is the widest channel, the sequencers in the middle 120 um of the north
strip (their ready and issue registers with the grant), and the invalidation control, register port and registers in the
east 100 um of the north strip. The pseudo-LRU (about 1,400 um2 of cells)
is held in a square of 50 um in the east column, level with the middle
channel.

The top's pins are placed as follows.

========================================= ======= =========================================== =========
Pins                                      Layer   Place                                       Pitch (um)
========================================= ======= =========================================== =========
``clk``                                   M5      middle of the north edge
``lookup_*`` inputs, ``rst_n``            M5      north edge, west of ``clk``                 0.192
``lookup_ready``, ``lookup_resp_*``       M5      north edge, east of ``clk``                 0.192
``uop_data`` byte m                       M5      south edge under slice m                    0.227
``uop_valid``, ``uop_count``,             M5      south edge, east of slice 7                 0.192
``uop_credit``
``fill_*``                                M4      west edge, from its south end               0.096
``inval_*``, ``reg_*``,                   M4      east edge, from its north end               0.096
``scan_in[15]``, ``scan_out[15]``
other ``scan_*``                          M5      north edge, from 40 um east of ``clk``      0.192
========================================= ======= =========================================== =========

Chain 15 holds only the flops of the register port, which sit in the east
end of the north strip, so its pins stand beside the register pins. The
other scan pins stand above the partitions' scan pins, which are east of the
middle of each strip's north edge.

The grid has M1 and M2 rails, M5 straps in the channels and the north
strip, M6 straps that cross the banks' M5 supply pins (in pairs that the
grid script centres in the widest gap between the partitions' edges, taken
modulo their 5.4 um pitch, so that no strap covers an edge's pins), M7
straps that cross
the delivery's M6 supply pins, and an M8 and M9 mesh of 1.6 um straps every
21.6 um. The M9 straps are the top's supply pins. Vias from M6 to M7 and
from M8 to M9 use a wider cut pitch (0.078 and 0.114 um) than the default
arrays, which break the via spacing rules.

Signals route on M2 to M5 in a bank, M2 to M6 in the delivery and M2 to M7
at the top.

6 Clock tree
------------

Each level builds its own tree after placement, from BUFx12 cells in RVT
(BUFx12f and BUFx12), with clock wires estimated on M5, sink clusters of up
to 64 pins, a skew limit of 50 ps and a slew aim of 60 ps at the register
clock pins at the slow corner (50 ps in the bank, whose clock pins reached
60.5 ps at the typical corner, against sign-off's 60 ps). Each tag entry's gated net is buffered behind
its ICGx4. The placement regions of the tag halves are removed before the
tree is built, since they keep the tree's buffers out.

The line macros are taken off the clock net before the tree is built. Each
then gets a BUFx12 of its own, driven from the input net of the nearest
register leaf buffer, so that it is clocked with the registers around it.
A macro clock pin (25 fF) would slow a leaf that it shared.

The top's tree reaches each partition's clock pin early by the latest clock
path that the partition's view gives (``max_clock_tree_path``), and the
partitions' views are written from their own trees without derates, since
the top applies its own. The tree reaches a bank's pin no earlier than about
120 to 150 ps at the slow corner, and it leaves the top's registers about
its skew allowance ahead of a bank's latest path. The bank's tree view
therefore states that path 30 ps late, and caps the slew at its ``clk`` pin
at 20 ps, so that every copy is driven with the same edge. Both are set in
the bank's layout settings and applied when the view is written. The budget is
held across the hierarchy as follows.

================================================ ============
Target                                           Limit (ps)
================================================ ============
Insertion delay of any register, from ``clk``    650
Skew between any two registers                   120
Top L3 registers against the macro clock pins    60
================================================ ============

The measured latencies are recorded with the runs.

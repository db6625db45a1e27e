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

The top is a 2:1 rectangle of 559.440 x 279.720 um. Its regions, from the
north, are as follows.

================ ================ ====================================================================
Region           Size (um)        Contents
================ ================ ====================================================================
North strip      480 x 12.15      sequencers and lookup registers under the fetch pins; invalidation
                                  control and register port at the east end
``u_bank0``      480.000 x 49.140 bank strip
Channel          480 x 7.02       top logic, wiring to bank 1's control pins
``u_bank1``      480.000 x 49.140 bank strip
Middle channel   480 x 11.88      hit queues, grant and credit counters, in its middle 220 um
``u_bank2``      480.000 x 49.140 bank strip
Channel          480 x 7.02       buffers
``u_bank3``      480.000 x 49.140 bank strip
Channel          480 x 7.02       top logic, read descriptors and write request to the delivery
``u_delivery``   480.000 x 33.480 delivery strip
South margin     480 x 4.32       queue pin wiring
================ ================ ====================================================================

Every strip stands at x = 39.744 um, a multiple of 0.432 um, so that the
partitions' M5 pins and sites fall on the top's tracks and sites. Strip
edges fall on whole rows of 0.27 um, and the delivery stands at y =
4.32 um, a multiple of 2.16 um, so that its west-edge M4 pins also meet
the top's M4 tracks. The byte-slice columns are 30 um wide,
four at each end of every strip, from 1.8 um inside its west and east
edges (``flow/common/slices.tcl``): column m starts at x = 1.8 + 30m for m
up to 3, and at x = 358.2 + 30(m - 4) for the others, in the strip's own
coordinates.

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
``uoc_bank``     35,851   12,101    7,522        5,618        172      477.41 x 46.44 480.000 x 49.140
``uoc_delivery`` 33,219   7,752     5,715        0            122      479.14 x 32.94 480.000 x 33.480
================ ======== ========= ============ ============ ======== ============== ================

The bank's 172 rows give 59.7%. Its 42.0 um macros cover M1 to M4 over all
but 4.4 um of the core's height, and M5, the bank's top layer, runs north
to south, so no east-west wire can cross a macro but in the thin bands
above and below it. The macros therefore stand in two groups of four at the
strip's ends, and every other cell between them, under the control pins
(the floorplan runs of the bank strip). The delivery's 74 rows would give
60.1%, but global routing of that strip overflowed on every east-west layer
(the delivery routing runs), and it keeps 122 rows, about 36% at the
floorplan. The bank's 1.35 um between core and die holds the supply ring.
The delivery's core has one row of margin.

The outline's height is the south margin of 4.32 um, the strips (230.04
um), three channels of 7.02 um (26 rows each), the middle channel of
11.88 um (44 rows), a north strip of 12.15 um and one row to the die edge,
which is 279.720 um. Its width is twice that, so each side holds 39.7 um
beside the strips. A channel must not exceed 12 um. The die area,
156,487 um2, is over the goal of 143,200 um2, which assumes the delivery at
74 rows.

3 Bank
------

The eight ``fakeram_256x64`` macros stand in one row, macro m at the east
side of column m, which leaves 13 um west of each macro for its pin column.
Every macro pin is on M4 at the macro's west edge, so the macros are placed
in R0. Macro x is a multiple of 0.432 um and y a multiple of 0.048 um, so
that the M3, M4 and M5 tracks meet the pins. Rows stop 1 um from each
macro.

All cells but the line store's are held between the macro groups by
inclusive placement regions: the even half (``u_even``), its compares and
invalidation copies west of the middle, the odd half east of it, and the
lookup, tag write and report logic in the middle 24 um under the control
pins. The placement density is 0.82, since these cells fill their span to
about 75%.

The bank's pins are placed as follows, all on M5.

=================================== ============================================== =========
Pins                                Place                                          Pitch (um)
=================================== ============================================== =========
``clk``                             middle of the north edge
``cmp_*``, ``inval_*``              north edge, west of ``clk``                    0.192
``hit_*``, ``mem_*``, ``tagw_*``    north edge, east of ``clk``                    0.192
``rst_n``, ``scan_*``               north edge, east end of the control pins       0.192
``wr_data``, ``rd_data`` byte m     south edge in the pin column of macro m,       0.096
                                    write and read bits side by side
=================================== ============================================== =========

The grid has M1 and M2 rails, M5 straps of 0.12 um every 5.4 um, which are
the partition's supply pins, and an M4 and M5 ring in the margin, which
joins the rail sections that the macros cut apart. The M5 straps cross the
macros' M4 supply bars.

4 Delivery
----------

The delivery has no macros. Byte slice m holds byte m of both line
selects, both packers and the line builder, and is held by an inclusive
region 32 um wide that starts under column m and runs toward the middle,
four slices at each end. The cells that only one slice's registers and
pins reach join that slice; the rest, with the line builder's stage
registers, which take the fill beats from the west edge, stay free. The
pins are placed as follows.

========================================= ======= ==================================== =========
Pins                                      Layer   Place                                Pitch (um)
========================================= ======= ==================================== =========
``rd_data0`` to ``rd_data3``, ``wr_data`` M5      north edge under slice m             0.091
``clk``                                   M5      middle of the north edge
``rdd_*``, ``wr_*``, ``inval_*``, others  M5      north edge, west of ``clk``          0.192
``uop_data`` byte m                       M5      south edge under slice m             0.227
``uop_valid``, ``uop_count``              M5      south edge, east of the middle       0.192
``fill_*``                                M4      west edge, from 1 um above its south 0.096
                                                  edge
========================================= ======= ==================================== =========

The grid has M1 and M2 rails, M5 straps and M6 straps of 0.288 um every
5.4 um, which are the partition's supply pins.

5 Top
-----

The partitions are placed from the abstracts of their own layouts. The top's
hit queues, grant and credit counters are held by an inclusive region in
the middle 220 um of the channel between ``u_bank1`` and ``u_bank2``, which
is the widest channel, the sequencers in the middle 120 um of the north
strip (their ready and issue registers with the grant), and the
invalidation control, register port and registers in the east 100 um of the
north strip. The pseudo-LRU (about 1,400 um2 of cells) is held in
2,300 um2 of the east column, level with the middle channel.

The top's pins are placed as follows.

========================================= ======= =========================================== =========
Pins                                      Layer   Place                                       Pitch (um)
========================================= ======= =========================================== =========
``clk``                                   M5      middle of the north edge
``lookup_*`` inputs, ``rst_n``            M5      north edge, west of ``clk``                 0.192
``lookup_ready``, ``lookup_resp_*``       M5      north edge, east of ``clk``                 0.192
``uop_data`` byte m                       M5      south edge under slice m                    0.227
``uop_valid``, ``uop_count``,             M5      south edge, east of the middle              0.192
``uop_credit``
``fill_*``                                M4      west edge, from 5.32 um, level with the     0.096
                                                  delivery's fill pins
``inval_*``, ``reg_*``,                   M4      east edge, from its north end               0.096
``scan_in[15]``, ``scan_out[15]``
other ``scan_*``                          M5      north edge, from 40 um east of ``clk``      0.192
========================================= ======= =========================================== =========

Chain 15 holds only the flops of the register port, which sit in the east
end of the north strip, so its pins stand beside the register pins. The
other scan pins stand above the partitions' scan pins, which are east of the
middle of each strip's north edge.

The grid has M1 and M2 rails, M3 straps in pairs every 5.4 um, M6 straps
that cross the banks' M5 supply pins (in pairs that the grid script centres
in the widest gap between the partitions' edges, taken modulo their 5.4 um
pitch, so that no strap covers an edge's pins), and M7 straps that cross the
delivery's M6 supply pins. The M7 straps are the top's supply pins, so the
grid stays within the top's routing layers, and M8 and up are left to the
chip. Vias from M6 to M7 use a wider cut pitch (0.078 um) than the default
arrays, which break the via spacing rule.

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
therefore states that path 12 ps early, which brings the top's L3
registers onto the bank's own arrivals, and caps the slew at its ``clk``
pin at 25 ps, so that every copy is driven with the same edge. Both are set
with the top's tree (``TREE_VIEW_uoc_bank``) and applied to a copy of each
view, the tree view, which only the top's clock-tree stage reads. The top's later stages,
sign-off and the hand-off read the views as built. The budget is
held across the hierarchy as follows.

================================================ ============
Target                                           Limit (ps)
================================================ ============
Insertion delay of any register, from ``clk``    650
Skew between any two registers                   120
Top L3 registers against the macro clock pins    60
================================================ ============

The measured latencies are recorded with the runs.

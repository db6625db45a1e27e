.. =============================================================================
.. budgets.rst : partition port budgets and their derivation
.. =============================================================================

=================================
Siskin-UOC partition port budgets
=================================

The micro-op cache is closed as three hardened levels: four copies of
``uoc_bank``, one ``uoc_delivery`` and the top ``siskin_uoc``. Every path
between two levels is split at the partition pin. The partition is constrained
by an input or output delay that stands for the part of the path outside it,
and the top is timed against the partition's Liberty view. This document
derives those delays from the pipeline of the Siskin-UOC implementation plan
(sections 3 and 9) and its stage costs (section 10).

1 Timing basis
==============

The budgets are set for setup at SS, 0.63 V, 100 C. The costs are the plan's,
as listed below, and every delay in the later tables includes the 5% late
derate.

==========================================  ==========
Item                                             Value
==========================================  ==========
Clock period (``clk``, ``func``)                833 ps
Setup uncertainty                                25 ps
Loaded gate stage (LVT)                          25 ps
Scan flop clock-to-output                       100 ps
Flop setup                                       20 ps
Repeated wire on M4 to M7                   0.57 ps/um
Macro clock-to-output, with the 10% derate      240 ps
Macro setup and hold, with the 10% derate        55 ps
==========================================  ==========

Distances are taken from the floorplan at three ways per bank (about
490 x 245 um), which has the taller banks. The two-way floorplan is shorter in
both directions, so the same budgets hold there. The longest routes are as
follows.

==============================================================  ===========
Route                                                           Length (um)
==============================================================  ===========
Lookup register (north strip) to the control pins of bank 3             160
Tag half to the bank's control pins (middle of its north edge)          200
Control pins of bank 0 to the hit queues (middle channel)               100
Grant logic (middle channel) to the control pins of bank 0              100
Bank control pins to the farthest macro pin                             140
South edge of bank 0 to the north edge of the delivery                  160
Middle channel to the delivery's control pins                           110
Invalidation register to its farthest load                              465
==============================================================  ===========

2 Method
========

An input delay is the cost of the path before the pin (launch register, logic
and wire on the other level) plus that level's share of the margin. An output
delay is the cost after the pin, up to the setup of the capturing register or
macro. A partition is left the period less the uncertainty and the budget, so
one with an input delay of 500 ps has 308 ps from its pin to its register.

Between a bank and the delivery partition the path crosses the top as wire
only. The top's share is then the sum of the two budgets less the period and
the uncertainty. For ``rd_data`` this is 400 + 550 - 808 = 142 ps, against
97 ps for 160 um of wire.

All budgets count from the mean clock arrival at the registers of the level
that owns the constraint, where the sign-off's ``at_mean_arrival`` places them.
Clock skew between levels therefore falls to the top, and skew between a
partition's macros and its own registers falls to the partition.

3 Budgets in func
=================

The split of every cross-boundary path in ``func`` is as follows, in ps. The
costs are estimates, and the inside cost includes the setup of the capturing
register or macro. The allowance is what the partition keeps, 833 - 25 -
budget, and Min is the minimum delay of the budget.

==================================  ============  =======  ======  ======  ===  =========
Group                               Level         Outside  Inside  Budget  Min  Allowance
==================================  ============  =======  ======  ======  ===  =========
``cmp_`` (L1)                       bank in           280     220     420    0        388
``hit_`` (L2)                       bank out          133     618     150    0        658
``mem_`` (L3)                       bank in           480     192     550  100        258
``tagw_`` (L3)                      bank in           480      77     600   60        208
``wr_data``                         bank in           257      95     500   60        308
``rd_data`` (L4)                    bank out          207     280     400    0        408
``inval_``                          bank in           436      64     600   60        208
``rst_n``                           bank in           136     383     250    0        558
``rd_data0`` to ``rd_data3`` (L4)   delivery in       377     110     550  150        258
``rdd_`` (L4)                       delivery in       197     351     300    0        508
``fill_`` inputs                    delivery in       590      67     595    0        213
``fill_ready``                      delivery out      453     131     460    0        348
``uop_`` (L5)                       delivery out      372     131     380    0        428
``wr_req``, ``wr_set``, ``wr_tag``  delivery out      434     131     500    0        308
``wr_data``                         delivery out      192     160     500    0        308
``wr_grant``                        delivery in       274     246     450    0        358
``inval_``, ``fill_disable``        delivery in       436      64     600    0        208
``rst_n``                           delivery in       136     383     250    0        558
==================================  ============  =======  ======  ======  ===  =========

The costs behind the table are these.

* ``cmp_``: the L0 register, the issue gate, a fan-out to four banks and
  160 um at the top. The bank decodes the set into one-hot row selects ahead
  of its L1 registers at each tag half, up to 200 um from its pins, which
  shortens the L2 path.
* ``hit_``: 15 stages of tag read, compare and way select in the bank, with
  200 um to its pins. The top adds 100 um and the two stages that write the
  hit queue.
* ``mem_`` and ``tagw_``: the grant logic of about 12 stages with 100 um at the
  top. The bank adds a two-stage fan-out to eight macros over 140 um, or a
  register at its pins for the tag write. The tag fields come from the
  delivery's ``wr_tag`` and arrive earlier, at about 300 ps.
* ``rd_data``: the macro's 240 ps and a buffer in the bank, 160 um over the
  banks below on M7, and the 4:1 bank select in the delivery slice.
* ``wr_data``: the line buffer and its 2:1 thread select in the delivery, the
  same 160 um, and a buffer ahead of the macro inputs in the bank.
* ``rdd_``: a top register and 110 um, then a four-stage fan-out over the
  eight slices and the bank select in the delivery.
* ``wr_req``, ``wr_set`` and ``wr_tag``: the worst use of ``wr_set`` is the
  macro address, 176 ps at the top followed by the bank's 258 ps allowance
  for ``mem_``.
* ``wr_grant``: the write grant depends on registered state only (reservation,
  bank written last cycle, victim ready, recent invalidation), about four
  stages. The builder's request state sits at the west end of the delivery,
  245 um from its pin.
* ``fill_`` and ``uop_``: the top's pin budget (415 and 330 ps), a port
  buffer and, for ``uop_``, at most 20 um at the top. The top's fill pins
  stand on its west edge and the delivery's at the west end of its south
  edge, up to 190 um apart across the side column, which costs the fill
  inputs about 175 ps at the top. They are registered at the delivery's
  pins, so the delivery keeps only its 67 ps inside.
* ``rst_n``: one register of the top's reset tree next to the pin, and a
  six-stage tree over 300 um in the partition.

The delivery's ``fill_`` inputs went from 600 to 595 ps,
since four hold buffers that the zero minimum asks for left the
``fill_uop`` registers 0.7 ps short at sign-off; 595 ps is still above the
590 ps estimated outside.

Scan ports of both partitions take 30% of the period (250 ps), like the top's.

4 Reserves and margins
======================

The tight paths are L2 and L3. Their margins are placed as follows.

====  ======================================  =========================================
Path  Margin in the partition                 Margin at the top
====  ======================================  =========================================
L2    40 ps, the bank's ECO reserve           17 ps
L3    66 ps, 30 of them for macro clock skew  70 ps, the ECO reserve (40) and skew (30)
====  ======================================  =========================================

The ECO adds about one gate to the tag compare in the bank (L2) and to the hit
select at the top (L3). Revision B0 also adds the bank input ``fused_hit_en``,
a control register bit, which takes the budget of ``inval_``.

5 Hold and minimum delays
=========================

Minimum delays are 0, so a partition holds its inputs against a change right
at the clock edge, with five exceptions. ``mem_`` is credited 100 ps, the
clock-to-output of the top's grant registers and at least four gates of the
grant logic at FF, because hold buffers inside the bank would sit on the
one-cycle L3 path; the top's own hold repair then meets the rest against the
bank's view. ``wr_data`` is credited 60 ps, the delivery's output register
and the wire across the top. ``inval_`` into the bank is credited 60 ps,
the clock-to-output of the top's invalidation registers at FF (44 ps) and
the route of at least 250 um from the east end of the north strip to the
nearest bank pin. The bank registers each bit in eight copies spread over
both tag halves, and the copies share one port net, so a hold buffer in the
bank delays the farthest copy too, whose setup margin is a few ps. At the
top the same path uses 436 of its 600 ps. The first top layout with clock
trees delivered the earliest ``inval_page`` change about 160 ps after the
bank's mean register clock at FF. ``tagw_`` is credited 60 ps as well, the
clock-to-output of the top's tag-write registers at FF (44 ps) and their
wire across the top. These are the write grant and the victim set and way in
the middle channel, and the delivery's ``wr_tag`` register, and the bank
registers every bit right at its pin. With a minimum of 0, hold repair on
the first routed bank put seven hold buffers between ``tagw_tag[5]`` and its
register 5 um away, a path of 288 ps at SS against 181 ps of room. Where a
bank near the middle channel gets its bits sooner than 60 ps, the top's hold
repair meets the rest against the bank's view. ``rd_data`` into the delivery
is credited 150 ps, the macro's 196 ps clock-to-output with the early derate
less 46 ps of clock skew. Macro inputs need 55 ps of hold. The first clock
tree of the bank showed hold misses of 68 ps at the macro inputs with
credits of 30 and 0 ps, which led to these figures. Flat timing across the
levels checks them.
Outputs have a minimum delay of 0. Whatever a partition assumes is carried
into its Liberty view, where the top's hold check sees it.

6 Scan shift
============

In ``shift`` both clocks run at 10 ns and every port of every level takes 30%
of the period, 3,000 ps. The minimum delays of ``mem_``, ``tagw_``,
``wr_data``, ``inval_`` and ``rd_data`` stay as in ``func``, since they follow
from the launching cells.

7 Constraint files
==================

Each level has one constraint file, read in both modes. The file takes its
mode and the driver setting from these environment variables.

=====================  ========  ===========================================
Variable               Default   Effect
=====================  ========  ===========================================
``SIGNOFF_MODE``       ``func``  selects ``func`` or ``shift``
``WRITE_TIMING_VIEW``  unset     at 1, the partitions leave out port drivers
=====================  ========  ===========================================

Port drivers must be left out while a partition's Liberty view is written,
because the model counts the clock port's driver into every arc (about 25 ps).
Both asynchronous resets of the top (``rst_n`` and ``reg_rst_n``) are bounded
to 70% of their clock period. The ``clk`` and ``reg_clk`` crossings of the
register port are bounded to one ``clk`` period, without a hold check.

8 Verification
==============

Each level's file is held to these budgets by the sign-off's early run, which
takes them as written, and by its whole run, which times them against the
mean clock arrival. The sign-off does not check that the budgets of two levels
agree. Flat timing of the routed hierarchy is the check that the split adds
up. Until then, the figures above are estimates, and those that involve the
macros rest on their typical-only model.

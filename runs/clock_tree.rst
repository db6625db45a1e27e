.. =============================================================================
.. clock_tree.rst : first clock trees of the bank and the top
.. =============================================================================

Clock tree runs: gated nets, macro clocks and tree depth
========================================================

The clock tree stage (``make cts-LEVEL``) builds each level's tree from
BUFx12 cells in RVT, with clock wires estimated on M5, a skew limit of
50 ps and a slew aim of 60 ps at the register clock pins. Timing is then
repaired in the stage's hook, after the constraints are read again against
the built tree. The bank was the first level run, and its first tree missed
every clock target.

1 Commands
----------

Each figure below comes from the stage report of one run, at the RTL of that
run.

::

    make cts-uoc_bank FLOW_THREADS=3
    make cts-siskin_uoc FLOW_THREADS=6

2 Gated clock nets outside the tag regions
------------------------------------------

Each tag entry's ICGx4 drives its 57 flops, and the tree builder buffers
each gated net. In the first run the buffers of the even half's gated nets
stood at x = 120.04 um, the east edge of the tag region, while their clock
gates stood near x = 25 um. The builder's log read as follows.

::

    CTS-0901  Latency 382.8 - 766.4 ps, skew 383.6 ps, largest slew at a register 495.5 ps
    CTS-0915  94 clock net(s) may not reach the rails within a pulse ... slews of 496 and 487 ps
    CTS-0927  clk reaches a clock gate or divider 479.6 ps before its last register

The regions, which hold the tag halves together in global placement, kept
the new buffers out, although they were about 75% full. They are now removed
before the tree is built (``flow/common/cts_pre.tcl``). The results at the
same placement are as follows.

===================================== ================= =================
Figure (slow corner)                  Regions kept      Regions removed
===================================== ================= =================
Tree latency (ps)                     383 to 766        387 to 416
Tree skew (ps)                        384               29
Largest slew at a register (ps)       496               60
Setup WNS after repair (ps)           -340.8            -56.3
Hold WNS after repair (ps)            -152.8            -62.0
Hold buffers                          9,303 (at limit)  4,757
===================================== ================= =================

After the change every one of the 192 gated nets drives a tree buffer.

3 Macro clock pins
------------------

The eight line macros are taken off the clock net before the tree is built.
Hung on the nearest register leaf afterwards, two macros shared one leaf,
and one was hung on a leaf behind a tag entry's clock gate. A macro clock
pin is 25 fF, the load of about 50 flops, so those leaves slowed by up to
75 ps. ``repair_clock_tree`` then changed 2,336 clock cells and still ended
at 85 ps of skew, over its limit.

Each macro now gets a BUFx12 of its own, driven from the input net of the
nearest leaf buffer that is not behind a clock gate (``cts_post.tcl``), and
``repair_clock_tree`` is no longer run. The macro arrivals against the bank's
registers were as follows.

=================================== ================== ==================
Figure (slow corner, ps)            Hung on leaves     Own buffers
=================================== ================== ==================
Register latency, mean (min to max) 500 (487 to 549)   466 (458 to 492)
Macro clock pins                    507 to 549         465 to 484
=================================== ================== ==================

4 Tree depth
------------

With the default sink clusters the builder made a tree of 13 levels and
1,195 buffers, 506 to 518 ps long, which with about 140 ps from the top's
clock pin to a bank left about 0 ps of the 650 ps insertion target. Trial
trees on the same placement gave the following.

======================================== ======= ====== ===============
Tree options                             Buffers Levels Latency (ps)
======================================== ======= ====== ===============
BUFx12, default clusters                 1,195   13     506 to 518
BUFx12, ``-no_timing``                   1,191   14     509 to 524
BUFx12, clusters of 32                   753     13     447 to 469
BUFx12, clusters of 48                   718     12     438 to 457
BUFx12, clusters of 64                   750     12     431 to 447
BUFx12, BUFx16f and BUFx24               527     11     395 to 418
======================================== ======= ====== ===============

Clusters of 64 are kept at every level (``-sink_clustering_size 64``). The
larger buffers give the shortest tree but leave the BUFx12 class that the
clock plan names, so they were not taken.

5 Latency across the hierarchy
------------------------------

The last run, at the RTL of commit 8b44015, with views written from the
partitions' trees, gave the following arrivals of the rising clock edge, measured from
each level's own clock pin, at the slow corner and in brackets at the fast
one.

================== ================ ==================== ====================
Level              Clock pin (ps)   Registers (ps)       Macros (ps)
================== ================ ==================== ====================
``uoc_bank``       131 to 142       450 to 479 (253-276) 454 to 470 (256-269)
``uoc_delivery``   269              260 to 273 (139-154)
``siskin_uoc``     port             519 to 555 (293-332)
================== ================ ==================== ====================

The table's figures give the following against the clock plan. The register
spread within the bank is 29 ps and within the top 35 ps.

================================================ ============ ============
Target                                           Limit (ps)   Slow (ps)
================================================ ============ ============
Latest register from ``clk``                     650          621
Spread of all registers on ``clk``               120          102
Top L3 registers against macro clock pins        60           47 to 93
================================================ ============ ============

The L3 registers (those that launch into the banks' ``mem_*`` pins) arrive at
528 ps on average and the macro clock pins at 585 to 612 ps, about 70 ps
later. The top's tree balances each bank's clock pin against the earliest
clock path of the bank's view (about 400 ps at the slow corner), not against
its mean, which puts the banks late. The CI run of 08:49 gave 46 to 75 ps on
the same measure.

6 Not checked
-------------

The skew that ``report_clock_skew`` prints (194 ps at the bank) counts the
clock gates' gating checks and the derates, and is not the register spread
above. The slew at typical, which sign-off limits to 60 ps, was not read,
since the flow loads the slow and fast corners only. The views written
before this record carried the partition's derates, which the top then
applied again; they are now written without them.

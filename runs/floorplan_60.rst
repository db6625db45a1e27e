.. =============================================================================
.. floorplan_60.rst : strips at 60% utilization and the L3 clock skew
.. =============================================================================

Floorplan runs: strips at 60% and the L3 registers against the macros
=====================================================================

The CI flow failed its floorplan check on both partitions (bank 64.8%,
delivery 71.1% at the floorplan, with the scan flops), and the top's L3
registers stood 47 to 93 ps ahead of the bank macro clock pins. The strips
were made taller in whole rows, the top outline was widened to stay 2:1, and
the bank's tree view was changed so that the top's tree places its L3
registers on the macro clock pins.

1 Commands
----------

Each level ran from a copy of ``rtl/`` taken just before it, passed as
``RTL_DIR``. The top ran with ``make -o`` on the partitions' LEF views, so
that it read the partitions' views of runs 1 and 2 rather than redo them.

::

    make place-repair-uoc_bank cts-uoc_bank abstract-uoc_bank RTL_DIR=COPY FLOW_THREADS=3
    make place-repair-uoc_delivery cts-uoc_delivery abstract-uoc_delivery RTL_DIR=COPY FLOW_THREADS=3
    make -o VIEWS place-repair-siskin_uoc cts-siskin_uoc RTL_DIR=COPY FLOW_THREADS=6

The run numbers below are those of the table of runs.

2 Strips
--------

The bank core grew from 159 to 172 rows and the delivery core from 62 to 74
rows. The top outline went from 490.104 x 245.052 um to 525.420 x
262.710 um, with the channels kept at 7.02 um. ``check_floorplan.py`` then
gave the following.

================================== ============ ============
Figure                             Before       After
================================== ============ ============
Bank at the floorplan              64.8%        59.8%
Delivery at the floorplan          71.1%        60.1%
Bank placed, after the tree        69%          64%
Delivery placed, after the tree    82%          70%
Top outline                        2:1          2:1, 0 checks failed
================================== ============ ============

The delivery figure is for the RTL of run 2, whose fill registers added 320
flops (7,752 against 7,432).

The bank's tree came out shorter in the taller strip (408 to 438 ps from its
clock pin, against 450 to 479), and its hold misses at the macro inputs are
gone. What remains is 41 endpoints at ``inval_page_q`` and
``inval_valid_q``, where repair gave up hold to keep setup::

    RSZ-9488  41 endpoints that miss hold take setup slack, which setup repair has to win back.
    inval_page_q[24]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)  281.47  265.49  -15.98 (VIOLATED)   (fast)

The delivery's worst path now starts at ``rdd_first_valid[1]`` (input delay
300 ps) and ends in ``g_thread[1].u_packer.pack_total[3]`` at -65.9 ps.
The top's worst paths still end at ``u_grant.write_open`` and
``u_plru.victim_way`` (-367.0 ps in run 5).

3 How the top's tree reads a bank
---------------------------------

The top's clock tree was built again on the placement of run 3 with edited
copies of the bank view, without repair, and the result timed flat (every
level's clock-tree netlist with parasitics estimated from the placement).

- Setting ``min_clock_tree_path`` equal to ``max_clock_tree_path`` changed
  nothing: every arrival was the same to 0.1 ps. The tree builder does not
  read the earliest path.
- Moving ``max_clock_tree_path`` moved the top's registers. At -15 ps they
  came 37 ps earlier, at +30 ps 21 ps later.
- The bank clock pins stayed at 137 to 153 ps in every trial. That is as
  early as the tree reaches them, so a bank is never made earlier to meet
  the top's registers. The tree builder leaves the top's registers about
  55 ps ahead of a bank's latest path, within its skew allowance.
- The pins of ``u_bank0`` and ``u_bank1`` shared leaf buffers and saw slews
  of 52 to 57 ps, those of ``u_bank2`` and ``u_bank3`` 14 to 33 ps, which
  put the first two banks' macros 28 ps later. With a slew limit of 20 ps on
  the view's ``clk`` pin, all four were driven at 15 ps.

The flat figures of those trials were as follows (slow corner, fast in
brackets).

======================================= ================ ================ ===========
Bank tree view                          L3 to macros     Means apart      Tree skew
======================================= ================ ================ ===========
As written                              51.1 (44.4)      24.6             65.2
Slew limit 20 ps                        51.7 (41.0)      28.5             81.4
Slew limit 20 ps, latest path +30 ps    29.3 (29.0)      6.2              57.6
Latest path -15 ps, slew limit 20 ps    90.4 (58.9)      -67.6            102.5
======================================= ================ ================ ===========

The third row was taken into the flow. ``flow/abstract.tcl`` now edits a
partition's tree view when ``VIEW_CLOCK_MAX_SLEW`` or
``VIEW_CLOCK_PATH_MARGIN`` is set, and the bank sets them to 20 and 30 ps.

4 Clock figures of the flow
---------------------------

The same flat timing of the flow's own runs gave the following (slow, fast
in brackets, ps).

============================= ======================= =======================
Figure                        Run 3 (view as written) Run 5 (view edited)
============================= ======================= =======================
Latest register from ``clk``  631.2 (366.8)           609.0 (347.0)
Register skew                 72.7 (58.9)             60.0 (49.2)
L3 registers                  564.2 to 589.6          556.9 to 608.7
Macro clock pins              575.3 to 620.3          549.3 to 586.4
L3 to macros, worst pair      56.1 (45.0)             59.5 (45.8)
============================= ======================= =======================

Run 5 ran on a newer top RTL, whose L3 registers spread over 52 ps against
25 ps before. With the edited view the macros now sit 16 ps ahead of the L3
mean rather than 17 ps behind it, and the worst pair stays just inside the
60 ps of the clock plan. The margin of 30 ps was found on the placement of
run 3 and is an estimate for any other.

5 Not checked
-------------

All timing here rests on the partitions' views and on parasitics estimated
from placement, and every figure at the macros rests on their typical-only
model. The flat figures came from a script outside the flow, which read the
clock-tree netlists and estimated parasitics through
``scripts/clock_tree.tcl``. No level was routed: the delivery and the top
miss setup by far more than 42 ps, so global routing of the bank was not
tried. The shift mode was not timed, and the slew at the typical corner was
not read.

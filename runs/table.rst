.. =============================================================================
.. table.rst : every layout run, stage reached and figures
.. =============================================================================

Layout runs
===========

Each row is one run of one level, in the order run. Slack is at the slow
corner after the named stage (WNS / TNS in ps), hold is the worse of both
corners, and area is the placer's design area with its utilization over the
core. Overflow is the count of gcell edges left short of tracks after global
routing, and DRC the router's violations after detailed routing. The RTL
state names the commit and the working-tree files that differed from it
when synthesis read them.

1 Runs before the 60% floorplan
-------------------------------

The runs below are those of the run records before this table, summarized
from them.

================ ========= ===================== ============== ======== === ================ =========================
Level            Stage     Setup WNS / TNS       Hold WNS       Overflow DRC Area (um2)       RTL state
================ ========= ===================== ============== ======== === ================ =========================
``uoc_bank``     cts       0.0 / 0.0             -68.1          n/a      n/a 14,205 (69%)     8b44015 tree, 09:09
``uoc_delivery`` cts       -83.2 / -18,712       0.0            n/a      n/a 82% (placer)     working tree of 08:37
``siskin_uoc``   cts       -637.1 / -157,875     0.0            n/a      n/a 100,513 (84%)    working tree of 09:09
================ ========= ===================== ============== ======== === ================ =========================

2 Runs on the 60% floorplan
---------------------------

The runs below start from the strips of the Siskin-UOC floorplan, section 2.
Hold is slow / fast.

=== ================ ============ ===================== ============== ======== === ================ =================================
Run Level            Stage        Setup WNS / TNS       Hold WNS       Overflow DRC Area (um2)       RTL state
=== ================ ============ ===================== ============== ======== === ================ =================================
1   ``uoc_bank``     place-repair 0.0 / 0.0             0.0 / 0.0      n/a      n/a 13,945 (63%)     a98bfeb, bank files as f6abe48
1   ``uoc_bank``     cts          0.0 / 0.0             -28.6 / -16.0  n/a      n/a 14,124 (64%)     a98bfeb, bank files as f6abe48
2   ``uoc_delivery`` place-repair -23.5 / -2,469        0.0 / 0.0      n/a      n/a 6,551 (68%)      a98bfeb + fill frame and line
                                                                                                     builder edits of 10:44 and 10:45
2   ``uoc_delivery`` cts          -65.9 / -16,854       0.0 / 0.0      n/a      n/a 6,654 (70%)      as above
3   ``siskin_uoc``   place-repair -393.2 / -336,781     0.0 / 0.0      n/a      n/a 109,933 (80%)    a98bfeb + grant edit of 10:58
3   ``siskin_uoc``   cts          -347.3 / -186,737     0.0 / 0.0      n/a      n/a 109,595 (80%)    as above
4   ``uoc_bank``     cts          0.0 / 0.0             -28.6 / -16.0  n/a      n/a 14,124 (64%)     as run 1, tree view edited
5   ``siskin_uoc``   place-repair -450.8 / -427,675     0.0 / 0.0      n/a      n/a 109,990 (80%)    ed83615 + siskin_uoc.sv of 14:40,
                                                                                                     grant of 11:06
5   ``siskin_uoc``   cts          -367.0 / -166,821     0.0 / 0.0      n/a      n/a 109,641 (80%)    as above
6   ``uoc_bank``     cts          0.0 / 0.0             0.0 / -0.04    n/a      n/a 14,120 (64%)     ff0fe79, bank files as 8b44015,
                                                                                                     ``inval_`` minimum 60 ps
6   ``uoc_bank``     grt          n/a                   n/a            18,128   n/a 14,120 (64%)     as above
7   ``uoc_bank``     grt          n/a                   n/a            190      n/a 13,993 (58%)     as run 6, trial strip of 188 rows
8   ``uoc_bank``     route        -108.3 / -20,892      -13.9 / -8.2   0        0   14,397 (57%)     as run 6, trial strip of 196 rows
9   ``uoc_bank``     route        -75.7 / -19,715       0.0 / 0.0      0        0   14,427 (55%)     as run 6, trial strip of 204 rows
10  ``uoc_bank``     route        -59.2 / -4,777        0.0 / 0.0      0        0   14,474 (53%)     as run 6, trial strip of 212 rows
11  ``uoc_bank``     grt          n/a                   n/a            18,128   n/a 14,120 (64%)     74ecdce, bank files as 8b44015,
                                                                                                     rebuilt from synthesis
12  ``uoc_bank``     route        -81.2 / -16,342       0.0 / 0.0      0        0   14,328 (57%)     as run 8, ``tagw_`` minimum 60 ps
                                                                                                     in a trial copy of the constraints
=== ================ ============ ===================== ============== ======== === ================ =================================

Run 4 repeated run 1 with the bank's tree view written with the clock pin
settings of the Siskin-UOC floorplan, section 6, and its slack and tree
were the same to the picosecond. Runs 3 and 5 read the delivery of run 2.
Runs 6 and 11 stopped on overflow at global routing, and runs 7 to 10 and 12
grew the bank strip from 172 rows for a trial only (Routing runs, section 5).
Run 11 gave the same figures as run 6 at every stage.

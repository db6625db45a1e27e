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
when synthesis read them. n/r marks a figure that was not recorded before the next
run replaced its report.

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
13  ``uoc_bank``     cts          -5.1 / -34            0.0 / 0.0      n/a      n/a 14,109 (56%)     8e69aee, bank files as 8b44015,
                                                                                                      ``tagw_`` minimum 60 ps, slew
                                                                                                      margin 20% on every repair
13  ``uoc_bank``     grt          -201.9 / -66,009      0.0 / -0.7     0        n/a 14,420 (57%)     as above
14  ``uoc_bank``     grt          -221.4 / -75,872      0.0 / -18.3    0        n/a 14,427 (57%)     as run 13, constraints read again
                                                                                                      at global route, macro clock
                                                                                                      buffers at the leaves
15  ``uoc_bank``     grt          -244.4 / -66,137      0.0 / 0.0      0        n/a 14,407 (57%)     as run 13, constraints read again
                                                                                                      at global route
16  ``uoc_bank``     cts          0.0 / 0.0             0.0 / 0.0      n/a      n/a 14,075 (56%)     as run 15, slew margin at global
                                                                                                      route only
16  ``uoc_bank``     grt          -194.5 / -38,466      0.0 / 0.0      0        n/a 14,356 (57%)     as above
17  ``uoc_bank``     grt          -188.5 / -57,089      0.0 / 0.0      0        n/a 14,397 (57%)     as run 16, two repair rounds
18  ``uoc_bank``     route        -58.7 / -6,280        0.0 / 0.0      0        0   14,356 (57%)     as run 16
18  ``uoc_bank``     eco          -30.0 / -2,515        0.0 / 0.0      0        0   14,357 (57%)     as run 16, two repair rounds
18  ``uoc_bank``     final        -31.0 / -2,853        0.0 / 0.0      0        0   14,357 (57%)     as above
19  ``uoc_bank``     grt          -181.8 / -48,119      0.0 / 0.0      0        n/a 14,325 (57%)     as run 16, scan enable under
                                                                                                      design repair
19  ``uoc_bank``     route        -79.0 / -19,218       0.0 / 0.0      0        0   14,325 (57%)     as above
19  ``uoc_bank``     eco          -50.4 / -9,797        0.0 / 0.0      0        0   14,329 (57%)     as above, three resize-only rounds
19  ``uoc_bank``     final        -51.6 / -10,426       0.0 / 0.0      0        0   14,329 (57%)     as above
20  ``uoc_delivery`` cts          -71.9 / -17,489       0.0 / 0.0      n/a      n/a 6,659 (70%)      b820b6f, delivery files as 11981c4,
                                                                                                      ``fill_`` inputs at 600 ps
20  ``uoc_delivery`` grt          n/a                   n/a            47,534   n/a 6,659 (70%)      as above
21  ``uoc_bank``     cts          -7.3 / -43            0.0 / 0.0      n/a      n/a 14,290 (57%)     as run 19, leaves aimed at 50 ps
21  ``uoc_bank``     grt          -195.4 / -85,682      0.0 / 0.0      0        n/a 14,480 (57%)     as above
21  ``uoc_bank``     route        -115.2 / -38,112      0.0 / 0.0      0        0   14,480 (57%)     as above
21  ``uoc_bank``     eco          -32.1 / -11,796       0.0 / 0.0      0        0   14,491 (57%)     as above
21  ``uoc_bank``     final        -32.0 / -11,560       0.0 / 0.0      0        0   14,491 (57%)     as above
22  ``uoc_bank``     eco          -36.0 / -12,136       0.0 / 0.0      0        0   14,491 (57%)     as run 21, slew repaired after
                                                                                                      routing
22  ``uoc_bank``     final        -36.6 / -12,372       0.0 / 0.0      0        0   14,491 (57%)     as above
23  ``uoc_delivery`` route        -4.6 / -5             0.0 / 0.0      0        0   6,635 (43%)      as run 20, trial strip of 120 rows
24  ``uoc_delivery`` grt          n/a                   n/a            6,647    n/a 6,517 (56%)      as run 20, trial strip of 90 rows
25  ``uoc_delivery`` route        n/a                   n/a            0        76  6,497 (50%)      as run 20, trial strip of 100 rows
26  ``uoc_delivery`` cts          0.0 / 0.0             0.0 / 0.0      n/a      n/a 6,564 (42%)      a597013, strip of 120 rows
26  ``uoc_delivery`` grt          -0.7 / -1             0.0 / 0.0      0        n/a 6,635 (43%)      as above
26  ``uoc_delivery`` route        -4.6 / -5             0.0 / 0.0      0        0   6,635 (43%)      as above
26  ``uoc_delivery`` final        0.0 / 0.0             0.0 / 0.0      0        0   6,635 (43%)      as above
27  ``uoc_delivery`` eco          0.0 / 0.0             -67.3 / -45.1  0        0   6,593 (42%)      strip of 122 rows, port nets held
                                                                                                      by dont_touch from the tree on
28  ``uoc_delivery`` grt          -8.7 / -20            0.0 / -0.1     0        n/a 6,611 (42%)      as run 27, port nets free, input
                                                                                                      port buffers mended
28  ``uoc_delivery`` eco          0.0 / 0.0             0.0 / 0.0      0        0   6,628 (42%)      as above
29  ``uoc_delivery`` grt          -1.5 / -2             0.0 / 0.0      0        n/a 6,595 (42%)      as run 28, ``fill_`` at 595 ps,
                                                                                                      repair to its 5 ps margin
29  ``uoc_delivery`` route        -1.7 / -7             0.0 / 0.0      0        0   6,595 (42%)      as above
29  ``uoc_delivery`` final        0.0 / 0.0             0.0 / 0.0      0        0   6,595 (42%)      as above
30  ``uoc_bank``     grt          -184.7 / -91,905      0.0 / 0.0      0        n/a 14,457 (57%)     a597013, SLVT for the repair after
                                                                                                      routing only, input port buffers
                                                                                                      mended
30  ``uoc_bank``     route        -111.3 / -40,612      0.0 / 0.0      0        0   14,457 (57%)     as above
30  ``uoc_bank``     final        -61.1 / -6,246        0.0 / 0.0      0        0   14,461 (57%)     as above, three repair rounds
31  ``uoc_bank``     eco          -14.5 / -573          0.0 / 0.0      0        0   14,464 (57%)     as run 30, eight repair rounds
31  ``uoc_bank``     final        -35.5 / -3,358        0.0 / 0.0      0        0   14,464 (57%)     as above
32  ``uoc_bank``     grt          -211.1 / -83,044      0.0 / -3.2     0        n/a 14,465 (57%)     as run 31, input budgets 20 ps
                                                                                                      lower
32  ``uoc_bank``     route        n/a                   n/a            0        5   n/a              as above, stopped on 5 shorts
33  ``uoc_bank``     eco          -14.5 / -573          0.0 / 0.0      0        0   14,464 (57%)     as run 31 (same figures at every
                                                                                                      stage)
33  ``uoc_bank``     final        -35.5 / -3,358        0.0 / 0.0      0        0   14,464 (57%)     as above
34  ``uoc_bank``     eco          -37.4 / -2,302        0.0 / 0.0      0        0   n/a              as run 33, ``hit_`` outputs repaired
                                                                                                      against 230 ps (own budgets shown)
35  ``uoc_bank``     route        -111.3 / -40,612      0.0 / 0.0      0        0   14,457 (57%)     as run 34, on a new machine
35  ``uoc_bank``     eco          -37.4 / -2,302        0.0 / 0.0      0        0   14,465 (57%)     as above (same figures as run 34)
35  ``uoc_bank``     final        -32.3 / -4,840        0.0 / 0.0      0        0   14,465 (57%)     as above
36  ``uoc_bank``     route        -99.1 / -25,182       0.0 / 0.0      0        0   14,427 (57%)     as run 35, clock tree of LVT
                                                                                                      buffers (not taken)
36  ``uoc_bank``     final        -4.6 / -15            0.0 / 0.0      0        0   14,519 (57%)     as above, 23 port registers over
                                                                                                      the 41.7 ps port skew
37  ``uoc_bank``     eco          -32.8 / -570          0.0 / 0.0      0        0   14,491 (57%)     as run 35, hold buffers removed on
                                                                                                      paths that miss setup
37  ``uoc_bank``     final        -26.8 / -2,015        0.0 / 0.0      0        0   14,491 (57%)     as above
38  ``uoc_bank``     final        -26.8 / -2,015        0.0 / 0.0      0        0   14,491 (57%)     as run 37, view's clk slew cap 25 ps
30  ``uoc_delivery`` eco          3.1 / 0.0             0.0 / 0.0      0        0   n/a              as run 29, on a new machine
31  ``uoc_delivery`` eco          5.0 / 0.0             0.0 / 0.0      0        0   6,594 (42%)      as run 30, hold buffers removed on
                                                                                                      paths that miss setup
31  ``uoc_delivery`` final        0.0 / 0.0             0.0 / 0.0      0        0   6,594 (42%)      as above
=== ================ ============ ===================== ============== ======== === ================ =================================

Run 4 repeated run 1 with the bank's tree view written with the clock pin
settings of the Siskin-UOC floorplan, section 6, and its slack and tree
were the same to the picosecond. Runs 3 and 5 read the delivery of run 2.
Runs 6 and 11 stopped on overflow at global routing, and runs 7 to 10 and 12
grew the bank strip from 172 rows for a trial only (Routing runs, section 5).
Run 11 gave the same figures as run 6 at every stage.

Runs 13 to 25 lay out the bank on the strip of 196 rows and the delivery on
its strip of 74 rows and on trial strips (Routing runs, sections 8 to 14,
and Delivery routing runs). Run 18 routed the global route of run 16 again
and gave the same figures there. The stage eco is the repair after detailed
routing. Runs 18, 19, 21 and 22 went through the whole sign-off. Runs 20
and 24 stopped on overflow at global routing, with the edges left short of
tracks after the last round, and run 25 stopped on router violations.

Runs 26 to 29 lay out the delivery on strips of 120 and 122 rows with the
committed flow (Delivery routing runs, section 5); run 29 went through the
whole sign-off. Runs 30 to 33 give the bank's repair after routing the SLVT
cells (Routing runs, section 14). Run 32 lowered the bank's input budgets
and stopped on router violations; run 33 repeated run 31 and went through
the whole sign-off. Setup of 0.0 in the table means met; the route report
gives no positive slack.

3 Top timing runs
-----------------

The runs below are those of the top-level timing runs record (runs T1 to
T17), each with the RTL and floorplan named. Hold was met at both corners in
every one but the global routes of T12 and T13 (-0.6 ps at the fast
corner). Overflow is the tracks over the adjusted capacity at global
route.

==== ================ ============ ===================== ============== ======== === ================ =================================
Run  Level            Stage        Setup WNS / TNS       Hold WNS       Overflow DRC Area (um2)       RTL state
==== ================ ============ ===================== ============== ======== === ================ =================================
T1   ``siskin_uoc``   place-repair -502.0 / -528,196     0.0 / 0.0      n/a      n/a 110,490 (80%)    67672a8 + victim set register
T2   ``siskin_uoc``   place-repair -440.1 / -382,965     0.0 / 0.0      n/a      n/a 110,269 (80%)    as T1, pLRU region
T3   ``siskin_uoc``   place-repair -439.0 / -488,840     0.0 / 0.0      n/a      n/a 110,657 (80%)    74ecdce
T3   ``siskin_uoc``   cts          -531.8 / -655,926     0.0 / 0.0      n/a      n/a n/a              74ecdce
T4   ``siskin_uoc``   place-repair -531.9 / -426,018     0.0 / 0.0      n/a      n/a 111,226 (78%)    3c1176b, 11.88 um grant channel
T5   ``siskin_uoc``   place-repair -140.6 / -51,386      0.0 / 0.0      n/a      n/a 110,220 (77%)    as T4, wires on M4 to M7
T5   ``siskin_uoc``   cts          -130.8 / -14,106      0.0 / 0.0      n/a      n/a n/a              as T4
T5   ``siskin_uoc``   grt          -349.4 / -185,266     0.0 / 0.0      5,870    n/a 110,892 (78%)    as T4
T6   ``siskin_uoc``   place-repair -184.0 / -71,321      0.0 / 0.0      n/a      n/a 122,806 (72%)    8e69aee, outline 586.980 um
T6   ``siskin_uoc``   cts          -141.6 / -11,234      0.0 / 0.0      n/a      n/a n/a              as above
T6   ``siskin_uoc``   grt          -171.4 / -66,741      0.0 / 0.0      716      n/a n/a              as above
T7   ``siskin_uoc``   grt          -171.4 / -66,741      0.0 / 0.0      716      n/a n/a              as T6, cures off from the
                                                                                                      environment (no effect)
T8   ``siskin_uoc``   place-repair -126.6 / -10,542      0.0 / 0.0      n/a      n/a n/a              62be4f7, cures off in the database
T8   ``siskin_uoc``   cts          -116.3 / -10,213      0.0 / 0.0      n/a      n/a n/a              as above
T8   ``siskin_uoc``   grt          -131.5 / -9,499       0.0 / 0.0      79       n/a 121,271 (71%)    as above
T9   ``siskin_uoc``   place-repair -140.7 / -15,103      0.0 / 0.0      n/a      n/a n/a              dc7f9c3, ready and issue registers
                                                                                                      in the grant region
T9   ``siskin_uoc``   cts          -111.8 / -10,958      0.0 / 0.0      n/a      n/a n/a              as above
T9   ``siskin_uoc``   grt          -90.0 / -8,562        0.0 / 0.0      67       n/a n/a              as above
T10  ``siskin_uoc``   place-repair -48.6 / -3,900        0.0 / 0.0      n/a      n/a n/a              0b51d7e
T10  ``siskin_uoc``   cts          -84.2 / -5,107        0.0 / 0.0      n/a      n/a n/a              0b51d7e
T10  ``siskin_uoc``   grt          -120.9 / -11,993      0.0 / 0.0      60       n/a n/a              0b51d7e
T10  ``siskin_uoc``   route        n/a                   n/a            n/a      174 n/a              trial detailed route of T10
T11  ``siskin_uoc``   cts          -133.0 / -10,882      0.0 / 0.0      n/a      n/a 120,728 (70%)    6f9c4dc, top grid on M3 straps,
                                                                                                      fetch region 120 um
T11  ``siskin_uoc``   grt          -123.4 / -9,627       0.0 / 0.0      135      n/a 120,791 (70%)    as above
T12  ``siskin_uoc``   cts          -48.3 / -2,747        0.0 / 0.0      n/a      n/a 120,746 (70%)    as T11, ready and issue registers
                                                                                                      in the grant region
T12  ``siskin_uoc``   grt          -90.5 / -4,121        0.0 / -0.6     85       n/a 121,185 (71%)    as above
T12  ``siskin_uoc``   route        -66.1 / -10,393       0.0 / 0.0      85       0   121,185 (71%)    as above
T13  ``siskin_uoc``   grt          -79.6 / -2,752        0.0 / -0.6     0        n/a 121,078 (71%)    as T12, M7 derated 10%
T13  ``siskin_uoc``   route        -57.3 / -6,081        0.0 / 0.0      0        0   121,078 (71%)    as above
T13  ``siskin_uoc``   eco          -51.9 / -1,436        0.0 / 0.0      0        0   121,105 (71%)    as above
T14  ``siskin_uoc``   grt          -54.3 / -2,030        0.0 / 0.0      9        n/a 120,945 (70%)    as T13, M3 straps 0.162 um every
                                                                                                      2.7 um
T14  ``siskin_uoc``   eco          -80.4 / -3,077        0.0 / 0.0      9        0   120,946 (70%)    as above
T15  ``siskin_uoc``   grt          -81.1 / -3,833        0.0 / 0.0      0        n/a 121,176 (71%)    as T13, M3 straps 0.306 um, scan
                                                                                                      port buffers
T15  ``siskin_uoc``   route        n/a                   n/a            0        4   n/a              as above, stopped on M2 shorts
T16  ``siskin_uoc``   grt          -90.0 / -10,156       0.0 / 0.0      1        n/a 121,065 (71%)    as T15, M3 straps 0.09 um every
                                                                                                      2.7 um
T16  ``siskin_uoc``   eco          -123.3 / -21,482      0.0 / 0.0      1        0   121,065 (71%)    as above
T17  ``siskin_uoc``   grt          -52.8 / -1,084        0.0 / 0.0      0        n/a 120,928 (70%)    as T13, scan port buffers
T17  ``siskin_uoc``   route        -69.2 / -3,789        0.0 / 0.0      0        0   120,928 (70%)    as above
T17  ``siskin_uoc``   eco          -69.2 / -3,797        0.0 / 0.0      0        0   120,929 (70%)    as above
T18  ``siskin_uoc``   cts          -5.9 / -11            0.0 / 0.0      n/a      n/a 126,732 (68%)    a597013 + routed partition views,
                                                                                                      outline 611.820 um
T18  ``siskin_uoc``   grt          0.0 / 0.0             0.0 / 0.0      0        n/a 126,865 (68%)    as above
T18  ``siskin_uoc``   route        n/a                   n/a            0        217 n/a              as above
T19  ``siskin_uoc``   cts          -34.7 / -121          0.0 / 0.0      n/a      n/a 126,721 (68%)    as T18, M6 pairs by query
T19  ``siskin_uoc``   grt          -15.3 / -223          0.0 / 0.0      0        n/a 127,108 (68%)    as above
T19  ``siskin_uoc``   route        n/a                   n/a            0        154 n/a              as above
T20  ``siskin_uoc``   cts          -44.7 / -358          0.0 / 0.0      n/a      n/a 126,956 (68%)    delivery run 29, bank run 33,
                                                                                                      outline 612.900 um
T20  ``siskin_uoc``   grt          -38.5 / -275          0.0 / 0.0      0        n/a 127,219 (68%)    as above
T20  ``siskin_uoc``   route        n/a                   n/a            0        152 n/a              as above
T21  ``siskin_uoc``   grt          -6.1 / -16            0.0 / 0.0      0        n/a 127,333 (68%)    ad06fa8, M3 and M6 pairs clear of
                                                                                                      the partitions' edges
T21  ``siskin_uoc``   final        0.0 / 0.0             0.0 / -2.3     0        0   127,333 (68%)    as above (views without their
                                                                                                      extraction)
T22  ``siskin_uoc``   cts          -73.2 / -3,790        0.0 / 0.0      n/a      n/a 126,972 (68%)    f741e23, views timed with their
                                                                                                      extraction
T22  ``siskin_uoc``   grt          -49.6 / -787          0.0 / 0.0      0        n/a 127,465 (68%)    as above
T22  ``siskin_uoc``   route        -75.6 / -9,541        0.0 / 0.0      0        0   127,465 (68%)    as above
T22  ``siskin_uoc``   final        -75.6 / -9,541        0.0 / 0.0      0        0   127,465 (68%)    as above
T23  ``siskin_uoc``   cts          -44.2 / -277          0.0 / 0.0      n/a      n/a 126,935 (68%)    bank run 35, delivery run 30
T23  ``siskin_uoc``   grt          -49.8 / -882          0.0 / 0.0      0        n/a n/a              as above
T23  ``siskin_uoc``   route        -73.4 / -7,587        0.0 / 0.0      0        0   127,459 (68%)    as above
T23  ``siskin_uoc``   final        -22.1 / -1,857        0.0 / 0.0      0        0   127,460 (68%)    as above
T24  ``siskin_uoc``   cts          -43.6 / -1,529        0.0 / 0.0      n/a      n/a 126,981 (68%)    bank run 37, delivery run 31, hold
                                                                                                      buffers removed on missing paths
T24  ``siskin_uoc``   grt          -22.3 / -257          0.0 / 0.0      0        n/a 127,361 (68%)    as above
T24  ``siskin_uoc``   route        -31.4 / -428          0.0 / 0.0      0        0   127,361 (68%)    as above
T24  ``siskin_uoc``   final        -29.8 / -323          0.0 / 0.0      0        0   127,361 (68%)    as above
T25  ``siskin_uoc``   cts          -45.3 / -1,312        0.0 / 0.0      n/a      n/a 127,000 (68%)    as T24, SLVT for the repair after
                                                                                                      routing
T25  ``siskin_uoc``   grt          -24.5 / -570          0.0 / 0.0      0        n/a 127,391 (68%)    as above
T25  ``siskin_uoc``   route        -39.9 / -606          0.0 / 0.0      0        0   127,391 (68%)    as above
T25  ``siskin_uoc``   final        -7.6 / -36            0.0 / 0.0      0        0   127,410 (68%)    as above
T26  ``siskin_uoc``   cts          -48.2 / -859          0.0 / 0.0      n/a      n/a 127,021 (68%)    as T25, bank run 38
T26  ``siskin_uoc``   grt          -45.1 / -2,329        0.0 / 0.0      0        n/a 127,419 (68%)    as above
T26  ``siskin_uoc``   route        -53.7 / -2,352        0.0 / 0.0      0        0   127,419 (68%)    as above
T26  ``siskin_uoc``   final        -0.4 / -0.4           0.0 / 0.0      0        0   127,393 (68%)    as above
T27  ``siskin_uoc``   final        -22.1 / -164          0.0 / 0.0      0        0   127,259 (68%)    as T26, M8 and M9 straps every
                                                                                                      10.8 um (not taken)
==== ================ ============ ===================== ============== ======== === ================ =================================

4 Runs on the end-group floorplan
---------------------------------

The runs below lay out the bank with its macros in two groups at the
strip's ends (the floorplan runs of the bank strip), the delivery with its
slices under the new columns (the delivery routing runs, section 7) and the
top on the outline of 559.440 x 279.720 um (T28 on 561.060 x 280.530 um).
Runs 39 to 43 ran at four threads from worktrees of bac5a38 and stopped at
global route; every other run ran at eight threads. Hold is slow / fast.

==== ================ ============ ===================== ============== ======== === ================ =================================
Run  Level            Stage        Setup WNS / TNS       Hold WNS       Overflow DRC Area (um2)       Change
==== ================ ============ ===================== ============== ======== === ================ =================================
39   ``uoc_bank``     grt          n/a                   n/a            38,428   n/a 14,134 (64%)     committed plan at 172 rows
40   ``uoc_bank``     grt          n/a                   n/a            27,377   n/a 14,381 (65%)     data pins in the pin columns
41   ``uoc_bank``     grt          n/a                   n/a            11,866   n/a 14,151 (64%)     macros at the ends, halves between
42   ``uoc_bank``     grt          n/a                   n/a            21,130   n/a 14,190 (64%)     macros on the south edge
43   ``uoc_bank``     grt          0.0 / 0.0             0.0 / -10.4    420      n/a 14,191 (64%)     all logic between the groups
44   ``uoc_bank``     route        -14.2 / -518          0.0 / 0.0      420      0   14,191 (64%)     as 43
44   ``uoc_bank``     final        0.0 / 0.0             0.0 / 0.0      420      0   14,181 (64%)     as 43
45   ``uoc_bank``     final        -21.0 / -602          0.0 / 0.0      372      0   14,104 (64%)     chains end on reset registers
46   ``uoc_bank``     final        -9.5 / -873           0.0 / 0.0      n/a      0   14,236 (64%)     macros from leaf outputs
47   ``uoc_bank``     route        -14.7 / -782          0.0 / 0.0      n/a      0   n/a              macros behind three buffers
47   ``uoc_bank``     final        0.0 / 0.0             0.0 / 0.0      372      0   14,233 (64%)     as above
48   ``uoc_bank``     route        -61.0 / -5,443        0.0 / 0.0      n/a      0   n/a              macros on leaf outputs, view
                                                                                                      path -15 ps
48   ``uoc_bank``     final        -3.4 / -9.8           0.0 / -0.3     n/a      0   n/a              as above
49   ``uoc_bank``     grt          -7.4 / -30.2          0.0 / -3.3     490      n/a 14,239 (64%)     macros from the tree's last level
49   ``uoc_bank``     route        -17.4 / -925.6        0.0 / 0.0      490      0   14,239 (64%)     as above
49   ``uoc_bank``     final        0.0 / 0.0             0.0 / 0.0      490      0   14,200 (64%)     as above
32   ``uoc_delivery`` grt          -40.4 / n/a           0.0 / 0.0      16,165   n/a n/a              pins under the new columns
32   ``uoc_delivery`` route        n/a                   n/a            16,165   2   n/a              as above, stopped on violations
33   ``uoc_delivery`` grt          -161.3 / -49,239      0.0 / 0.0      481      n/a 6,640 (42%)      slice regions
34   ``uoc_delivery`` grt          -13.2 / -42.2         0.0 / 0.0      699      n/a 6,734 (43%)      stage registers free
35   ``uoc_delivery`` final        -16.3 / -45.8         0.0 / 0.0      909      0   6,708 (43%)      chains end on reset registers
36   ``uoc_delivery`` final        -16.3 / -45.8         0.0 / 0.0      909      0   6,708 (43%)      eight repair rounds
37   ``uoc_delivery`` final        0.0 / 0.0             0.0 / 0.0      936      0   6,759 (43%)      SLVT for the repair after routing
38   ``uoc_delivery`` final        0.0 / 0.0             0.0 / 0.0      936      0   6,759 (43%)      outputs buffered after repair
39   ``uoc_delivery`` final        -18.8 / -1,704        0.0 / 0.0      936      0   n/a              later clocks on input capture
                                                                                                      registers (not taken)
40   ``uoc_delivery`` final        0.0 / 0.0             0.0 / 0.0      n/a      0   6,764 (43%)      setup repair of 38 on sign-off's
                                                                                                      parasitics, -2.2 ps in OpenROAD
41   ``uoc_delivery`` final        -0.3 / -0.3           0.0 / 0.0      n/a      0   n/a              40 with a later clock on
                                                                                                      fill_ready, in OpenROAD
42   ``uoc_delivery`` final        +3.9 / 0.0            0.0 / 0.0      n/a      0   n/a              41 with drive strengths on the
                                                                                                      sign-off extraction, in OpenROAD
43   ``uoc_delivery`` final        +3.9 / 0.0            0.0 / 0.0      936      0   6,764 (43%)      42 as the final stage's step on
                                                                                                      its own extraction, in OpenROAD
T28  ``siskin_uoc``   grt          n/a                   n/a            n/a      n/a n/a              stopped, no access to 322 fill
                                                                                                      pins of the delivery
T29  ``siskin_uoc``   final        0.0 / 0.0             0.0 / 0.0      3        0   114,744 (74%)    bank 47, delivery 38
T30  ``siskin_uoc``   final        0.0 / 0.0             0.0 / 0.0      1        0   114,610 (73%)    bank 48, view path -15 ps
T31  ``siskin_uoc``   cts          -66.9 / -600          0.0 / 0.0      n/a      n/a 114,439 (73%)    bank 49, delivery 38
T31  ``siskin_uoc``   grt          -67.1 / -410          0.0 / 0.0      5        n/a 114,639 (74%)    as above
T31  ``siskin_uoc``   route        -48.9 / -653          0.0 / 0.0      5        0   114,639 (74%)    as above
T31  ``siskin_uoc``   final        0.0 / 0.0             0.0 / 0.0      5        0   114,639 (74%)    as above
T32  ``siskin_uoc``   final        0.0 / 0.0             0.0 / 0.0      0        0   114,655 (74%)    as T31, hold margin 16 ps (not
                                                                                                      taken)
T33  ``siskin_uoc``   cts          -48.5 / -545          0.0 / 0.0      n/a      n/a 114,440 (73%)    bank 49, delivery 43
T33  ``siskin_uoc``   grt          -22.7 / -44           0.0 / 0.0      2        n/a 114,797 (74%)    as above
T33  ``siskin_uoc``   route        -26.3 / -382          0.0 / 0.0      2        0   114,797 (74%)    as above
T33  ``siskin_uoc``   final        0.0 / 0.0             0.0 / 0.0      2        0   114,797 (74%)    as above
T34  ``siskin_uoc``   final        0.0 / 0.0             0.0 / 0.0      2        0   114,826 (74%)    T33 with L3 leaves and lookup
                                                                                                      ports repaired for flat view
T35  ``siskin_uoc``   cts          -49.1 / -948          0.0 / 0.0      n/a      n/a 114,422 (73%)    849c2e5: mended register port,
                                                                                                      grid ending on M7, views as built
T35  ``siskin_uoc``   grt          -25.1 / -64           0.0 / 0.0      n/r      n/a 114,890 (74%)    as above
T35  ``siskin_uoc``   route        -42.6 / -225          0.0 / 0.0      n/r      0   114,890 (74%)    as above
T35  ``siskin_uoc``   final        0.0 / 0.0             0.0 / 0.0      n/r      0   114,913 (74%)    as above (flat setup -21.5)
T36  ``siskin_uoc``   cts          -7.1 / -7             0.0 / 0.0      n/a      n/a n/r              T35 with the fill and south reset
                                                                                                      synchronizers beside their pins
T36  ``siskin_uoc``   route        -29.2 / -239          0.0 / 0.0      n/r      0   n/r              as above
T36  ``siskin_uoc``   final        0.0 / 0.0             0.0 / 0.0      n/r      0   n/r              as above (L3 62.0 ps at SS)
T37  ``siskin_uoc``   cts          -8.5 / -16            0.0 / 0.0      n/a      n/a n/r              T36 with the bank's tree view 12
                                                                                                      ps early
T37  ``siskin_uoc``   final        0.0 / 0.0             0.0 / 0.0      n/r      0   n/r              as above (flat -4.4 at inval_ready)
T38  ``siskin_uoc``   cts          0.0 / 0.0             0.0 / 0.0      n/a      n/a 114,472 (73%)    T37 with the core reset
                                                                                                      synchronizer east of the fetch
                                                                                                      region
T38  ``siskin_uoc``   grt          -21.8 / -170          0.0 / 0.0      4        n/a 114,650 (74%)    as above
T38  ``siskin_uoc``   route        -15.9 / -93           0.0 / 0.0      4        0   114,650 (74%)    as above
T38  ``siskin_uoc``   final        0.0 / 0.0             0.0 / 0.0      4        0   114,668 (74%)    as above (flat and clock tree
                                                                                                      pass)
==== ================ ============ ===================== ============== ======== === ================ =================================

The delivery's attempts at 74 rows (runs/delivery_60.rst) ran at four
threads from a working copy of bac5a38 with slice regions under the columns
of the time, and stopped at global route; their setup is that after the
tree. The trial strips of 90 and 98 rows went further.

==== ================ ============ ===================== ============== ======== === ================ =================================
Run  Level            Stage        Setup WNS / TNS       Hold WNS       Overflow DRC Area (um2)       Change
==== ================ ============ ===================== ============== ======== === ================ =================================
D0   ``uoc_delivery`` grt          -79.3 / n/a           n/a            315,722  n/a n/a              committed settings at 74 rows
D1   ``uoc_delivery`` grt          -160.1 / n/a          n/a            311,183  n/a n/a              60 um slice regions
D2   ``uoc_delivery`` grt          -102.9 / n/a          n/a            232,647  n/a n/a              50 um slices, 6 um middle gap
D3   ``uoc_delivery`` grt          -98.6 / n/a           n/a            188,612  n/a n/a              47 um slices, queue pins under
                                                                                                      the slices
D4   ``uoc_delivery`` grt          -101.1 / n/a          n/a            312,792  n/a n/a              44 um slices, a channel a slice
D5   ``uoc_delivery`` grt          -101.7 / n/a          n/a            187,019  n/a n/a              49 um slices, four channels
D6   ``uoc_delivery`` grt          -85.2 / n/a           n/a            116,886  n/a n/a              as D5, fill pins under the slices
D7   ``uoc_delivery`` grt          -101.0 / n/a          n/a            136,944  n/a n/a              as D6, placement not timing-driven
D8   ``uoc_delivery`` grt          -82.8 / n/a           n/a            115,622  n/a n/a              as D6, 48 um slices, a channel
                                                                                                      every 12 um
D9   ``uoc_delivery`` grt          -84.1 / n/a           n/a            165,765  n/a n/a              as D8, slices split by unit
D10  ``uoc_delivery`` grt          n/a                   n/a            51,127   n/a n/a              as D8, layer adjustment 0.10
D11  ``uoc_delivery`` route        -104.0 / n/a          n/a            13,340   0   n/a              as D8 on 90 rows; repair left 3
                                                                                                      violations
D12  ``uoc_delivery`` final        -41.0 / -2,474        met            7,686    0   n/a              as D8 on 98 rows
==== ================ ============ ===================== ============== ======== === ================ =================================

Run 38 gave the same figures as run 37 at every stage, and so did the
delivery of T31, which the changed tree hook laid out again. Run 39's repair
put a buffer ahead of the clock pins of 179 registers and moved their port
budgets' reference, and 34 port registers then stood over the 41.7 ps port
skew. T28 placed the delivery 5.13 um above the die's edge, 6 nm off the
top's M4 tracks at its west-edge pins. T32 kept 16 ps of hold margin in the
top's repair against 6: flat timing then missed hold by 5.4 ps at the same
fill inputs into the delivery (5.1 ps in T31) and setup by 12.4 ps (met by
3.9 ps in T31), so T31 stood until delivery run 43. Runs 41 and 42 were
made in a work area of their own and timed in OpenROAD as sign-off times
the final DEF, and run 43 is the delivery's final stage with the same
repair (runs/route_delivery.rst, section 9). T33 is T31's floorplan and
placement with the clock tree and every later stage made again on run 43's
views (``make final-siskin_uoc FLOW_THREADS=8``, 104 s from the tree), and
a clean clone laid out every level again with the same final reports.

T9's ready and issue registers in the grant region took the grant's pop off
their path but put the lookup pins' accept on it, and were taken back in T10.
The trial route of T10 left 174 router violations, which stop extraction.

Runs T11 to T17 read the bank's views of 18:46 and the delivery's of 18:06,
and are described in the top-level timing runs record, sections 3 and 4.
The final stage of T13, T14 and T17 wrote the top's database, DEF and
netlist, and stopped at the merged GDS on a partition GDS that did not
exist then.

5 Revision B0 by gate edits
---------------------------

The runs below added B0's gates to the final database of bank run 49, with
every A0 cell locked (the revision B0 ECO record has their causes).

==== ================ ============ ===================== ============== ======== === ================ =================================
Run  Level            Stage        Setup WNS / TNS       Hold WNS       Overflow DRC Area (um2)       Change
==== ================ ============ ===================== ============== ======== === ================ =================================
E1   ``uoc_bank``     B0 edits     -229.8 / n/a          +3.0           n/a      0   n/a              30 cells at the middle of their
                                                                                                      pins
E2   ``uoc_bank``     B0 edits     -87.9 / n/a           +3.1           n/a      0   n/a              enable left out of the middle,
                                                                                                      SLVT selects
E3   ``uoc_bank``     B0 final     -85.0 / -1,735.1      met            n/a      0   14,203 (64%)     E2 and a sizing round
E4   ``uoc_bank``     B0 final     -31.1 / -417.6        met            n/a      0   14,206 (64%)     E3, fused match from the read
                                                                                                      registers (45 cells)
E5   ``siskin_uoc``   B0 trial     -147.6 / -32,944.7    met            n/a      0   114,643 (74%)    33 cells from an edit list that
                                                                                                      differs from B0 (not B0)
E6   ``uoc_bank``     B0 final     -88.2 / -2,228.6      met            n/a      0   14,203 (64%)     E3 with a select rebuilt from
                                                                                                      the new matches (31 cells)
E7   ``uoc_bank``     B0 final     -1.4 / -1.4           met            n/a      0   14,203 (64%)     E6 with the enable's own budget
                                                                                                      and 192 A0 cells swapped to SLVT
E5b  ``siskin_uoc``   B0 trial     -88.0 / -1,645.1      met            n/a      0   114,643 (74%)    E5's list with E7's bank views
                                                                                                      and 1,331 cells swapped to SLVT
E8   ``uoc_bank``     B0 final     met                   met            n/a      0   n/a              select and variant rule in A0
                                                                                                      gates (24 cells, 11 moved)
E9   ``uoc_bank``     B0 final     met                   met            n/a      0   14,204 (64%)     E8 with a buffer at the enable
                                                                                                      (25 cells, 9 moved)
E10  ``siskin_uoc``   B0 trial     -78.7 / -1,492.4      met            n/a      0   114,644 (74%)    third list (42 cells, not B0 on
                                                                                                      new seeds), E9's bank views
E11  ``uoc_bank``     B0 final     met                   met            n/a      0   14,204 (64%)     E9 with 16 output buffers at
                                                                                                      their pins and the hit paths in
                                                                                                      SLVT (25 cells, 26 moved)
E12  ``siskin_uoc``   B0 trial     -76.6 / -362.1        met            n/a      0   114,644 (74%)    first line in two levels (44
                                                                                                      cells, not B0), E11's views
E13  ``siskin_uoc``   B0 trial     -74.5 / -206.1        met            n/a      0   114,644 (74%)    E12 with the new gates' A0
                                                                                                      drivers sized
E22  ``siskin_uoc``   B0 trial     met                   met            n/a      0   114,646 (74%)    bank 0's first line in one AO21,
                                                                                                      registers in SLVT, two sizing
                                                                                                      rounds (48 cells, not B0)
E23  ``siskin_uoc``   B0 final     -2.6 / -2.6           met            n/a      0   114,645 (74%)    E22's first line on the list that
                                                                                                      is B0 (47 cells, proved
                                                                                                      equivalent)
E24  ``siskin_uoc``   B0 final     met                   met            n/a      0   114,803 (74%)    E23's ECO on A0's top T33 (47
                                                                                                      cells, proved equivalent, 4 A0
                                                                                                      cells moved)
E25  ``siskin_uoc``   B0 final     met                   met            n/a      0   114,832 (74%)    the same ECO on A0's top T34 (47
                                                                                                      cells, proved equivalent, 4 A0
                                                                                                      cells moved, 357 to SLVT)
E26  ``siskin_uoc``   B0 final     -14.4 / n/r           met            n/a      0   n/r              the mended crossing rule on A0's
                                                                                                      T38 (50 cells, proved
                                                                                                      equivalent, 13 A0 cells moved,
                                                                                                      230 to SLVT)
==== ================ ============ ===================== ============== ======== === ================ =================================

.. =============================================================================
.. top_timing.rst : top-level timing and routing runs, T1 to T27
.. =============================================================================

Top-level timing runs
=====================

The top was placed on the floorplan of its partitions' abstracts and taken
through placement repair, the clock tree and, from run T5 on, global routing
with repair, and from T12 on through detailed routing, the repair after
routing and the final stage. Each run below changed one or more causes that
the run before it had shown in its failing paths or router report. The
figures are setup at the slow corner, as WNS and TNS in ps. Hold was met at
both corners in every run but the global routes of T12 and T13 (-0.6 ps at
the fast corner), and after every repair. The runs are numbered T1 to T17
in the table of runs.

1 Causes and fixes
------------------

**Victim select behind the delivery (T1).** Run 5 failed by 367 ps from
``u_delivery/wr_set`` into ``u_plru.victim_way`` and ``u_grant.write_open``:
the set left the delivery 535 ps after the edge and still had a 64-way
select of 704 tree flops ahead of it. The set is now registered at the top
(binary and one-hot) and the victim is read from the register a cycle later,
so the grant waits two cycles after ``wr_req`` rises (the specification,
section 4.8). The grant no longer reads ``wr_req`` in its own cycle either:
a bank is opened only for a request that was up and not granted in the cycle
before, with one more blocked edge after an invalidation, and a check in the
grant stops the simulation if a bank is ever open while the request is low.
The check failed races, reset_core and random until that edge was blocked.

**pLRU spread along a channel (T1, T2, T6).** The update of 704 tree flops
from five records and the 64-way victim select missed by 502 ps in T1, with
20 or more buffers on each path, because the placer spread the trees along
the channels. A region in the east column took them off the worst list at
placement (T2), but a strip 165 um tall still missed by 350 ps at global
route (T5). A 50 um square beside the middle channel (T6) brought them
within 110 ps, and with the crosstalk cures off (T8) within 50 ps.

**Grant channel and reset fan-out (T3, T4).** The hit queues, grant and
credits filled 300 um of a 7.02 um channel solid, and one reset register
drove every flop of the top. The channel between banks 1 and 2 became the
only 11.88 um channel, the region shrank to its middle 220 um, and each
region got a reset leaf of its own. Placement alone did not show the gain
(T4 at -531.9 ps), because of the next cause.

**Wire estimates (T5).** The platform estimates signal wires from M2 and M3.
The top's long nets cross the partitions, which take M1 to M5, so they can
only run on M6 and M7 there. Estimated from M4 to M7, placement repair went
from -531.9 to -140.6 ps with 7 times fewer failing picoseconds, and global
route confirmed the direction (-349 ps in T5 against the placement's -141,
with the congested first outline).

**Outline for the routable bank (T6).** The bank grew by 24 rows to route
(the routing runs of the bank), and the top grew to 586.980 x 293.490 um.
Its scan pins moved from the west edge to the north edge above the
partitions' scan pins, since the chains of bank 3 had run 478 um.

**Crosstalk cures over the partitions (T7, T8).** At global route of T6 the
repair put 9,717 buffers into 8,181 nets, one about every 20 um of the long
nets over the partitions, for crosstalk that no limit asks for: 20 buffers
on the 410 um of ``tagw_tag``. T7 tried to turn the cures off from the
environment and changed nothing. Set in the database at the floorplan (the
router's settings under ``tools/``), the same global route put 50 buffers
in, and every stage improved (T8).

**Late pins into registers far away (T9).** The remaining misses of T8 were
the invalidation pin's same-cycle accept into ``u_grant.write_open`` (430 um,
-83 ps) and into the sequencers' chain bit, chain 15's scan pins timed
against ``clk`` although its flops are on ``reg_clk`` (-107 ps), the fill
inputs against a delivery budget that assumed 20 um at the top where the
side column is 53 um wide (-119 ps), and the grant's pop into the
sequencers' ready and issue registers in the north strip (-40 ps). The
write block and the chain bit now start from the registered accept (the
pipeline model passed with writes allowed at c+1; the bank's same-edge
compare covers the write at the clearing edge), chain 15's ports take their
budget from ``reg_clk``, the delivery's fill inputs take 600 ps, and the
ready and issue registers sit with the grant.

2 Figures
---------

The table below gives each run's stages.

===  =================================  =====================  =====================  =====================
Run  Change                             Placement repair       Clock tree             Global route
===  =================================  =====================  =====================  =====================
T1   victim from a registered set       -502.0 / -528,196      n/a                    n/a
T2   pLRU region, east column           -440.1 / -382,965      n/a                    n/a
T3   write grant off ``wr_req``         -439.0 / -488,840      -531.8 / -655,926      n/a
T4   11.88 um channel, reset leaves     -531.9 / -426,018      n/a                    n/a
T5   wires estimated on M4 to M7        -140.6 / -51,386       -130.8 / -14,106       -349.4 / -185,266
T6   new outline, pLRU square,          -184.0 / -71,321       -141.6 / -11,234       -171.4 / -66,741
     scan pins north
T7   cures off from the environment     -184.0 / -71,321       -141.6 / -11,234       -171.4 / -66,741
T8   cures off in the database          -126.6 / -10,542       -116.3 / -10,213       -131.5 / -9,499
T9   registered invalidation, fill and  -140.7 / -15,103       -111.8 / -10,958       -90.0 / -8,562
     chain 15 budgets, ready and issue
     registers in the grant region
T10  ready and issue back in the north  -48.6 / -3,900         -84.2 / -5,107         -120.9 / -11,993
T11  M3 straps, M6 pairs off the        n/a                    -133.0 / -10,882       -123.4 / -9,627
     edges, fetch region 120 um,
     routing hooks
T12  ready and issue in the grant       n/a                    -48.3 / -2,747         -90.5 / -4,121
     region again
T13  M7 derated 10%                     n/a                    -48.3 / -2,747         -79.6 / -2,752
T14  M3 straps 0.162 um every 2.7 um    n/a                    -84.7 / -6,619         -54.3 / -2,030
T15  M3 straps 0.306 um, scan port      n/a                    -52.0 / -1,794         -81.1 / -3,833
     buffers
T16  M3 straps 0.09 um every 2.7 um     n/a                    -121.1 / -20,091       -90.0 / -10,156
T17  T13's grid, scan port buffers      n/a                    -63.5 / -4,525         -52.8 / -1,084
===  =================================  =====================  =====================  =====================

Global route of T5 and T6 ended with 5,594 and 703 gcell edges over the
adjusted capacity, all with free tracks, and T8 with 79 tracks over it. The
clock tree of T8 reached the registers in 582 to 619 ps at the slow corner.

T9's ready and issue registers took the grant's pop off their path but put
the lookup pins' accept on it (-74 ps at global route), and went back to the
north strip in T10. T10's remaining misses at global route are the fill
inputs into the delivery's view, which was written before the delivery's
fill budget grew to 600 ps (-116 ps), the follows compare from the lookup
pins (-78 ps) and the grant's pop into the ready registers (-72 ps). A trial
detailed route of T10 left 174 router violations, on M4 above the delivery's
north pins and as M6 shorts to VSS at bank 1's south edge, and extraction
refuses a layout with shorts.

3 Routing to a clean layout
---------------------------

Runs T11 to T17 take the top through detailed routing, the repair after
routing and the final stage. They read the bank's views of 18:46 and the
delivery's views of 18:06 (the delivery's with its fill inputs at 600 ps),
both from the partitions' clock-tree stage. The top's floorplan and all its
later stages are redone in each run, in about five minutes to the repair.

**M4 violations above the delivery (T11).** The partitions' signal pins
are M5 stubs 0.084 um deep, 0.1 to 0.2 um apart along their north and south
edges. The top's M5 straps (a pair every 5.4 um) ran up each channel and
ended at the first rail, 0.25 um above the delivery's north edge, so that
every pair stood right over three or four delivery pins. The delivery
covers M6, so those pins can only be reached on M5 from the north, and the
router had to turn their wires onto M4 in the 0.25 um gap. The 120
violations on M4 at y = 25.8 um repeat every 5.4 um, exactly at the straps.
The rails now rise to M6 on M3 straps, which no pin is on, and the M5 tracks
in front of every edge are free.

**M6 shorts at bank 1's south edge (T11).** The top's M6 pairs repeated
every 5.4 um from 0.513 um, and the VSS strap at 162.639 to 162.927 um lay
over bank 1's south edge at 162.810 um. Bank pins under a top M5 strap are
reached from M6 over the bank, where the strap was, and the router left 51
shorts with VSS there. The partition edges fall 0.27, 0.81, 1.89, 2.43,
3.51, 4.05 and 5.13 um above a multiple of 5.4 um, and the pairs now lie
between 1.014 and 1.686 um above one (offset 0.888 um), 0.12 um clear of the
nearest edge.

Both causes were proved on T10's global routes, with the grid rebuilt and
the detailed route run again in a scratch area. The results are given in
the table below.

=========================================  ==========  ===================================
Grid on T10's global routes                Violations  Kinds
=========================================  ==========  ===================================
M5 straps, M6 from 0.513 um (T10)          174         M4 above the delivery, M6 shorts
                                                       at bank 1
M5 straps, M6 from 0.888 um                113         M4 above the delivery only
M3 straps, M6 from 0.888 um                0           none
=========================================  ==========  ===================================

**Routing hooks (T11).** The top now takes the bank's routing settings: the
layers and capacity set before global routing, the constraints read again
and the repair on the global routes, fill ahead of detailed routing and a
stop on any router violation, with the antenna repair rounds. The final
report sets the resistance of M8 and M9 (8.4e-3 and 8.9e-3, the extraction
rules' values), since the drop analysis stops on straps without it.

**Fetch region and the ready registers (T11, T12).** The fetch region
shrank from 240 um to 120 um about the middle, where the 218 fetch pins
span 42 um. The sequencers' 280 um2 of cells fit easily, and the follows
compare from ``lookup_addr`` came within 31 ps after routing. The ready and
issue registers went back into the grant region, since the pop into them
had risen to -92 ps. T9 had found that the lookup accept then moves onto
their path, but with the compact fetch region it met at global route
(-1.6 ps on ``issue`` in T12) and after routing.

**Overflow on M7 (T13).** M7 is the only vertical layer over the
partitions, and global routing left 85 gcell edges one track over there,
in the middle of the die. Those routed without a violation in T12. The top
derates M7 by 10% in place of 25%, since no cell pin or supply via takes
its tracks over the partitions, and T13 ended global routing with none over.

**Drop in the grant channel (T13 to T17).** With M3 straps of 0.09 um every
5.4 um, the final report's drop analysis put the worst rail in the grant
channel 2.1% low, against 1.55% with the M5 straps before them and a limit
of 1.0%. Wider and denser straps were tried on the same layout, and each
was then laid out once. Their figures are given in the table below.

==============================  ===========  ============================================
M3 straps                       Worst drop   Layout
==============================  ===========  ============================================
0.090 um every 5.4 um           2.10%        clean (T13, T17)
0.090 um every 2.7 um           1.37%        1 track over at global route (T16)
0.162 um every 2.7 um           1.02%        9 tracks over at global route (T14)
0.306 um every 5.4 um           1.11%        4 M2 shorts in the grant region (T15)
==============================  ===========  ============================================

T17 keeps the narrow straps every 5.4 um, so the drop stays open.

**Scan port buffers (T15).** The partial sign-off of T14 found nine scan
ports that meet a partition pin with no buffer between. The stitch holds
the scan port nets while global placement buffers the other ports, and
most of the top's chains run through a partition alone. A buffer now goes
on every scan port that has none, after the stitch (30 ports).

4 Routed figures
----------------

The table below gives the routed stages. Setup is at the slow corner on
extracted wires, hold is slow / fast, and DRC is the router's violations.
Every run that reached detailed routing left no unrouted net and no antenna
violation.

===  ========  =====================  ===========  ========  ===
Run  Stage     Setup WNS / TNS        Hold         Overflow  DRC
===  ========  =====================  ===========  ========  ===
T12  route     -66.1 / -10,393        0.0 / 0.0    85        0
T13  route     -57.3 / -6,081         0.0 / 0.0    0         0
T13  eco       -51.9 / -1,436         11.6 / 1.4   0         0
T14  route     -80.4 / -3,055         0.0 / 0.0    9         0
T14  eco       -80.4 / -3,077         24.4 / 1.1   9         0
T15  route     stopped                n/a          0         4
T16  route     -123.3 / -21,538       0.0 / 0.0    1         0
T16  eco       -123.3 / -21,482       27.3 / 3.8   1         0
T17  route     -69.2 / -3,789         0.0 / 0.0    0         0
T17  eco       -69.2 / -3,797         20.2 / 4.5   0         0
===  ========  =====================  ===========  ========  ===

The setup of T13 to T17 moves by up to 70 ps between runs of the same
netlist, and almost all of it is on the bank's hit reports. Each grid
changes the routability that the placer sees, and with it the clock tree,
which put the banks' clock pins 375 to 470 ps before the hit queues'
registers. The worst paths of T17 after the repair are listed in the table
below.

=================================================  ====================  ===========  ==================================
Path                                               Kind                  Slack (ps)   Cause
=================================================  ====================  ===========  ==================================
``u_bank0/hit_main`` to ``u_hit_queue.control``    partition to top      -69          bank's output at its 150 ps budget,
                                                                                      then 130 um and four gates
``u_sequencer.ready``                              top                   -35 to -15   750 ps of logic from the pop
``lookup_addr`` to ``accepted_follows``            port to top           -31 to -2    compare after a 375 ps input
``fill_uop`` into ``u_delivery``                   port to partition     -27          delivery's view, 160 um of wire
``fill_ready``                                     partition to port     -21          delivery's view, 200 um of wire
=================================================  ====================  ===========  ==================================

The repair after routing sizes cells only, and on T14 to T17 it found
nothing to gain on these paths. The hit reports leave the bank 450 to 480 ps
after its clock pin, inside the bank's 150 ps output budget, and the hit
queue's update after them takes about 180 ps of logic and 60 ps of wire.
The budget split leaves no room for that, which is a matter for the bank's
budgets rather than the top's floorplan.

5 Routed partition views (T18 to T22)
-------------------------------------

From T18 the top's tree and every later stage read the views of the routed
partitions (``TREE_VIEWS = final``), with a typical view of each partition
for sign-off's typical corner, and the outline is 612.900 x 306.450 um
around the delivery's strip of 122 rows (120 in T18 and T19). The runs
were made with ``make final-siskin_uoc FLOW_THREADS=8``.

=====  ===========================================  ==========  ==========  ==========  ==============================
Run    Change                                       Clock tree  Global      Detailed    Outcome
                                                    WNS (ps)    route (ps)  route (ps)
=====  ===========================================  ==========  ==========  ==========  ==============================
T18    routed views, outline 611.820 um, M6 offset  -5.9        met         n/a         217 router violations at
       0.888                                                                            bank 2's north edge under an
                                                                                        M6 pair
T19    M6 pairs placed by query (offset 0.348)      -34.7       -15.3       n/a         154 violations, 153 on M4 and
                                                                                        V4 at the delivery's north
                                                                                        edge, 0.204 um under an M6
                                                                                        pair
T20    delivery 122 rows, bank run 33, outline      -44.7       -38.5       n/a         152 violations at the same
       612.900 um                                                                       edge, and 71 at an M3 pair
                                                                                        0.05 um west of the strips
T21    M3 and M6 pairs clear of the edges, 1.0 um   met         -6.1        -0.0        0 violations; ECO met by its
       above the delivery's north edge                                                  own extraction (+6.5 ps),
                                                                                        hold -2.3 ps at FF in the
                                                                                        final report
T22    views timed with their extraction read       -73.2       -49.6       -75.6       0 violations; the ECO found
       back                                                                             nothing to change; hold met
=====  ===========================================  ==========  ==========  ==========  ==============================

T21's layout passed sign-off's slack and electrical checks through the
partitions' views, but the project's flat timing of the three routed levels
missed setup by 321.7 ps at SS (``u_bank0`` ``mismatch_q`` to the hit
queue's ``control``) and hold by 42.7 ps at SS and 71.9 ps at FF, and the
flat clock tree check read 211.7 ps of skew. The views were at fault: the
script that writes them extracted the routed partition but did not read the
extraction back, and this session times a net as unloaded until it does.
The bank's view then gave a clock latency of 276 ps against 379 and a
``hit_main`` path of 333 ps after its register against 639. The top's tree,
which balances its registers against the view's clock tree path, put them
about 190 ps before the banks' registers, and its repair saw the hit reports
400 ps early. With the extraction read back (commit f741e23), the views
time T21's top at -319.7 ps, as flat timing does.

T22 was laid out against those views. The tree now clocks the top's
registers at 644 to 656 ps at SS, level with the banks' registers behind
their clock pins at 194 to 211 ps. Its worst paths are the banks' hit
reports into the hit queues' ``control`` and ``payload`` registers (-75.6 ps
on ``g_thread[1].u_hit_queue.control[15]``), the path of section 4: the
bank delivers its hit report about 640 ps after its register, inside its
150 ps output budget, and the hit queue's update takes about 300 ps of
logic and wire after it, so the split does not fit in the period. The
repair after routing, which only resizes cells, changed none in three
rounds. Closing it needs a tighter ``hit_`` budget for the bank or fewer
stages on one side, which is an RTL or budget change not made here.

6 Hit reports, hold buffers and SLVT repair (T23 to T26)
--------------------------------------------------------

T23 to T26 were made on a new machine with ``make final-siskin_uoc
FLOW_THREADS=8``, from the partitions of the same runs (bank runs 35 to 38,
delivery runs 30 and 31). Each changed one cause that the run before it
showed.

=====  ===============================================  ===========  ===========  ===========  ===========  ================================
Run    Change                                           Clock tree   Global       Detailed     Final        Worst path after the repair
                                                        (ps)         route (ps)   route (ps)   (ps)
=====  ===============================================  ===========  ===========  ===========  ===========  ================================
T23    the bank's repair times its ``hit_`` outputs     -44.2        -49.8        -73.4        -22.1        ``scan_out[13]``, then the hit
       against 230 ps in place of 150 (bank run 35)                                                         queues' ``payload``
T24    the repair removes hold buffers on paths that    -43.6        -22.3        -31.4        -29.8        ``u_bank0/hit_main`` to the hit
       miss setup, at every level                                                                           queue's ``control[15]``
T25    SLVT cells free for the top's repair             -45.3        -24.5        -39.9        -7.6         ``u_sequencer.l0_addr``
T26    the bank's view caps its ``clk`` slew at 25 ps   -48.2        -45.1        -53.7        -0.4         ``scan_out[13]``
       in place of 20 (bank run 38)
=====  ===============================================  ===========  ===========  ===========  ===========  ================================

T23's worst hit path after routing held six hold buffers in a chain
(``hold17626`` to ``hold18752`` into ``g_thread[0].u_hit_queue.payload[731]``),
which took about 240 ps at SS and left 105.5 ps of hold slack at FF. The
repair had put them in at the clock tree stage, on estimated wires, and the
repair after routing only resizes cells. A step of that repair
(``flow/common/eco.tcl``) now removes a hold buffer on a path that misses
setup wherever the hold slack behind it, less its own shortest delay, stays
above the hold margin. It removed 662 of 1,373 such buffers in the bank's
first round (run 37), 10 of 37 in the delivery's, and 324 in the top's
first round of T26.

The top's tree came out otherwise in T24 than in T23 on the same placement,
with the partitions' views as the only changed input: the top's registers
were clocked at 585 ps (mean, clock tree stage) in place of 649, and the
banks' clock pins at 151 ps in place of 196. After routing, the hit queues'
registers were clocked at about 520 ps and the banks' registers at about
600, so the hit reports lost some 80 ps there. T25 let the top's repair use
SLVT cells, as the bank's does, and the repair took the top from -39.9 to
-0.5 ps by its own extraction. T26 changed the bank's view only. At a cap
of 20 ps, the top's leaf buffer at each bank pin gave 22 to 23 ps, over the
view's limit (4 slew violations in T22 to T25). At 25 ps each bank pin still
has a BUFx12f of its own (21.4 to 22.5 ps), and the final report has no
slew violation. The bank is timed with a BUFx4 at its ``clk`` port, which
gives 49.6 ps there at SS.

T26's whole sign-off (``signoff run signoff/siskin_uoc.toml --record``)
ended OPEN with 27 checks passed, open on its drop and on the bank's open
report (the levels check). It passed its slack check through the partitions' views, with 0.9 ps of setup
and 6.9 ps of hold left, and its electrical and clocks checks. Its static
drop was 3.37% on VDD and 3.51% on VSS against 1.0%, worst at the centre of
``u_delivery``, where the drop run loads the delivery's 25.1 mW at one node,
while the banks were loaded with 0 W. The flow's own drop analysis read
2.53% and 2.62%. T27 repeated T26 with the M8 and M9 straps every 10.8 um in
place of 21.6 um. The flow's analysis then read 2.03% and 2.26%, still over
the limit, and the layout came out at -22.1 ps in the final report, so it was
not taken.

7 The top on delivery run 43's views (T33)
------------------------------------------

Delivery run 43 repaired the delivery's fill inputs in its final stage,
which changed the delivery's views, so the top's clock tree and every later
stage were made again on them (T33). The tree stage read -48.5 ps at SS
(T31: -66.9), global route -22.7 ps with 2 gcell edges short (T31: -67.1
and 5), detailed route -26.3 ps, and the repair after routing met setup
and hold at both corners with 0 router violations. Sign-off of T33
(``make signoff-a0-siskin_uoc SIGNOFF_RECORD=1``, 4,504 s) read +7.1 ps of
setup, +7.0 ps of hold and 230.2 mW, and its levels check passed on the
bank's and the delivery's reports; it ended SIGNOFF OPEN with 27 checks
passed, open on the drop under the command's model and the die-area goal.
The project's flat checks on it are in doc/checks.rst, sections 5 and 6.

8 Flat-view repair in the final stage (T34)
-------------------------------------------

T33 met the top's own timing, but the project's flat checks, which see the
banks' and the delivery's registers, missed on two things that the top's
timing through the partitions' views cannot see. The flat timing check
counts the port budgets from the mean clock arrival of every register of the
block, 373.4 ps at SS, while the top counts them from its own registers',
424.9 ps in the final report. It read ``lookup_ready[0]`` 42.4 ps worse at SS
than the top (-9.4 ps against +33.0 ps) and ``lookup_addr[43]`` 11.0 ps
worse at FF and 20.3 ps worse at SS (-3.7 ps against +7.3 ps, and -2.7 ps
against +17.6 ps). The clock-tree check found the earliest L3 registers at
240.0 ps at FF, 61.0 ps before the latest macro clock pin of the banks
(301.0 ps). Its new L3 report (``<corner>_<mode>_l3.rpt``) showed that the
14 earliest, at 240.0 to 242.2 ps, sit on three leaves of thread 0's hit
queue (``clkbuf_leaf_38_clk``, ``_39_`` and ``_49_``).

The top's final stage now runs ``eco/a0_ports.tcl`` on the repaired route
(``mk/route.mk``, ``port_eco``). It first gives each leaf that clocks an L3
register before 243.0 ps at FF the strongest buffer that brings its L3
registers to that time while its registers keep the setup and hold margins
and its sinks stay under 65 ps of slew at SS. The sizes are tried in turn,
because a smaller buffer loads its parent less and can come out earlier.
It then times the lookup ports against budgets that allow for the flat
view (470 ps on ``lookup_ready``, a hold budget of -16 ps on the lookup
inputs), repairs setup by sizing and hold by buffers, legalizes only the
new and resized cells and routes again only the nets they touch. The
constraints kept with the database stay the top's own. The stage read, on
T33's repaired route (``make final-siskin_uoc FLOW_THREADS=8``, 46 s)::

    [INFO FLW-0964] clkbuf_leaf_49_clk: BUFx12_ASAP7_75t_R to BUFx8_ASAP7_75t_R, earliest L3 240.0 to 243.2 ps, setup 55.8, hold 9.5, slew 62.3 ps
    [INFO FLW-0964] clkbuf_leaf_38_clk: BUFx12_ASAP7_75t_R to BUFx8_ASAP7_75t_R, earliest L3 240.1 to 243.1 ps, setup 73.0, hold 11.0, slew 60.4 ps
    [INFO FLW-0964] clkbuf_leaf_39_clk: BUFx12_ASAP7_75t_R to BUFx8_ASAP7_75t_R, earliest L3 240.5 to 243.5 ps, setup 67.3, hold 7.5, slew 59.4 ps
    [INFO FLW-0960] flat budgets slow: setup -17.0 ps (TNS -17.0 ps), hold 1.6 ps
    [INFO FLW-0960] flat budgets fast: setup 107.6 ps (TNS 0.0 ps), hold -8.7 ps
    [INFO FLW-0968] 366 cells added, 50 resized, 0 moved
    [INFO FLW-0970] 676 nets routed again
    [INFO FLW-0960] routed, own budgets slow: setup 5.1 ps (TNS 0.0 ps), hold 25.9 ps
    [INFO FLW-0960] routed, own budgets fast: setup 159.0 ps (TNS 0.0 ps), hold 8.5 ps

The 366 added cells are hold buffers (295 BUFx2 and 71 BUFx4) on 83 lookup
input paths into the sequencers. A leaf of BUFx12 read 1.1 ps earlier as
BUFx10, so the first pass, which stopped at the first size within the
margins, made leaf 49 earlier. The slew bound of 65 ps at SS stands on
T33's own tree, whose leaves reach 62.4 ps at SS and which sign-off reads
as at most 43.4 ps at typical against its limit of 60 ps.

On T34 with bank run 49 and delivery run 43, ``make final-views flat-timing
clock-tree`` passes at both corners and in both modes. The two layouts
compare as follows.

======================================  ==================  ==================
Figure                                  T33                 T34
======================================  ==================  ==================
Flat setup WNS at SS                    -9.4 ps             +6.5 ps
Flat hold WNS at FF / SS                -3.7 / -2.7 ps      +4.0 / +22.5 ps
L3 to macro clock pins at FF / SS       61.0 / 57.5 ps      57.9 / 56.0 ps
Sign-off setup / hold                   +7.1 / +7.0 ps      +7.1 / +8.4 ps
Sign-off power                          230.2 mW            230.2 mW
Cell area (sign-off)                    4,182.8 um2         4,212.4 um2
======================================  ==================  ==================

The release runs of both (``make signoff-a0-siskin_uoc SIGNOFF_RELEASE=1``,
4,559 s on T33 and 4,529 s on T34) passed 28 checks, levels and record
among them, and failed only the drop under the command's model (5.08% on
VDD and 4.07% on VSS at the delivery's node) and the die-area goal, the
two items that are open. The sign-off command's clock-pin slew read
43.4 ps at typical on both.

9 Register port, M7 grid and views as built (T35 to T38)
--------------------------------------------------------

T35 is the first top run on the mended register port (commit 849c2e5), with
the grid ending on M7 straps, which are now the supply pins, and with the
partitions' views as built for every stage after the clock tree; the tree
stage reads tree copies of the bank's views with the edited clock pin.
Each run below is ``make final-siskin_uoc FLOW_THREADS=8`` followed by
``make final-views flat-timing clock-tree vt-share VT_STAGE=final``. The
figures of T35 to T37 were read from their logs before the next run
replaced the reports; the reports of T38 stand in the build.

======  ===============================================  =========================  ===========================================
Run     Change                                           Flat timing (SS / FF)      L3 to macro clock pins (SS / FF)
======  ===============================================  =========================  ===========================================
T35     register port, M7 grid, views as built           setup -21.5 ps at          61.5 / 50.6 ps
                                                         ``fill_ready``, -12.5 and
                                                         -4.4 ps at
                                                         ``lookup_resp_next_addr``
T36     fill and south reset synchronizers held beside   setup +8.2 ps, hold        62.6 / 60.7 ps, then 62.0 / 60.7 ps with
        their pins; ``fill_ready`` budget 465 ps in the  +2.8 ps                    L3 targets of 438.5 ps at SS and 238.9 ps
        final stage                                                                 at FF (8 leaves resized)
T37     bank's tree view: latest path 12 ps early, not   setup -5.3 ps, then        61.2 / 59.3 ps, then 54.5 / 59.3 ps with
        15                                               -4.4 ps at                 targets of 442.7 and 241.7 ps; a budget of
                                                         ``inval_ready``            482 ps on ``inval_ready`` left it at -4.4
T38     core reset synchronizer held east of the fetch   setup +7.1 ps, hold        57.0 / 59.6 ps, PASS
        region                                           +5.9 ps, PASS
======  ===============================================  =========================  ===========================================

What each change answered:

- T35's worst flat path ran from ``u_fill_reset_sync`` at x = 521 um, in
  the east column where the placer had put all three reset
  synchronizers, through ten INVx8 to ``fill_ready`` at the west edge. The
  other two misses were output buffers of the grant's response registers
  driving 95 ps of wire over the banks to the north edge. The floorplan now
  holds the fill synchronizer in the west column level with ``fill_ready``
  and the south one under the ``uop_`` pins (``flow/siskin_uoc/floorplan.tcl``),
  which also moved the response paths: T36 met flat setup with no budget on
  them.
- The L3 registers ran up to 62.6 ps ahead of the banks' latest macro clock
  pin at SS, where T34 had 56.0, and the final stage's leaf step looked at
  FF only. The step now takes a target at each corner
  (``PORT_ECO_L3_EARLIEST``), but on T36 most early leaves could not be
  made later within the setup, hold and slew margins. Moving the bank's
  tree view from 15 to 12 ps early (T37) moved the earliest L3 register
  from 433.9 to 439.4 ps at SS and the latest macro pin from 496.5 to
  500.7 ps, and with the targets from T37 the leaf step brought the spread
  to 54.5 ps at SS.
- T37's flat miss was ``inval_ready``, gated by the core synchronizer,
  which the placer had put at x = 199 um, 340 um from the pin. Sizing
  alone, at any budget, left it 4.4 ps short, since the wire dominates.
  T38 holds the synchronizer 65 to 115 um east of the middle, between its
  north and east pins.
- A first final stage of T36 with a 470 ps budget on every
  ``lookup_resp_`` output and a 470.5 ps target at SS resized 392 cells,
  moved 19 and stopped on its own guard (FLW-0969), since the
  legalization had moved pins of four clock leaves. The budget was
  dropped, and the targets were taken from the run's own flat check.

T38 by stage (slow corner, ps)::

    cts    setup 0.0 / 0.0     area 114,472 um2
    grt    setup -21.8 / -170.1
    route  setup -15.9 / -92.8, 0 router violations
    final  setup 0.0 / 0.0     area 114,668 um2 (74%), 0 router violations, 0 antenna nets

Its final stage resized 10 of the 27 leaves that clock L3 registers, added
214 hold buffers and resized 102 cells, and routed 501 nets again::

    [INFO FLW-0960] flat budgets slow: setup -22.6 ps (TNS -22.6 ps), hold 15.4 ps
    [INFO FLW-0960] repaired, flat budgets slow: setup 4.2 ps (TNS 0.0 ps), hold 34.1 ps
    [INFO FLW-0960] routed, own budgets slow: setup 4.9 ps (TNS 0.0 ps), hold 34.1 ps
    [INFO FLW-0960] routed, own budgets fast: setup 184.1 ps (TNS 0.0 ps), hold 9.1 ps

The bank's routed DEF after its settings file lost the tree-view lines is
the same, byte for byte, as before (SHA-256 8285e6ff...), and its release
run on this release's sources passed with the same figures (1,789 s), as
did the delivery's (2,210 s).

The release run of T38 (``make signoff-a0-siskin_uoc SIGNOFF_RELEASE=1``,
4,897 s) passed 27 checks, slack among them (setup +1.3 ps at SS, hold
+9.2 ps at FF), with 229.7 mW of power and 4,053.6 um2 of cell area, and
failed the drop under the command's model (3.02% on VDD and 2.40% on VSS at
the delivery's node, now fed from the M7 pins), the die-area goal and the
record check, whose file held T33's figures (cell area 4,182.8 um2, 424
excepted endpoints against 428). A first release run stopped on the design
check, which allows at most 12 bench runs, while the core-reset sweep was a
thirteenth run; it now ends ``reset_core``.

10 Not checked
--------------

Runs T1 to T17 read the partitions' views from their clock-tree stage, and
T18 to T21 read routed views written without their extraction, so the
figures of those runs hold for those views only. The drop figures are the
flow's own estimate, not sign-off's. T21's whole sign-off was stopped after
20 checks, once its views were found wrong. Why the partitions' changed
data arcs moved the top's tree by 65 ps between T23 and T24 was not traced.

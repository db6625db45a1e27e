.. =============================================================================
.. top_timing.rst : top-level setup from -531 ps to the last global route
.. =============================================================================

Top-level timing runs
=====================

The top was placed on the floorplan of its partitions' abstracts and taken
through placement repair, the clock tree and, from run T5 on, global routing
with repair. Each run below changed one or more causes that the run before
it had shown in its failing paths. The figures are setup at the slow corner
(WNS / TNS in ps); hold was met at both corners in every run. The runs are
numbered T1 to T10 in the table of runs.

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

3 Not checked
-------------

These runs read the partitions' views from their clock-tree stage, not from
routed partitions, and the global-route figures are estimates on the
router's guides. No top run has reached detailed routing.

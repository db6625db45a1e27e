.. =============================================================================
.. placement_rtl.rst : placed and clock-tree slack as the RTL changed
.. =============================================================================

Placement runs: slack of each level as the RTL changed
======================================================

Each level was placed again whenever its RTL changed, with the scan flops in
place, and judged at the repair after placement (``make place-repair-LEVEL``)
and after the clock tree (``make cts-LEVEL``). The top reads views of the
partitions' repaired placements up to placement and views of their trees
after it, so its slack rests on abstracts and is an estimate, as are all
figures at the macros, whose view is typical only.

1 Commands
----------

::

    make place-repair-siskin_uoc cts-siskin_uoc FLOW_THREADS=6

The RTL states are named by the time at which the run read the working
tree. The RTL of 09:09 is that of commit 8b44015, and the bank then placed
at 64.6% of its core at the floorplan, the delivery at 71.1%.

2 Placed slack
--------------

The worst setup slack and total negative slack at the slow corner after the
repair that follows placement were as follows (WNS / TNS). Hold met at both corners in
every run but the bank's of 08:37 (-21.1 ps at the fast corner).

======== =================================== ===================== ===================== =====================
RTL      Change                              ``uoc_bank`` (ps)     ``uoc_delivery`` (ps) ``siskin_uoc`` (ps)
======== =================================== ===================== ===================== =====================
07:30    before scan, earlier views          -438                  -117                  -714
07:58    bank L2 in two cycles, scan         -158.7                not run               not run
08:20    bank and top changes                -92.5 / -2,491        -85.3 / -42,138       not run
08:37    bank, delivery and top changes      -15.8 / -92           -56.5 / -5,112        -409.7 / -271,828
09:09    bank tag read, top sequencer        0.0 / 0.0             -56.5 / -5,112        -724.0 / -616,920
======== =================================== ===================== ===================== =====================

The 09:09 top figure is from the run with the chain 15 pins at the east
edge. The run before it, at the same RTL with those pins misplaced, gave
-627.4 / -391,015.

3 Slack after the clock tree
----------------------------

At the RTL of 09:09 (the delivery's of 08:37, which did not change) the
levels gave the following after the clock tree (WNS / TNS in ps).

================= ================= ============== ============ ===============
Level             Setup slow        Hold slow      Setup fast   Hold fast
================= ================= ============== ============ ===============
``uoc_bank``      0.0 / 0.0         -68.1 / -4,298 0.0 / 0.0    -46.8 / -18,547
``uoc_delivery``  -83.2 / -18,712   0.0 / 0.0      0.0 / 0.0    0.0 / 0.0
``siskin_uoc``    -637.1 / -157,875 0.0 / 0.0      -99.7 / -339 0.0 / 0.0
================= ================= ============== ============ ===============

Utilization, as the placer counts it over the core, was 69% in the bank,
82% in the delivery and 84% at the top (partitions included).

4 Worst paths
-------------

The bank meets setup. Its hold misses are all at the line macros' inputs
from the ports (``addr_in`` from ``mem_addr``, ``wd_in`` from ``wr_data``).
The macros need 55 ps of hold, and the bank's budget gives those ports a
least input delay of 30 ps and 0 ps, while ``mem_addr`` also needs its
550 ps budget for setup. In an earlier run the same path missed setup by
59.2 ps and hold by 50.1 ps at once, so repair could mend neither. The
window belongs to the partition budgets.

The delivery's worst paths end in the line builder's frame registers
(``u_frame.waiting``, ``u_frame.open``, ``fill_ready``) from the fill inputs,
at -56.5 ps after placement, and at ``u_line_builder.wr_tag`` after the tree.

The top's worst paths are these, after the tree.

::

    u_delivery/wr_set[5] -> u_plru -> u_grant.write_open[1]/D          -637.1 ps
    u_plru.victim_way[0]/D                                             -548.8 ps
    g_thread[0].u_sequencer.ready/D                                    -347.2 ps
    g_thread[0].u_hit_queue.control[15]/D                              -341.7 ps
    scan_in[15] -> u_reg_port.reg_rdata[17]/SI                           -5.0 ps

The first leaves the delivery 534 ps after the delivery's clock pin and
crosses the pseudo-LRU before the grant, so it asks for a register in the
RTL rather than a change of layout.

5 Not checked
-------------

Flat timing across the hierarchy was not run. Hold at the top is timed
against the partitions' views, which carry no margin for the 4 to 6 ps by
which flat timing reads hold worse. The shift mode was not timed.

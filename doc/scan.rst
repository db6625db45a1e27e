.. =============================================================================
.. scan.rst : scan chains, their insertion and the shift check
.. =============================================================================

======================
Siskin-UOC scan chains
======================

Every flop of Siskin-UOC except the eight flops of the four reset
synchronizers is a scan flop on one of 16 chains between ``scan_in[15:0]`` and
``scan_out[15:0]`` of ``siskin_uoc``. Each hardened level stitches its own
chains in the layout, and the top carries the chains of the four banks and the
delivery partition through its ports. Modes and the assignment of chains to
levels are set by the Siskin-UOC Micro-op Cache Specification, section 10.
In shift mode ``scan_en`` is 1 and ``clk`` and ``reg_clk`` run at 100 MHz.

1 Chains
========

The chains at the top ports are listed below. The lengths are those of the
synthesized netlists at three ways per bank.

=========  ==============  ============  ===========  ========
Top chain  Instance        Level chain   Clock        Flops
=========  ==============  ============  ===========  ========
0 to 2     ``u_bank0``     0 to 2        ``clk``      3,757
3 to 5     ``u_bank1``     0 to 2        ``clk``      3,757
6 to 8     ``u_bank2``     0 to 2        ``clk``      3,757
9 to 11    ``u_bank3``     0 to 2        ``clk``      3,757
12         ``u_delivery``  0             ``clk``      3,307
13         ``u_delivery``  1             ``clk``      3,306
14         top             14            ``clk``      2,877
15         top             15            ``reg_clk``  45
=========  ==============  ============  ===========  ========

A bank holds 11,271 scan flops, the delivery partition 6,613 and the top
2,922, so the chip has 54,619. The flops of the tag entries behind their clock
gates count as ``clk`` flops. No chain mixes clocks, so no chain has a lockup
latch.

2 Scan cells
============

Synthesis maps every register to DFFHQN, which has a scan twin of the same
drive and threshold voltage. The cells are replaced as follows.

=====================  =====================  ========  ========  ======
Plain flop             Scan flop              Bank      Delivery  Top
=====================  =====================  ========  ========  ======
DFFHQNx1 (R)           SDFHx1 (R)             11,073    6,485     2,922
DFFHQNx1 (L)           SDFHx1 (L)             150       62        0
DFFHQNx2 (R)           SDFHx2 (R)             33        36        0
DFFHQNx2 (L)           SDFHx2 (L)             15        0         0
DFFHQNx3 (R)           SDFHx3 (R)             0         28        0
DFFHQNx3 (L)           SDFHx3 (L)             0         2         0
DFFASRHQNx1 (R)        kept                   0         0         4
=====================  =====================  ========  ========  ======

The LVT and larger flops are those that the floorplan's timing repair
changed, and their counts in the delivery partition differ from run to run. SDFH has only a QN output, so
every flop of a chain inverts, and a chain of odd length returns the
complement of its input. The reset synchronizers (``u_core_reset_sync``,
``u_south_reset_sync``, ``u_fill_reset_sync`` and ``u_reg_reset_sync``) have an
asynchronous reset, which no ASAP7 scan flop has, and stay off the chains.

The SE pins join the net of the ``scan_en`` port. The design repair after
placement builds its buffer tree (in the bank the largest SE net has 50 pins).

The scan flops make the partitions larger after placement, as shown below
(flow run without scan, against a run of the same settings with scan).

=================  =============  ==========
Level              Without scan   With scan
=================  =============  ==========
``uoc_bank``       63%            67%
``uoc_delivery``   71%            77%
=================  =============  ==========

3 Insertion
===========

3.1 Flow steps
--------------

Two OpenROAD scripts run in the hooks of the stock flow, as listed below. The
swap runs before global placement so that placement and repair see the scan
cells. The stitch runs after the timing-driven global placement, because the
pins are placed with the floorplan and the earlier placement without I/Os is
then skipped, leaving every cell unplaced in that hook.

=========================  ===============================  =========================
Hook                       Script                           Variables
=========================  ===============================  =========================
``POST_FLOORPLAN_TCL``     ``flow/common/scan_swap.tcl``    none
``POST_GLOBAL_PLACE_TCL``  ``flow/common/scan_stitch.tcl``  ``SCAN_CHAINS``,
                                                            ``SCAN_DIR``
=========================  ===============================  =========================

``SCAN_CHAINS`` names each chain that starts in the level as ``BIT:CLOCK``.
``SCAN_DIR`` is the folder of the chain report ``scan_chains.rpt`` and the
stitched netlist ``<level>_scan.v`` (``build/<level>/scan``). The settings of
the levels are as follows.

=================  =============================
Level              ``SCAN_CHAINS``
=================  =============================
``uoc_bank``       ``0:clk 1:clk 2:clk``
``uoc_delivery``   ``0:clk 1:clk``
``siskin_uoc``     ``14:clk 15:reg_clk``
=================  =============================

3.2 Chain order
---------------

Each scan flop is given the clock port that its CLK pin reaches through clock
gates and buffers. The flops of one clock are sorted along the longer side of
the die and cut into as many groups of equal size as that clock has chains,
and each group goes to the chain whose ``scan_in`` pin lies at the same end.
Within a group the order is nearest neighbour by Manhattan distance, starting
at the flop closest to the ``scan_in`` pin. The stitch fails if a flop has no
clock port or a clock has no chain.

A synchronizer's first stage is followed in its chain by its own second
stage. The first stage then feeds only that flop, on D and SI, and never ends
a chain, which the crossing check would fail.

The last flop drives ``scan_out`` directly or through the port buffer, and the
tie cell of the RTL is removed. At the top, every other ``scan_in`` bit must
reach a partition's ``scan_in`` pin, and the same partition's ``scan_out`` pin
of that index must drive the matching ``scan_out`` bit, or the stitch fails.

3.3 Chain report
----------------

The report holds one line for each chain: bit, ports, clock, length, the
estimated wire length from flop locations, and the first and last flop. A
chain through a partition gives the clock ``through`` and the partition's
pins in place of the flops.

4 Shift check
=============

4.1 Procedure
-------------

``make scan-check-<level>`` checks one level and ``make scan-check`` all
three. ``scripts/scan_shift.py`` reads the stitched netlist and the chain
report, and at the top also the partitions' stitched netlists and reports,
so that chains 0 to 13 are simulated through the partitions' own cells. It
fails before simulation if the scan flops of a module differ in number from
the sum of its chain lengths, if a flop without an asynchronous reset is not
a scan flop, or if a chain has no length.

The script writes behavioural models of only the cells that the netlists use,
generated from the ``function``, ``ff`` and clock-gate attributes of the
PDK's typical Liberty files. The PDK's own cell models cover only RVT and use
UDP tables, so they are not used. Macros become stubs whose outputs are 0,
since in shift mode their outputs reach only D pins. A wrapper ties every
functional input to 0 and drives ``clk`` and ``reg_clk`` from one 100 MHz
clock. The testbench ``tests/scan/scan_shift_tb.sv`` runs in the four-state
simulator given in ``tools/``.

With ``scan_en`` at 1 the testbench shifts a xorshift pattern into every
``scan_in`` for twice the longest chain plus 16 cycles. From shift L on, each
``scan_out`` of a chain of length L must equal its input of L shifts before,
inverted when L is odd. Both are sampled on the falling edge.

4.2 Pass criteria
-----------------

A level passes when every chain has more compared bits than the longest chain
and no wrong bit, and the log ends with ``scan shift: PASS``. An X counts as
a wrong bit, so an open SI fails.

5 Results
=========

5.1 Runs
--------

The levels were stitched on their current synthesized netlists. The banks and
the delivery partition ran the stock flow with their own settings and the two
hooks. The top has no layout settings yet, so it was floorplanned in a scratch
session from the partitions' abstracts (partitions in strips, pins placed at
random, global placement at a density of 0.7) and then swapped and stitched by
the same scripts. The results of the check are listed below.

=========================================  ======  ========  ======
Netlist                                    Chains  Flops     Result
=========================================  ======  ========  ======
``uoc_bank``, after stitching              3       11,271    pass
``uoc_bank``, after detailed placement     3       11,271    pass
``uoc_delivery``, after stitching          2       6,613     pass
``siskin_uoc`` with partitions             16      54,619    pass
=========================================  ======  ========  ======

The bank netlist after detailed placement includes the buffers of the design
repair on the SI nets and the ``scan_en`` tree. The three levels take about
35 s together.

5.2 Faulted netlists
--------------------

Copies of the stitched bank netlist were changed by hand to show that the
check fails. The results are listed below.

================================================  =====  ================  ======
Change                                            Chain  Wrong bits        Result
================================================  =====  ================  ======
SI of one flop moved to a flop of another chain   0      2,192 of 3,774    fail
SI of one flop taken from two flops upstream      1      1,870 of 3,774    fail
SI of one flop left open                          1      3,774 of 3,774    fail
================================================  =====  ================  ======

In each case the first wrong bit came at shift 3,757, the chain length, and
the other chains passed.

6 Open points
=============

The following was not run.

- The top with its own floorplan and flow settings, which do not exist yet.
- The check on routed netlists with the clock tree and hold buffers.
- Timing of the shift mode, and hold on the SI nets, which the flow repairs
  with ``scan_en`` left free in its constraints.
- Fault coverage. The check proves shifting only.

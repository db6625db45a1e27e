.. =============================================================================
.. integration.rst : Siskin-UOC datasheet for chip integration
.. =============================================================================

=================================
Siskin-UOC Integration Datasheet
=================================

--------
1 Design
--------

Siskin-UOC is the micro-op cache of a two-thread server core, built in ASAP7
for a 1.2 GHz core clock. The chip places it as one hardened block,
``siskin_uoc``, which holds four copies of the bank partition ``uoc_bank``
(``u_bank0`` to ``u_bank3``) and one delivery partition ``uoc_delivery``
(``u_delivery``). Its ports and their rules are given in the Siskin-UOC
Interface Specification, and its function in the Siskin-UOC Micro-op Cache
Specification.

This datasheet describes revision A0. Revision B0 is made from A0 by one
functional ECO that keeps the top's pins (the Siskin-UOC Micro-op Cache
Specification, section 12), and is handed off with views of its own. Of B0,
the bank partition and the top are laid out by that ECO and handed off, the
bank is signed off, and the top's sign-off fails only on the two items that
are open for A0's top (section 11). B0's delivery partition is A0's.

The figures below come from the layouts of bank run 49, delivery run 43 and
top run T38 of the layout runs table, from the sign-off runs of those
layouts, and from the hand-off views built from them.

--------------
2 Deliverables
--------------

Each level is handed off as the files listed below, built by
``make handoff-<level>`` (``make handoff`` for all three) from the level's
final stage into ``build/handoff/a0/<level>/``. ``REVISION=B0`` builds the
same set from the B0 build area into ``build/handoff/b0/``.

==============================  ==========================================================
File                            Content
==============================  ==========================================================
``<level>.odb``                 routed database of the final stage
``<level>.def``                 routed DEF of the final stage
``<level>.gds``                 GDS, the top's with the partitions' layouts merged in
``<level>.v``                   final netlist, the top's with the partitions as instances
``<level>.lef``                 abstract
``<level>_<corner>.lib``        timing model of each corner
``<level>_<corner>.spef``       extraction of each corner
``<level>_<mode>.sdc``          constraints of each mode, ``func`` and ``shift``
``manifest.txt``                size and SHA-256 of every file above, generated
==============================  ==========================================================

A manifest of the three level manifests stands one folder up, and
``make handoff-check`` compares every file against them. The top's files
suffice to place and time the block in the chip. The partitions' files serve flat work below the
top (flat netlist and timing, and layout checks inside the partitions), and
their LEF and Liberty are those that the top was timed and signed off
against. They state the routed partitions as built. The top's clock-tree
stage alone read tree copies of the bank's views, whose clock pin states
the latest clock path 12 ps earlier than the routed bank's and a 25 ps slew
limit, so that the tree builder places the top's L3 registers on the bank's
own clock arrivals (the Siskin-UOC floorplan, section 6); those copies are
not handed off.

The corners are listed below. Setup is signed off at the slow corner and
hold at the slow and the fast corner (the Siskin-UOC Micro-op Cache
Specification, section 8), and the typical corner serves power.

=========  ========  =======  ===========
Corner     Process   Supply   Temperature
=========  ========  =======  ===========
slow       SS        0.63 V   100 C
typical    TT        0.70 V   25 C
fast       FF        0.77 V   0 C
=========  ========  =======  ===========

Each Liberty view is written in a session of its own from the routed
database and its extraction, with the constraints read without the port
drivers, no derates and no clock source latency, so that each view holds
only its own corner's delays. In the bank's views of bank run 49, for
example, ``hit_probe[6]`` follows the clock by 542.0 ps at the slow corner
and 298.3 ps at the fast one (the first entry of each table). The top's
views time the partitions through their own routed views. The kit has one set of RC rules,
so the three SPEF files of a level hold the same extraction (every net has
the same total capacitance in each), and differ only in the numbering of
internal nodes.

The SDC files are written on the routed database once its extraction is
read, and need no other file. Each names, in ``-reference_pin``, the register
whose clock arrival is the mean of its clock, from which the port budgets
count. They keep the environment of block sign-off (``BUFx4_ASAP7_75t_R`` at
every input, 10 fF on every output and 5% derates), which the chip replaces
with its own. Times are in ps.

-------------------
3 Outline and pins
-------------------

The top's abstract is a block of 559.440 x 279.720 um with 1,730 signal pins
and its supply pins on M7. Coordinates are pin centres from the lower left
corner, taken along the edge (x on the north and south edges, y on the east
and west edges). The pin groups are listed below.

=====  =====  ====  =====================================  ==================
Edge   Layer  Pins  Group                                  Span (um)
=====  =====  ====  =====================================  ==================
north  M5     2     ``lookup_valid``                       259.548 to 259.740
north  M5     102   ``lookup_addr``, ``lookup_isa_mode``,  259.932 to 279.324
                    ``lookup_fused``
north  M5     1     ``rst_n``                              279.516
north  M5     1     ``clk``                                279.708
north  M5     114   ``lookup_ready``, ``lookup_resp_*``    279.900 to 301.596
north  M5     31    ``scan_en``, ``scan_in[14:0]``,        319.740 to 325.500
                    ``scan_out[14:0]``
east   M4     2     ``scan_out[15]``, ``scan_in[15]``      267.756 to 267.852
east   M4     75    ``reg_*``, ``reg_clk``, ``reg_rst_n``  267.948 to 275.052
east   M4     38    ``inval_valid``, ``inval_ready``,      275.148 to 278.700
                    ``inval_page``
south  M5     1024  ``uop_data``                           42.156 to 517.308
south  M5     18    ``uop_valid``, ``uop_count``,          280.716 to 283.980
                    ``uop_credit``
west   M4     321   ``fill_*`` inputs                      5.340 to 36.060
west   M4     1     ``fill_ready``                         36.156
=====  =====  ====  =====================================  ==================

Within a group the pins stand 0.192 um apart on M5 and 0.096 um apart on
M4, except ``uop_data``, which is placed byte slice first under the
delivery's slices.

In B0 each bank gains one input, ``fused_hit_en``, on M5 of its north edge
at x = 212.556 um in the bank's own coordinates, 0.192 um west of its
compare and invalidation inputs. It must arrive 450 ps after the mean
clock arrival at SS, since it comes straight from its control register at
the top (about 100 ps of clock-to-Q and up to 530 um of repeated wire). The
top's pins are those of A0.

---------------
4 Port budgets
---------------

A budget is the part of the period spent outside the block, and counts from
the mean clock arrival at the top's registers of that clock. The chip's
registers on the other side must therefore be clocked in step with the
block's own registers, which lie behind the insertion delay of section 5.
Every minimum delay is 0. The budgets of ``func`` and ``shift`` are listed
below.

==========================================  =====  ===  ===========  =========  ==========
Ports                                       Edge   Dir  Clock        func (ps)  shift (ps)
==========================================  =====  ===  ===========  =========  ==========
``lookup_valid``, ``lookup_addr``,          north  in   ``clk``      375        3,000
``lookup_isa_mode``, ``lookup_fused``
``lookup_ready``, ``lookup_resp_*``         north  out  ``clk``      420        3,000
``fill_*`` inputs                           west   in   ``clk``      415        3,000
``fill_ready``                              west   out  ``clk``      415        3,000
``uop_credit``                              south  in   ``clk``      330        3,000
``uop_valid``, ``uop_count``, ``uop_data``  south  out  ``clk``      330        3,000
``inval_valid``, ``inval_page``             east   in   ``clk``      455        3,000
``inval_ready``                             east   out  ``clk``      455        3,000
``reg_req``, ``reg_write``, ``reg_addr``,   east   in   ``reg_clk``  4,000      3,000
``reg_wdata``
``reg_ack``, ``reg_rdata``                  east   out  ``reg_clk``  4,000      3,000
``scan_en``, ``scan_in[14:0]``              north  in   ``clk``      249.9      3,000
``scan_out[14:0]``                          north  out  ``clk``      249.9      3,000
``scan_in[15]``                             east   in   ``reg_clk``  3,000      3,000
``scan_out[15]``                            east   out  ``reg_clk``  3,000      3,000
==========================================  =====  ===  ===========  =========  ==========

``scan_en`` is held by case analysis at 0 in ``func`` and at 1 in ``shift``.
Each input is timed with a ``BUFx4_ASAP7_75t_R`` driver and each output
with 10 fF, and the Liberty views leave the driver out. The resets take no
budget (section 6).

Flat timing, which sees the banks' and the delivery's registers as well,
puts the mean clock arrival of the whole block about 51 ps at SS ahead of
that of the top's own registers. The top's final stage repairs the lookup
ports against budgets that allow for the difference, and flat timing of
top run T38 meets every port budget at both corners (setup +7.1 ps at SS,
hold +5.9 ps at FF; estimates where they cross the line macros, whose
Liberty has a typical view only).

---------
5 Clocks
---------

The block has two clocks, which are asynchronous to each other. Their
settings are listed below.

===========  ======================  ====================  ====================
Clock        Period                  Uncertainty           Pin
===========  ======================  ====================  ====================
``clk``      833 ps in ``func``,     25 ps setup,          north edge,
             10 ns in ``shift``      10 ps hold            x = 279.708 um
``reg_clk``  10 ns                   25 ps setup,          east edge,
                                     10 ps hold            y = 275.052 um
===========  ======================  ====================  ====================

The crossing between the two is held by a four-phase handshake inside the
block, and each direction is bounded to one ``clk`` period with hold left
out. The top's views give the clock figures below, with the smallest input
slew of their tables at the pin. The latest and earliest paths are the
insertion delay from the pin to the block's registers, which the chip's
tree must balance against.

=======  ===========  ========  ================  ==================
Corner   Clock        Pin (fF)  Latest path (ps)  Earliest path (ps)
=======  ===========  ========  ================  ==================
slow     ``clk``      2.38      454.5             364.7
typical  ``clk``      2.54      335.0             259.3
fast     ``clk``      2.80      266.7             200.2
slow     ``reg_clk``  3.59      58.1              52.4
typical  ``reg_clk``  3.76      41.6              37.7
fast     ``reg_clk``  4.02      32.6              29.5
=======  ===========  ========  ================  ==================

Flat timing of top run T38 found an insertion delay of 498.4 ps at SS and
298.8 ps at FF, against a limit of 650 ps, and a skew of 81.6 ps and
73.3 ps, against 120 ps. The top's L3 registers stand within 57.0 ps of the
banks' macro clock pins at SS and 59.6 ps at FF, against 60 ps.

---------
6 Resets
---------

``rst_n`` resets the core on ``clk`` and ``reg_rst_n`` the register port on
``reg_clk``. Both are asserted asynchronously and released through two-stage
synchronizers inside the block. Each is timed only by a maximum delay of 70%
of its clock period (583.1 ps for ``rst_n`` in ``func``, 7,000 ps for
``reg_rst_n`` and for ``rst_n`` in ``shift``). The minimum lengths are listed
below (the Siskin-UOC Micro-op Cache Specification, section 9.3).

===============  =======================  =====================================
Reset            Minimum low time         Release
===============  =======================  =====================================
``rst_n``        16 ``clk`` cycles        the core leaves reset at the fourth
                                          ``clk`` edge after ``rst_n`` rises,
                                          or the fifth
``reg_rst_n``    4 ``reg_clk`` cycles     at the second or third ``reg_clk``
                                          edge after ``reg_rst_n`` rises
===============  =======================  =====================================

``lookup_ready``, ``fill_ready`` and ``inval_ready`` rise within ten ``clk``
cycles after ``rst_n`` rises. The fetch unit, the decoders and the micro-op
queue must be reset with ``rst_n``, because the credits restart at 64. Either
reset may be asserted at any time, alone or with the other.

------------
7 Registers
------------

The registers are reached through the register port, at word addresses.
They are listed below for both revisions.

=======  ===========  ======  ===========  ====================================================
Address  Name         Access  Reset        Meaning
=======  ===========  ======  ===========  ====================================================
0x00     ID           RO      0x55C0_0A00  block identifier
0x01     CTRL         RW      0x0000_0000  bit 0 ``FILL_DISABLE`` drops every fill frame while
                                           set. Bit 1 ``FUSED_HITS_CRACKED`` exists in B0
                                           only, and reads 0 in A0, where a write to it is
                                           ignored. Other bits read 0.
0x02     FLUSH        WO      none         writing 1 to bit 0 removes every line, reads 0
0x03     SCRATCH      RW      0x0000_0000  32 bits that software writes and reads back
0x04     HITS0        RO      0x0000_0000  hit responses of thread 0
0x05     HITS1        RO      0x0000_0000  hit responses of thread 1
0x06     MISSES0      RO      0x0000_0000  miss responses of thread 0
0x07     MISSES1      RO      0x0000_0000  miss responses of thread 1
=======  ===========  ======  ===========  ====================================================

In B0, ``CTRL.FUSED_HITS_CRACKED`` is a ``clk`` flop that the core reset
clears. With it set, a fused lookup also matches a cracked line of the same
address and mode, and a fused hit wins over a cracked one, inside a bank and
across banks. A crossing chains a second line only when it has the first
line's variant and is the line that the next lookup would get alone. Each
lookup sees one value of the bit, the one that it
holds at the lookup's tag read. A lookup accepted one edge before the
write's access edge, or later, sees the written value (the Siskin-UOC
Interface Specification, rule C18). Software tells
the revisions apart by writing 1 to the bit and reading it back. Only the
core reset sets the reset values.

------------------
8 Power and grid
------------------

8.1 Power
~~~~~~~~~

Sign-off of top run T38 computed the power in ``func`` at the typical corner
on the dual-thread hit workload, with the figures below. Each partition
counts with its own run's figure.

=================================  ========  ======================================
Part                               Power     Source
=================================  ========  ======================================
Top's own cells                    13.4 mW   top run T38
``u_delivery``                     25.0 mW   delivery run 43
``u_bank0`` to ``u_bank3``         47.8 mW   bank run 49, each
                                   each
Total as signed off                229.7 mW  top run T38
=================================  ========  ======================================

The specification counts 2.0 mW for each of the 32 data macros, 64 mW in all,
which is an estimate (the Siskin-UOC Micro-op Cache Specification, section
11.4).

In ``shift``, with both clocks at 100 MHz, the power is estimated at the
typical corner from an activity of 0.5 at every register output and scan
input, since shift moves random patterns down every chain, with every other
input held (``make shift-power``, no pattern set simulated). The estimate
is listed below.

=================================  ========  ======================================
Part                               Power     Source
=================================  ========  ======================================
Registers                          12.3 mW   top run T38, flat
Other logic                        15.1 mW   top run T38, flat
Clock tree                         3.8 mW    top run T38, flat
Data macros, 32                    12.9 mW   top run T38, flat
Total in ``shift``                 44.1 mW   top run T38, flat
=================================  ========  ======================================


8.2 Grid
~~~~~~~~

The top's supply pins are its M7 straps, which stand for the chip's straps
above the block, so the chip joins them from M8 with straps across them.
The top's grid and pins use M1 to M7 only, and M8 and up are the chip's.
The pins are listed below with the grid inside the top.

==========  =================================================================
Layer       Top grid (top run T38)
==========  =================================================================
M7          pins, straps of 0.544 um every 10.8 um (pairs 0.16 um apart)
            over the full height, 52 VDD and 52 VSS shapes, the first VSS
            strap at x = 2.432 um and the first VDD strap at x = 3.136 um;
            they cross the delivery's M6 supply pins
M6          pairs of 0.288 um every 5.4 um, which cross the banks' M5 supply
            pins and keep clear of the partitions' edges
M3          pairs of 0.09 um every 5.4 um, clear of the partitions' edges
M1, M2      rails of 0.018 um along the rows
==========  =================================================================

A bank's supply pins are its M5 straps (0.12 um every 5.4 um, with an M4 and
M5 ring, 91 VDD and 91 VSS shapes), and the delivery's are its M6 straps
(0.288 um every 5.4 um, 6 VDD and 7 VSS shapes).

8.3 IR drop
~~~~~~~~~~~

Static drop is limited to 2% per rail inside the block, 1.0% at the top and
1.0% in each partition. It is measured from ideal supplies at the top's M7
pins, so any drop in the chip's grid up to those pins is the chip's share
and comes on top of the block's. The measured drops are listed below.

====================  ================  ================  ==========================
Level                 VDD               VSS               Source
====================  ================  ================  ==========================
``siskin_uoc``, own   0.48% (3.34 mV)   0.43% (3.00 mV)   ``make ir-flat``, T38
cells
Partitions in the     0.49% at most     0.50% at most     ``make ir-flat``, T38
top
``siskin_uoc``        3.02% (21.1 mV)   2.40% (16.8 mV)   sign-off of top run T38
``uoc_delivery``      0.42% at most     0.42% at most     sign-off of delivery run 43
``uoc_bank``          0.55% at most     0.55% at most     sign-off of bank run 49
====================  ================  ================  ==========================

Sign-off's drop run of the top loads each partition's whole power at one
node at its centre, which a partition does not draw, and its figure is
listed open with that reason. The project's own analysis copies each
partition's grid and cells into the top and draws each cell's share of its
partition's power (the project's checks, section 9).

-------
9 Scan
-------

In ``shift`` ``scan_en`` is held at 1 and both clocks run at 100 MHz. The
16 chains stitched in the layouts are listed below, from the chain reports
of bank run 49, delivery run 43 and top run T38 (the chains were stitched
at placement, which runs 43 and T38 kept).

===========  ==============  ===========  ==========
Chains       Instance        Clock        Flops
===========  ==============  ===========  ==========
0, 3, 6, 9   ``u_bank0`` to  ``clk``      4,034 each
             ``u_bank3``
1, 4, 7, 10  ``u_bank0`` to  ``clk``      4,034 each
             ``u_bank3``
2, 5, 8, 11  ``u_bank0`` to  ``clk``      4,033 each
             ``u_bank3``
12, 13       ``u_delivery``  ``clk``      3,880 each
14           top             ``clk``      3,713
15           top             ``reg_clk``  78
===========  ==============  ===========  ==========

The chains of A0 hold 59,955 flops. No chain mixes clocks, so none has a lockup
latch. Every scan flop has only an inverting output, so chains 2, 5, 8, 11
and 14, which are of odd length, return the complement of their input
(Siskin-UOC scan chains, section 2). A full load takes 4,034 shifts. The
reset synchronizers stay off the chains.

In B0 the register bit ``CTRL.FUSED_HITS_CRACKED`` joins chain 14, behind
``u_regs.fill_disable``, which is then 3,714 flops long. Chain 14 of B0 is
therefore of even length and returns its input.

-------------
10 Abstracts
-------------

Each abstract blocks every layer that its layout uses over its whole
outline, so nothing routes through a level below its highest layer. The
abstracts are listed below.

=================  ==================  ===========  ===========  ======================
Level              Size (um)           Signal pins  Supply pins  Blocked layers
=================  ==================  ===========  ===========  ======================
``siskin_uoc``     559.440 x 279.720   M4, M5       M7           M1 to M7
``uoc_bank``       480.000 x 49.140    M5           M5           M1 to M5
``uoc_delivery``   480.000 x 33.480    M5           M6           M1 to M6
=================  ==================  ===========  ===========  ======================

The blockages also cover the threshold-voltage layers of the cells used.
The top blocks M1 to M7, so the chip may route signals over the block on M8
and M9 away from its own supply straps.
Inside the top, signals run on M2 to M7 and reach the banks over M6 and M7
and the delivery over M7.

---------------
11 Open items
---------------

The following is not closed in A0. Each stands in the sign-off's pending
list with its attempts.

- The delivery strip starts at 36.5% utilization against 60%, and the die
  area (156,487 um2) is over its goal of 143,200 um2, which assumes the
  delivery at 60%.
- Sign-off's drop run of the top reads 3.02% on VDD and 2.40% on VSS, with
  each partition's power at one node; the project's own analysis reads
  0.48% and 0.43% for the top's cells (section 8.3).
- The power in ``shift`` is a vectorless estimate (section 8.1).
- The three SPEF files of each level carry one extraction, because the kit
  has one set of RC rules.
- The top's timing model leaves out the constraints' exceptions that name a
  clock as their end (the register-port crossing), so its arcs may be
  tighter than the block's own timing.
- Revision B0's bank partition is laid out by its ECO (25 cells added, 21
  A0 gates given another master, 26 A0 cells moved, 173 cells swapped to
  SLVT in place, no router violation), and its release run of sign-off
  passes (run E11). Its hit reports' output buffers stand at their pins, so
  their arcs depend on the chip's load alone and not on wire inside the
  bank. B0's top is laid out by its ECO on top run T38 (run E37: 50 cells
  added, proved equivalent to the B0 RTL, 2 A0 cells moved, 34 registers
  and 366 cells swapped to SLVT in place). It meets setup (+1.6 ps at SS)
  and hold (+8.3 ps at FF) at sign-off, its L3 registers stand within 59.4
  ps of the macro clock pins at both corners, and with the banks the ECO
  adds 150 cells of the 150 allowed (Revision B0 ECO run record). Its
  ``fused_hit_en`` net runs from the register bit through a repeater to an
  inverter among the four banks' pins.

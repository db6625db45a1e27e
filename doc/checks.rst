.. =============================================================================
.. checks.rst : the project's own checks beside sign-off
.. =============================================================================

=================================
Siskin-UOC checks beside sign-off
=================================

Siskin-UOC is built as four copies of the hardened bank partition
``uoc_bank`` (``u_bank0`` to ``u_bank3``), one delivery partition
``uoc_delivery`` (``u_delivery``) and the top ``siskin_uoc``. The sign-off
command judges each level on its own and times the top against the
partitions' Liberty views. The checks below cover what it does not measure:
unknown control outputs after reset, the SLVT share, placed utilization by
floorplan region, the clock tree measured flat across the partitions, and
setup and hold across the partition boundaries, and the final report of
each level's layout flow, which CI reads. Each check is a make target
that writes under ``build/checks/`` and exits non-zero on a miss, and a check
whose inputs are missing fails.

1 Checks and limits
===================

The checks, their targets and their limits are listed below. The limits are
those of the Siskin-UOC Micro-op Cache Specification (sections 7, 8, 9.3 and
11.4).

=====================  ======================  ==================================  ==================================
Check                  Make target             Limit                               Fails when
=====================  ======================  ==================================  ==================================
Four-state reset       ``xcheck-rtl``,         no control output X or Z after      a control output is unknown, or a
                       ``xcheck-netlist``      reset                               data output is unknown while its
                                                                                   valid is high
SLVT share             ``vt-share``            SLVT at most 25% of cells, at each  the share is over at any level or
                                               level and overall                   overall, or a master has no known
                                                                                   flavour
Utilization by region  ``util-check``,         reported against the 60% start      a cell lies in no region, a region
                       ``util-check-LEVEL``                                        holds more cell area than rows, or
                                                                                   the DEF can't be measured
Clock tree             ``clock-tree``          insertion delay at most 650 ps,     any figure is over at any corner
                                               skew at most 120 ps, clock-path     and mode, or no L3 register or
                                               slew at most the SDC's limit, L3    macro clock pin is found
                                               registers against macro clock
                                               pins at most 60 ps
Flat timing            ``flat-timing``         no negative setup or hold slack     any slack is negative at any
                                                                                   corner and mode
Final report           ``check-final-LEVEL``   no negative slack, router           a figure is over, or a line of the
                                               violation, unrouted net, antenna    report is missing
                                               or slew, capacitance or fanout
                                               violation
ECO budget             ``eco-budget``          at most 150 cells added and 400     either sum is over, or a B0 level's
                                               moved by B0, each bank counted      sign-off report or its figure is
                                               four times                          missing
Static drop, flat      ``ir-flat``             top's own cells at most 1.0% of     a drop is over on either rail, a
                                               VDD, each partition's cells at      level's power or cells are missing,
                                               most 2.0% per rail                  or the drop run stops
Power in scan shift    ``shift-power``         none (a figure for the chip's test  a netlist or SPEF is missing, no
                                               power)                              register is found or no power is
                                                                                   computed
=====================  ======================  ==================================  ==================================

``make checks`` runs all of them. The channel width between the partition
strips (at most 12 um) is held by the floorplan check
(``make check-floorplan-siskin_uoc``), so the utilization check does not
measure it again.

The make variables below point the checks at other inputs, such as a scratch
copy or an earlier stage.

==============================  ===============================================  ===================================
Variable                        Default                                          Use
==============================  ===============================================  ===================================
``XCHECK_RTL_DIR``              ``rtl``                                          RTL of the four-state check
``XCHECK_NETLIST_<level>``      ``build/<level>/synth/<level>.v``                netlists of the four-state check
``XCHECK_BENCH``                ``tests/xcheck/xcheck_tb.sv``                    testbench files of the four-state
                                                                                 check
``VT_STAGE``                    ``placed``                                       the stage whose DEFs are read
                                                                                 (``final`` reads the routed
                                                                                 netlists)
``VT_FILE_<level>``             ``build/<level>/<stage>.def``                    any netlist or DEF of a level
``UTIL_STAGE``                  ``placed``                                       the stage whose DEFs are read
``UTIL_PLACED_<level>``         ``build/<level>/<stage>.def``                    placed DEF of a level
``UTIL_FLOORPLAN_<level>``      ``build/<level>/floorplan.def``                  floorplan DEF of a level
``FLAT_NETLIST_FILE``           ``build/{level}/final/{level}.v``                netlist of every level
``FLAT_SPEF_FILE``              ``build/{level}/final/{level}_{corner}.spef``    SPEF of every level and corner
``CHECKS_SPEF_NEEDED``          1                                                0 times a level without SPEF on
                                                                                 pin loads alone, and says so
``CHECKS_CLOCK_TREE``           1                                                0 keeps the clocks ideal, for a
                                                                                 netlist without a tree
``CHECKS_THREADS``              2                                                threads of the simulator and timer
==============================  ===============================================  ===================================

2 Four-state reset check
========================

The testbench ``tests/xcheck/xcheck_tb.sv`` instantiates ``siskin_uoc`` and
starts from an all-X state, with every register and memory unknown. Every
input is driven to 0 from time 0. ``rst_n`` is held low for 16 ``clk`` cycles
(833 ps) and ``reg_rst_n`` for 4 ``reg_clk`` cycles (10 ns), the minimum
lengths of the specification (section 9.3). After both are released the
inputs stay idle for 64 more ``clk`` cycles. The outputs are sampled at every
falling edge of their clock, ``clk`` outputs from the release of ``rst_n``,
and ``reg_ack`` and ``scan_out[15]`` (chain 15 is clocked by ``reg_clk``) from
the release of ``reg_rst_n``.

The outputs are judged by the following rule.

==============================  ========  ==================================================
Output                          Class     Rule
==============================  ========  ==================================================
``lookup_ready``                control   never X or Z
``lookup_resp_valid``           control   never X or Z
``lookup_resp_hit``             control   never X or Z
``fill_ready``                  control   never X or Z
``uop_valid``                   control   never X or Z
``uop_count``                   control   never X or Z
``inval_ready``                 control   never X or Z
``reg_ack``                     control   never X or Z
``scan_out[14:0]``              control   never X or Z
``scan_out[15]``                control   never X or Z
``lookup_resp_next_addr``,      data      may be X while the thread's ``lookup_resp_valid``
``lookup_resp_count``,                    is 0
``lookup_resp_fused``
``uop_data``                    data      may be X while the thread's ``uop_valid`` is 0
``reg_rdata``                   data      may be X while ``reg_ack`` is 0
==============================  ========  ==================================================

A valid that is itself unknown counts as high. The testbench reports how often
each data output was unknown and how many of its bits are unknown at the end.

The RTL run compiles every file of ``rtl/``, the macro models of
``rtl/macro_models/`` and ``sim/ICGx4_ASAP7_75t_R.sv`` as the clock gate. The
netlist run takes the synthesized netlists of the three levels, with each
partition's netlist under its instances and the macro models for the SRAMs.
The cell models are written at run time from the ASAP7 typical Liberty by
``tests/xcheck/netlist_cells.py``, which imports the Liberty reader and model
writer of the scan shift check. Physical-only cells, such as the taps of a
placed netlist, have no Liberty and no pins and get empty models. Any other
cell without a Liberty model fails the run. The simulator command stands in
``tools/checks.mk``.

The runs below were made with ``make xcheck-rtl`` on the working RTL and with
``make xcheck-netlist`` on the synthesized netlists of the three levels
(bank 35,851 instances, delivery 32,939, top 24,194).

==========  ===================  =============================  ==================================  ======
Run         Samples after reset  Control outputs unknown        Data outputs unknown (valid low)    Result
==========  ===================  =============================  ==================================  ======
RTL         105 ``clk``,         none                           ``lookup_resp_next_addr`` (96 bits  PASS
            7 ``reg_clk``                                       in every sample)
Netlist     105 ``clk``,         none                           ``lookup_resp_next_addr`` (96 bits  PASS
            7 ``reg_clk``                                       in every sample)
==========  ===================  =============================  ==================================  ======

Each run takes under 10 s on two threads.

3 SLVT share
============

``scripts/vt_share.py`` reads a netlist or DEF of each level and counts the
cells by the suffix of their master (``_R``, ``_L``, ``_SL`` and ``_SRAM`` of
``..._ASAP7_75t_*``). Fill, tap and decap cells (``FILLER*``, ``TAPCELL*``,
``DECAP*``) are counted apart and named, and macros are listed apart, so the
share is SLVT cells over all other standard cells. The overall figure expands
every instance of another level at the top, four banks and one delivery
partition.

The run below was made with ``make vt-share`` on the placed DEFs of the three
levels.

=======================================  =======  =======  ======  ====  ======  ======  ======
Level                                    Cells    RVT      LVT     SLVT  SLVT %  Tap     Macros
=======================================  =======  =======  ======  ====  ======  ======  ======
``uoc_bank``                             42,250   25,937   16,313  0     0.00    3,586   8
``uoc_delivery``                         40,390   28,144   12,246  0     0.00    732     0
``siskin_uoc`` own                       50,190   32,635   17,555  0     0.00    4,896   0
Overall (4 banks, 1 delivery partition)  259,580  164,527  95,053  0     0.00    19,972  32
=======================================  =======  =======  ======  ====  ======  ======  ======

No SLVT is used yet, because the flow reads only the RVT and LVT libraries.
After timing repair (``VT_STAGE=repaired``) the counts were 44,085, 40,560 and
50,247 cells, still without SLVT.

On the routed netlists (``make vt-share VT_STAGE=final`` after ``make
final-views``; bank run 33, delivery run 29, top run T21, whose own cells
T22 did not change in kind) the bank's repair after routing had put in SLVT
cells, and the check passed:

=======================================  =======  =======  ======  =====  ======
Level                                    Cells    RVT      LVT     SLVT   SLVT %
=======================================  =======  =======  ======  =====  ======
``uoc_bank``                             47,763   37,696   9,430   637    1.33
``uoc_delivery``                         42,677   33,412   9,265   0      0.00
``siskin_uoc`` own                       34,521   24,996   9,525   0      0.00
Overall (4 banks, 1 delivery partition)  268,250  209,192  56,510  2,548  0.95
=======================================  =======  =======  ======  =====  ======

On the routed netlists of bank run 49, delivery run 38 and top run T31,
where the delivery's repair after routing may also use SLVT, it gave the
following, and passed.

=======================================  =======  =======  ======  =====  ======
Level                                    Cells    RVT      LVT     SLVT   SLVT %
=======================================  =======  =======  ======  =====  ======
``uoc_bank``                             44,701   38,386   6,310   5      0.01
``uoc_delivery``                         43,805   36,688   6,974   143    0.33
``siskin_uoc`` own                       32,384   22,257   9,692   435    1.34
Overall (4 banks, 1 delivery partition)  254,993  212,489  41,906  598    0.23
=======================================  =======  =======  ======  =====  ======

On delivery run 43 and top run T33 (``make vt-share VT_STAGE=final``) it
gave the delivery 43,822 cells with 478 SLVT (1.09%), the top's own 35,201
cells with 52 SLVT (0.15%), the bank as above, and 0.21% overall, and
passed. The four-state netlist run (``make xcheck``) passed on the final
netlists of bank run 49, delivery run 43 and top run T33. On T34, whose
final stage adds 366 hold buffers, the top's own cells are 35,567 with 54
SLVT (0.15%), and the share is 0.21% overall. On top run T38 the top's own
cells are 33,179 with 87 SLVT (0.26%), the delivery and the bank as above,
and the share is 0.23% overall (PASS); the four-state run passes on the
final netlists of bank run 49, delivery run 43 and T38.

4 Utilization by region
=======================

``scripts/util_check.py`` reads a level's floorplan and placed DEFs with the
kit's cell LEFs, the macro LEFs and the partitions' abstracts. The core is the
extent of the placement rows. Two figures are given for the whole level:
the area of every instance, macros included, over the core (the measure of
the 60% start), and the standard-cell area over the row area. Within each
region a cell counts where its centre lies, and its utilization is cell area
over the row area in the region.

The partitions are split into the west end, the middle 240 um under the macro
columns and the east end. The top is split into the north strip, the four
channels between the strips, the south margin and the margins west and east
of the strips, with the partitions' own area taken off the core.

The run below was made with ``make util-check`` on the floorplan and placed
DEFs of the three levels.

==================  ==============  ===========  ========================  ================
Level               All / core at   All / core   Cells / rows at           Cells / rows
                    floorplan       placed       floorplan                 placed
==================  ==============  ===========  ========================  ================
``uoc_bank``        60.3%           63.0%        48.0%                     51.9%
``uoc_delivery``    60.4%           70.6%        60.4%                     70.6%
``siskin_uoc``      10.5%           22.0%        11.2%                     23.5%
==================  ==============  ===========  ========================  ================

The regions of the placed levels are listed below.

================  ==================================  ======  ========  =======  =====
Level             Region                              Cells   Cell um2  Row um2  Util
================  ==================================  ======  ========  =======  =====
``uoc_bank``      west end                            18,316  3,311.5   5,094.9  65.0%
``uoc_bank``      middle 240 um                       9,042   664.7     3,883.5  17.1%
``uoc_bank``      east end                            18,478  3,316.0   5,060.7  65.5%
``uoc_delivery``  west end                            11,031  1,516.6   2,001.2  75.8%
``uoc_delivery``  middle 240 um                       19,589  2,683.8   4,017.6  66.8%
``uoc_delivery``  east end                            10,502  1,460.8   2,001.2  73.0%
``siskin_uoc``    north strip                         4,381   488.5     5,550.2  8.8%
``siskin_uoc``    channel ``u_bank0``-``u_bank1``     7,024   591.8     3,110.4  19.0%
``siskin_uoc``    channel ``u_bank1``-``u_bank2``     13,484  1,512.1   3,110.4  48.6%
``siskin_uoc``    channel ``u_bank2``-``u_bank3``     12,824  1,204.5   3,110.4  38.7%
``siskin_uoc``    channel ``u_bank3``-``u_delivery``  7,626   682.7     3,110.4  21.9%
``siskin_uoc``    south margin                        3,503   335.1     2,247.8  14.9%
``siskin_uoc``    west margin                         3,800   278.2     973.8    28.6%
``siskin_uoc``    east margin                         2,444   115.4     912.5    12.6%
================  ==================================  ======  ========  =======  =====

The channels measured 7.02 um in the floorplan check of the same layout.

The same check on the committed strips (delivery run 29, top run T21, with
the partitions' placement abstracts named by ``UTIL_LEF_uoc_bank`` and
``UTIL_LEF_uoc_delivery``) passed: the delivery went from 36.5% at the
floorplan to 41.1% placed (its middle 240 um at 62.2%), and the top's
middle channel, which holds the hit queues and grant, stood at 27.4%.

5 Clock tree
============

``scripts/clock_tree.tcl`` reads the flat design as the flat timing check does
(section 6), with the clocks propagated, and walks the ``clk`` network from
its port through every cell whose output carries the clock (buffers,
inverters, clock gates, muxes). A load pin whose cell passes no clock on is a
sink: a register, a latch or a macro clock pin, in any partition. The figures
are defined as follows, at each corner (slow at SS, fast at FF) and mode
(func, shift).

* Insertion delay is the latest rising clock arrival at a sink, from the
  ``clk`` port, with the SDC's late derate.
* Skew is the latest minus the earliest of those arrivals over all sinks.
* Slew is read at every pin of the tree (the port, buffer and gate pins and
  the sinks) and compared with the SDC's ``set_max_transition -clock_path``
  value. The SDC sets none today, so the limit is reported as ``none``.
* L3 skew is the largest difference between the clock arrival of an L3
  register and that of a line macro's clock pin. The L3 registers are the
  top's own registers that reach the banks' ``mem_`` pins through the top's
  logic, found by walking back from those pins. The limit is 60 ps.

Every sink's arrival and every tree pin's slew are written to
``build/checks/clock_tree/<corner>_<mode>_sinks.rpt`` and ``_slews.rpt``. The
timer command stands in ``tools/checks.mk``.

No level has a clock tree yet (no ``4_cts.odb`` exists), and no routed
netlists exist, so the check could not be run on a tree. It was run with
``make clock-tree CHECKS_CLOCK_TREE=0`` on netlists and placement-estimated
SPEF written from the repaired placed DEFs of the three levels in a scratch
folder. There ``clk`` drives every sink through one unbuffered net, and the
check fails as it must.

On the routed levels (``make final-views clock-tree``; bank run 33, delivery
run 29) it gave the following. T21's top was balanced to partition views
written without their extraction; T22's to views written with it.

====  ======  ======  ==============  =============  =========  =========  ========================
Top   Corner  Sinks   Insertion (ps)  Earliest (ps)  Skew (ps)  Slew (ps)  Result
====  ======  ======  ==============  =============  =========  =========  ========================
T21   slow    59,914  619.7           408.0          211.7      135.5      FAIL, skew over
T21   fast    59,914  362.8           224.9          137.9      109.8      FAIL, skew over
T22   slow    59,914  661.3           587.1          74.3       95.1       FAIL, insertion over
T22   fast    59,914  388.6           333.9          54.7       76.4       PASS
T26   slow    59,914  628.6           558.6          70.1       104.4      PASS
T26   fast    59,914  371.1           316.6          54.6       81.9       PASS
====  ======  ======  ==============  =============  =========  =========  ========================

The L3 skew was added to the check after T22. On T26 it finds 133 L3
registers at 578.0 to 618.8 ps and the 32 macro clock pins at 582.6 to
620.5 ps at SS, 42.5 ps apart at most, and 37.9 ps at FF (327.0 to 349.0
against 332.3 to 365.0 ps).

On the layouts of the end-group floorplan (section 4 of the table of runs)
it gave the following at SS, in both modes. The macros of bank run 47 were
each driven from the input net of their nearest register leaf, those of run
48 hung on leaf outputs, and those of run 49 were driven from the tree's
last level.

====  ==========  ==============  =========  ========================  ========================  =================
Top   Bank run    Insertion (ps)  Skew (ps)  L3 registers (ps)         Macro clock pins (ps)     Result
====  ==========  ==============  =========  ========================  ========================  =================
T29   47          521.2           116.7      489.7 to 511.3            404.5 to 521.2            FAIL, L3 106.8 ps
T30   48          509.9           146.3      443.5 to 473.3            363.6 to 509.9            FAIL, skew, L3
T31   49          506.2           82.0       439.7 to 463.0            471.3 to 506.2            FAIL, L3 66.5 ps
T33   49          504.8           82.3       447.3 to 472.2            469.6 to 504.8            PASS, L3 57.5 ps
T34   49          504.8           82.3       448.8 to 472.2            469.6 to 504.8            PASS, L3 56.0 ps
T38   49          498.4           81.6       441.4 to 453.9            464.0 to 498.4            PASS, L3 57.0 ps
====  ==========  ==============  =========  ========================  ========================  =================

At FF, T31 reads 302.4 ps of insertion, 73.5 ps of skew and 63.8 ps between
the L3 registers (238.6 to 263.9 ps) and the macros (267.4 to 302.4 ps).
T33, the top laid out again from its tree on delivery run 43's views, reads
301.0 ps, 73.7 ps and 61.0 ps at FF (L3 registers 240.0 to 273.7 ps, macros
265.8 to 301.0 ps), so the check fails at FF only (make clock-tree of this
session's commit, both modes alike). The L3 report of that run put the 14
earliest L3 registers, 240.0 to 242.2 ps at FF, on three leaves of thread
0's hit queue. T34 gives those leaves BUFx8 in place of BUFx12 in the top's
final stage (runs/top_timing.rst, section 8) and reads 57.9 ps at FF (L3
registers 243.1 to 273.8 ps, macros 265.8 to 301.0 ps), so the check passes
at both corners and in both modes (``make clock-tree`` on bank run 49,
delivery run 43 and T34). T38, the top laid out again on the mended
register port with its grid ending on M7 (runs/top_timing.rst, section
9), reads 57.0 ps at SS and 59.6 ps at FF (L3 registers 239.3 to 254.4
ps, macros 264.0 to 298.8 ps at FF), and passes at both corners and in
both modes.
The bank view of T30 and T31 states its latest clock path 15 ps early,
which brought the top's registers earlier, toward the banks', for flat
timing (section 6), and so away from the macros.

Both modes gave the same figures. T22's latest sink is a top register
(``credit_returned[3]``), level with the banks' registers. T26 (bank run 38,
delivery run 31) reaches its latest sink in a bank (``u_bank0``
``tagw_tag_q[45]``), and its tree clocks the top's registers at about 560 ps.

==========  ======  =======  ==============  =============  ==========  ==========  =======
Corner      Mode    Sinks    Insertion (ps)  Earliest (ps)  Skew (ps)   Slew (ps)   Result
==========  ======  =======  ==============  =============  ==========  ==========  =======
slow        func    54,608   53,258.4        5,474.9        47,783.6    143,385.3   FAIL
slow        shift   54,608   53,258.4        5,474.9        47,783.6    143,385.3   FAIL
fast        func    54,608   50,880.3        2,967.4        47,912.9    147,222.8   FAIL
fast        shift   54,608   50,880.3        2,967.4        47,912.9    147,222.8   FAIL
==========  ======  =======  ==============  =============  ==========  ==========  =======

The 54,608 sinks are 54,576 register clock pins and the 32 macro clock pins,
and the walk passed 768 clock gates. These figures only show that the walk
reaches every sink across the partitions. On a small scratch hierarchy with a
buffered clock (a top with a clock gate and two instances of one block, five
sinks), the check passed at every corner and mode with 73.1 ps insertion,
8.6 ps skew and 21.7 ps worst slew against a 60 ps clock-path limit.

6 Flat timing
=============

``scripts/flat_timing.tcl`` reads every level's final netlist
(``build/<level>/final/<level>.v``) and links ``siskin_uoc``, with the
partitions' own netlists under their instances. It reads the top's SPEF and
each block's SPEF with ``-path`` for every instance
(``build/<level>/final/<level>_<corner>.spef``), then
``constraints/siskin_uoc.sdc`` in the mode given by ``SIGNOFF_MODE``. The
ASAP7 Liberty of every threshold flavour is read at SS for the slow corner and
at FF for the fast one, and the data macros keep their typical view with the
SDC's 10% derate. Each corner and mode runs in a session of its own and
reports setup and hold WNS and TNS. The worst paths of each group and the
slew and capacitance violators are written to
``build/checks/flat_timing/<corner>_<mode>_*.rpt``. A missing netlist or SPEF
fails the check, unless ``CHECKS_SPEF_NEEDED=0`` is given.

No routed netlist or SPEF exists yet, so the check could not be run on final
files. It was run with ``make flat-timing CHECKS_CLOCK_TREE=0`` on the
scratch netlists and placement-estimated SPEF of section 5, with ideal
clocks. These figures are estimates: the parasitics come from placement and
the macros have a typical view only.

======  ======  ===============  ==================  ==============  =============  =======
Corner  Mode    Setup WNS (ps)   Setup TNS (ps)      Hold WNS (ps)   Hold TNS (ps)  Result
======  ======  ===============  ==================  ==============  =============  =======
slow    func    -714.5           -1,703,886.9        25.1            0.0            FAIL
slow    shift   5,782.5          0.0                 25.1            0.0            PASS
fast    func    -283.0           -2,984.8            2.5             0.0            FAIL
fast    shift   6,214.0          0.0                 2.5             0.0            PASS
======  ======  ===============  ==================  ==============  =============  =======

The worst setup path at both corners runs from ``uop_credit[0]`` to
``g_thread[0].u_sequencer.ready``. The worst path across a boundary runs from
``u_delivery/u_line_builder`` to a data macro of ``u_bank0`` (-572.7 ps at
slow). The slow run also lists the input buffers of ``scan_en`` in every bank
at 3.4 to 3.9 ns of slew, because the top drives the five partitions'
``scan_en`` pins from the port through one unbuffered net. The partitions
timed alone do not show this (58 ps at the same pin in the bank). On the
synthesized netlists without SPEF, setup WNS was -836.6 ps at slow and hold
WNS -22.3 ps, before any hold repair.

On the routed levels (``make final-views flat-timing``; bank run 33,
delivery run 29) it gave the following.

====  ======  ======  ==============  ==============  =============  =============  ======
Top   Corner  Mode    Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Hold TNS (ps)  Result
====  ======  ======  ==============  ==============  =============  =============  ======
T21   slow    func    -321.7          -125,353.9      -42.7           -252.0        FAIL
T21   slow    shift   6,328.7         0.0             -42.7           -252.0        FAIL
T21   fast    func    80.9            0.0             -71.9           -11,124.2     FAIL
T21   fast    shift   6,566.6         0.0             -71.9           -11,124.2     FAIL
T22   slow    func    -77.9           -9,879.0        20.1            0.0           FAIL
T22   slow    shift   6,339.0         0.0             20.1            0.0           PASS
T22   fast    func    114.5           0.0             6.8             0.0           PASS
T22   fast    shift   6,610.0         0.0             6.8             0.0           PASS
T26   slow    func    -20.4           -578.9          10.3            0.0           FAIL
T26   slow    shift   6,398.1         0.0             10.3            0.0           PASS
T26   fast    func    150.1           0.0             4.5             0.0           PASS
T26   fast    shift   6,635.3         0.0             4.5             0.0           PASS
====  ======  ======  ==============  ==============  =============  =============  ======

T21 had passed sign-off's slack check through the partitions' views, and
this check found the views wrong (the top-level timing runs, section 5).
T22's worst path runs from a bank's hit report into
``g_thread[1].u_hit_queue``, as in the flow's own report (-75.6 ps).
In T26 every path into the hit queues meets. Of its 176 failing endpoints,
170 lie inside the banks, at tag-entry clock gate enables (160) and
``mismatch_q`` registers (12), by up to 6.1 ps, which the bank timed alone
meets. The other four are the top's outputs ``lookup_ready[0]`` (-20.4 ps),
``scan_out[13]`` and ``scan_out[12]`` (-18.8 and -12.7 ps) and
``fill_ready``. Their budgets count
from the register that the constraints take as the mean clock arrival,
which flat timing puts at 509.8 ps (``u_plru.g_three_ways.first[134]``),
while the registers that drive them are clocked at 592 to 601 ps. The
flow's own report of the top, through the partitions' views, read -0.4 ps
on ``scan_out[13]``.

On the layouts of the end-group floorplan it gave the following in func
(shift met setup by over 6 ns at both corners and had the same hold).

====  ======  ==============  ==============  =============  =============  ======
Top   Corner  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Hold TNS (ps)  Result
====  ======  ==============  ==============  =============  =============  ======
T29   slow    -60.9           -740.9          -18.5          -256.8         FAIL
T29   fast    107.9           0.0             -20.9          -1,414.6       FAIL
T30   slow    -34.9           -53.2           -7.5           -26.1          FAIL
T30   fast    116.3           0.0             -7.1           -98.3          FAIL
T31   slow    3.9             0.0             11.7           0.0            PASS
T31   fast    143.6           0.0             -5.1           -67.7          FAIL
T32   slow    -12.4           -12.4           17.2           0.0            FAIL
T32   fast    132.3           0.0             -5.4           -65.4          FAIL
T33   slow    -9.4            -9.4            -2.7           -2.7           FAIL
T33   fast    134.2           0.0             -3.7           -9.2           FAIL
T34   slow    6.5             0.0             22.5           0.0            PASS
T34   fast    142.5           0.0             4.0            0.0            PASS
T38   slow    7.1             0.0             13.1           0.0            PASS
T38   fast    178.7           0.0             5.9            0.0            PASS
====  ======  ==============  ==============  =============  =============  ======

The setup misses of T29 and T30 are the top's ``lookup_resp`` outputs: the
bank view then stated its latest clock path 30 ps late, and the top's tree
clocked the grant's registers at about 495 ps against a flat mean arrival
of 379 ps. With the path 15 ps early (T30 and T31) they came earlier. The
hold misses of T31 are 10 paths from the top's ``fill_uop`` inputs into the
delivery's stage registers, which flat timing clocks at 274 to 276 ps
against the flat mean of 212.5 ps; the top's hold repair reads the
delivery's view at that pin. T32 kept 16 ps of hold margin in the top's
repair against 6 and did not change those paths. T33 (delivery run 43)
no longer misses on them. Its misses are the top's own ports: setup on
``lookup_ready[0]`` from ``u_core_reset_sync.stage2`` (-9.4 ps) and hold
from ``lookup_addr`` into the sequencers' ``l0_addr`` registers (5 paths at
FF, the worst -3.7 ps). Flat timing counts their budgets from the flat mean
arrival, 373.4 ps at SS, and the top's own sign-off from its registers'
mean, which the flow's final report puts at 424.9 ps. T34 repairs those
ports in the top's final stage against budgets that allow for the
difference (runs/top_timing.rst, section 8), and the check passes at both
corners and in both modes (``make final-views flat-timing`` on bank run 49,
delivery run 43 and T34). On T35 the flat check missed ``fill_ready`` by 21.5 ps, from a
reset synchronizer that the placer had put 520 um from its pin, and on T37
``inval_ready`` by 4.4 ps for the same cause; T38 holds the three reset
synchronizers beside their pins and passes at both corners and in both
modes.

7 Bad-input tests
=================

Each check was shown once to fail on a bad input, a scratch copy under
``build/scratch/checks/`` that is not part of the repository. In every case
the script printed the FAIL line below and make stopped with exit status 2.
The final report check was run on its copies as ``python3
scripts/check_final.py FILE``, and the scratch copy of the clock tree script
by the timer at slow in func. Both exited with status 1.

=====================  ==============================================  ==========================================
Check                  Bad input                                       Result
=====================  ==============================================  ==========================================
Four-state, RTL        copy of ``rtl/`` without the reset of the       FAIL, ``lookup_ready`` 2 bits unknown in
                       sequencer's ``ready`` register                  cycles 1 to 5 after release
Four-state, netlist    top netlist with ``rst_n`` cut from the         FAIL, every control output unknown from
                       ``RESETN`` pins of ``u_core_reset_sync``        cycle 2, 1,470 unknown samples
SLVT share             delivery DEF with every LVT master renamed to   FAIL, delivery 30.32% SLVT, overall 4.72%
                       SLVT                                            passes
Utilization            top DEF with ``u_bank1`` moved 5 um down        FAIL, 10,313 cells in no region, inside
                                                                       the strip
Clock tree             scratch hierarchy with the clock-path limit     FAIL, slew over at 14 pins at slow and 12
                       set to 5 ps                                     at fast, in both modes
Clock tree             placed design without a tree (section 5)        FAIL, insertion delay and skew over
Clock tree             routed levels of T26 with the L3 limit set to   FAIL, ``L3 skew over`` (42.5 ps at slow)
                       30 ps in a scratch copy of the script
Flat timing            scratch hierarchy with a 30 ps clock            FAIL, setup WNS -207.8 ps at slow
Flat timing            no final netlists (the default inputs)          FAIL, no netlist
                                                                       ``build/uoc_bank/final/uoc_bank.v``
Final report           delivery's final report with 3 router           FAIL, ``3 drc`` and ``2 unrouted``
                       violations and 2 unrouted nets written in
Final report           delivery's final report without its antenna     FAIL, ``no antenna count in the report``
                       line
Static drop, flat      a drop run without the delivery's copy (banks   FAIL, ``ir-flat: FAIL`` with no cells
                       of run 44 in top run T26's database), read by   of ``u_delivery``, exit status 1
                       ``scripts/ir_summary.py``
=====================  ==============================================  ==========================================

8 Four-state runs of the layout netlists
========================================

The netlist run on the routed netlists (``make xcheck-netlist`` with
``XCHECK_NETLIST_<level>`` naming ``build/<level>/final/<level>.v``; bank run
33, delivery run 29, top run T22, and again on bank run 38, delivery run 31,
top run T26) failed on ``scan_out``. The stitched chains ended on registers
that no reset clears, and the check counts ``scan_out`` among the control
outputs. Repeated on T26, 13 bits of ``scan_out[14:0]`` were unknown in all
105 samples. The testbench prints only the first 20 unknown samples, which
had been read as 20 cycles. The fourteenth bit of the first runs was
``scan_out[15]``, which the testbench then sampled on ``clk`` while the
register domain was still in reset. No other control output was unknown.

Every chain now ends on a register that the reset of its clock clears (the
Siskin-UOC scan chains, section 3.2), and the rule for ``scan_out`` in func is
rule RS7 of the Siskin-UOC Interface Specification. ``scan_out`` stays a
control output of the check. The three levels were placed again with the new
stitch, and the check ran on their stitched netlists
(``XCHECK_NETLIST_<level>`` naming ``build/<level>/scan/<level>_scan.v``).

To show that the check still fails on a control output left unknown, the
bad input ``tests/cases/xcheck_open_ready.sv`` is bound into the testbench
(``XCHECK_BENCH="tests/xcheck/xcheck_tb.sv tests/cases/xcheck_open_ready.sv"``).
It leaves open the D pin of the register behind ``inval_ready``
(``u_inval_ctrl.inval_ready``) in the top's netlist, and it applies to the
netlist run only. The results are listed below.

============================  ======================  ==========================  ======
Netlists                      ``scan_out`` unknown    Other control outputs       Result
                                                      unknown
============================  ======================  ==========================  ======
Routed, runs 38, 31 and T26   13 bits in 105 of 105   none                        FAIL
                              samples
Stitched after placement      none                    none                        PASS
Stitched after placement,     none                    ``inval_ready`` in cycles   FAIL
with the open D pin                                   3 to 105
============================  ======================  ==========================  ======

With the open D pin the run printed ``cycle 3: control output inval_ready
has 1 unknown bits`` first and ended with ``xcheck: FAIL, 103 unknown
samples``, and make stopped with exit status 2. In cycles 1 and 2 the top
still gates ``inval_ready`` with its reset synchronizer (the Siskin-UOC
Interface Specification, rule RS1), so the output is known there.

The testbench drives both resets low from time 0, so the synchronizers clear
only at the first clock edge. A scratch copy of the testbench in which both
resets fall after time 0 saw ``scan_out[14:0]`` known from the third ``clk``
edge and ``scan_out[15]`` from the first ``reg_clk`` edge, as rule RS7 gives.

The routed levels were then built again with the new chain ends (bank run
49, delivery run 38, top run T31), and the run on their final netlists
(``XCHECK_NETLIST_<level>`` naming ``build/<level>/final/<level>.v``)
passed, with ``scan_out`` a control output.

9 Static drop with the partitions' own grids
============================================

The sign-off command's drop run of the top loads each hardened partition
with its whole power at one node. ``make ir-flat`` draws each partition's
current as its own layout draws it instead. ``scripts/ir_dump.tcl`` writes
each routed partition's supply wires, vias and cells, and
``scripts/ir_flat.tcl`` copies them into the top's routed database wherever
a copy of the partition stands, in place of the partition's instance. Every
cell then takes its share of its level's power: ``scripts/ir_power.tcl``
times each level alone at the typical corner with a vectorless activity
(inputs toggle in a tenth of the cycles), and the cells of each level are
scaled so that they sum to that level's power in its own sign-off report,
the macros at the 2.0 mW each that the specification gives and the top at
its power less that of its partitions. The top's straps on its top
supply layer are the sources (M9 up to top run T34, M7 from T35 on, where
the grid ends on M7).
``scripts/ir_summary.py`` reads both rails' voltage files and takes the
worst drop of the top's own cells, which the top's grid alone feeds, and of
each partition's cells, which the top's and their own grids feed together.

On the layouts of bank run 49, delivery run 38 and top run T31, with the
powers of their own sign-off runs (bank 47.8 mW, delivery 25.0 mW, the top
229.5 mW less 216.3 mW of partitions, 13.2 mW), it gave the following. The
analysis carried 230 mW and took 20 s.

==============  =============  =============  ======  ===========================================
Cells           VDD            VSS            Limit   Worst cell (VDD)
==============  =============  =============  ======  ===========================================
top's own       0.60% (4.21)   0.54% (3.75)   1.0%    ``clkbuf_4_0_0_clk``, (247.1, 150.7)
``u_bank0``     0.71% (4.95)   0.72% (5.01)   2.0%    ``clkbuf_leaf_15_clk``
``u_bank1``     0.71% (4.99)   0.66% (4.64)   2.0%    ``clkbuf_leaf_11_clk``
``u_bank2``     0.68% (4.77)   0.67% (4.72)   2.0%    ``clkbuf_leaf_8_clk``
``u_bank3``     0.71% (4.99)   0.71% (4.98)   2.0%    ``clkbuf_leaf_15_clk``
``u_delivery``  0.56% (3.93)   0.52% (3.62)   2.0%    ``clkbuf_leaf_122_clk``
==============  =============  =============  ======  ===========================================

Drops are in mV in brackets. The check passed. Sign-off's drop run of the
same layout read 5.07% on VDD and 4.06% on VSS, at the node of
``u_delivery`` (279.72, 18.99). Its current file shows why: the 12 M6
segments of the delivery's six VDD straps that meet x = 279.72 um, the
node's x, carry 35.7 mA into it, the delivery's whole 25.0 mW at 0.7 V,
and the largest currents of the whole grid (7.1 and 6.9 mA on M8 at x =
284 to 288 um) converge there. The banks' nodes read 0.91% to 1.23% of
drop, and the top's own cells up to 1.20%, beside the delivery's node.
The first run of the check read no delivery cells, because the make
variable that lists the partitions was written over two lines and the
delivery's entry was misread, and it failed on that. Sign-off's drop check was run twice more on the same layout with the
same version of the command (1.6d, ``--only ir``), the second time after its
notes on partitions were corrected, and both runs read the same 5.07% and
4.06% at the same node.

On the layouts of bank run 49, delivery run 43 and top run T33, with the
powers of their own sign-off runs (bank 47.8 mW, delivery 25.0 mW, the top
230.2 mW less 216.3 mW of partitions), ``make ir-flat`` gave the following
(34 s), and passed.

==============  =============  =============  ======  ===========================================
Cells           VDD            VSS            Limit   Worst cell (VDD)
==============  =============  =============  ======  ===========================================
top's own       0.64% (4.46)   0.57% (3.98)   1.0%    ``clkbuf_leaf_30_clk``, (260.7, 151.2)
``u_bank0``     0.71% (4.95)   0.72% (5.01)   2.0%    ``clkbuf_leaf_15_clk``
``u_bank1``     0.71% (5.00)   0.66% (4.65)   2.0%    ``clkbuf_leaf_11_clk``
``u_bank2``     0.68% (4.77)   0.67% (4.72)   2.0%    ``clkbuf_leaf_8_clk``
``u_bank3``     0.71% (4.99)   0.71% (4.98)   2.0%    ``clkbuf_leaf_15_clk``
``u_delivery``  0.56% (3.93)   0.52% (3.64)   2.0%    ``clkbuf_leaf_122_clk``
==============  =============  =============  ======  ===========================================

Sign-off's whole run of T33 read 5.08% on VDD and 4.07% on VSS at the same
node of ``u_delivery``. Before T33 was laid out, the drop
check alone was run again on T31 (``--only ir``, signoff 1.6d) and read
5.07% and 4.06%, as before. T33's release run
(``make signoff-a0-siskin_uoc SIGNOFF_RELEASE=1``, signoff 1.6d) read
5.0763% and 4.0681% at the same node, and so did T34's.

On T34, with the power of its release run (230.2 mW, the top's own cells
13.9 mW), ``make ir-flat`` (19 s) read the figures of the table above but
for the top's own cells on VDD, 4.47 mV against 4.46, and passed.

On T38, whose grid ends on M7 with its 52 VDD and 52 VSS straps there as
the supply pins, with the power of its release run (229.7 mW, the top's own
cells 13.4 mW), ``make ir-flat`` (26 s) read the top's own cells 0.48% on
VDD (3.34 mV, ``clkbuf_6_4__f_clk``) and 0.43% on VSS (3.00 mV), and each
partition's cells at most 0.49% on VDD and 0.50% on VSS, and passed.
Sign-off's drop run of T38 read 3.02% on VDD and 2.40% on VSS, again at
``u_delivery``'s single node (279.72, 18.99).

10 ECO budget
=============

``scripts/eco_budget.py`` sums the ``cells_added`` and ``cells_moved``
figures of the B0 sign-off runs (the ``frozen`` check against A0's final
layouts), the bank's four times and the top's once, and fails over 150
added or 400 moved, or where a report or figure is missing. It was seen to
fail on ``tests/cases/eco_budget_over.json``, a report of 38 added cells,
which four bank copies take to 152::

    eco_budget: FAIL 152 cells added, over 150

The same report at three copies passed (114 added), and a missing top
report failed. On the B0 bank's sign-off (run E6) it reads the figures
below, and fails, because the top's B0 layout is not built and its report
is missing::

    level          copies  added  moved  removed  resized
    uoc_bank            4     31      0        9        0
    design                   124      0
    eco_budget: FAIL siskin_uoc: no figures in build/signoff/siskin_uoc-b0/report.json

11 Power in scan shift
======================

``scripts/shift_power.tcl`` reads the flat design as the flat timing check
does, at the typical corner with the constraints of ``shift`` (both clocks
at 100 MHz, ``scan_en`` at 1), on the flow's extraction. Shift moves random
patterns down every chain, so the output of every register is given an
activity of 0.5 (a transition in half of its clock's cycles) with the scan
inputs, every other input is held, and the timer carries the activity
through the logic. The figure is an estimate: no pattern set was
simulated. ``make shift-power`` on bank run 49, delivery run 43 and top
run T38 (26 s) gave the following for 62,011 register outputs.

=============  ==========  ==========  =========  =========
Group          Internal    Switching   Leakage    Total
=============  ==========  ==========  =========  =========
Sequential     9.82 mW     2.47 mW     0.02 mW    12.32 mW
Combinational  6.30 mW     8.78 mW     0.06 mW    15.14 mW
Clock          1.30 mW     2.45 mW     0.00 mW    3.76 mW
Macro          8.65 mW     0.08 mW     4.12 mW    12.86 mW
Total          26.07 mW    13.79 mW    4.21 mW    44.07 mW
=============  ==========  ==========  =========  =========

``make shift-power-b0`` on bank E11, delivery run 43 and top E37 read
44.13 mW for 62,012 register outputs. With a netlist path that names no
file the target failed (``shift power: FAIL, no netlist
/nonexistent/uoc_bank.v``).

12 Not run
==========

The clock tree check measures ``clk`` only, which is the clock that the
insertion and skew limits name.

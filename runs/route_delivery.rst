.. =============================================================================
.. route_delivery.rst : delivery routing on its strip and trial strips
.. =============================================================================

Delivery routing runs
=====================

The delivery partition was taken from synthesis to global routing on its
committed strip of 74 rows (480.000 x 20.520 um), with the routing stages
that the bank uses. Global routing stopped on overflow, because the strip
has too few east-west tracks for the wiring across its byte slices. Trial
strips of 90, 100 and 120 rows showed that 120 rows route with no router
violation and miss setup by 4.6 ps. The strip is now 122 rows, and the
delivery is routed to a GDS and signed off as section 5 gives. Run numbers are those of the table of runs.

1 Commands
----------

Every run used 8 threads on cores 0 to 7.

::

    make cts-uoc_delivery FLOW_THREADS=8
    make abstract-place-uoc_delivery abstract-cts-uoc_delivery FLOW_THREADS=8
    make final-uoc_delivery FLOW_THREADS=8

The views for the top were written from the tree of run 20, and
``build/uoc_delivery/ABSTRACTS_READY`` was touched. The trial strips ran the
stock flow's steps from floorplan to detailed routing directly, from a
settings file outside the repository that includes the delivery's own and
changes only ``DIE_AREA``, ``CORE_AREA`` and the scan folder, with the
netlist of run 20. Their slack is that of the route report.

2 Settings
----------

The delivery's layout settings gained the routing section of the bank: signal
routing on M2 to M6 and clocks on M4 to M6, a layer adjustment of 0.25, the
hooks of global and detailed routing, and repair at global route after the
constraints are read again. The layers and adjustment are the platform's
defaults, so the stages up to the clock tree are unchanged by them.

Synthesis read the delivery's constraints with the ``fill_`` inputs at a
budget of 600 ps, a change in the working tree that this record did not make.
The tree of run 20 then missed setup by 71.9 ps at SS (TNS -17,489 ps), on
packer and line builder registers, where the tree of the committed
constraints had missed by 13.8 ps.

3 Global route on the committed strip
-------------------------------------

The first route asked for 146%, 138% and 161% of the adjusted capacity of
M2, M4 and M6, the east-west layers, and 44 to 66% of M3 and M5::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              210939        308951          146.46%            17 /  0 / 108755
    M4              258012        355668          137.85%            13 /  0 / 107994
    M6              152221        244641          160.71%            11 /  0 / 98094
    Total          1192236       1235901          103.66%            41 /  5 / 315422
    [ERROR GRT-0116] Global routing finished with congestion.

After the last iteration 47,534 gcell edges were short of tracks, and 88.6%
of the die was above what detailed routing can fill. No setting of the
router closes a shortfall of a half on every east-west layer.

4 Trial strips
--------------

The strip was made taller in whole rows, with the pins on its north and
south edges as placed by the delivery's pin script. The results were as
follows.

==== ========== ================================ ============== ========== ==================== ============ ===========
Rows Die (um)   Global route                     Edges short    Router     Setup WNS / TNS at   Hold         Design area
                                                 after first    violations SS (ps)              slow / fast  (um2)
                                                 route
==== ========== ================================ ============== ========== ==================== ============ ===========
74   20.520     overflow, 315,422 tracks         29,504         n/a        n/a                  n/a          6,659 (70%)
90   24.840     overflow, 105,528 tracks         15,619         n/a        n/a                  n/a          6,517 (56%)
100  27.540     passed, 25,674 tracks over       12,039         76         n/a                  n/a          6,497 (50%)
                the adjusted capacity
120  32.940     passed, 1,939 tracks over        4,346          0          -4.6 / -4.6          0.0 / 0.0    6,635 (43%)
==== ========== ================================ ============== ========== ==================== ============ ===========

Design area is that of the last stage reached. The 100-row strip spent
368 s in detailed routing and left 76 violations, which stop the route stage
before extraction. The 120-row strip routed in 13 s with 439,717 um of wire,
its port registers stood at most 11.3 ps from the mean clock arrival, and the
route report found no slew or capacitance violation.

5 Committed strip
-----------------

The strip became 120 rows (runs 26 and later, layout settings of the
delivery), and the top's outline grew to hold it. Run 26 routed it with the
committed flow: 0.0 ps at SS after the tree, -0.7 ps at global route
(1,939 tracks over the adjusted capacity, no gcell edge short of tracks),
-4.6 ps after detailed routing with 0 router violations, and met at both
corners after the repair stage, which changed 1 cell. Its GDS was written
and its whole sign-off started: 24 checks passed, and electrical and
gate-level simulation failed. Two inputs (``rdd_first_valid[0]``,
``rdd_second_bank[2]``) drove logic beside a repair buffer, with no port
buffer between, and every gate-level run stopped at 0 ns on the grant's
write check, which fired on the random power-up state before any reset.

The top routed against this strip left 154 router violations, 153 of them
on M4 and V4 at the delivery's north edge (top run T19). The edge stood 6 nm
under one of the top's M4 tracks, which are 48 nm apart from 12 nm; the
74-row strip, whose pins the top had routed clean, had its edge 42 nm under
one. Any count of rows that is 2 modulo 8 gives that position again, so
the strip has 122 rows (480.000 x 33.480 um).

Run 27 held every port net with dont_touch from the tree on, so that the
repairs could not rebuffer them. Hold then failed by 67.3 ps at SS and
45.1 ps at FF after the repair stage, since hold repair could no longer
delay the input paths, and the same setting cost the bank of that session
87 ps of hold. The hold was taken back, and a step of the global-route hook
and of each repair round now gives an input port's logic loads a buffer of
their own (``flow/common/port_buffers.tcl``). In run 28 it buffered 5
inputs at global route and none after, and the repair stage met setup and
hold. Its sign-off failed setup by 0.7 ps at SS on two ``fill_uop`` paths,
whose four hold buffers the zero minimum budget asks for; the repair stage
had stopped at +0.6 ps, since it stopped at zero rather than at its 5 ps
margin. The stage now repairs up to its margin, and the ``fill_`` budget
is 595 ps (the budget derivation, section 3).

Run 29, with both, gave the following at each stage, from the route report.

=============== ==================== ============== ================== ===========
Stage           Setup WNS / TNS at   Hold at SS /   Overflow (tracks   Router
                SS (ps)              FF (ps)        over adjusted)     violations
=============== ==================== ============== ================== ===========
Clock tree      met                  met / met      n/a                n/a
Global route    -1.5 / -1.5          met / met      880                n/a
Detailed route  -1.7 / -7.4          met / met      880                0
Repair (ECO)    +3.1                 met / met      880                0
Final           met                  met / met      880                0
=============== ==================== ============== ================== ===========

Global routing left no gcell edge short of tracks in any run on 120 or 122
rows; the overflow column counts tracks over the capacity less the 25%
layer adjustment. Run 29's whole sign-off (``signoff run
signoff/uoc_delivery.toml --record``) passed 25 checks and left the mutant
bar open, as listed; its excerpt is runs/signoff/uoc_delivery.txt.

.. image:: ../doc/images/uoc_delivery_routed.png
   :width: 600

The picture is the routed delivery of run 31.

6 Runs 30 and 31
----------------

Run 30 laid run 29 out again on a new machine, and its repair after routing
gave the same +3.1 ps. Run 31 took hold buffers off paths short of the setup
margin in that repair (10 of 37), which then ended at +5.0 ps. Its whole
sign-off read +3.7 ps of setup and +4.4 ps of hold at the worst corners and
25.1 mW, and its mutant check caught 30 of 30 with the packer phase of the
bench (runs/verification.rst, section 4.2). That first run was recorded as
FAIL, since ``signoff/pending`` still listed the mutant bar, which no longer
failed. The row was taken out and the whole sign-off run again, which
ended in SIGNOFF PASS with 26 checks passed.

7 Runs 32 to 38: slices under the new bank columns
--------------------------------------------------

The bank's macros moved to two groups of four at the strip's ends (the
floorplan runs of the bank strip), so the delivery's read and write data
pins moved under the new columns (``flow/common/slices.tcl``), its control
pins to the middle of the north edge, its queue control to the middle of
the south edge, and its fill pins to the west edge on M4, level with the
top's fill pins. The strip kept its 122 rows. Every run went from the
floorplan to the stage named, at eight threads.

=== ====================================================== ================ ================ ==========================
Run Change                                                 Global route     Final setup      Outcome
                                                           setup / overflow WNS / TNS (ps)
=== ====================================================== ================ ================ ==========================
32  new pin plan, no regions                               -40.4 / 16,165   n/a              2 router violations left
                                                                                             after eight rounds
33  byte slices held in regions 32 um wide from their      -161.3 / 481     n/a              stopped at global route
    column toward the middle
34  as 33, line builder's stage registers left free        -13.2 / 699      n/a              stopped at global route
35  as 34, chains ending on reset registers                -51.2 / 909      -16.3 / -45.8    ``fill_valid`` to
                                                                                             ``fill_ready``
36  as 35, eight repair rounds                             as 35            -16.3 / -45.8    repair changed no cell
37  as 35, SLVT cells for the repair after routing         -66.5 / 936      0.0 / 0.0        taken
38  as 37, output ports buffered after the repair          -66.5 / 936      0.0 / 0.0        same figures as run 37
39  as 38, a later clock on registers that capture failing as 38            -18.8 / -1,704   not taken, 34 port
    inputs                                                                                   registers over the skew
=== ====================================================== ================ ================ ==========================

Without regions (run 32), the packers and the line builder gathered west
of the middle, and 1,475 nets crossed x = 121.8 um, 641 of them from the
packers' select registers to their leftover bytes. Global routing passed
within its reserve, and detailed routing left two spacing violations. The
slice regions of run 33 follow the slices' registers by name and take every
cell that only one slice's registers or pins reach, which left 1,437 cells
(134 um2) free. They cut the overflow to 481 tracks, but also held the line
builder's stage registers in their slices, so that the fill beats ran from
the west edge to slice 7, 400 um, in one cycle (-161.3 ps at
``g_byte[5].stage_byte[1]``). With the stage registers free (run 34) the
beats cross to the slices in the next cycle.

Run 35 missed by 16.3 ps at ``fill_ready``: its input budget counts from
the mean clock arrival (301.1 ps at the slow corner), and the register at
the west edge is clocked at 245.6 ps, so 55 ps of the window went to the
tree. Repair with RVT and LVT cells left 12 ps of it and then changed
nothing (run 36). With SLVT cells in the repair after routing, as in the
bank and the top, run 37 met setup and hold at both corners with no router
violation and no antenna, with 0.33% of its cells SLVT (``make vt-share
VT_STAGE=final``). Run 38 repeated it with the output ports buffered after
repair, and no port needed one.

Sign-off read run 38 differently: setup missed by 11.9 ps at SS on 22 of
15,520 endpoints, from ``fill_valid`` to ``u_line_builder.fill_ready``.
Each input's budget counts from the mean clock arrival, taken late, and the
register that captures it is clocked early, so at the west edge about 55 ps
of the window goes to the derates on the tree's latency. Run 39 gave each
register that captures a failing input a buffer ahead of its clock pin
where its own hold and launch slack left 30 ps, in a step of the repair
that was not kept. The repair then met its own
timing (+2.2 ps), but 179 registers had moved later, the constraints' mean
arrival moved with them, and the final report read -18.8 ps with 34 port
registers over the 41.7 ps port skew. Run 38 stands, and the miss is
listed in ``signoff/pending``.

8 Run 40: setup repair on sign-off's parasitics
-----------------------------------------------

An OpenROAD session that reads run 38's DEF with sign-off's slow-corner
parasitics, then the committed constraints, then the parasitics again,
finds the sign-off figure exactly, -11.9 ps on 22 endpoints and 59.2 ps in
all, with the input budgets counted from ``inval_page_q[15]`` at 286.4 ps.
The flow's final report reads 0.0 ps for three reasons. It prints the worst
slack clamped at zero, and ``fill_ready`` had +2.3 ps there. It times
against ``6_final.sdc``, which the stock flow copies from the route stage,
so its reference register (``beat_addr[9]``, 266.6 ps late at the slow
corner) was picked before the repair and is 9.2 ps earlier than the one
that the constraints pick on the final layout. The router's own extraction
also reads these paths 6.9 ps faster than sign-off's, most of it on the
tree (``clkbuf_2_1_0_clk`` 88.3 ps against 98.1 ps). In the router the
constraints' helper picks a register 2.8 ps later than in OpenROAD. The
following table times ``fill_ready`` on run 38 in each way.

============= ====================== ===================== ============= ==========
Timer         Parasitics             Constraints           Corners       Slack (ps)
============= ====================== ===================== ============= ==========
OpenROAD      sign-off's             committed             SS            -11.9
router        sign-off's             committed             slow          -14.7
router        sign-off's             committed             slow, fast    -13.8
router        router's               committed             slow, fast    -6.9
router        router's               ``6_final.sdc``       slow, fast    +2.3
============= ====================== ===================== ============= ==========

``make eco-a0-uoc_delivery`` repairs run 38's final database in the
router, timed on sign-off's slow-corner parasitics with a 5 ps margin, and
writes its layout to ``build/a0/uoc_delivery`` (``eco/a0_setup.tcl``).
Gates on the paths under the margin take their SLVT twins in place, and so
do the registers that capture a path that still fails, unless hold at the
cell falls under the 6 ps hold margin. Sizing follows, then inputs of like
pins are swapped where a late signal enters a slow input, and a late input
whose first cell stands over 20 um from its pin gets a buffer there. Only
the new cells are legalized, every other cell locked, and only the nets
whose pins changed are routed again. A net of the clock tree among them
stops the run, and so does any router violation. The step slacks below are
the session's, at the slow corner.

============================== ============== ===============================================
Step                           Setup (ps)     Changes
============================== ============== ===============================================
Start                          -13.8          none
SLVT in place                  -12.2          315 gates and 4 capture registers, 6 kept
Sizing                         -12.2          none
Like pins swapped              -9.9           ``_55602_`` C and B, ``_56178_`` A2 and A1
Buffers at late inputs         -3.0           16 ``BUFx12f_ASAP7_75t_SL``, ``fill_valid`` and
                                              15 other ``fill_`` inputs
Routed, router's extraction    +0.2           36 nets routed again, 0 router violations
============================== ============== ===============================================

No cell was resized or moved, and hold needed no repair. The first try
swapped all 539 cells of the late paths, registers included. Hold at FF
then fell to -1.8 ps on a scan path from an SLVT register, and its repair
added 124 buffers. A second try swapped the 20 registers that captured a
path under the margin. An SLVT register loads its leaf a little more, and
sign-off's timing then counted the budgets from ``leftover_byte[41]`` at
289.4 ps, 3.0 ps later than before, so ``fill_ready`` missed by 5.1 ps.
With only the 4 registers of failing paths swapped the budgets count from
``inval_page_q[5]`` at 286.5 ps. The repaired layout was timed as sign-off
times it, in OpenROAD on its DEF with the platform's via resistances
(``make eco-a0-timing-uoc_delivery``, ``scripts/extracted_timing.tcl``).
The results are as follows.

=========================== ============== ==============
Figure                      Run 38         Run 40
=========================== ============== ==============
Setup at SS (ps)            -11.9          -2.2
TNS at SS (ps)              -59.2          -2.2
Endpoints under 0 at SS     22             1
Next endpoint at SS (ps)    -6.9           +2.7
Hold at SS (ps)             20.1           20.0
Setup at FF (ps)            70.3           73.2
Hold at FF (ps)             4.2            4.2
=========================== ============== ==============

The flow's final report of run 40 reads 0.0 ps at both corners
(``fill_ready`` +0.2 ps at the slow one), 0 router violations, 0 antennas,
no unrouted net, no limit broken and no port register over the port skew
(8.9 ps of 41.7 ps at the slow corner). Its overflow line reads "not found",
because the repair's work area holds no global-route log.

``fill_ready`` still misses by 2.2 ps, and the repair reached its 5 ps
margin on no path from the west edge. What is left lies in the 216 um of
wire from the pin and the three gates ahead of the register. Tried and not
kept were the SDFHx1 capture register (+1.2 ps, but its clock pin moves,
and the clock-net check stopped the run), one buffer midway in place of the
inverter pair, the inverters moved along the route, twice the M6 width on
the three nets, and BUFx6f, BUFx10, BUFx16f and BUFx24 at the pin. The
register that the budgets count from changes with small loads on the tree,
by up to 3 ps here, so the figure can move by that much at sign-off.
Sign-off was not run on run 40, which was not taken; runs 41 to 43
(section 9) take its repair further, and run 43 replaces run 38.

9 Runs 41 to 43: the repair in the final stage
----------------------------------------------

Runs 41 and 42 added two steps to run 40's repair, each after the buffers
at late inputs, and ran it from run 38's final database in a work area of
their own. Run 43 is the same repair as a step of the delivery's final
stage (``mk/route.mk``, ``setup_eco``), which now writes the repaired route
as DEF, extracts it in OpenROAD with the platform's via resistances as
sign-off does, and repairs on that extraction before the final report and
the GDS. That extraction of run 38's route read -11.9 ps on 22 endpoints
and -59.2 ps in all, sign-off's figures on run 38; the layout tool's own
extraction, which guesses the metals' resistance from their sizes, read
-7.8 ps and was not used. So sign-off's own parasitics are no longer an
input of the layout, and ``make`` builds it from committed files alone.

**Later clock (run 41).** A register that still captures a failing path
gets a ``BUFx2_ASAP7_75t_R`` between its leaf net and its clock pin, placed
at the pin. It is kept only where the capture meets the 5 ps margin, every
path it launches keeps the margin, and hold at its data pins stays over the
6 ps hold margin or what it was; otherwise the run stops (FLW-0991). Only
``fill_ready`` qualified: capture -3.0 to +19.2 ps, launch 122.2 to 95.5 ps,
hold 29.9 to 16.0 ps, in the session at the slow corner. Its leaf net
(``clknet_leaf_62_clk``) is the one clock net routed again; every other one
still stops the run (FLW-0985). ``fill_ready`` then stood 20.8 ps from the
mean arrival at the slow corner, of the 41.7 ps that the port skew allows.
Timed as sign-off times it (``make timing-final-uoc_delivery``) run 41
missed by 0.3 ps at ``g_byte[7].stage_byte[1]`` from ``fill_uop[57]``: the
leaf's new route moved the register that the budgets count from to
``g_byte[6].line_byte[1]`` at 289.5 ps, 3.0 ps later, and an INVx2 drove
20 fF there at 117 ps of slew.

**Drive strengths (run 42).** The sizing of step 2 runs after the
incremental router has started and changed no cell in run 40. Each gate on
a path under the margin now tries every other drive strength of its
function and threshold on the parasitics read at the start, and one is
kept where it raises the slack through the gate by more than 0.1 ps, leaves
the level's worst slack as it was or better, and leaves hold at the gate
over the hold margin or what it was. The inverter pair on ``fill_uop[57]``
went from INVx3 and INVx2 to INVx11 each.

============================ ============== ============== ==============
Figure (OpenROAD, as         Run 38         Run 41         Run 43
sign-off times it)
============================ ============== ============== ==============
Setup at SS (ps)             -11.9          -0.3           +3.9
Endpoints under 0 at SS      22             1              0
Hold at SS (ps)              20.1           17.0           11.5
Setup at FF (ps)             70.3           76.6           77.8
Hold at FF (ps)              4.2            4.0            5.2
============================ ============== ============== ==============

Run 42, in the work area at four threads, read the same slow-corner
figures as run 43 and 4.0 ps of hold at FF. Run 43, at eight threads:
319 gates and capture registers to SLVT, 2 cells resized, 17 added (16
input buffers and the clock buffer), 1 moved by legalization, two pin
swaps, 40 nets routed again, 0 router violations, 0 antennas, no limit
broken, worst port register 20.8 ps from the mean of 41.7 ps
(``build/uoc_delivery/reports/setup_eco_changes.txt`` lists each change).
Its budgets count from ``g_thread[0].u_packer.g_byte[5].out_byte[7]`` at
289.3 ps, and the worst path is ``fill_uop[46]`` into
``g_byte[5].stage_byte[6]`` at +3.9 ps. The views written from it are the
same, byte for byte, when written again. Its views changed the top's
inputs, so the top was laid out again from its clock tree (T33).

Sign-off of run 43 (``make signoff-a0-uoc_delivery SIGNOFF_RECORD=1``,
1,605 s, excerpt in ``runs/signoff/uoc_delivery.txt``) ended SIGNOFF PASS
with 26 checks passed: setup +3.9 ps at SS, hold +5.2 ps at FF, 25.0 mW,
equivalence, gate-level simulation, mutants, DRC and LVS among them. Its
first try failed only because ``uoc_delivery:slack`` still stood in
``signoff/pending`` with nothing under it; the row was removed and the run
made again. Its release run (``make signoff-a0-uoc_delivery
SIGNOFF_RELEASE=1``, 1,520 s) ended SIGNOFF PASS with 27 checks, the record
check among them.

10 Open and not checked
-----------------------

The strip starts at 36.5% utilization against the 60% of the plan
(``check-floorplan-uoc_delivery`` fails and is listed as pending). Strips of
110 rows and of 114 rows (the next count that is 2 modulo 8 below 122) were
not tried. The minimum budget of the ``fill_`` inputs was left at zero.

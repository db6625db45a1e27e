.. =============================================================================
.. equivalence.rst : last netlist of every level against its RTL
.. =============================================================================

Equivalence of each level's last netlist with its RTL
=====================================================

Every level of Siskin-UOC is proved equal to its RTL at the last stage that
its layout flow has reached, so the scan swap, the clock tree, timing repair
and the router's changes are all covered by a formal check. The check runs
as ``make equiv-LEVEL`` and in CI after each level's other flow targets. The
equivalence checker passes a level only on a proof. A difference, a refused
input, a run out of budget and a check that ends without an answer all fail
the target.

1 What is compared
------------------

The netlist is the newest of the level's flow results: the routed
``6_final.v`` where it exists, else a netlist written from the newest
database among ``5_4_eco``, ``5_route``, ``5_1_grt``, ``4_cts`` and
``3_place``. Files left from an earlier run are older than the stage that
replaced them, so they are never chosen. The reference is the RTL as
synthesis reads it (the package first, then ``rtl/*.sv``), written flat at
word level by the synthesis tool. Both are compared as follows.

====================== ============================================ ==========================================
Part                   Reference (RTL)                              Netlist
====================== ============================================ ==========================================
Logic and registers    RTL of the level                             last stage of the flow
Line macros            ``fakeram_256x64`` instances, by pins        the same macros, by pins
Clock gates            ``ICGx4_ASAP7_75t_R`` from the wrapper       the same cells, from their Liberty
Partitions in the top  ``uoc_bank``, ``uoc_delivery`` black boxes   the hardened blocks, by pins
Scan                   ``scan_out`` tied to 0                       stitched chains, held in functional mode
Physical-only cells    none                                         taps, fill and decaps, which have no pins
====================== ============================================ ==========================================

A synthesis of the same RTL, constraints and script runs first inside the
target and writes its inner stages, which guide the search. Nothing in them
is taken as proved. The target prints whether this synthesis repeats the
flow's netlist byte for byte, which tells at once if the RTL or the
constraints moved after the flow's synthesis.

2 Settings
----------

The settings below hold for every level. The job and the tool's own names
for these settings are kept with the tool's files in ``tools/``.

=============================== ======================================================
Setting                         Value
=============================== ======================================================
Claim                           every power-up of the netlist acts as some power-up of
                                the RTL, with registers matched by behaviour
Clocks                          the ports of the level's design file: ``clk``, and at
                                the top ``clk`` and ``reg_clk``
Scan enable                     held at 0
Scan outputs                    taken off the reference and off a copy of the netlist
Unknowns of the RTL             the netlist must agree with either value
Pulse and glitch guard          on at the partitions, off at the top
Liberty                         SS views of the RVT and LVT cells, and the line macros
Wall budget                     1,200 s (``EQUIV_BUDGET_S``), with a hard stop 300 s
                                later
Threads                         4 (``EQUIV_THREADS``)
=============================== ======================================================

The checker cannot apply its pulse guard where two clocks meet, so it is off
at the top. Glitches on clocks and resets and the crossings between ``clk``
and ``reg_clk`` are therefore unchecked there. The reference writer found no
unknown, undriven or three-state value in any level, so no RTL value is
taken as a don't-care.

``EQUIV_NETLIST_LEVEL`` names any other netlist of a level, and
``EQUIV_RUN_LEVEL`` gives its run a folder of its own under
``build/equiv``. Every run leaves ``source.txt`` with the SHA-256 of the
netlist it read and ``result.txt`` with the exit code and time.

3 Synthesis stages
------------------

The synthesis script writes the inner stages only when ``SYNTH_STAGES_DIR``
is set, which the flow never does. The stages do not change the netlist.
To confirm this, each level was synthesized with the script before the
change, with the changed script, and with the changed script writing its
stages. The first two rows below were taken on the inputs of 17:16 and
also equal the flow's own netlists of that time. The last row was taken on
a copy of the inputs of 17:29, after the RTL of the top and the delivery's
constraints had changed.

================= ================== ================== ==================
Netlist           ``uoc_bank``       ``uoc_delivery``   ``siskin_uoc``
================= ================== ================== ==================
Script before     ``0170dc903ad388`` ``5eafcfb868742a`` ``b16cdd7dacf229``
Script after      ``0170dc903ad388`` ``5eafcfb868742a`` ``b16cdd7dacf229``
All three, 17:29  ``0170dc903ad388`` ``df2a157c7c4bc6`` ``17747c44b35f78``
================= ================== ================== ==================

Each row is the start of the netlist's SHA-256. The stages take 36 to
69 MB for each level, and the synthesis takes 1 to 2 s more with them.

4 Results
---------

The last runs were made at 17:37 on the netlists that the running flows had
left. Each level passed, with the times given below.

================= =============== ========= ========= ======= ====== ======= =======
Level             Stage           Logic     Physical  Flops   Boxes  Check   Target
================= =============== ========= ========= ======= ====== ======= =======
``uoc_bank``      ``6_final.v``   45,924    0         12,101  8      8 s     12 s
``uoc_delivery``  ``4_cts``       42,237    870       7,760   0      8 s     14 s
``siskin_uoc``    ``5_1_grt``     33,977    7,960     3,796   5      5 s     11 s
================= =============== ========= ========= ======= ====== ======= =======

The logic column counts instances with pins, macros and blocks included.
The physical cells have no pins and are left out by the checker, and the
routed netlist holds none. Earlier the same day the bank passed at
``5_4_eco`` in 9 s and the top at ``5_1_grt`` in 5 s. The delivery's
synthesis no longer repeats its flow netlist, because its constraints
changed after its layout, but its RTL did not and its layout still passes.

On the routed netlists of bank run 33, delivery run 29 and top run T22
(``6_final.v`` of each), ``make equiv-LEVEL FLOW_THREADS=8`` passed at every
level: the bank in 10 s, the delivery in 10 s and the top in 5 s of
checking. The bank's first attempt was rejected, since its repair after
routing had put in SLVT cells whose Liberty the check did not read; the
check now reads the SLVT views too (commit 98ff84c).

5 Failures shown
----------------

A copy of the bank's ``5_4_eco`` netlist was made with one gate changed, by
``sed`` on line 124170, from ``AND2x2_ASAP7_75t_L _1520_`` to
``OR2x2_ASAP7_75t_L``, and checked as
``build/equiv/seeded/uoc_bank.v``. The check found the netlist not
equivalent after 45 s, and after 42 s when repeated with the final rules, with 301 differing points on ``hit_main``, and the
target failed. The same bank with a wall budget of 1 s ended without an
answer and the target failed too.

At 17:24 the top's RTL was being changed, while its layout at ``5_1_grt``
still came from the RTL before. The check ended without an answer after 421 s and the
target failed. After the flow had placed and routed the top again from the
new RTL, it passed in 5 s. A netlist synthesized at 17:24 also failed
against the RTL as edited again at 17:27, in 19 s, with the suspects in
``u_inval_ctrl`` and ``u_grant``. These runs show that a layout older than
its RTL does not pass, and that such a run can take minutes before it
fails. The checker's lines from all of these runs are kept in
``tools/equiv_excerpts.txt``.

6 Not compared
--------------

The following is outside this check.

- The scan mode. With scan enable held at 0 the shift paths and the scan
  outputs are not compared. The scan shift check covers them.
- The inside of the partitions at the top. The top compares only what
  reaches and leaves their pins, and each partition is proved by its own
  target. That a partition's LEF and Liberty views match its netlist is not
  checked here.
- The line macros' contents and the clock gate's behaviour beyond its
  Liberty function. The models in ``rtl/macro_models`` and ``sim/`` are not
  read.
- Glitches and clock crossings at the top, as set out in section 2.
- Reset behaviour as such. Registers without a reset may power up in any
  state that the RTL also allows, and the reset inputs are compared as
  ordinary inputs.
- Timing, power pins and physical-only cells.

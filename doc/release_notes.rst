.. =============================================================================
.. release_notes.rst : contents and open items of release 1.0
.. =============================================================================

==============================
Siskin-UOC Release 1.0 Notes
==============================

-----------
1 Release
-----------

Release 1.0 of Siskin-UOC, the micro-op cache of a two-thread server core in
ASAP7 at 1.2 GHz, is the commit that the README names. It holds revision A0,
laid out at every level, and revision B0, whose bank partition and top are
made from A0's routed layouts by a scripted functional ECO. The design is
not signed off as a whole: the bank partitions of A0 and B0 pass the
sign-off command's release runs, A0's delivery partition passes its
release run, and the tops of both revisions have open items, listed in
section 4 and in the sign-off's pending list with their attempts.

-----------
2 Contents
-----------

The release contains the items below. Built files are not kept in the
repository; ``make`` rebuilds each of them from the committed sources.

======================================  ==============================================  ==============================
Item                                    Source                                          Built by
======================================  ==============================================  ==============================
A0 RTL, frozen                          ``rtl/``                                        (source)
B0 RTL change                           ``eco/b0.patch`` on the A0 RTL                  ``make b0-rtl``
Testbench, reference model              ``tb/``, ``model/``                             ``make test``, ``make test
                                                                                        REVISION=B0``
Constraints by mode                     ``constraints/``                                (source)
A0 layouts of the three levels          ``flow/``, ``mk/flow.mk``, ``mk/route.mk``,     ``make final-<level>``
                                        ``eco/a0_setup.tcl`` (the delivery's final
                                        stage), ``eco/a0_ports.tcl`` (the
                                        top's)
B0 bank layout by ECO                   ``eco/b0_edits.py``, ``eco/b0_layout.tcl``      ``make eco-b0-uoc_bank``
B0 top layout by ECO                    ``eco/b0_top_edits.py``, ``eco/b0_layout.tcl``  ``make eco-b0-siskin_uoc``
Hand-off views of A0, every level       ``mk/handoff.mk``                               ``make handoff``
Hand-off views of B0, bank and top      ``mk/handoff.mk``                               ``make handoff-uoc_bank
                                                                                        REVISION=B0``, and
                                                                                        ``handoff-siskin_uoc``
Sign-off configurations                 ``signoff/``, ``eco/*.b0.toml``                 (source, and
                                                                                        ``scripts/revision_config.py``
                                                                                        for B0)
Whole sign-off of both revisions        ``mk/signoff.mk``                               ``make signoff``
Integration notes                       ``doc/integration.rst``                         (source)
======================================  ==============================================  ==============================

Each hand-off folder holds the routed database, DEF, GDS, final netlist,
LEF abstract, Liberty and SPEF at the slow, typical and fast corners, and
the constraints of both modes, with a manifest of their checksums that
``make handoff-check`` reads back.

---------------------
3 Sign-off verdicts
---------------------

The verdicts of the sign-off command's release runs are listed below,
with the ordinary runs (``--record``) that the last layouts of the
delivery and of both tops have had. Each time is that of the whole run
with -j 6.

=========  ================  =================  ==============================================  ===========
Revision   Level             Layout             Release run                                     Time (s)
=========  ================  =================  ==============================================  ===========
A0         ``uoc_bank``      bank run 49        SIGNOFF PASS, 28 checks passed                  1,600
A0         ``uoc_delivery``  delivery run 38    SIGNOFF FAIL, 26 passed, slack failed           1,598
A0         ``siskin_uoc``    top run T31        SIGNOFF FAIL, 27 passed, ir, levels and goals   4,481
                                                failed
A0         ``uoc_bank``      bank run 49        SIGNOFF PASS, 28 checks passed (again, its      1,397
                                                GDS written anew)
A0         ``uoc_delivery``  delivery run 43    ordinary run: SIGNOFF PASS, 26 checks passed    1,605
A0         ``uoc_delivery``  delivery run 43    SIGNOFF PASS, 27 checks passed                  1,520
A0         ``siskin_uoc``    top run T33        ordinary: SIGNOFF OPEN, 27 passed, ir and        4,504
                                                goals open
B0         ``uoc_bank``      ECO run E6         SIGNOFF FAIL, 28 passed, slack failed           1,296
B0         ``uoc_bank``      ECO run E7         SIGNOFF PASS, 29 checks passed                  1,283
B0         ``uoc_bank``      ECO run E9         SIGNOFF PASS, 29 checks passed                  1,467
B0         ``uoc_bank``      ECO run E11        SIGNOFF PASS, 29 checks passed                  1,237
B0         ``uoc_delivery``  A0's               A0's run (B0 leaves the delivery unchanged)     none
B0         ``siskin_uoc``    ECO run E23        SIGNOFF FAIL, 28 passed, ir, levels and goals   4,158
                                                failed
B0         ``uoc_bank``      ECO run E11        SIGNOFF PASS, 29 checks passed (again, its      1,370
                                                GDS written anew)
B0         ``siskin_uoc``    ECO run E24        ordinary: SIGNOFF OPEN, 28 passed, ir and        4,483
                                                goals open
A0         ``siskin_uoc``    top run T33        SIGNOFF FAIL, 28 passed, ir and goals failed    4,559
A0         ``siskin_uoc``    top run T34        SIGNOFF FAIL, 28 passed, ir and goals failed    4,529
B0         ``siskin_uoc``    ECO run E25        SIGNOFF FAIL, 29 passed, ir and goals failed    4,092
=========  ================  =================  ==============================================  ===========

A release run fails every item that is open, so the A0 delivery's and top's
runs, and the B0 bank's run E6, fail on the items that their ordinary runs
report as open, and on no other. The B0 bank's run E6 was SIGNOFF OPEN with
27 checks passed, its frozen check counting 31 cells added, 9 removed and
none moved. Run E7, made after the release at commit 9d787c0, gives the
bank's enable a budget of its own and swaps 192 A0 cells to SLVT in place,
and its frozen check counts 31 cells added, 9 removed, 192 resized and none
moved. Run E9, made next at commit 6e0adb0, puts the select and the
variant rule into A0 gates and takes 25 cells a bank, and its frozen check
counts 25 cells added, 3 removed, 158 resized and 9 moved. Run E11, made
at commit a803ba7, puts 16 of the hit reports' output buffers at their pins
and swaps the hit paths to SLVT in place, so that the top's logic behind
the hit reports keeps the time that A0 gave it, and its frozen check counts
25 cells added, 3 removed, 199 resized and 26 moved. E11 is the B0 bank of
``make eco-b0-uoc_bank`` and of the hand-off. Run E23, made at commit
9b02aa0, is the B0 top: its edit list adds 47 cells and is proved
equivalent to the B0 RTL, and the design's count is 147 cells added of 150
and 107 moved of 400 (``make eco-budget``). Its ordinary sign-off run
passed 27 checks and failed levels on the A0 delivery's report, with the
drop and the die-area goal open as A0's. The first A0 runs were made at commit 43d6e21, with the bench of
that commit. The release's bench changes only B0's expectations, and passes
the same twelve A0 runs (Revision B0 bench, function checks and
equivalence).

Delivery run 43, made at commit 355ff61, repairs setup in the delivery's
final stage on an extraction made as sign-off makes it, and passes its
sign-off run with 26 checks (setup +3.9 ps, hold +5.2 ps). Its views took
the top through its clock tree and routing again (T33), and the B0 bank's
ECO and the top's were made again from the new A0 databases (E11 again,
with the same figures, and E24). The bank's layout and E11's were written
anew with the same content but new GDS files, so their release runs were
made again and pass. T33's ordinary sign-off run passes 27 checks, the
levels check among them, and is open only on the drop under the command's
model and the die-area goal. E24's ordinary run passes 28 checks, levels, frozen and
equivalence among them, and is open on the same two items; ``make
eco-budget`` counts 147 cells added of 150 and 108 moved of 400. The delivery's release run of
run 43 passes with 27 checks.

T33's release run, made at commit 9a43450 with the layouts above, passed
28 checks, the record check among them, and failed only the drop under the
command's model and the die-area goal. T34, made at commit 685f215, adds a
last step to the top's final stage (``eco/a0_ports.tcl``) that resizes the
clock leaves of the earliest L3 registers and repairs the lookup ports
against budgets that allow for the flat view, so that the project's flat
timing and clock-tree checks pass. Its release run passes the same 28
checks (setup +7.1 ps, hold +8.4 ps, 230.2 mW) and fails the same two
items. The B0 top was made again on it (E25, the same 47 cells), and its
release run passes 29 checks, frozen, equivalence, levels and record among
them (setup +6.6 ps, hold +8.4 ps), and fails the same two items. ``make
eco-budget`` counts 147 cells added of 150 and 108 moved of 400. The
project's flat timing, clock-tree, four-state and SLVT checks pass on both
tops (``make checks``, ``make checks-b0``), and so does the drop analysis
with each partition's grid (``make ir-flat``, ``make ir-flat-b0``).

------------
4 Open items
------------

The items below are open in this release.

- A0 delivery: its strip at 36.5% starting utilization against 60%.
- A0 top: sign-off's static drop of 5.08% on VDD and 4.07% on VSS, read at
  the delivery's single node (a limit of the command's model, with the
  project's own analysis passing at 0.64% and 0.57%), and the die-area
  goal (156,487 against 143,200 um2).
- B0 top: its sign-off is open on the drop under the command's model and
  the die-area goal, as A0's. B0's delivery is A0's, and its hand-off is
  A0's.
- The power in ``shift`` is a vectorless estimate (44.2 mW at typical), not
  a simulated pattern set.

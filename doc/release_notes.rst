.. =============================================================================
.. release_notes.rst : contents and open items of release 1.1
.. =============================================================================

==============================
Siskin-UOC Release 1.1 Notes
==============================

-----------
1 Release
-----------

Release 1.1 of Siskin-UOC, the micro-op cache of a two-thread server core in
ASAP7 at 1.2 GHz, is the commit that the README names. It holds revision A0,
laid out at every level, and revision B0, whose bank partition and top are
made from A0's routed layouts by a scripted functional ECO. The design is
not signed off as a whole: the bank partitions of A0 and B0 and A0's
delivery partition pass the sign-off command's release runs, and the tops
of both revisions have open items, listed in section 5 and in the
sign-off's pending list.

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

The verdicts of the sign-off command's release runs of this release are
listed below, each run whole with -j 6 on the sources that the README
names. Release 1.0's runs are in the run records (runs/) and in this
file's history.

=========  ================  =================  ==============================================  ===========
Revision   Level             Layout             Release run                                     Time (s)
=========  ================  =================  ==============================================  ===========
A0         ``uoc_bank``      bank run 49        SIGNOFF PASS, 28 checks passed                  1,789
A0         ``uoc_delivery``  delivery run 43    SIGNOFF PASS, 27 checks passed                  2,210
A0         ``siskin_uoc``    top run T38        SIGNOFF FAIL, 27 passed, ir, goals and record   4,897
                                                failed (record then renewed by a --record run
                                                of the checks whose figures moved)
B0         ``uoc_bank``      ECO run E11        SIGNOFF PASS, 29 checks passed                  1,579
B0         ``uoc_delivery``  A0's               A0's run (B0 leaves the delivery unchanged)     none
B0         ``siskin_uoc``    ECO run E26        SIGNOFF FAIL, 27 passed, ir, slack, goals and   5,184
                                                record failed
=========  ================  =================  ==============================================  ===========

------------------------
4 Changes since 1.0
------------------------

- Register port (both revisions): an acknowledge and its read data belong
  to their own request. A core reset during a transfer could leave the
  port one acknowledge behind, so that later writes were acknowledged
  before their access and reads returned the data of the access before.
  The clk side's view of the request now returns to ``reg_clk``, a request
  starts only once the previous one has been let go, its answer is taken
  once, and ``reg_ack`` holds until ``reg_req`` falls (the interface, rule
  C16). The bench's ``reset_core`` run ends with a core reset of the
  minimum length in each of 132 ``clk`` cycles of a transfer and of 24 and
  32 cycles 14 to 40 cycles in, each followed by transfers that check
  their own data, and ``reset_reg`` with a register-port reset in each
  ``reg_clk`` cycle of a read.
- B0: a crossing chains the second line only when it is the line that the
  next lookup gets alone (the specification, section 12.1).
- Top: its grid and supply pins end on M7, within its routing layers; the
  chip may route over the block on M8 and M9 (the integration notes,
  sections 8 and 10). The reset synchronizers stand beside the pins that
  they gate.
- Views: the partitions' handed-off and signed-off views state the routed
  layouts as built; only the top's clock-tree stage reads the bank's tree
  copies with the edited clock pin.
- CI: the delivery's pending floorplan row excuses its utilization item
  alone, and every other item of that check still fails CI.

------------
5 Open items
------------

The items below are open in this release.

- A0 delivery: its strip at 36.5% starting utilization against 60%.
- A0 top: sign-off's static drop of 3.02% on VDD and 2.40% on VSS, read
  at the delivery's single node (a limit of the command's model, with the
  project's own analysis passing at 0.48% and 0.43%), and the die-area goal (156,487
  against 143,200 um2).
- B0 top: setup misses by 13.3 ps at SS at sign-off (14.4 ps in the ECO's
  timing and in flat timing), on the crossing's path through the new
  check, the flat clock check reads the L3 registers 61.9 ps from the
  macro clock pins at FF, and the ECO adds 153 cells of the 150 allowed,
  50 of its edit list and 3 buffers of its layout's sizing round
  (runs/b0_eco.rst, section 6.6); its sign-off is also open on the drop
  under the command's model and the die-area goal, as A0's. B0's delivery
  is A0's, and its hand-off is A0's.
- Timing across the line macros (the grant's ``ce``, ``we`` and address at
  L3, and ``rd_data`` into the delivery at L4) rests on the macros'
  typical-only Liberty view, so the bank's, the flat and the B0 slack
  figures are estimates.
- The power in ``shift`` is a vectorless estimate (44.1 mW at typical),
  not a simulated pattern set.

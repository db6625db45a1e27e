.. =============================================================================
.. release_notes.rst : contents and open items of release 1.2
.. =============================================================================

==============================
Siskin-UOC Release 1.2 Notes
==============================

-----------
1 Release
-----------

Release 1.2 of Siskin-UOC, the micro-op cache of a two-thread server core in
ASAP7 at 1.2 GHz, is the commit that the README names. It holds revision A0,
laid out at every level, and revision B0, whose bank partition and top are
made from A0's routed layouts by a scripted functional ECO. The design is
not signed off as a whole: the bank partitions of A0 and B0 and A0's
delivery partition pass the sign-off command's release runs, and the tops
of both revisions fail theirs on the two items listed in section 5 and in
the sign-off's pending list.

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
names; the A0 runs are release 1.1's, on the same A0 sources. Earlier
releases' runs are in the run records (runs/) and in this file's history.

=========  ================  =================  ==============================================  ===========
Revision   Level             Layout             Release run                                     Time (s)
=========  ================  =================  ==============================================  ===========
A0         ``uoc_bank``      bank run 49        SIGNOFF PASS, 28 checks passed                  1,789
A0         ``uoc_delivery``  delivery run 43    SIGNOFF PASS, 27 checks passed                  2,210
A0         ``siskin_uoc``    top run T38        SIGNOFF FAIL, 27 passed, ir, goals and record   4,897
                                                failed (record then renewed by a --record run
                                                of the checks whose figures moved)
B0         ``uoc_bank``      ECO run E11        SIGNOFF PASS, 29 checks passed                  1,681
B0         ``uoc_delivery``  A0's               A0's run (B0 leaves the delivery unchanged)     none
B0         ``siskin_uoc``    ECO run E37        SIGNOFF FAIL, 29 passed, ir and goals failed     5,466
=========  ================  =================  ==============================================  ===========

------------------------
4 Changes since 1.1
------------------------

- B0 top: the crossing's check is one AO33 at each window end, of the
  second line's variant with that bank's own variant register and of two
  early terms, so that the second line's late select passes one gate; the
  rule itself is unchanged (the specification, section 12.1). The register bit drives the banks' ``fused_hit_en`` through a
  repeater and an inverter among their pins. The top then meets setup and
  hold at sign-off, its L3 registers stand within 60 ps of the macro clock
  pins at both corners, and the ECO adds 150 cells of the 150 allowed
  (the Revision B0 ECO run record, section 6.7).
- Specification, section 9.3: the minimum reset lengths no longer count on
  the register port's former handshake; what it held is margin.

------------
5 Open items
------------

The items below are open in this release.

- A0 delivery: its strip at 36.5% starting utilization against 60%.
- A0 top: sign-off's static drop of 3.02% on VDD and 2.40% on VSS, read
  at the delivery's single node (a limit of the command's model, with the
  project's own analysis passing at 0.48% and 0.43%), and the die-area goal (156,487
  against 143,200 um2).
- B0 top: its sign-off is open on the drop under the command's model and
  the die-area goal, as A0's, since B0 keeps A0's grid and outline. B0's
  delivery is A0's, and its hand-off is A0's.
- Timing across the line macros (the grant's ``ce``, ``we`` and address at
  L3, and ``rd_data`` into the delivery at L4) rests on the macros'
  typical-only Liberty view, so the bank's, the flat and the B0 slack
  figures are estimates.
- The power in ``shift`` is a vectorless estimate (44.1 mW at typical),
  not a simulated pattern set.
- A0 and B0 top: one mutant of the sign-off's draw survives, a select of
  thread 1's packer that no stimulus at the top's pins reaches by the
  grant's rules as read (runs/verification.rst, section 4.2).

------------------------------
6 Changes after the release
------------------------------

The design sources and layouts are unchanged. The commits after the
release change the following.

- Testbench: the sweep run ends with a pseudo-LRU phase that checks each
  record's update of the trees, which catches three of the top's former
  survivors (mutants 29 of 30 and control 20 of 20 in both revisions). The
  workload run takes its placement from plusargs, and
  ``make workload-placements`` runs it over random placements.
- Specification, section 3.4: the figure of 10 applies to the workload
  run's placement, and the figures of random placements are given.
- ``make signoff`` also runs the scan shift checks, B0's drop with the
  partitions' grids and the power in shift.
- Testbench (0b12234): the top's regs run takes every hit and miss counter
  through the carry into bit 16 (``+counters``), and the reset_core run
  checks the trees' reset state after a core reset; each catches a
  one-line fault that passed every run before (runs/verification.rst,
  sections 3.6 and 3.7). The top's runs now take 81.7 s together in the
  sign-off command's bench check, 48.2 s on the same machine before, against
  the 40 s that the command asks for; this is open.

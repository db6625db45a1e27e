.. =============================================================================
.. b0_bench.rst : revision B0 bench, function checks and equivalence
.. =============================================================================

Revision B0 bench, function checks and equivalence
==================================================

Revision B0 is kept as ``eco/b0.patch`` against the frozen A0 RTL of commit
0ab44d2, whose files stay as they are. ``make b0-rtl`` applies it to a copy
in ``build/b0/rtl``, and ``REVISION=B0`` points the testbench, the function
checks of sign-off, synthesis and equivalence checking there. A0 stays the
default of every target. The patch was recut for an ECO of few cells: the
variant rule sits in the tag compare (L2a), the bank and the grant prefer a
fused line with no enable of their own, and the second line of a crossing is
the lowest bank's probe hit, chained only when it has the first line's
variant (the specification, section 12). This record covers the recut
patch.

1 Bench
-------

The model takes the revision from the plusarg ``+revision=B0`` and stores
CTRL bit 1 only in B0. Each compare result is kept with the value of the
bit that it was made under, and a response fixes which values its lookup
may have seen. The probe of that lookup is then judged under the same values
only, so a lookup never mixes two values of the bit. The main line is the
fused line of lowest global way, else the cracked one. The probe's line is
the lowest bank's report whatever its variant, and a crossing absorbs it
only when it has the first line's variant. In A0 the bit is always 0, every
report has the lookup's variant, and both selects reduce to the lowest bank
as before.

The ``regs`` run ends with the phases below, which run in both revisions
with the model's answers for each, so the twelve runs of A0 and of B0 stay
the twelve runs that sign-off allows. ``+test=fused`` runs the phases
alone.

=========================================  ==================================================
Phase                                      Checks
=========================================  ==================================================
Read back                                  CTRL after writes of 0x2, 0x3 and 0, from a core
                                           reset: 0x2 and 0x3 in B0, 0x0 and 0x1 in A0
Both variants resident                     fused and cracked lines of one address in one bank
                                           (either way lower), in two banks (either bank
                                           lower), either variant alone, and a cracked line of
                                           another mode; looked up fused, cracked and in mode
                                           3 by both threads with the bit clear and set
Crossings                                  ten pairs, two passes each; two pairs share a bank,
                                           and in three the second set holds both variants
Bit written during lookups                 240 lookups of both threads while the bit is
                                           written six times and read once
Core reset                                 CTRL reads 0 after a reset with the bit set, and a
                                           new cracked line misses a fused lookup
=========================================  ==================================================

Two lines were chained exactly when one cycle carries both lines' micro-ops,
since a lone line never leaves a leftover in the packer. For each pair the
bench holds the joint count of the chain that the revision allows and the
joint counts of chains that it forbids, and it fails on any forbidden one.
The pairs in which the second set holds both variants are listed below, for
a fused lookup with the bit set in B0.

=====  ==============================  ====================================  =========================
Pair   First line X1                   Lines of the next window              Chain in B0
=====  ==============================  ====================================  =========================
4      cracked, 3 micro-ops            cracked in bank 1 (4), fused in       cracked X2 allowed (7),
                                       bank 3 (5)                            fused barred (8)
8      fused, 2 micro-ops              cracked in bank 0 (4), fused in       none, 6 and 7 barred
                                       bank 2 (5)
9      cracked, 3 micro-ops            fused in bank 1 (4), cracked in       none, 7 and 5 barred
                                       bank 3 (2)
=====  ==============================  ====================================  =========================

A probe that still preferred a fused line would chain the fused line of pair
8, and a probe that looked for the first line's variant would chain the
cracked line of pair 9. In A0 the fused lookup misses every cracked line, so
pair 8 chains its fused line and pairs 4 and 9 never chain. The phase
requires at least one allowed chain, so that the chain check is seen to
observe something.

The commands and results were as follows, on a machine shared with other
work, at two build jobs and two runs at a time. The build of the bench takes
most of the time.

::

    make test BENCH_JOBS=2 BENCH_BUILD_JOBS=2
    make test REVISION=B0 BENCH_JOBS=2 BENCH_BUILD_JOBS=2

=========  ==========  =========  ============================================
Revision   Runs        Time       Notes
=========  ==========  =========  ============================================
A0         12 of 12    20 min     ``regs``: 6 of 8 allowed crossings chained
B0         12 of 12    20 min     ``regs``: 8 of 10 allowed crossings chained
=========  ==========  =========  ============================================

Both revisions gave ``FIGURE uops_per_cycle 10.67`` in the workload run.

2 Checks seen to fail
---------------------

Two deliberately wrong copies of the B0 RTL were run with ``+test=fused
+revision=B0`` in ``/var/cache/siskin-h-b0v2/scratch``. The first puts the
fused-first select back on the probe in ``uoc_grant`` (``first_probe`` taken
from ``fused_first`` of the probe hits). The second takes the lowest
matching way in a bank whatever its variant (``match`` in place of
``preferred`` in ``uoc_bank_match``). Both failed.

::

    make bench-run-fused REVISION=B0 RTL_DIR=/var/cache/siskin-h-b0v2/scratch/m1/rtl \
      BENCH_DIR=/var/cache/siskin-h-b0v2/scratch/m1/bench BENCH_BUILD_JOBS=1

The first failed at pair 8, whose fused second line it chained.

::

    BENCH FAIL at cycle 2886 (2404.454 ns): crossing of 000000151934 and 000000151940 chained a line that the probe must not take (7 micro-ops in one cycle)
      test step: crossings of lines of either variant

The second failed in the model at the first fused lookup of set 4, where
way 0 holds the cracked line and way 1 the fused one.

::

    BENCH FAIL at cycle 1655 (1378.198 ns): thread 1: lookup 41 of thread 1 (addr 000000150108, mode 1,   fused, accepted at cycle 1650)
      seen: hit, cracked, 3 micro-ops, next 000000150128
      allowed in the lookup's window:
        line 4 (set 4, page 000000150 offset 8 mode 1   fused, 5 micro-ops, end 44)
      test step: lookups of both variants with the bit set

3 Function checks of sign-off
-----------------------------

The function checks ran on the recut patch with the derived configuration
(``build/b0/signoff/LEVEL.toml``, named ``LEVEL-b0``), whose twelve runs
carry ``+revision=B0``, one level at a time.

::

    make signoff-function-uoc_bank REVISION=B0 SIGNOFF_CI_CHECKS=design,bench,coverage,mutants SIGNOFF_JOBS=2
    make signoff-function-siskin_uoc REVISION=B0 SIGNOFF_CI_CHECKS=design,bench,coverage,mutants SIGNOFF_JOBS=2

The results are listed below.

==================  ==========  ============  ====================  ========================
Level               Design      Bench         Coverage              Mutants
==================  ==========  ============  ====================  ========================
``uoc_bank``        14 of 14    15 of 15      lines 100%,           29 of 30 drawn, 20 of
                                (402 s)       branches 100%         20 in control (751 s)
                                              (418 s)
``siskin_uoc``      14 of 14    16 of 16      lines 100%,           27 of 30 drawn, 17 of
                                (479 s)       branches 100%         20 in control (1,914 s)
                                              (480 s)
``uoc_delivery``    not run     not run       not run               not run
==================  ==========  ============  ====================  ========================

Both levels meet the bars of A0's configurations (26 of 30 and 14 of 20),
but survivors are left. The bank's survivor is number 3 of the draw, the
reset of one copy of ``inval_valid_q`` taken away, which also survived A0's
sign-off run. The copy loads ``inval_valid`` in every cycle, and that input
comes from a register which the same reset tree clears, so the copy is 0
from the second cycle of a reset. The clear that it could cause meanwhile
falls on entries that the reset itself clears, so no test can observe it.

The top's six survivors are the ones of A0's sign-off run, in modules that
B0 does not change: one packer select (5, numbered 4 in A0's draw), four
updates of single pLRU tree bits (22 and 23, and 100 and 109 in control)
and one stale-marking term of thread 0's hit queue (97 in control). Bench mutants
and coverage at every level, section 4, gives why the bench reaches them
only by chance. No new test was written for them in this work. One further
mutant was replaced as equivalent by the proof of the check. The delivery's
RTL is the same in both revisions and was not run again.

4 Equivalence with the bit at 0
-------------------------------

With the bit at 0 every match has the lookup's variant, but the fused-first
selects of the bank and the grant and the grant's variant check have no
enable. They read variant bits of registers (the bank's read registers, the
hit queue's reports) that the compare has filled. The bank and the top are
therefore equal to A0 only in the states that lookups can reach, not
register by register, and a combinational comparison must fail where a
register pair holds matches of two variants.

4.1 Sequential proof of the bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make equiv-seq-revision-uoc_bank`` writes each revision of the bank as an
AIGER file (``scripts/revision_aiger.tcl``) and runs the inductive
sequential check ``dsec`` of ABC on the pair, with the inputs matched by
name. Both files are made alike from a copy of each revision's RTL:

- each tag entry's clock gate is replaced by the enable that it stands for,
  since an AIGER file has one clock, and ``make`` checks that both
  ``always_ff`` blocks of ``uoc_tag_entry`` were changed,
- the line store is cut out of both, and its read data is 0, since its pins
  are wired straight to the bank's ports and the patch does not touch it,
- every register starts at 0 (``setundef -zero -init``), and undriven nets
  and x are 0,
- B0's ``fused_hit_en`` is held at 0 and taken off its ports.

The target passes only when ABC prints that the networks are equivalent. A
difference, an undecided induction, a crash or the time limit
(``SEQ_TIME_S``, 1,800 s) fails it. ``SEQ_TIE_VALUE=1`` holds the pin at 1
instead, which must fail.

::

    make equiv-seq-revision-uoc_bank
    make equiv-seq-revision-uoc_bank SEQ_TIE_VALUE=1

============  =============  ======================================================
Pin           Time           Result
============  =============  ======================================================
0             119 s          ``Networks are equivalent.``, proved at K = 1 after
                             latch correspondence (11,501 registers a side)
1             498 s          ``Property DISPROVED in frame 3 using interpolation``,
                             ``Networks are NOT EQUIVALENT.``, target failed
============  =============  ======================================================

The claim holds from a start with every register at 0. An unreset register
of the bank may power up in another state, so the claim covers the bank from
its first reset on, as every use of it does.

The equivalence checker proves the same of the synthesized bank, now that
``make equiv-revision-uoc_bank`` compares from a reset (section 4.3).

4.2 The top
~~~~~~~~~~~

``make equiv-seq-revision-siskin_uoc`` makes the same files of the whole top,
with its four banks and the register bit a constant 0 in B0. The register
port runs on ``reg_clk``, so both clocks are inputs of the files
(``clk2fflogic``), which then hold 99,204 registers and 640,217 AND gates a
side. The induction had printed no verdict when the time limit of 1,500 s
ended it, and the target failed.

::

    make equiv-seq-revision-siskin_uoc SEQ_TIME_S=1500

    equiv-seq-revision-siskin_uoc: no verdict (exit 124) after 1500 s

No sequential proof of the top was obtained. The hit queue can hold a
report for as long as its thread lacks credits, so a bounded induction does
not reach the property that every report of an entry has one variant, and
the proof would need that invariant stated. The evidence for the top with the
bit clear is therefore the bench. Every B0 run except the end of ``regs``
leaves the bit clear and is judged by the model exactly as in A0, and all
twelve runs and the top's sign-off bench, coverage and mutant checks passed
(sections 1 and 3).

4.3 Equivalence checking of the synthesized levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make equiv-revision-LEVEL`` compares a synthesis of the B0 RTL with the A0
RTL, with the bank's pin tied to 0 and, at the top, the register bit held at
0 and the banks as boxes. The targets claimed before that every power-up of
B0 acts as some power-up of A0, which the bank no longer meets, so they now
compare from the level's resets held for 16 ticks of ``clk``
(``EQUIV_REVISION_RESET_CYCLES``). The results are listed below.

::

    make equiv-revision-uoc_bank EQUIV_THREADS=1
    make equiv-revision-siskin_uoc EQUIV_THREADS=1 EQUIV_BUDGET_S=600

=================  ===========  =========  ================================================
Level              Candidate    Time (s)   Result
                   cells
=================  ===========  =========  ================================================
``uoc_bank``       35,939       526        from every power-up: INCONCLUSIVE (exit 2), no
                                           relation between the registers found
``uoc_bank``       35,939       91         from a reset: EQUIVALENT (exit 0)
``uoc_bank``       35,939       666        from a reset of 2 ticks, the pin tied to 1 in a
                                           copy of the netlist: NOT-EQUIVALENT (exit 1),
                                           first at ``hit_main[14]``
``siskin_uoc``     24,044       23         from a reset: NOT-EQUIVALENT (exit 1), first at
                                           ``lookup_resp_count[7]``, suspects in ``uoc_grant``
``uoc_delivery``   not run
=================  ===========  =========  ================================================

The top's target fails, as it must. It compares with the banks as boxes,
whose reports are free inputs of the grant, and a report pair of two
variants makes the fused-first select and the crossing's variant check of
B0 differ from A0. The tie-to-1 trial was run by hand on a copy of the
target's files.

5 Cells
-------

The synthesis inside ``make equiv-revision-uoc_bank`` gave 35,939 cells and
12,101 registers for the B0 bank, against 35,851 cells of A0's synthesis of
the same script (Siskin-UOC floorplan, section 2). The whole level is
synthesized again, so modules that did not change move as well, and the 88
cells are an upper bound for a functional ECO of one bank copy. The top and the modules of the
recut patch were not synthesized on their own.

6 Not checked or open
---------------------

- No sequential proof of the top (section 4.2), and ``make
  equiv-revision-siskin_uoc`` and ``make equiv-seq-revision-siskin_uoc`` fail.
  The bench stands as the evidence that the top with the bit clear behaves
  as A0.
- The bank's proofs hold from a reset, and the AIGER files replace each tag
  entry's clock gate with its enable and cut the line store out.
- Six survivors at the top and one in the bank have no new test (section 3).
- The delivery was not run again in either check, since its RTL is the same.
- ``fused_hit_en`` now ends at the read registers of L2a, inside the 600 ps
  input budget of ``inval_`` that it shares in ``constraints/uoc_bank.sdc``,
  and the variant term adds a gate ahead of them. The B0 timing was not run.
- The per-copy budget of about 20 cells and the 50 at the top were not
  checked against the recut patch module by module. The bank grew by 88
  cells in a whole-level synthesis.
- The flop drives four bank pins from the register block at the east end of
  the north strip. Its placement in the ECO was not studied.
- No layout, gate-level run or scan check of B0 was made.

.. =============================================================================
.. b0_bench.rst : revision B0 bench, function checks and equivalence
.. =============================================================================

Revision B0 bench, function checks and equivalence
==================================================

Revision B0 is kept as ``eco/b0.patch`` against the frozen A0 RTL of commit
0ab44d2, whose files stay as they are. ``make b0-rtl`` applies it to a copy
in ``build/b0/rtl``, and ``REVISION=B0`` points the testbench, the function
checks of sign-off, synthesis and equivalence checking there. A0 stays the
default of every target. The change touches ``uoc_bank_match``,
``uoc_bank``, ``uoc_grant``, ``uoc_regs`` and ``siskin_uoc``.

1 Bench
-------

The model takes the revision from the plusarg ``+revision=B0``. It stores
CTRL bit 1 only in B0, compares every lookup under each value that the bit
may hold in the cycles of its window, lets a fused lookup match the cracked
line of its address and mode under the bit, prefers a fused line inside a
bank and across banks, and absorbs a crossing's second line only when it has
the variant of the first. The ``regs`` run ends with the phases below, which
run in both revisions with the model's answers for each, so the twelve runs
of A0 and of B0 stay the twelve runs that sign-off allows.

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
Crossings                                  eight pairs, five of two variants, two in one bank;
                                           a pair is chained exactly when one cycle carries
                                           both lines' micro-ops, which must never happen for
                                           two variants
Bit written during lookups                 240 lookups of both threads while the bit is
                                           written six times and read once
Core reset                                 CTRL reads 0 after a reset with the bit set, and a
                                           new cracked line misses a fused lookup
=========================================  ==================================================

The commands and results were as follows, on a machine shared with other
work, at two build jobs and two runs at a time.

::

    make test BENCH_JOBS=2 BENCH_BUILD_JOBS=2
    make test REVISION=B0 BENCH_JOBS=2 BENCH_BUILD_JOBS=2

=========  ==========  =================================================
Revision   Runs        Notes
=========  ==========  =================================================
A0         12 of 12    before the bench change (baseline, 2 min 10 s)
A0         12 of 12    with the B0 phases in ``regs``, 10.67 micro-ops
                       per cycle
B0         12 of 12    first coding of ``uoc_bank_match``, runs 18 s
=========  ==========  =================================================

The function checks of sign-off ran on the final patch with the derived
configuration (``build/b0/signoff/LEVEL.toml``, named ``LEVEL-b0``), whose
twelve runs carry ``+revision=B0``.

::

    make signoff-function-uoc_bank REVISION=B0 SIGNOFF_CI_CHECKS=design,bench,coverage,mutants SIGNOFF_JOBS=2
    make signoff-function-siskin_uoc REVISION=B0 SIGNOFF_CI_CHECKS=design,bench,coverage,mutants SIGNOFF_JOBS=2

==================  ===========  =============  ===================  ===================
Level               Design       Bench          Coverage             Mutants
==================  ===========  =============  ===================  ===================
``uoc_bank``        14 of 14     15 of 15       3 of 3, nothing      not finished when
                                 (346 s)        uncovered (364 s)    this was written
``siskin_uoc``      14 of 14     16 of 16       3 of 3, nothing      not finished when
                                 (396 s)        uncovered (392 s)    this was written
``uoc_delivery``    not run      not run        not run              not run
==================  ===========  =============  ===================  ===================

The B0 workload run gave ``FIGURE uops_per_cycle 10.67``, as A0 does.

In B0 the ``regs`` run printed ``note: 6 of 16 crossings of one variant
chained``. The note counts chained pairs over two passes of the eight pairs,
of which eight passes are of one variant, so six of those eight chained and
none of the mixed pairs did. In A0 the cracked first lines miss a fused
lookup, and four chained. The phase requires at least one chained pair,
so that the chain check is seen to observe something.

2 Checks seen to fail
---------------------

Two deliberately wrong copies of the B0 RTL were run with ``+test=fused
+revision=B0`` in ``/var/cache/siskin-h-b0/scratch``. The first chains a
second line of either variant (the variant term taken out of
``cross_wanted`` in ``uoc_grant``), the second takes the lowest matching way
in a bank whatever its variant (``preferred`` equal to ``match`` in
``uoc_bank_match``). The first failed in the crossing phase, at the first
pair of a cracked and a fused line. The second copy's build had not
finished when this was written, so its failure has not been seen yet.

::

    fused: BENCH FAIL at cycle 2393 (1993.785 ns): crossing of 000000151534 and 000000151540 chained lines of two variants (7 micro-ops in one cycle)
    fused:   test step: crossings of lines of either variant

::

    make bench-run-fused REVISION=B0 RTL_DIR=/var/cache/siskin-h-b0/scratch/w1/rtl \
      BENCH_DIR=/var/cache/siskin-h-b0/scratch/w1/bench BENCH_BUILD_JOBS=2

3 Equivalence with the bit at 0
-------------------------------

``make equiv-revision-LEVEL`` takes A0's RTL as the reference and a
synthesis of the B0 RTL as the candidate. The bank's ``fused_hit_en`` is
tied to 0 in a copy of its netlist. The top is synthesized from a copy of
the B0 RTL whose register bit is a constant 0, and the banks' ``fused_hit_en``
pins, whose net the copy checks to be held at 0 by a tie cell, are taken off
the boxes, so that both designs have A0's boxes. The bank-level proof then
covers the pins that the top ties.

::

    make equiv-revision-uoc_bank EQUIV_THREADS=2
    make equiv-revision-uoc_delivery EQUIV_THREADS=2
    make equiv-revision-siskin_uoc EQUIV_THREADS=2

=================  ===========  =========  ==========================
Level              Candidate    Time (s)   Result
                   cells
=================  ===========  =========  ==========================
``uoc_bank``       35,924       7          EQUIVALENT (exit 0)
``uoc_delivery``   32,939       8          EQUIVALENT (exit 0)
``siskin_uoc``     24,367       5          EQUIVALENT (exit 0)
=================  ===========  =========  ==========================

The delivery's RTL is the same in both revisions. A trial on the bank with
the pin tied to 1 instead ended ``NOT-EQUIVALENT (exit 1)`` with ``suspect:
net fused_hit_en, should be 0``, so the check sees the pin.

4 Cells
-------

The synthesis script run on both revisions, with nothing else changed, gave
the counts below. The whole level is synthesized again, so modules that did
not change move as well (the top's hit queues by 94 and its pseudo-LRU by
23), and the counts are an upper bound for a functional ECO.

======================  ========  ========  ========
Module or level         A0        B0        Added
======================  ========  ========  ========
``uoc_bank_match``      25        41        16
``uoc_bank``            35,851    35,924    73
``uoc_grant``           1,376     1,521     145
``uoc_regs``            791       798       7
``siskin_uoc``          24,194    24,557    363
======================  ========  ========  ========

A first coding of ``uoc_bank_match`` with the priority select of A0 came to
91 cells, because the select no longer merged with the compare, and an
explicit one-hot select brought it to 41.

5 Not checked or open
---------------------

- The per-copy budget of about 20 cells and the 50 at the top are not met
  by synthesis: 73 per bank and 145 in ``uoc_grant``. The four compares of
  a bank each need the relaxed variant term, the fused-first mask and a
  select that no longer merges with the compare.
- ``fused_hit_en`` shares the invalidation's input budget of 600 ps in
  ``constraints/uoc_bank.sdc``, but it now reaches ``hit_main`` through the
  compare, so the pin has a path to an output with 150 ps of output budget.
  The constraint was not changed, since A0 must stay as it is, and the B0
  timing was not run.
- The flop drives four bank pins and the grant from the register block at
  the east end of the north strip. Its placement in the ECO was not studied.
- No layout, gate-level run or scan check of B0 was made.

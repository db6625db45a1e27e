.. =============================================================================
.. workload_placements.rst : dual-thread hit workload over random placements
.. =============================================================================

Dual-thread hit workload over random placements
===============================================

The workload run of the testbench places thread 0's code at sets 0 to 15
and thread 1's at sets 32 to 47, and gives 10.67 micro-ops per cycle in both
revisions. This record measures how much the figure depends on that
placement, so that the specification, section 3.4, can state to which run
the figure of 10 applies.

1 Runs
------

The workload run takes its placement from plusargs (``+workload_windows``,
``+workload_set0``, ``+workload_set1``, ``+workload_lead``), or draws both
first sets and thread 1's lead from the seed with ``+workload_random``.
Without them it runs exactly as before, and ``make test`` gave
``FIGURE uops_per_cycle 10.67`` and every run BENCH PASS in both revisions
on the bench with the plusargs. ``make workload-placements`` (and
``REVISION=B0``) runs 200 seeds for codes of 4 and of 16 windows, 8 runs at
a time, in 41 s:

.. code-block:: text

   placements windows 4: 200 runs, mean 10.60, lowest 9.14 (seed 3: sets 13 and 19, lead 7), highest 10.67, 13 below 10, 0 with misses
   placements windows 16: 200 runs, mean 10.49, lowest 9.31 (seed 80: sets 38 and 33, lead 29), highest 10.67, 9 below 10, 0 with misses

A0 and B0 gave these two lines exactly. Each run's placement, figure and
miss count are in ``build/bench/workload_placements.csv``.

2 Findings
----------

Every placement reached at most 10.67, the bound of section 3.4 for lines of
8, 5 and 3. No lookup missed in any run, and credits return in the next
cycle, so the loss below the bound is in cycles in which a head waits for
its bank, that is, in bank conflicts between the two threads. Of the 400
placements, 22 stayed below 10. The specification now states the workload
run's placement and these figures, and requires the figure of 10 of that run
only.

3 Checks of the study
---------------------

The study fails when a run fails the bench or prints its placement, figure
or summary line not exactly once. It was seen to fail on two stand-in
benches, one that printed no figure (``no single placement, figure and
summary line``) and one that printed BENCH FAIL (``exit 0, no BENCH PASS``),
each with exit status 1. Not done: no trace of the conflicts at the lowest
placements was read, so the phase in which they recur is not shown here.

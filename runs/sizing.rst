.. =============================================================================
.. sizing.rst : first cell counts and the ways per bank
.. =============================================================================

Sizing run: cell counts and ways per bank
=========================================

The bank's cell count sets ``WAYS_PER_BANK``. The requirements plan the bank
at about 58,000 cells and accept 1 to 3 ways, and the setting whose
synthesized bank count is nearest to 58,000 cells is chosen. The bank is
never padded and no function is cut to reach it.

1 Commands
----------

Each level is synthesized at the slow corner with its constraints, and the
bank is synthesized from a copy of the RTL at each way setting, with only
the package's ``WAYS_PER_BANK`` changed.

::

    make synth-all FLOW_THREADS=6
    make sizing FLOW_THREADS=6

The copies and their netlists are under ``build/sizing/ways1`` to
``ways3``. The counts include the line macros and the port buffers.

2 Bank at each way setting
--------------------------

The counts at each setting are as follows.

==== ================================ ====== ========= ============
Ways Macros                           Cells  Registers Area (um2)
==== ================================ ====== ========= ============
1    2 x ``fakeram7_64x256``          12,702 3,974     5,356.2
2    8 x ``fakeram7_128x64``          23,972 7,622     7,235.3
3    8 x ``fakeram_256x64``           35,750 11,271    12,187.2
==== ================================ ====== ========= ============

Three ways is nearest to 58,000 cells and is kept, as the package already
sets it. The bank is 22,250 cells short of the plan's figure, so the
floorplan is sized from this count (Siskin-UOC floorplan, section 2) and not
from the plan's. By the synthesis estimate the three-way bank misses the
833 ps clock by 5 ps, on the path from the odd row selects to the hit
report.

The run was made when the bank RTL first landed and again after its tag
read port changed. The three-way count moved from 35,746 to 35,750 cells,
and the choice stands.

3 Every level
-------------

The first synthesis, taken while the delivery and top bodies were still
empty and before the level constraints existed, counted the bank at 34,190
cells under a clock-only constraint, the delivery at 1,613 and the top at
1,200 (port buffers and a tie cell only). Once the unit RTL and the
constraints were in, the counts were as follows.

================ ====== ========= ============ ==============================
Level            Cells  Registers Area (um2)   Estimate of the clock
================ ====== ========= ============ ==============================
``uoc_bank``     35,750 11,271    12,187.2     missed by 5 ps
``uoc_delivery`` 30,759 6,613     4,814.8      missed by 131 ps
``siskin_uoc``   18,111 2,926     2,311.1      missed by 54 ps
================ ====== ========= ============ ==============================

The top keeps its sequencer, hit queue, credit, grant, pseudo-LRU,
invalidation and register-port modules as units for the floorplan. Built
flat it was 17,660 cells and met the clock by 25 ps in the estimate.

4 Not checked
-------------

The counts are those of synthesis. Scan replacement, the clock tree and
repair will add cells. Placement alone added 714 um2 in the bank (11% of its
cell area) and 800 um2 in the delivery (17%). The RTL of every level was still changing when these
counts were taken, so the sizing is run again at RTL freeze.

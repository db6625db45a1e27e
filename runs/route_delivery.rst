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
violation and miss setup by 4.6 ps. No GDS of the delivery exists, and its
whole sign-off was not run. Run numbers are those of the table of runs.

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

5 Open and not checked
----------------------

The strip height is a floorplan decision, and 120 rows is the least of the
trials that routed clean. A strip of 110 rows was not tried. The delivery has
no routed layout on its committed strip, so the repair after routing, the
final database and GDS, the picture and the whole sign-off were not run, and
its sign-off configuration still names the placed DEF. The trials were not
signed off.

.. =============================================================================
.. scan_flow.rst : scan swap and stitch inside the layout flow
.. =============================================================================

Scan in the layout flow: stitch at the top and chain 15
=======================================================

Every level now swaps its flops for scan flops after the floorplan and
stitches its chains after global placement, as the Siskin-UOC scan chains
document, section 3, describes. Placement, its timing repair and the clock
tree therefore see the SDFH cells, and the partition views are written from
stitched placements. The scan flops are free for repair to resize.

1 Commands
----------

::

    make place-LEVEL FLOW_THREADS=6
    make scan-check-LEVEL

2 Stitch at the top
-------------------

The partitions stitched at once. At the top the stitch stopped as follows.

::

    Error: global_place.tcl, 78 scan_stitch: scan_in[0] reaches no chain of siskin_uoc or of a block

Timing-driven global placement had rebuffered the 250 um from the west edge
to each bank's scan pins with buffers and inverter pairs (``rebuffer17186``,
``rebuffer2473`` and on), which the stitch does not trace. The scan port
nets are now held under ``set_dont_touch`` from the start of global
placement (``flow/common/place_pre.tcl``) and freed just before the stitch
(``place_post.tcl``), after which the design repair buffers them. The stitch
script itself is unchanged.

3 Chain 15
----------

Chain 15 holds the 45 register-port flops at the east end of the north strip,
but its pins stood with the other scan pins at the west edge. Its wires
crossed the die both ways, and after the clock tree its paths missed as
follows. The first attempt to move the pins named them by a pattern that
matched nothing, so the pin placer put them at (0.78, 0.04) and (0.04,
241.07) um. The floorplan check now holds chain 15's pins to the east edge
and the others to the west edge, and failed on that layout.

=============================================== ============ ============
Figure (slow corner, after the clock tree)      West edge    East edge
=============================================== ============ ============
``scan_in[15]`` to the first flop's SI (ps)     -412.0       -5.0
Last flop to ``scan_out[15]`` (ps)              -166.0       met
Chain 15 wire from flop locations (um)          1,299        144
=============================================== ============ ============

The two pins now stand beside the register pins at the east edge. The input
path still misses by 5 ps, because the constraints give ``scan_in[15]`` a
delay on ``clk`` from the mean register arrival (about 530 ps) while its
flops are on ``reg_clk``, so the crossing's 833 ps bound leaves about 50 ps
for the path. That needs a change of the constraints, not of the layout.

4 Shift check
-------------

The check ran on the stitched netlists of the CI run of 08:49. The results
were as follows.

================= ================================ ======= ======
Level             Chains                           Flops   Result
================= ================================ ======= ======
``uoc_bank``      4,063, 4,062, 4,062              12,187  pass
``uoc_delivery``  3,716, 3,716                     7,432   pass
``siskin_uoc``    16, of which 14 through blocks   59,106  pass
================= ================================ ======= ======

5 Not checked
-------------

The check runs on the netlists written at the stitch, before repair and the
clock tree, so hold buffers on the SI nets are not simulated. The shift mode
is not timed in the flow, which repairs the functional mode only.

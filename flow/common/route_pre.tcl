# ==============================================================================
# route_pre.tcl : filler and decap cells ahead of detailed routing
# ==============================================================================

# The decap cells carry M1 shapes, which wires routed before them can sit
# too close to. They are placed first, so that the router sees them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

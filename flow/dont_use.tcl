# ==============================================================================
# dont_use.tcl : barred cells for steps that do not set them
# ==============================================================================

# The floorplan's first timing repair and the repair after placement load
# the database without the barred cells, which a database does not keep,
# so they are set again ahead of those steps.
set_dont_use $::env(DONT_USE_CELLS)

# ==============================================================================
# place_pre.tcl : scan port nets held for the stitch
# ==============================================================================

# The timing-driven placement rebuffers long nets with buffers and inverter
# pairs, which the stitch cannot trace from a scan port to a partition's scan
# pin. The scan port nets are held until place_post.tcl has stitched them.
set ::held_scan_nets [get_nets -quiet -of_objects [get_ports -quiet {scan_in* scan_out*}]]
if {[llength $::held_scan_nets] > 0} {
  set_dont_touch $::held_scan_nets
}

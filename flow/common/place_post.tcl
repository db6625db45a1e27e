# ==============================================================================
# place_post.tcl : scan stitch after global placement
# ==============================================================================

# The held scan port nets are freed first, since the stitch connects to them
if {[llength $::held_scan_nets] > 0} {
  unset_dont_touch $::held_scan_nets
}

source [file join [file dirname [info script]] scan_stitch.tcl]

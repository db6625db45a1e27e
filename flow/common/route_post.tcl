# ==============================================================================
# route_post.tcl : stop on violations that the router left
# ==============================================================================

# The flow writes a routed database whatever the router's report holds. A
# route with violations is kept under its own name, and the stage fails.
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
set violations 0
if {[file exists $drc_file]} {
  set channel [open $drc_file r]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}

if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/5_2_route-failed.odb
  error "detailed routing left $violations violations, listed in $drc_file"
}

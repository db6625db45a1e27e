# ==============================================================================
# grt_post.tcl : constraints and repair on the global routes
# ==============================================================================

# The port budgets count from the register nearest the mean clock arrival,
# which the clock tree stage picked on placement estimates. On the global
# routes that register stood 42 ps after the mean, so the constraints are
# read again here, as sign-off reads them, before timing is repaired. The
# stock repair of this step is skipped for it (SKIP_INCREMENTAL_REPAIR).
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The scan enable is held by case analysis in both modes, so the timer
# propagates no slew on its tree and design repair passes it by, while
# sign-off holds every net to the slew limit. Its tree ended at 361 ps at
# the clock gates' SE pins against 320. The case analysis is lifted for
# design repair, which keeps a fifth of each slew limit in hand for what
# extraction adds to the global routes.
global_route -start_incremental
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable] > 0} {
  unset_case_analysis $scan_enable
}
repair_design -slew_margin 20

# Case analysis back for timing repair
read_sdc $::env(LEVEL_SDC_FILE)
repair_timing_helper

# Input ports that the repairs left driving logic get their buffer back
source [file join [file dirname [info script]] port_buffers.tcl]
mend_port_buffers
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min

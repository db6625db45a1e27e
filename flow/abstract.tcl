# ==============================================================================
# abstract.tcl : partition views for the top, one corner a session
# ==============================================================================

# The constraints are read afresh, not from the flow's copy, so that they
# leave out the port drivers while the view is written.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# Behind a built tree the port budgets count from its mean arrival, and the
# view carries the tree's latency to the top.
set tree_built [string match 4_* $::env(ABSTRACT_SOURCE)]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree_built} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}

estimate_parasitics -placement

# The top's tree reaches the clock pin, so the view holds no source latency
set_clock_latency -source 0 [all_clocks]

# The view is written without derates, because the top derates the
# partitions' arcs as it does its own cells, and would count them twice.
unset_timing_derate

set corner [lindex $::env(CORNERS) 0]
write_timing_model -corner $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

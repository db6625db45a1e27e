# ==============================================================================
# abstract.tcl : partition views for the top, one corner a session
# ==============================================================================

# The constraints are read afresh, not from the flow's copy, so that they
# leave out the port drivers while the view is written.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# Behind a built tree the port budgets count from its mean arrival, and the
# view carries the tree's latency to the top. A routed source is extracted.
set routed     [string match 6_* $::env(ABSTRACT_SOURCE)]
set tree_built [expr {$routed || [string match 4_* $::env(ABSTRACT_SOURCE)]}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree_built} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}

if {$routed} {
  # The extraction is annotated for the session's corner only once it is
  # read back: written straight after extract_parasitics, the bank's view
  # timed its wires as absent (clock latency 276 ps against 379, hit_main
  # 333 ps of data after its register against 639).
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_abstract_[lindex $::env(CORNERS) 0].spef
  write_spef $spef
  read_spef -corner [lindex $::env(CORNERS) 0] $spef
} else {
  estimate_parasitics -placement
}

# The top's tree reaches the clock pin, so the view holds no source latency
set_clock_latency -source 0 [all_clocks]

# The view is written without derates, because the top derates the
# partitions' arcs as it does its own cells, and would count them twice.
unset_timing_derate

set corner [lindex $::env(CORNERS) 0]
set view   $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -corner $corner $view
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# ------------------------------------------------------------------------------
# Clock pin of the tree view
# ------------------------------------------------------------------------------

# The view above states the layout as built, and is the one that the top's
# later stages, sign-off and the hand-off read. The top's clock-tree stage
# alone reads a copy, the tree view (<name>_<corner>_tree.lib), whose clock
# pin may be edited. The top's tree builder reads only the latest clock path
# of a view (max_clock_tree_path), and leaves the top's registers about its
# skew allowance earlier than that. A partition that sets
# VIEW_CLOCK_PATH_MARGIN has the latest path of its tree view moved by that
# much, so that the top's registers land on the partition's own clock
# arrivals. VIEW_CLOCK_MAX_SLEW caps the slew at the clock pin of the tree
# view, so that the tree builder gives every copy the same edge and latency.
proc edit_clock_pin {view tree_view margin max_slew} {
  set file [open $view]
  set text [read $file]
  close $file

  set start [string first "pin(\"clk\")" $text]
  if {$start < 0} {
    utl::error FLW 950 "$view has no clk pin"
  }
  if {$max_slew ne ""} {
    regexp -start $start -indices {max_transition : [0-9.]+;} $text range
    set text [string replace $text {*}$range "max_transition : $max_slew;"]
  }
  if {$margin ne ""} {
    set arc [string first "timing_type : max_clock_tree_path;" $text $start]
    if {$arc < 0} {
      utl::error FLW 951 "$view has no latest clock path on clk"
    }
    foreach edge {cell_rise cell_fall} {
      regexp -start $arc -indices [string cat $edge {\(\w+\) \{\s*values\("([^"]*)"\)}] $text -> range
      set values {}
      foreach value [split [string range $text {*}$range] ,] {
        lappend values [format %.2f [expr {$value + $margin}]]
      }
      set text [string replace $text {*}$range [join $values ,]]
    }
  }

  set file [open $tree_view w]
  puts -nonewline $file $text
  close $file
  utl::info FLW 952 "clk of $tree_view: latest path +[expr {$margin eq "" ? 0 : $margin}] ps, slew limit [expr {$max_slew eq "" ? "kept" : $max_slew}]"
}

set tree_view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${corner}_tree.lib
if {$tree_built} {
  edit_clock_pin $view $tree_view [env_var_or_empty VIEW_CLOCK_PATH_MARGIN] [env_var_or_empty VIEW_CLOCK_MAX_SLEW]
} else {
  file copy -force $view $tree_view
}

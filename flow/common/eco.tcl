# ==============================================================================
# eco.tcl : timing repair on the routed database, routed again
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# A database does not keep the barred cells, so they are set again: the
# common list, without the cells that a level bars only up to this repair
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set corners [lmap scene [sta::scenes] {$scene name}]
set rounds  $::env(ECO_ROUNDS)
set drc_file $::env(REPORTS_DIR)/5_4_eco_drc.rpt
file delete -force $drc_file

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# The constraints are read after the first extraction, as sign-off reads
# them, since the port budgets count from the mean clock arrival of the
# routed tree. A load set by the constraints is timed only once the
# parasitics are read again, so they are read twice.
proc eco_extract {corners} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc eco_pins {net} {
  set names [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc eco_slack {label corners} {
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold  [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
    utl::info FLW 941 [format "%s %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps" $label $corner $setup $total $hold]
  }
}

define_process_corner -ext_model_index 0 X
eco_extract $corners
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
eco_extract $corners
eco_slack "routed" $corners

# A level may ask the repair for more than its budgets on some outputs
# (ECO_OUTPUT_BUDGETS, pairs of port pattern and budget in ps), where the
# level above needs the time: the bank's hit reports leave it inside their
# 150 ps budget, and the hit queue's update after them does not fit in the
# rest of the period at the top (top run T22, -78.3 ps at sign-off). The
# repair times those outputs against the larger budget; the constraints
# written with the database stay the level's own.
proc eco_output_budgets {} {
  if {![env_var_exists_and_non_empty ECO_OUTPUT_BUDGETS]} {
    return 0
  }
  foreach {pattern budget} $::env(ECO_OUTPUT_BUDGETS) {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      utl::error FLW 946 "ECO_OUTPUT_BUDGETS names no port $pattern"
    }
    set_output_delay {*}[at_mean_arrival clk] -max $budget $ports
    utl::info FLW 947 "the repair times [llength $ports] outputs $pattern against a budget of $budget ps"
  }
  return 1
}
set tightened [eco_output_budgets]
if {$tightened} {
  eco_slack "routed, tightened" $corners
}

# ------------------------------------------------------------------------------
# Hold buffers on failing setup paths
# ------------------------------------------------------------------------------

# Hold repair at the tree stage, on estimated wires, left chains of up to six
# hold buffers on the top's hit paths, which met hold at FF by 105 ps once
# routed and cost about 240 ps at SS (top run T23). Setup repair only resizes
# cells, so they are taken out here: a hold buffer on a path that misses
# setup is removed where the hold slack behind it, less its own shortest
# delay, stays above the hold margin. Each removal is timed before the next,
# and a joined net is timed without wire until it is extracted again, which
# only makes its hold look worse.
proc eco_hold_buffers {setup_aim hold_margin} {
  set block [ord::get_db_block]
  set candidates {}
  set path_ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max [expr {$setup_aim * 1e12}] -sort_by_slack]
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
      if {![string match hold* $inst_name] || $inst_name in $candidates} {
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend candidates $inst_name
      }
    }
  }

  set removed 0
  foreach inst_name $candidates {
    if {[$block findInst $inst_name] eq "NULL"} {
      continue
    }
    set input  [get_pins $inst_name/A]
    set output [get_pins $inst_name/Y]
    set delay 0.0
    foreach edge {rise fall} {
      set step [expr {[get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge]}]
      set delay [expr {max($delay, $step)}]
    }
    if {[get_property $output slack_min] - $delay < $hold_margin} {
      continue
    }
    remove_buffers $inst_name
    incr removed
  }
  utl::info FLW 948 "[llength $candidates] hold buffers on paths short of the setup margin, $removed removed"
  return $removed
}

# ------------------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------------------

# Each round repairs slew, setup and hold on the extracted wires, moves
# only the new and resized cells, and routes again only the nets whose pins
# were added, moved or resized. The router then leaves the other wires as
# they are, short of making way.
source $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join [file dirname [info script]] port_buffers.tcl]

# Setup is repaired up to its margin, not only to zero: the delivery's ECO
# stopped at 0.6 ps, and sign-off read -0.7 ps on the same paths.
set setup_aim [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]
for {set round 1} {$round <= $rounds} {incr round} {
  set worst_setup [sta::worst_slack_cmd max]
  set worst_hold  [sta::worst_slack_cmd min]
  set slews       [sta::max_slew_violation_count]
  if {$worst_setup >= $setup_aim && $worst_hold >= 0 && $slews == 0} {
    utl::info FLW 942 "round $round: setup, hold and slew are met, nothing to repair"
    break
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [eco_pins $net]
  }

  # Slew is repaired first, where the extracted wires broke the limit.
  # Setup is repaired by larger cells and faster thresholds alone. Allowed
  # to make cells smaller, the repair resized over 5,000 cells of paths that
  # met, and the 11,000 nets that were routed again lost up to 120 ps. Its
  # new buffers, routed round the crowded rows, lost 68 ps where it had
  # foretold a gain of 6. Hold is repaired only where it fails.
  # Asked for its margin at ends that meet, the repair put in 1,475 hold
  # buffers for one end 0.3 ps short of it, and their routes cost setup.
  remove_fillers
  global_route -start_incremental
  if {$slews > 0} {
    repair_design
  }
  if {$worst_setup < $setup_aim} {
    eco_hold_buffers $setup_aim $::env(HOLD_SLACK_MARGIN)
  }
  if {$worst_setup < $setup_aim} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_size_down -skip_buffering -verbose
  }
  if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }
  mend_port_buffers

  # Only the new and resized cells are legalized
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets at changed cells, and nets whose pins changed
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_pins $net]} {
      dict set nets $name $net
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 943 "round $round: [llength $changed] cells changed, [dict size $nets] nets routed again"

  global_route -end_incremental
  detailed_route -output_drc $drc_file -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  eco_extract $corners
  eco_slack "round $round" $corners
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# A repair that leaves router violations is kept under its own name, and the
# stage fails, as the route stage does.
set violations 0
if {[file exists $drc_file]} {
  set channel [open $drc_file r]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  error "the repair left $violations router violations, listed in $drc_file"
}

if {$tightened} {
  read_sdc $::env(LEVEL_SDC_FILE)
  set_propagated_clock [all_clocks]
  eco_slack "repaired, own budgets" $corners
}

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc

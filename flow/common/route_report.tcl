# ==============================================================================
# route_report.tcl : slack, overflow, violations and area of a routed stage
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB).odb
read_sdc $::env(RESULTS_DIR)/$::env(REPORT_SDC).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set stage   $::env(REPORT_STAGE)
set block   [ord::get_db_block]
set corners [lmap scene [sta::scenes] {$scene name}]
set report  [open $::env(REPORT_FILE) w]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A global route that stopped on overflow left no routes in its database,
# so it is routed again with the level's settings. Detailed routes are
# extracted, and the one set of rules is read for each corner.
if {$stage eq "grt"} {
  if {![grt::have_routes]} {
    if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
      source $::env(PRE_GLOBAL_ROUTE_TCL)
    }
    global_route -allow_congestion
  }
  estimate_parasitics -global_routing
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$::env(REPORT_ODB).spef
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# ------------------------------------------------------------------------------
# Slack and area
# ------------------------------------------------------------------------------

puts $report "# $::env(DESIGN_NAME), $::env(REPORT_ODB)"
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach {check way} {setup max hold min} {
    set worst [expr {1e12 * [sta::worst_slack_scene $scene $way]}]
    set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $way]}]
    puts $report [format "slack  %-5s %-5s  wns %8.1f ps  tns %11.1f ps" $corner $check [expr {min(0.0, $worst)}] $total]
  }
}

with_output_to_variable area {report_design_area}
puts $report "area   [string trim $area]"

# ------------------------------------------------------------------------------
# Port registers and limits
# ------------------------------------------------------------------------------

# Sign-off holds the registers on port paths to 5% of the period about the
# mean clock arrival of all registers, at each corner. The arrivals are
# taken as the port budgets take them.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|scan_en)$}]
set at_ports [dict create]
foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
  dict set at_ports [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set at_ports [get_full_name [$pin instance]] 1
  }
}
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [[$inst getMaster] getName]
  }
}
set bar [expr {0.05 * [get_property [lindex [all_clocks] 0] period]}]
dict for {corner pins} [::clock_arrival::sinks [lindex [all_clocks] 0]] {
  set mean [::clock_arrival::mean $pins]
  set worst {0 -}
  set over 0
  set count 0
  dict for {pin time} $pins {
    set name [get_full_name [$pin instance]]
    if {![dict exists $at_ports $name] || [get_property [$pin instance] ref_name] in $blocks} {
      continue
    }
    incr count
    set off [expr {abs($time - $mean)}]
    if {$off > $bar} {
      incr over
    }
    if {$off > [lindex $worst 0]} {
      set worst [list $off $name]
    }
  }
  lassign $worst off name
  puts $report [format "ports  %-5s mean %6.1f ps  worst %5.1f ps of %.1f  %d of %d over  %s" \
    $corner $mean $off $bar $over $count $name]
}

puts $report [format "limits  %d slew, %d capacitance, %d fanout violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Tracks over the adjusted capacity, from the congestion table of the
# global route step's first full route
set overflow "not found"
set log [file join $::env(LOG_DIR) 5_1_grt.log]
if {[file exists $log]} {
  set channel [open $log r]
  set text [read $channel]
  close $channel
  foreach {-> value} [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} $text] {
    set overflow $value
  }
}
puts $report "overflow  $overflow tracks over the adjusted capacity"

# Violations that the router left, from its own report
if {$stage ne "grt"} {
  set count 0
  set drc_file [file join $::env(REPORTS_DIR) $::env(REPORT_DRC)]
  if {[file exists $drc_file]} {
    set channel [open $drc_file r]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  puts $report "drc  $count router violations"
}

puts $report "antenna  [check_antennas] nets"

if {$stage ne "grt"} {
  set unrouted 0
  set length 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
    } else {
      incr length [$wire getLength]
    }
  }
  puts $report "unrouted  $unrouted signal nets"
  puts $report [format "wire  %.0f um" [expr {double($length) / [$block getDbUnitsPerMicron]}]]

  set fillers 0
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
      incr fillers
    }
  }
  puts $report "fill  $fillers filler and decap cells"
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

foreach {corner way} {slow max fast min slow min} {
  with_output_to_variable text {report_checks -path_delay $way -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end}
  puts $report "\n# worst $way paths at $corner\n$text"
}

close $report

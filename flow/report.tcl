# ==============================================================================
# report.tcl : slack, area and clock tree of one stage
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB).odb
read_sdc $::env(RESULTS_DIR)/$::env(REPORT_SDC).sdc
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

set tree_built [string match 4_* $::env(REPORT_ODB)]
if {$tree_built} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set block   [ord::get_db_block]
set corners [lmap scene [sta::scenes] {$scene name}]
set report  [open $::env(REPORT_FILE) w]

# Arrival of the rising clock edge at a pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Least, mean and largest arrival over clock pins, as one line
proc arrival_spread {pins corner} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return "none clocked"
  }
  set times [lsort -real $times]
  format "%5d pins  min %6.1f  mean %6.1f  max %6.1f" [llength $times] [lindex $times 0] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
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
# Clock tree
# ------------------------------------------------------------------------------

if {$tree_built} {
  foreach clock [all_clocks] {
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {![get_property [$pin instance] is_macro]} {
        lappend registers $pin
      }
    }
    foreach corner $corners {
      puts $report [format "latency %-5s %-8s %s" $corner [get_name $clock] [arrival_spread $registers $corner]]
    }
  }
  foreach corner $corners {
    with_output_to_variable text {report_clock_skew -scenes $corner}
    foreach {-> clock skew} [regexp -all -inline {Clock (\S+)\n.*?(-?[0-9.]+) setup skew} $text] {
      puts $report [format "skew   %-5s %-8s setup %6.1f ps" $corner $clock $skew]
    }
    with_output_to_variable text {report_clock_skew -hold -scenes $corner}
    foreach {-> clock skew} [regexp -all -inline {Clock (\S+)\n.*?(-?[0-9.]+) hold skew} $text] {
      puts $report [format "skew   %-5s %-8s hold  %6.1f ps" $corner $clock $skew]
    }
  }

  # Macros and partitions: their clock pins, and the registers that launch
  # into their macro access pins (mem_*) and into all their inputs. Another
  # partition's clock pin is no launch register of this level.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name  [$inst getName]
    set cell  [get_cells $name]
    set clock_pins {}
    set inputs {}
    set access {}
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[sta::is_clock $pin]} {
        lappend clock_pins $pin
      } else {
        lappend inputs $pin
        if {[string match mem_* [get_property $pin lib_pin_name]]} {
          lappend access $pin
        }
      }
    }
    foreach corner $corners {
      foreach pin $clock_pins {
        puts $report [format "macro  %-5s %-40s clock %6.1f" $corner [get_full_name $pin] [clock_arrival $pin $corner]]
      }
      foreach {kind pins} [list inputs $inputs access $access] {
        if {[llength $pins] == 0} {
          continue
        }
        set launch {}
        foreach start [get_fanin -to $pins -startpoints_only -flat] {
          if {[sta::is_clock $start] && ![get_property [$start instance] is_macro]} {
            lappend launch $start
          }
        }
        puts $report [format "launch %-5s %-12s %-7s %s" $corner $name $kind [arrival_spread $launch $corner]]
      }
    }
  }

  # Tag entry clock gates whose gated net drives a tree buffer
  set gates 0
  set buffered 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set net [[$inst findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffered
        break
      }
    }
  }
  puts $report "gates  $buffered of $gates gated clock nets drive a tree buffer"
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

foreach {corner way} {slow max fast min} {
  with_output_to_variable text {report_checks -path_delay $way -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end}
  puts $report "\n# worst $way paths at $corner\n$text"
}
with_output_to_variable text {report_checks -path_delay max -scenes slow -slack_max 0 -fields {fanout} -digits 1}
puts $report "\n# worst failing setup path of each group at slow\n$text"

close $report

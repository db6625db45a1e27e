# ==============================================================================
# a0_ports.tcl : top's L3 leaves and lookup ports on the routed A0 database
# ==============================================================================

# The top's final stage runs it (mk/route.mk, port_eco) on the repaired route.
# It repairs two figures that only the flat view of all levels shows:
# the L3 registers against the banks' macro clock pins, and the lookup ports
# against budgets counted from the whole block's mean clock arrival.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set margin      $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set drc_file    $::env(REPORTS_DIR)/a0_ports_drc.rpt
file delete -force $drc_file

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

proc ports_read_spef {} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/5_6_ports.spef
  }
}

proc ports_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_6_ports.spef
  ports_read_spef
}

proc ports_slack {label} {
  foreach scene [sta::scenes] {
    utl::info FLW 960 [format "%s %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps" $label [$scene name] \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
}

proc ports_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC_FILE)
  set_propagated_clock [all_clocks]
}

define_process_corner -ext_model_index 0 X
ports_extract
ports_constraints
ports_read_spef
ports_slack "start"

# ------------------------------------------------------------------------------
# Bookkeeping
# ------------------------------------------------------------------------------

proc ports_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc ports_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$iterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc ports_signal_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [ports_pins $net]
    }
  }
  return $nets
}

remove_fillers
set start_cells [ports_cells]
set start_nets  [ports_signal_nets]
set clock_nets  [dict create]
foreach net [get_nets -quiet -of_objects [get_fanin -to [all_registers -clock_pins] -flat]] {
  dict set clock_nets [get_full_name $net] 1
}

# ------------------------------------------------------------------------------
# Step 1: L3 leaves
# ------------------------------------------------------------------------------

# The L3 registers launch into the banks' mem_ pins, and the plan holds them
# within 60 ps of the banks' macro clock pins. The macros' arrivals lie inside
# the bank views, so the earliest arrival that an L3 register may have at
# each corner is a setting (PORT_ECO_L3_EARLIEST, pairs of corner and
# arrival in ps), taken from the flat clock tree check. A leaf that clocks
# an L3 register earlier at either corner is given the
# strongest buffer of PORT_ECO_LEAF_SIZES that brings its L3 registers to that
# time, as long as its registers keep the setup and hold margins and its
# sinks' slew stays under PORT_ECO_LEAF_SLEW at the slow corner. The sizes
# are tried in turn, since a smaller buffer loads its parent less and can
# come out earlier (BUFx10 on T33's leaf 49: 1.1 ps before BUFx12).
proc ports_late_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    utl::error FLW 961 "no rising clk arrival at [get_full_name $pin] in $scene"
  }
  return $late
}

# How far the leaf's earliest L3 register stands after its target, the
# least over the corners (negative while it is early)
proc ports_leaf_figures {leaf l3_pins} {
  set earliest 1e9
  foreach {corner target} $::env(PORT_ECO_L3_EARLIEST) {
    foreach pin $l3_pins {
      set earliest [expr {min($earliest, [ports_late_arrival $pin $corner] - $target)}]
    }
  }
  set setup 1e9
  set hold  1e9
  set slew  0.0
  set net [get_nets -of_objects [get_pins $leaf/Y]]
  foreach sink [get_pins -of_objects $net -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $sink slew_max])}]
    foreach pin [get_pins -of_objects [$sink instance]] {
      if {[sta::is_clock $pin]} {
        continue
      }
      set late  [get_property $pin slack_max]
      set early [get_property $pin slack_min]
      if {[string is double -strict $late]} {
        set setup [expr {min($setup, $late)}]
      }
      if {[string is double -strict $early]} {
        set hold [expr {min($hold, $early)}]
      }
    }
  }
  list $earliest $setup $hold $slew
}

set l3_pins [dict create]
foreach pin [get_fanin -to [get_pins u_bank*/mem_*] -startpoints_only -flat] {
  if {[$pin is_top_level_port] || ![sta::is_clock $pin]} {
    continue
  }
  set leaf [get_full_name [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]]
  dict lappend l3_pins [file dirname $leaf] $pin
}
if {[dict size $l3_pins] == 0} {
  utl::error FLW 962 "no L3 register found behind the banks' mem_ pins"
}

set target    0.0
set slew_cap  $::env(PORT_ECO_LEAF_SLEW)
set resized_leaves {}
set leaf_nets [dict create]
dict for {leaf pins} $l3_pins {
  lassign [ports_leaf_figures $leaf $pins] earliest setup hold slew
  if {$earliest >= $target} {
    continue
  }
  set master [get_property [get_cells $leaf] ref_name]
  set chosen ""
  set best $earliest
  foreach size $::env(PORT_ECO_LEAF_SIZES) {
    replace_cell [get_cells $leaf] $size
    lassign [ports_leaf_figures $leaf $pins] new_earliest new_setup new_hold new_slew
    set fits [expr {$new_setup >= min($setup, $margin) && $new_hold >= min($hold, $hold_margin)
                    && $new_slew <= max($slew, $slew_cap)}]
    utl::info FLW 973 [format "%s as %s: earliest L3 %+.1f ps from its target, setup %.1f, hold %.1f, slew %.1f ps%s" \
      $leaf $size $new_earliest $new_setup $new_hold $new_slew [expr {$fits ? "" : ", outside the margins"}]]
    if {$fits && $new_earliest > $best} {
      set chosen $size
      set best $new_earliest
      if {$new_earliest >= $target} {
        break
      }
    }
  }
  if {$chosen eq ""} {
    replace_cell [get_cells $leaf] $master
    utl::warn FLW 963 [format "%s: L3 %+.1f ps from its target, no other buffer brings it later within the margins" $leaf $earliest]
    continue
  }
  replace_cell [get_cells $leaf] $chosen
  lassign [ports_leaf_figures $leaf $pins] new_earliest new_setup new_hold new_slew
  utl::info FLW 964 [format "%s: %s to %s, earliest L3 %+.1f to %+.1f ps from its target, setup %.1f, hold %.1f, slew %.1f ps" \
    $leaf $master $chosen $earliest $new_earliest $new_setup $new_hold $new_slew]
  lappend resized_leaves $leaf
  foreach pin [list $leaf/A $leaf/Y] {
    dict set leaf_nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
  }
}
utl::info FLW 965 "[dict size $l3_pins] leaves clock L3 registers, [llength $resized_leaves] resized"
ports_slack "L3 leaves"

# ------------------------------------------------------------------------------
# Step 2: lookup ports on the flat budgets
# ------------------------------------------------------------------------------

# Flat timing counts the port budgets from the mean clock arrival of every
# register of the block, the banks' and the delivery's among them, which
# lies ahead of the top's own registers. On top run T33 it read lookup_ready[0]
# 42.4 ps worse at SS and lookup_addr[43] 11.0 ps worse at FF than the top
# did. The repair here times those ports against budgets that allow for it
# (PORT_ECO_OUTPUTS, port pattern and setup budget in ps; PORT_ECO_INPUTS,
# port pattern and hold budget), and the constraints kept with the database
# stay the top's own.
ports_constraints
ports_read_spef
set reference [at_mean_arrival clk]
utl::info FLW 967 "port budgets count from [get_full_name [lindex $reference end]]"
foreach {pattern budget} $::env(PORT_ECO_OUTPUTS) {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    utl::error FLW 966 "PORT_ECO_OUTPUTS names no port $pattern"
  }
  set_output_delay {*}$reference -max $budget $ports
  utl::info FLW 967 "the repair times [llength $ports] outputs $pattern against a setup budget of $budget ps"
}
foreach {pattern budget} $::env(PORT_ECO_INPUTS) {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    utl::error FLW 966 "PORT_ECO_INPUTS names no port $pattern"
  }
  set_input_delay {*}$reference -min $budget $ports
  utl::info FLW 967 "the repair times [llength $ports] inputs $pattern against a hold budget of $budget ps"
}
ports_slack "flat budgets"

global_route -start_incremental
if {[sta::worst_slack_cmd max] < $margin * 1e-12} {
  repair_timing -setup -setup_margin $margin -skip_buffering -skip_size_down -verbose
}
if {[sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}
ports_slack "repaired, flat budgets"

# ------------------------------------------------------------------------------
# Legalization and routing
# ------------------------------------------------------------------------------

# Only the new and resized cells are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Change list, one cell a line
set added 0
set resized 0
set moved 0
set channel [open $::env(REPORTS_DIR)/a0_ports_changes.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set place [format "%.3f %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {![dict exists $start_cells $name]} {
    puts $channel "added    $name $master $place"
    incr added
    continue
  }
  set was [dict get $start_cells $name]
  if {[lindex $was 0] ne $master} {
    puts $channel "resized  $name [lindex $was 0] $master $place"
    incr resized
  }
  if {[lrange $was 1 2] ne [list $x $y]} {
    puts $channel "moved    $name $master $place"
    incr moved
  }
}
close $channel
utl::info FLW 968 "$added cells added, $resized resized, $moved moved"

# Nets whose pins changed, moved or are new lose their wires. Of the clock
# nets only those at a resized leaf may be among them.
set nets {}
set touched_clocks {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [ports_pins $net]} {
    continue
  }
  lappend nets $net
  if {[dict exists $clock_nets $name] && ![dict exists $leaf_nets $name]} {
    lappend touched_clocks $name
  }
}
if {[llength $touched_clocks] > 0} {
  utl::error FLW 969 "the repair touched clock nets: [lrange $touched_clocks 0 9]"
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 970 "[llength $nets] nets routed again"

global_route -end_incremental
detailed_route -output_drc $drc_file -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set violations 0
if {[file exists $drc_file]} {
  set channel [open $drc_file r]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  error "the repair left $violations router violations, listed in $drc_file"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# The database is written before extraction, which drops the router's
# patches from it
write_db $::env(RESULTS_DIR)/6_1_fill.odb

ports_extract
ports_constraints
ports_read_spef
ports_slack "routed, own budgets"
dict for {leaf pins} $l3_pins {
  set earliest 1e9
  foreach pin $pins {
    set earliest [expr {min($earliest, [ports_late_arrival $pin fast])}]
  }
  if {$earliest < $target} {
    utl::warn FLW 971 [format "%s: routed, earliest L3 register at %.1f ps at the fast corner" $leaf $earliest]
  }
}
utl::info FLW 972 "A0 top database written: $::env(RESULTS_DIR)/6_1_fill.odb"

# ==============================================================================
# b0_layout.tcl : revision B0 gate edits on A0's routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# A master read from a database cannot gain a pin, so a level whose
# partitions gained one starts from its DEF and the partitions' new LEFs.
# The router's own settings of the level are not in a DEF, and are read
# again.
if {[info exists ::env(ECO_START_DEF)]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(ECO_START_DEF)

  # A DEF holds no global connection rules, so the new cells' supply pins
  # would stay on no net
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  if {[env_var_exists_and_non_empty PNR_LEVEL_TCL]} {
    source $::env(PNR_LEVEL_TCL)
  }
} else {
  read_db $::env(ECO_START_ODB)
}
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Edit commands
# ------------------------------------------------------------------------------

# The edit list names cells and nets as the netlist writes them, where the
# database escapes the brackets.
proc eco_find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  utl::error FLW 960 "no [string tolower $kind] $name in the start database"
}

proc eco_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {![string match eco_b0_* $name]} {
    utl::error FLW 961 "no net $name in the start database"
  }
  set net [odb::dbNet_create $block $name]
  lappend ::eco_nets $net
  return $net
}

proc eco_port {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INPUT
  $bterm setSigType SIGNAL
  lappend ::eco_nets $net
  lappend ::eco_ports $name
}

proc eco_cell {name master_name pins} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 962 "no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  dict for {pin net_name} $pins {
    set net [eco_net $net_name]
    [$inst findITerm $pin] connect $net
    lappend ::eco_nets $net
  }
  lappend ::eco_cells $inst
}

proc eco_move {inst_name pin net_name} {
  set inst  [eco_find Inst $inst_name]
  set iterm [$inst findITerm $pin]
  lappend ::eco_touched $inst
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_nets $old
  }
  $iterm disconnect
  set net [eco_net $net_name]
  $iterm connect $net
  lappend ::eco_nets $net
}

# A0 cell given another master under its own name. The instance is made
# anew, since an odb master swap keeps only masters of the same pins.
proc eco_swap {inst_name master_name pins} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 962 "no master $master_name"
  }
  set old  [eco_find Inst $inst_name]
  set name [$old getName]
  lassign [$old getLocation] x y
  set orient [$old getOrient]
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend ::eco_nets $net
    }
  }
  odb::dbInst_destroy $old
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict for {pin net_name} $pins {
    set net [eco_net $net_name]
    [$inst findITerm $pin] connect $net
    lappend ::eco_nets $net
  }
  lappend ::eco_changed $inst
}

proc eco_remove {inst_name} {
  set inst [eco_find Inst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend ::eco_nets $net
    }
  }
  lappend ::eco_removed [$inst getName]
  odb::dbInst_destroy $inst
}

# A new cell to be placed at the driver of the given net
proc eco_place_by {inst_name net_name} {
  eco_find Inst $inst_name
  dict set ::eco_place_by $inst_name $net_name
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

set ::eco_place_by [dict create]
set ::eco_nets    {}
set ::eco_cells   {}
set ::eco_ports   {}
set ::eco_removed {}
set ::eco_changed {}
set ::eco_touched {}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)
utl::info FLW 963 "[llength $::eco_cells] cells added, [llength $::eco_removed] removed, [llength $::eco_changed] changed, [llength $::eco_ports] ports added"

# Nets left without pins by the removed cells
set kept {}
foreach net [lsort -unique $::eco_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend kept $net
  }
}
set ::eco_nets $kept

# ------------------------------------------------------------------------------
# New ports
# ------------------------------------------------------------------------------

# A new input of the bank takes the next control slot west of the compare
# and invalidation inputs on the north edge, so no A0 pin moves.
if {[llength $::eco_ports] > 0} {
  set die [$block getDieArea]
  set west_x [expr {[$die dx] / double($dbu)}]
  set pin_layer ""
  foreach bterm [$block getBTerms] {
    if {[string match cmp_* [$bterm getName]] || [string match inval_* [$bterm getName]]} {
      foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set west_x [expr {min($west_x, $x)}]
        set pin_layer [[$box getTechLayer] getName]
      }
    }
  }
  set x [expr {$west_x - $::env(ECO_PIN_PITCH)}]
  foreach name $::eco_ports {
    place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {[$die dy] / double($dbu)}]] -force_to_die_boundary
    utl::info FLW 964 [format "port %s at x = %.3f um on %s" $name $x $pin_layer]
    set x [expr {$x - $::env(ECO_PIN_PITCH)}]
  }
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Each new cell starts at the middle of the cells and pins that its nets
# join, and is legalized with every other cell locked, so that no A0 cell
# moves.
proc eco_anchor {inst strict} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    # A net to many cells, such as the enable, gives no place, unless the
    # cell has no other
    if {$strict && [llength [$net getITerms]] > $::env(ECO_ANCHOR_FANOUT)} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} {
        continue
      }
      # A partition counts at its pin, not its origin
      if {[[$peer getMaster] isBlock]} {
        set box [$other getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        continue
      }
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {!$strict} {
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          set box [lindex [$bpin getBoxes] 0]
          lappend xs [$box xMin]
          lappend ys [$box yMin]
        }
      }
    }
  }
  if {[llength $xs] == 0} {
    error "[$inst getName] joins no placed cell"
  }
  set n [llength $xs]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double($n))}] [expr {round([tcl::mathop::+ {*}$ys] / double($n))}]]
}

# A cell that the list places by a net (eco_place_by) stands at that net's
# driver, since the net arrives late and its other inputs early
proc eco_driver_location {inst} {
  set name [dict get $::eco_place_by [$inst getName]]
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 981 "no net $name to place [$inst getName] by"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getPlacementStatus] ne "NONE"} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "the driver of $name is not placed"
}

# A new cell named in ECO_PLACE_AT_LOADS stands at the middle of its loads,
# such as the inverter that drives the banks' pins, which lie in a column
# far from the register before it
proc eco_loads_location {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} {
        continue
      }
      if {[[$peer getMaster] isBlock]} {
        set box [$other getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    error "[$inst getName] has no placed load"
  }
  set n [llength $xs]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double($n))}] [expr {round([tcl::mathop::+ {*}$ys] / double($n))}]]
}
# A new cell named in ECO_PLACE_BETWEEN stands half way between the driver
# of its input and the middle of its loads, as a repeater on a long wire
proc eco_between_location {inst} {
  lassign [eco_loads_location $inst] load_x load_y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [[$other getInst] getPlacementStatus] ne "NONE"} {
        lassign [[$other getInst] getLocation] x y
        return [list [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]]
      }
    }
  }
  error "the driver before [$inst getName] is not placed"
}
foreach option {ECO_PLACE_AT_LOADS ECO_PLACE_BETWEEN} variable {at_loads between} {
  set $variable {}
  if {[env_var_exists_and_non_empty $option]} {
    set $variable $::env($option)
    foreach name $::env($option) {
      eco_find Inst $name
    }
  }
}

# A new cell fed only by other new cells is placed after them
set pending $::eco_cells
for {set pass 0} {$pass < 6 && [llength $pending] > 0} {incr pass} {
  set later {}
  foreach inst $pending {
    if {[dict exists $::eco_place_by [$inst getName]]} {
      set failed [catch {eco_driver_location $inst} location]
    } elseif {[lsearch -exact $at_loads [$inst getName]] >= 0} {
      set failed [catch {eco_loads_location $inst} location]
    } elseif {[lsearch -exact $between [$inst getName]] >= 0} {
      set failed [catch {eco_between_location $inst} location]
    } else {
      set failed [catch {eco_anchor $inst [expr {$pass < 4}]} location]
    }
    if {$failed} {
      lappend later $inst
      continue
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  set pending $later
}
if {[llength $pending] > 0} {
  utl::error FLW 966 "[llength $pending] new cells join no placed cell"
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

# Only the given cells are legalized, every other one locked
proc eco_legalize {cells} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The given nets are routed again, and the router must leave no violation
proc eco_reroute {nets label} {
  set names [dict create]
  foreach net $nets {
    dict set names [$net getName] $net
  }
  dict for {name net} $names {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 968 "$label: [dict size $names] nets routed again"
  global_route -end_incremental
  set drc_file $::env(REPORTS_DIR)/b0_eco_drc.rpt
  file delete -force $drc_file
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
    error "$label left $violations router violations, listed in $drc_file"
  }
}

# The level's constraints are read after extraction, as the repair after
# routing reads them, so that the port budgets count from the routed tree
# and cover the new ports.
proc eco_extract {} {
  set corners [lmap scene [sta::scenes] {$scene name}]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_1_fill.spef
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc eco_worst {kind} {
  return [expr {1e12 * [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::worst_slack_scene $scene $kind}]]}]
}

proc eco_slack {label} {
  foreach scene [sta::scenes] {
    utl::info FLW 969 [format "%s %s: setup %.1f ps, hold %.1f ps" $label [$scene name] \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
}

# Round 1: the edits. A changed cell that grew is legalized with the new
# ones and may move.
proc eco_moved {before} {
  set moved {}
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
      lappend moved $name
      if {[lsearch -exact $::eco_changed $inst] >= 0} {
        incr changed
      }
    }
  }
  utl::info FLW 967 "[llength $moved] A0 cells moved, $changed of them changed"

  # The sign-off configuration excepts them from the frozen placement
  set channel [open $::env(RESULTS_DIR)/b0_moved.txt w]
  puts -nonewline $channel [join [lsort $moved] \n][expr {[llength $moved] ? "\n" : ""}]
  close $channel
}

# The hit reports' drivers go to their pins. The flow left some output
# buffers up to 120 um inside the bank, midway along the wire from their
# logic, so that the top's load hung at the end of that wire's resistance.
# A buffer whose net goes to the pin alone, and which stands further than
# ECO_PORT_REACH from it, is put at the pin and legalized with the edits.
# Nearer ones stay, since their logic is weak and would then drive the wire.
proc eco_port_drivers {patterns reach} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set moved {}
  foreach bterm [$block getBTerms] {
    set name  [$bterm getName]
    set named 0
    foreach pattern $patterns {
      set named [expr {$named || [string match $pattern $name]}]
    }
    if {[$bterm getIoType] ne "OUTPUT" || !$named} {
      continue
    }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst   [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set px  [expr {([$box xMin] + [$box xMax]) / 2}]
    set py  [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    if {$distance <= $reach} {
      continue
    }
    $inst setLocation \
      [expr {min(max($px - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}] \
      [expr {min(max($py - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend ::eco_nets [$iterm getNet]
      }
    }
    lappend moved $inst
    utl::info FLW 974 [format "%s: %s %s from %.1f um to its pin" $name [$inst getName] [$master getName] $distance]
  }
  return $moved
}

set ::eco_drivers {}
if {[env_var_exists_and_non_empty ECO_PORT_DRIVERS]} {
  set ::eco_drivers [eco_port_drivers $::env(ECO_PORT_DRIVERS) $::env(ECO_PORT_REACH)]
}
utl::info FLW 975 "[llength $::eco_drivers] output drivers brought to their pins"

eco_legalize [concat $::eco_cells $::eco_changed $::eco_drivers]
eco_moved $before
eco_reroute $::eco_nets "edits"

define_process_corner -ext_model_index 0 X
eco_extract
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
eco_extract
eco_slack "B0 edits"

# Registers that the new cells load take their SLVT twin in place with
# ECO_LAUNCH_VT. The twin shares the footprint and pins, so the clock tree
# keeps its sinks and wires.
if {[env_var_exists_and_non_empty ECO_LAUNCH_VT] && $::env(ECO_LAUNCH_VT)} {
  set launch_swapped [dict create]
  foreach inst $::eco_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        set driver [$other getInst]
        set master [[$driver getMaster] getName]
        if {![$other isOutputSignal] || ![string match SDF* $master]
            || ![regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL target]} {
          continue
        }
        replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$target] 0]
        dict set launch_swapped [$driver getName] $master
      }
    }
  }
  utl::info FLW 977 "[dict size $launch_swapped] registers that the new cells load swapped to SLVT"
  eco_slack "B0 registers"
}

# Round 2: only the new and changed cells are sized, with the fastest
# threshold free, since the selects lie on the hit reports' path. With
# ECO_SIZE_DRIVERS, so are the A0 gates that drive their inputs, which the
# merged terms load.
set_dont_use $::env(DONT_USE_CELLS)
set sized [concat $::eco_cells $::eco_changed $::eco_drivers]
if {[env_var_exists_and_non_empty ECO_SIZE_LOADS] && $::env(ECO_SIZE_LOADS)} {
  foreach inst [lsort -unique $::eco_touched] {
    if {[lsearch -exact $sized $inst] < 0 && ![regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} [[$inst getMaster] getName]]
        && ![[$inst getMaster] isBlock]} {
      lappend sized $inst
    }
  }
}
# ECO_SIZE_DRIVERS levels of A0 gates before the new and changed cells,
# up to the registers, join the round
if {[info exists ::env(ECO_SIZE_DRIVERS)] && $::env(ECO_SIZE_DRIVERS)} {
  set front [concat $::eco_cells $::eco_changed]
  for {set level 0} {$level < $::env(ECO_SIZE_DRIVERS)} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
          continue
        }
        foreach other [$net getITerms] {
          set driver [$other getInst]
          if {[$other isOutputSignal] && [lsearch -exact $sized $driver] < 0
              && ![regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} [[$driver getMaster] getName]]} {
            lappend sized $driver
            lappend next $driver
          }
        }
      }
    }
    set front $next
  }
}
# The database instance of a timing cell's name, escaped or not
proc eco_inst_named {name} {
  set block [ord::get_db_block]
  set plain [string map {\\ {}} $name]
  foreach candidate [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

# Cells that drive a net of the clock tree, which the frozen tree keeps
proc eco_clock_cell {inst} {
  if {$inst eq "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc eco_size {sized route_label slack_label} {
  set block [ord::get_db_block]
  set kept {}
  foreach inst $sized {
    if {![eco_clock_cell $inst]} {
      lappend kept $inst
    }
  }
  set sized $kept
  foreach inst [$block getInsts] {
    if {[lsearch -exact $sized $inst] < 0} {
      $inst setDoNotTouch 1
    }
  }
  set masters [lmap inst $sized {[$inst getMaster] getName}]
  remove_fillers
  set present [dict create]
  foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_pin_swap -skip_gate_cloning -verbose

  # The round is meant to size cells only, but -skip_buffering has let it
  # insert buffers, which the ECO's cell budget counts. They are taken out
  # again, and the round may leave no cell that it added.
  set inserted {}
  foreach inst [$block getInsts] {
    if {![dict exists $present [$inst getName]]} {
      lappend inserted $inst
    }
  }
  set touched {}
  if {[llength $inserted]} {
    set names {}
    foreach inst $inserted {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        utl::error FLW 979 "the sizing round added [$inst getName] ([[$inst getMaster] getName]), which is no buffer"
      }
      lappend names [$inst getName]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          lappend touched [[$other getInst] getName]
        }
      }
    }
    remove_buffers {*}$names
    utl::info FLW 980 "[llength $names] buffers that the sizing round inserted taken out: [join $names]"
  }
  set added [expr {[llength [$block getInsts]] - [dict size $present]}]
  if {$added != 0} {
    utl::error FLW 979 "the sizing round changed the cell count by $added"
  }
  set resized {}
  set nets {}
  foreach inst $sized master $masters {
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  # The nets of the cells beside a buffer taken out are routed again too
  foreach name [lsort -unique $touched] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set drivers 0
  foreach inst $resized {
    if {[lsearch -exact [concat $::eco_cells $::eco_changed] $inst] < 0} {
      incr drivers
    }
  }
  utl::info FLW 970 "[llength $resized] cells resized, $drivers of them A0 drivers of the edits"
  eco_legalize $resized
  eco_moved $::before
  eco_reroute $nets $route_label
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  eco_extract
  eco_slack "B0 $slack_label"
}

eco_size $sized sizing sized

# Round 3: cells on paths that still miss, A0's among them, swap to SLVT in
# place. The flavours share their footprint and pins, so no cell moves and
# no wire is routed again.
proc eco_vt_swap {margin} {
  set swapped [dict create]
  for {set pass 0} {$pass < 6} {incr pass} {
    set changed 0
    foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
      set pins [[$end path] pins]
      foreach pin $pins {
        if {[string first / [get_full_name $pin]] < 0} {
          continue
        }
        set cell   [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]

        # The path's launch ends the walk, so that no clock cell is swapped
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} $master]} {
          if {$pin eq [lindex $pins 0]} {
            continue
          }
          break
        }
        if {![regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL target]
            || [eco_clock_cell [eco_inst_named [get_full_name $cell]]]} {
          continue
        }
        set lib_cell [lindex [get_lib_cells -quiet */$target] 0]
        set old_master [[ord::get_db] findMaster $master]
        set new_master [[ord::get_db] findMaster $target]
        if {$lib_cell eq "" || $new_master eq "NULL"
            || [$old_master getWidth] != [$new_master getWidth]
            || [$old_master getHeight] != [$new_master getHeight]} {
          continue
        }
        replace_cell $cell $lib_cell
        dict set swapped [get_full_name $cell] $master
        incr changed
      }
    }
    utl::info FLW 972 "SLVT pass [expr {$pass + 1}]: $changed cells swapped, worst setup [format %.1f [eco_worst max]] ps"
    if {$changed == 0} {
      break
    }
  }
  return $swapped
}

set swapped [eco_vt_swap $::env(ECO_SETUP_MARGIN)]
set a0_swapped 0
dict for {name master} $swapped {
  if {![string match eco_b0_* $name]} {
    incr a0_swapped
  }
}
utl::info FLW 973 "[dict size $swapped] cells swapped to SLVT, $a0_swapped of them A0's"
eco_slack "B0 swapped"

# With ECO_SIZE_ROUNDS of 2 the same cells are sized again on the swapped
# layout, whose worst paths have moved
if {[env_var_exists_and_non_empty ECO_SIZE_ROUNDS] && $::env(ECO_SIZE_ROUNDS) > 1} {
  eco_size $sized resizing resized
}

# Round 4: the hit reports, the ports of ECO_PORT_DRIVERS. A0's met their budget with about 85 ps to spare,
# which the top's logic behind them uses, so cells on hit paths that miss
# ECO_HIT_BUDGET swap to SLVT in place as in round 3. The level's own
# budgets are read again after.
if {[env_var_exists_and_non_empty ECO_HIT_BUDGET]} {
  set_output_delay {*}[at_mean_arrival clk] -max $::env(ECO_HIT_BUDGET) [get_ports $::env(ECO_PORT_DRIVERS)]
  eco_slack "B0 hit budget"
  set hit_swapped [eco_vt_swap $::env(ECO_SETUP_MARGIN)]
  utl::info FLW 976 "[dict size $hit_swapped] cells swapped to SLVT on the hit reports"
  eco_slack "B0 hit reports"
  read_sdc $::env(LEVEL_SDC_FILE)
  set_propagated_clock [all_clocks]
  eco_slack "B0 final"
}

# Every cell's supply pins must be on their nets
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  utl::error FLW 978 "$floating supply pins are on no net"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 971 "B0 database written: $::env(RESULTS_DIR)/6_1_fill.odb"

# ==============================================================================
# a0_setup.tcl : setup repair of a routed A0 level on sign-off's extraction
# ==============================================================================

# The delivery's final stage runs it (mk/route.mk, setup_eco) on the repaired
# route, with that route's slow-corner extraction made as sign-off makes it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set margin  $::env(ECO_SETUP_MARGIN)
set drc_file $::env(REPORTS_DIR)/a0_eco_drc.rpt
file delete -force $drc_file

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# The start is timed on an extraction of it made as sign-off makes it
# (ECO_START_SPEF), since the router's extraction reads the fill paths some
# 7 ps faster. The
# constraints follow the parasitics, and the parasitics are read again, so
# that the port budgets count from the routed tree and the loads are timed.
proc eco_read_spef {spef} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

proc eco_slack {label} {
  foreach scene [sta::scenes] {
    utl::info FLW 981 [format "%s %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps" $label [$scene name] \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
}

eco_read_spef $::env(ECO_START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
eco_read_spef $::env(ECO_START_SPEF)
eco_slack "start"

# ------------------------------------------------------------------------------
# Bookkeeping
# ------------------------------------------------------------------------------

proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$iterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc eco_signal_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [eco_pins $net]
    }
  }
  return $nets
}

# Cells of the paths under the margin, clock network aside
proc eco_late_cells {margin} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [sta::is_clock $pin]} {
        continue
      }
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
  dict keys $cells
}

proc eco_barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Threshold twins share a stem, sizes do not
proc eco_stem {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} stem
  return $stem
}

remove_fillers
set start_cells [eco_cells]
set start_nets  [eco_signal_nets]
set clock_nets  [dict create]
foreach net [get_nets -quiet -of_objects [get_fanin -to [all_registers -clock_pins] -flat]] {
  dict set clock_nets [get_full_name $net] 1
}
utl::info FLW 980 "[dict size $clock_nets] clock nets held as they are"

# ------------------------------------------------------------------------------
# Step 1: threshold swap in place
# ------------------------------------------------------------------------------

# Every RVT or LVT gate on a path under the margin takes its SLVT twin, which
# has the same footprint and pins. Registers keep their threshold, but for
# those that capture a path that still fails: the repair's own threshold
# moves leave registers alone, and the capture register of fill_ready is the
# last LVT cell on the worst path. An SLVT register loads its leaf a little
# more, and that is enough to change which register the port budgets count
# from. With the 20 capture registers under the margin swapped, sign-off's
# timing picked one 3.0 ps later than before. The swaps come before the
# incremental routing session, which would take the wires off every net of
# a swapped cell although no pin moves.
#
# A swap is taken back where it leaves hold at any pin of the cell under the
# hold margin and under what it was. With all 539 cells of the late paths
# swapped, hold at FF fell from 4.2 ps to -1.8 ps on a scan path from an
# SLVT register, and its repair added 124 buffers.
proc eco_hold_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc eco_to_slvt {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $::eco_kept $name]
        || ![regexp {^(.+_ASAP7_75t_)(R|L)$} [set master [[$inst getMaster] getName]] -> stem]} {
      continue
    }
    set twin ${stem}SL
    if {[eco_barred $twin] || [get_lib_cells -quiet $twin] eq ""} {
      continue
    }
    set before [eco_hold_slack $name]
    replace_cell [get_cells $name] $twin
    set after [eco_hold_slack $name]
    if {$after < $::env(HOLD_SLACK_MARGIN) && $after < $before} {
      replace_cell [get_cells $name] $master
      dict set ::eco_kept $name 1
      continue
    }
    lappend ::eco_swapped $name
    incr count
  }
  return $count
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

set ::eco_swapped {}
set ::eco_kept [dict create]
for {set pass 1} {$pass <= $::env(ECO_VT_PASSES)} {incr pass} {
  set gates [lmap name [eco_late_cells $margin] {expr {[dict exists $registers $name] ? [continue] : $name}}]
  set count [eco_to_slvt $gates]
  utl::info FLW 982 "threshold pass $pass: $count gates to SLVT, [dict size $::eco_kept] kept for hold"
  if {$count == 0} {
    break
  }
}

set captures {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max 0] {
  if {![[$path_end pin] is_top_level_port]} {
    lappend captures [get_full_name [[$path_end pin] instance]]
  }
}
set count [eco_to_slvt [lsort -unique $captures]]
utl::info FLW 982 "capture registers: $count to SLVT, [dict size $::eco_kept] cells kept for hold"
set swapped $::eco_swapped
eco_slack "SLVT"

global_route -start_incremental

# ------------------------------------------------------------------------------
# Step 2: sizing
# ------------------------------------------------------------------------------

# Larger cells only, with no buffers and no moves
if {[sta::worst_slack_cmd max] < $margin * 1e-12} {
  repair_timing -setup -setup_margin $margin -sequence sizeup -skip_size_down -skip_last_gasp -verbose
}

eco_slack "sized"

# ------------------------------------------------------------------------------
# Step 3: inputs of like pins swapped
# ------------------------------------------------------------------------------

# A late signal that enters a gate at a slow input is moved to a faster
# input that takes the same part in the function: any input of a plain AND,
# OR, NAND or NOR, or a pin of the same group (A1 and A2) of an AO, OA, AOI
# or OAI cell. A swap is kept where it raises the slack through the cell
# and leaves hold at the cell above the hold margin or what it was.
proc eco_setup_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc eco_like_pins {master pin} {
  if {[regexp {^(AND|OR|NAND|NOR)[2-5]x} $master]} {
    return [lsearch -all -inline -not -exact {A B C D E} $pin]
  }
  if {[regexp {^(AO|OA|AOI|OAI)[0-9]+x} $master] && [regexp {^([A-Z])[0-9]$} $pin -> group]} {
    return [lsearch -all -inline -not -exact [lmap digit {1 2 3 4} {string cat $group $digit}] $pin]
  }
  return {}
}

proc eco_swap_nets {inst a b} {
  set one [$inst findITerm $a]
  set two [$inst findITerm $b]
  set net_one [$one getNet]
  set net_two [$two getNet]
  $one disconnect
  $two disconnect
  $one connect $net_two
  $two connect $net_one
}

proc eco_pin_swaps {margin} {
  set block [ord::get_db_block]
  set inputs [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_top_level_port] && ![sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
        dict set inputs [list [get_full_name [$pin instance]] [get_property $pin lib_pin_name]] 1
      }
    }
  }
  set swaps {}
  dict for {key _} $inputs {
    lassign $key name port
    set inst [$block findInst $name]
    if {[lsearch -exact -index 0 $swaps $name] >= 0} {
      continue
    }
    set others {}
    foreach other [eco_like_pins [[$inst getMaster] getName] $port] {
      set iterm [$inst findITerm $other]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend others $other
      }
    }
    if {[llength $others] == 0} {
      continue
    }
    set start [eco_setup_slack $name]
    set hold  [eco_hold_slack $name]
    set best  {}
    set best_slack $start
    foreach other $others {
      eco_swap_nets $inst $port $other
      set slack [eco_setup_slack $name]
      set after [eco_hold_slack $name]
      if {$slack > $best_slack + 0.1 && ($after >= $::env(HOLD_SLACK_MARGIN) || $after >= $hold)} {
        set best $other
        set best_slack $slack
      }
      eco_swap_nets $inst $port $other
    }
    if {$best ne ""} {
      eco_swap_nets $inst $port $best
      lappend swaps [list $name $port $best]
      utl::info FLW 989 [format "%s: %s and %s swapped, %.1f to %.1f ps" $name $port $best $start $best_slack]
    }
  }
  return $swaps
}
set pin_swaps [eco_pin_swaps $margin]
eco_slack "pins swapped"

# ------------------------------------------------------------------------------
# Step 4: buffers at far input ports
# ------------------------------------------------------------------------------

# An input whose first cell stands far from its pin leaves the whole wire to
# the port's weak driver. fill_valid ran 72 um to its first inverter, and
# the port and that inverter took 65 ps at sign-off. A late input of that
# kind gets a buffer at its pin.
proc eco_pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set port_buffers {}
set reach [expr {$::env(ECO_PORT_REACH) * $dbu}]
set core  [$block getCoreArea]
set late_inputs [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $margin -sort_by_slack] {
  set start [get_property $path_end startpoint]
  if {[$start is_top_level_port]} {
    dict set late_inputs [get_full_name $start] 1
  }
}
foreach name [dict keys $late_inputs] {
  set bterm [$block findBTerm $name]
  lassign [eco_pin_location $bterm] pin_x pin_y
  set loads {}
  set nearest {}
  foreach iterm [[$bterm getNet] getITerms] {
    set box [$iterm getBBox]
    lappend nearest [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    lappend loads [$iterm getName]
  }
  if {[llength $loads] == 0 || [tcl::mathfunc::min {*}$nearest] <= $reach} {
    continue
  }
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax]) / double($dbu)}]
  set buffer [insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -load_pins [get_pins $loads] -location [list $x $y] \
    -buffer_name eco_a0_buffer -net_name eco_a0_net]
  lappend port_buffers $name
  utl::info FLW 983 [format "%s: buffer at %.1f, %.1f um, first cell was %.1f um away" $name $x $y \
    [expr {[tcl::mathfunc::min {*}$nearest] / double($dbu)}]]
}
eco_slack "port buffers"

# ------------------------------------------------------------------------------
# Step 5: a later clock for a register that still fails
# ------------------------------------------------------------------------------

# A register that still captures a failing path gets a buffer between its
# leaf net and its clock pin (ECO_SKEW_BUFFER), placed at the pin. Its clock
# then comes one buffer later, which its capture gains and its launches
# lose. The buffer is kept only where the capture meets the setup margin,
# every path it launches keeps the margin, and hold at its data pins stays
# above the hold margin or what it was; a register for which it does not
# hold stops the run. The flow's run 39 moved 179 registers so, and the
# mean arrival moved with them; a register or two leaves it where it is.
# Every other clock net stays as it is (FLW-0985).
proc eco_register_pins {name} {
  set data {}
  set launch {}
  set clock {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set lib_pin [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "output"} {
      lappend launch $pin
    } elseif {$lib_pin eq "CLK"} {
      set clock $pin
    } else {
      lappend data $pin
    }
  }
  list $data $launch $clock
}

# Worst slack in ps of the paths through or to the pins, 1e9 for none
proc eco_worst {pins way} {
  set worst 1e9
  foreach pin $pins {
    foreach end [find_timing_paths -path_delay $way -through $pin -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, 1e12 * [$end slack])}]
    }
  }
  return $worst
}

set skew_buffers {}
set skew_nets [dict create]
set late_registers {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max 0 -sort_by_slack] {
  set pin [$path_end pin]
  if {![$pin is_top_level_port] && [dict exists $registers [get_full_name [$pin instance]]]} {
    lappend late_registers [get_full_name [$pin instance]]
  }
}
foreach name [lsort -unique $late_registers] {
  lassign [eco_register_pins $name] data launch clock
  if {$clock eq ""} {
    utl::error FLW 990 "$name: no clock pin found"
  }
  set setup_before  [eco_worst $data max]
  set launch_before [eco_worst $launch max]
  set hold_before   [eco_worst $data min]
  set iterm [[$block findInst $name] findITerm [get_property $clock lib_pin_name]]
  set leaf  [[$iterm getNet] getName]
  set box   [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set buffer [insert_buffer -buffer_cell $::env(ECO_SKEW_BUFFER) -load_pins [list $clock] -location [list $x $y] \
    -buffer_name eco_a0_skew -net_name eco_a0_skew_net]
  sta::worst_slack_cmd max
  set setup_after  [eco_worst $data max]
  set launch_after [eco_worst $launch max]
  set hold_after   [eco_worst $data min]
  set summary [format "%s: clock through %s on %s, capture %.1f to %.1f ps, launch %.1f to %.1f ps, hold %.1f to %.1f ps" \
    $name [get_full_name $buffer] $leaf $setup_before $setup_after $launch_before $launch_after $hold_before $hold_after]
  if {$setup_after < $margin || $launch_after < $margin
      || ($hold_after < $::env(HOLD_SLACK_MARGIN) && $hold_after < $hold_before)} {
    utl::error FLW 991 "$summary: the later clock does not serve"
  }
  utl::info FLW 992 $summary
  lappend skew_buffers $name
  dict set skew_nets $leaf 1
}
eco_slack "later clocks"

# ------------------------------------------------------------------------------
# Step 6: drive strengths on sign-off's parasitics
# ------------------------------------------------------------------------------

# The sizing of step 2 runs after the incremental router has started and
# changed no cell in run 40, while an INVx2 there drove 20 fF at 117 ps of
# slew into a stage register that then missed by 0.3 ps at sign-off. Each
# gate on a path under the margin tries every other drive strength of its
# function and threshold, timed on the parasitics read at the start. One is
# kept where it raises the slack through the gate by more than 0.1 ps,
# leaves the worst slack of the level as it was or better, and leaves hold
# at the gate above the hold margin or what it was.
proc eco_drive_options {master} {
  if {![regexp {^(.+?)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> function vt]} {
    return {}
  }
  set options {}
  foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {$name ne $master && ![eco_barred $name] && [regexp "^${function}x\[0-9\]+f?_ASAP7_75t_${vt}\$" $name]} {
      lappend options $name
    }
  }
  lsort -unique $options
}

proc eco_drive_pass {margin registers} {
  set changed {}
  set seen [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [sta::is_clock $pin] || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [$pin instance]]
      if {[dict exists $seen $name] || [dict exists $registers $name]} {
        continue
      }
      dict set seen $name 1
      set cell   [get_cells $name]
      set master [get_property $cell ref_name]
      set start  [eco_setup_slack $name]
      set hold   [eco_hold_slack $name]
      set worst  [sta::worst_slack_cmd max]
      set best   $master
      set best_slack $start
      foreach option [eco_drive_options $master] {
        replace_cell $cell $option
        set slack [eco_setup_slack $name]
        set after [eco_hold_slack $name]
        if {$slack > $best_slack + 0.1 && [sta::worst_slack_cmd max] >= $worst
            && ($after >= $::env(HOLD_SLACK_MARGIN) || $after >= $hold)} {
          set best $option
          set best_slack $slack
        }
      }
      replace_cell $cell $best
      if {$best ne $master} {
        lappend changed $name
        utl::info FLW 993 [format "%s: %s to %s, %.1f to %.1f ps" $name $master $best $start $best_slack]
      }
    }
  }
  return $changed
}

set driven {}
for {set pass 1} {$pass <= $::env(ECO_VT_PASSES)} {incr pass} {
  set names [eco_drive_pass $margin $registers]
  lappend driven {*}$names
  if {[llength $names] == 0} {
    break
  }
}
eco_slack "drive strengths"

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

if {[sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  eco_slack "hold"
}

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

# Only new and resized cells are legalized, every other one locked
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $start_cells $name]} {
    lappend changed $inst
    continue
  }
  set was [dict get $start_cells $name]
  if {[eco_stem [lindex $was 0]] ne [eco_stem [lindex $now 0]] || [lrange $was 1 2] ne [lrange $now 1 2]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  set was [dict get $start_cells $name]
  if {[lrange $was 1 2] ne [$inst getLocation]} {
    incr moved
  }
  if {[eco_stem [lindex $was 0]] ne [eco_stem [[$inst getMaster] getName]]} {
    incr resized
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added
  }
}
utl::info FLW 984 "[llength $swapped] cells to SLVT, $resized resized, $added added, $moved moved"

# Change list, one cell a line
set channel [open $::env(REPORTS_DIR)/a0_eco_changes.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set place [format "%.3f %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {![dict exists $start_cells $name]} {
    puts $channel "added    $name $master $place"
    continue
  }
  set was [dict get $start_cells $name]
  if {[lindex $was 0] ne $master} {
    puts $channel [format "%-8s %s %s %s %s" [expr {[eco_stem [lindex $was 0]] eq [eco_stem $master] ? "vt" : "resized"}] \
      $name [lindex $was 0] $master $place]
  }
  if {[lrange $was 1 2] ne [list $x $y]} {
    puts $channel "moved    $name $master $place"
  }
}
foreach swap $pin_swaps {
  puts $channel "pins     [join $swap { }]"
}
foreach name $skew_buffers {
  puts $channel "clock    $name"
}
close $channel

# Nets whose pins changed, moved or are new lose their wires
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [eco_pins $net]} {
    lappend nets $net
  }
}
set touched_clocks {}
foreach net $nets {
  if {[dict exists $clock_nets [$net getName]] && ![dict exists $skew_nets [$net getName]]} {
    lappend touched_clocks [$net getName]
  }
}
if {[llength $touched_clocks] > 0} {
  utl::error FLW 985 "the repair touched clock nets: [lrange $touched_clocks 0 9]"
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 986 "[llength $nets] nets routed again"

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
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill.spef
eco_read_spef $::env(RESULTS_DIR)/6_1_fill.spef
eco_slack "routed, router's extraction"
utl::info FLW 987 "A0 database written: $::env(RESULTS_DIR)/6_1_fill.odb"

# ==============================================================================
# scan_stitch.tcl : scan chains of one level, ordered by location
# ==============================================================================

set block  [ord::get_db_block]
set design [$block getName]

# SCAN_CHAINS names each chain that starts at this level as BIT:CLOCK, for
# example "14:clk 15:reg_clk". Every other scan_in bit must pass through a
# hardened block.
if {![info exists ::env(SCAN_CHAINS)] || [llength $::env(SCAN_CHAINS)] == 0} {
  error "scan_stitch: SCAN_CHAINS is not set for $design"
}
set chain_clock [dict create]
foreach pair $::env(SCAN_CHAINS) {
  lassign [split $pair :] bit clock
  dict set chain_clock $bit $clock
}

if {[info exists ::env(SCAN_DIR)]} {
  set scan_dir $::env(SCAN_DIR)
} else {
  set scan_dir $::env(REPORTS_DIR)
}
file mkdir $scan_dir

# Synchronizer first stages, which must never end a chain
set first_stage_pattern {*sync.stage1*}

# ------------------------------------------------------------------------------
# Net tracing
# ------------------------------------------------------------------------------

proc scan_net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc scan_signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Clock port behind a clock pin, through clock gates and buffers
proc scan_clock_port {net} {
  set name [$net getName]
  if {[info exists ::scan_clock_of_net($name)]} {
    return $::scan_clock_of_net($name)
  }
  set port ""
  lassign [scan_net_driver $net] kind object
  if {$kind eq "port"} {
    set port [$object getName]
  } elseif {$kind eq "pin"} {
    set inst   [$object getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set port [scan_clock_port [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set port [scan_clock_port [[lindex [scan_signal_inputs $inst] 0] getNet]]
    } else {
      error "scan_stitch: clock net $name is driven by [$inst getName] ($master)"
    }
  }
  set ::scan_clock_of_net($name) $port
  return $port
}

proc scan_net_sinks {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The pin that a scan_out port takes its value from: the port itself, or the
# input of the last buffer that feeds this port alone
proc scan_output_sink {bterm} {
  set sink $bterm
  set net  [$bterm getNet]
  while {$net ne "NULL" && [scan_net_sinks $net] == 1} {
    lassign [scan_net_driver $net] kind object
    if {$kind ne "pin"} {
      break
    }
    set inst [$object getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set sink [lindex [scan_signal_inputs $inst] 0]
    set net  [$sink getNet]
  }
  return $sink
}

# Cells that fed a scan_out before stitching and now drive nothing
proc scan_remove_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set feeds {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      return
    }
    foreach input [scan_signal_inputs $inst] {
      lappend feeds [$input getNet]
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach feed $feeds {
    scan_remove_dead $feed
  }
}

# Loads of a scan_in port, past any port buffer
proc scan_input_loads {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      return $loads
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $loads
    }
    set net [[$inst findITerm Y] getNet]
  }
  return {}
}

# ------------------------------------------------------------------------------
# Nearest-neighbour order
# ------------------------------------------------------------------------------

# Flops are binned about two to a square bin, and each step searches rings
# of bins around the last flop until no closer flop can remain.
proc scan_nearest_order {flops x y} {
  set count [llength $flops]
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set x_min [lindex $xs 0]
  set y_min [lindex $ys 0]
  set width  [expr {[lindex $xs end] - $x_min + 1}]
  set height [expr {[lindex $ys end] - $y_min + 1}]
  set size [expr {max(1, int(sqrt(2.0 * $width * $height / $count)))}]
  set columns [expr {$width / $size + 1}]
  set rows    [expr {$height / $size + 1}]

  array set bins {}
  foreach flop $flops {
    lassign $flop inst fx fy
    lappend bins([expr {($fx - $x_min) / $size}],[expr {($fy - $y_min) / $size}]) $flop
  }

  set order {}
  for {set step 0} {$step < $count} {incr step} {
    set column [expr {min($columns - 1, max(0, ($x - $x_min) / $size))}]
    set row    [expr {min($rows - 1, max(0, ($y - $y_min) / $size))}]
    set best_key ""
    set best_distance 0
    for {set ring 0} {$ring <= max($columns, $rows)} {incr ring} {
      if {$best_key ne "" && $best_distance <= ($ring - 1) * $size} {
        break
      }
      for {set c [expr {$column - $ring}]} {$c <= $column + $ring} {incr c} {
        if {$c < 0 || $c >= $columns} {
          continue
        }
        set edge [expr {$c == $column - $ring || $c == $column + $ring}]
        for {set r [expr {$row - $ring}]} {$r <= $row + $ring} {incr r} {
          if {!$edge && $r != $row - $ring && $r != $row + $ring} {
            continue
          }
          if {![info exists bins($c,$r)]} {
            continue
          }
          set index 0
          foreach flop $bins($c,$r) {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$best_key eq "" || $distance < $best_distance} {
              set best_key $c,$r
              set best_index $index
              set best_distance $distance
            }
            incr index
          }
        }
      }
    }
    set flop [lindex $bins($best_key) $best_index]
    set bins($best_key) [lreplace $bins($best_key) $best_index $best_index]
    if {[llength $bins($best_key)] == 0} {
      unset bins($best_key)
    }
    lassign $flop inst x y
    lappend order $inst
  }
  return $order
}

# ------------------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------------------

array unset ::scan_clock_of_net
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan_stitch: no clock port reaches [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}

dict for {clock flops} $domains {
  if {$clock ni [dict values $chain_clock]} {
    error "scan_stitch: [llength $flops] scan flops on $clock, which has no chain"
  }
}
dict for {bit clock} $chain_clock {
  if {![dict exists $domains $clock]} {
    error "scan_stitch: chain $bit is on $clock, which clocks no scan flop"
  }
}

# ------------------------------------------------------------------------------
# Split and order
# ------------------------------------------------------------------------------

# Each domain is cut across the longer side of the die into as many groups
# of equal size as it has chains. The group nearest a chain's scan_in goes
# to that chain.
set die [$block getDieArea]
set axis [expr {[$die dx] >= [$die dy] ? 1 : 2}]

set chains [dict create]
dict for {clock flops} $domains {
  set bits {}
  dict for {bit bit_clock} $chain_clock {
    if {$bit_clock eq $clock} {
      set port [$block findBTerm "scan_in\[$bit\]"]
      if {$port eq "NULL"} {
        error "scan_stitch: $design has no port scan_in\[$bit\]"
      }
      lappend bits [list $bit {*}[lrange [$port getFirstPinLocation] 1 2]]
    }
  }
  set bits  [lsort -integer -index $axis $bits]
  set flops [lsort -integer -index $axis $flops]

  set count [llength $bits]
  set base  [expr {[llength $flops] / $count}]
  set extra [expr {[llength $flops] % $count}]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $bits $i] bit port_x port_y
    set length [expr {$base + ($i < $extra)}]
    set group  [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    dict set chains $bit [scan_nearest_order $group $port_x $port_y]
  }
}

# ------------------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------------------

# A first stage is followed by its own second stage, so that it feeds no
# other flop through the chain and never ends it.
dict for {bit order} $chains {
  set names [lmap inst $order {$inst getName}]
  foreach name $names {
    if {![string match $first_stage_pattern $name]} {
      continue
    }
    regsub {stage1.*$} $name stage2 second
    set second_index -1
    set index 0
    foreach candidate $names {
      if {[string first $second $candidate] == 0} {
        set second_index $index
        break
      }
      incr index
    }
    if {$second_index >= 0} {
      set second_inst [lindex $order $second_index]
      set order [lreplace $order $second_index $second_index]
      set names [lreplace $names $second_index $second_index]
      set first_index [lsearch -exact $names $name]
      set order [linsert $order [expr {$first_index + 1}] $second_inst]
    } elseif {[lindex $names end] eq $name} {
      set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }
    set names [lmap inst $order {$inst getName}]
  }
  if {[string match $first_stage_pattern [lindex $names end]]} {
    error "scan_stitch: chain $bit ends on the first stage [lindex $names end]"
  }
  dict set chains $bit $order
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_QN"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

set wire_length [dict create]
dict for {bit order} $chains {
  set in_port [$block findBTerm "scan_in\[$bit\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $in_port connect $net
  }

  lassign [lrange [$in_port getFirstPinLocation] 1 2] x y
  set length 0
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [scan_output_net $block $inst]
    lassign [$inst getLocation] next_x next_y
    incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }

  # The RTL ties scan_out low; the last flop drives it now
  set out_port [$block findBTerm "scan_out\[$bit\]"]
  if {$out_port eq "NULL"} {
    error "scan_stitch: $design has no port scan_out\[$bit\]"
  }
  set sink [scan_output_sink $out_port]
  set old_net [$sink getNet]
  if {$old_net ne "NULL"} {
    $sink disconnect
  }
  $sink connect $net
  scan_remove_dead $old_net

  lassign [lrange [$out_port getFirstPinLocation] 1 2] out_x out_y
  incr length [expr {abs($out_x - $x) + abs($out_y - $y)}]
  dict set wire_length $bit [expr {double($length) / [$block getDbUnitsPerMicron]}]
}

# ------------------------------------------------------------------------------
# Chains through hardened blocks
# ------------------------------------------------------------------------------

set through {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit] || [dict exists $chains $bit]} {
    continue
  }
  set loads [scan_input_loads $bterm]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    error "scan_stitch: scan_in\[$bit\] reaches no chain of $design or of a block"
  }
  set load [lindex $loads 0]
  set inst [$load getInst]
  set block_bit ""
  regexp {^scan_in\[([0-9]+)\]$} [[$load getMTerm] getName] -> block_bit

  set sink [scan_output_sink [$block findBTerm "scan_out\[$bit\]"]]
  lassign [scan_net_driver [$sink getNet]] kind driver
  if {$kind ne "pin" || [$driver getInst] ne $inst
      || [[$driver getMTerm] getName] ne "scan_out\[$block_bit\]"} {
    error "scan_stitch: scan_out\[$bit\] is not driven by [$inst getName]/scan_out\[$block_bit\]"
  }
  lappend through [list $bit [$inst getName] [[$inst getMaster] getName] $block_bit]
}
set through [lsort -integer -index 0 $through]

# ------------------------------------------------------------------------------
# Report and netlist
# ------------------------------------------------------------------------------

set lines [dict create]
dict for {bit order} $chains {
  dict set lines $bit [format "%-6s %-12s %-12s %-8s %7d %9.1f  %s  %s" \
    $bit "scan_in\[$bit\]" "scan_out\[$bit\]" [dict get $chain_clock $bit] \
    [llength $order] [dict get $wire_length $bit] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
foreach entry $through {
  lassign $entry bit inst master block_bit
  dict set lines $bit [format "%-6s %-12s %-12s %-8s %7s %9s  %s  %s" \
    $bit "scan_in\[$bit\]" "scan_out\[$bit\]" through - - \
    "$inst/$master/scan_in\[$block_bit\]" "$inst/$master/scan_out\[$block_bit\]"]
}

set report [open $scan_dir/scan_chains.rpt w]
puts $report "# scan chains of $design, stitched after global placement"
puts $report [format "%-6s %-12s %-12s %-8s %7s %9s  %s  %s" \
  chain scan_in scan_out clock length wire_um first last]
foreach bit [lsort -integer [dict keys $lines]] {
  puts $report [dict get $lines $bit]
}
puts $report "lockup latches: none, every chain holds one clock"
close $report

write_verilog $scan_dir/${design}_scan.v

puts "scan_stitch: [dict size $chains] chains of $design, [llength $through] through blocks"
set report [open $scan_dir/scan_chains.rpt r]
puts [read $report]
close $report

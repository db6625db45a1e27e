# ==============================================================================
# ir_flat.tcl : static drop of the top with the partitions' own grids
# ==============================================================================

# The partitions' supply wires and cells are copied into the top's routed
# database where each copy stands, and every cell takes its own share of its
# level's power, so that each partition draws its current through its own
# grid and pins rather than at one node.
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(IR_TOP_DB)
read_lef $platform/lef/fakeram_256x64.lef

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Powers
# ------------------------------------------------------------------------------

# Cell -> watts, scaled so that the level sums to its own power figure.
# Macros take the power that the specification states for them, which their
# Liberty leaves out, and the cells share the rest.
proc read_powers {file total_mw} {
  set powers [dict create]
  set fixed 0.0
  set sum 0.0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name watts master
    if {[dict exists $::macro_mw $master]} {
      set watts [expr {[dict get $::macro_mw $master] * 1e-3}]
      set fixed [expr {$fixed + $watts}]
      dict set powers $name [list $watts fixed]
    } else {
      set sum [expr {$sum + $watts}]
      dict set powers $name [list $watts scaled]
    }
  }
  close $handle
  if {$sum <= 0.0 || $fixed >= $total_mw * 1e-3} {
    utl::error FLW 970 "$file: cell power $sum W, macro power $fixed W against $total_mw mW"
  }
  set scale [expr {($total_mw * 1e-3 - $fixed) / $sum}]
  dict for {name entry} $powers {
    lassign $entry watts kind
    dict set powers $name [expr {$kind eq "fixed" ? $watts : $watts * $scale}]
  }
  utl::info FLW 974 "$file: cells scaled by [format %.3f $scale], macros [format %.1f [expr {$fixed * 1e3}]] mW"
  return $powers
}

# ------------------------------------------------------------------------------
# Copy of one partition
# ------------------------------------------------------------------------------

# From the partition's dump (ir_dump.tcl), in database units from its origin
proc copy_partition {block inst dump powers} {
  set db     [ord::get_db]
  set tech   [$db getTech]
  set box    [$inst getBBox]
  set dx     [$box xMin]
  set dy     [$box yMin]
  set prefix [$inst getName]
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 971 "$prefix is placed [$inst getOrient]; only R0 copies are handled"
  }
  set wires [dict create]
  foreach name {VDD VSS} {
    dict set wires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
  }

  set count 0
  set skipped 0
  set handle [open $dump]
  while {[gets $handle line] >= 0} {
    switch -- [lindex $line 0] {
      wire {
        lassign $line - net layer x1 y1 x2 y2 shape
        odb::dbSBox_create [dict get $wires $net] [$tech findLayer $layer] [expr {$x1 + $dx}] \
          [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}] $shape
      }
      viabox {
        lassign $line - name layer x1 y1 x2 y2
        set via [$block findVia "${prefix}_$name"]
        if {$via eq "NULL"} {
          set via [odb::dbVia_create $block "${prefix}_$name"]
        }
        odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
      }
      via {
        lassign $line - net kind name x y shape
        if {$kind eq "tech"} {
          set via [$tech findVia $name]
        } else {
          set via [$block findVia "${prefix}_$name"]
        }
        if {$via eq "NULL"} {
          utl::error FLW 975 "$dump: via $name not defined"
        }
        odb::dbSBox_create [dict get $wires $net] $via [expr {$x + $dx}] [expr {$y + $dy}] $shape
      }
      cell {
        lassign $line - name master_name x y orient
        if {![dict exists $powers $name]} {
          incr skipped
          continue
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          utl::error FLW 972 "master $master_name of $prefix is not in the top's libraries"
        }
        set copy [odb::dbInst_create $block $master "$prefix/$name"]
        $copy setOrient $orient
        $copy setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        $copy setPlacementStatus FIRM
        lappend ::copied "$prefix/$name" [dict get $powers $name]
        incr count
      }
      default {
        utl::error FLW 976 "$dump: unread line $line"
      }
    }
  }
  close $handle
  utl::info FLW 973 "$prefix: $count cells copied, $skipped without power (fill and taps)"
}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

set ::macro_mw [dict create {*}$::env(IR_MACRO_MW)]
set ::copied {}
set top_powers [read_powers $::env(IR_TOP_POWER) $::env(IR_TOP_MW)]
set removed {}
foreach {master dump power_file total_mw} $::env(IR_PARTITIONS) {
  set powers [read_powers $power_file $total_mw]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      copy_partition $block $inst $dump $powers
      lappend removed $inst
    }
  }
}
foreach inst $removed {
  odb::dbInst_destroy $inst
}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------

dict for {name watts} $top_powers {
  if {[$block findInst $name] ne "NULL"} {
    set_pdnsim_inst_power -inst $name -power $watts
  }
}
foreach {name watts} $::copied {
  set_pdnsim_inst_power -inst $name -power $watts
}

set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0.0

set net $::env(IR_NET)
analyze_power_grid -net $net -source_type STRAPS -voltage_file $::env(IR_VOLTAGE_FILE)

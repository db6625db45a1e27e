# ==============================================================================
# pdn.tcl : top power grid, M1 to M7 straps
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core
# ------------------------------------------------------------------------------

# The M7 straps are the pins, standing for the parent's straps above them.
# The top keeps its grid within its routing layers, and M8 and up are the
# parent's.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps are placed by query, away from the partitions' edges. Each pair of
# straps is centred in the widest gap between the keep-outs of the edges
# that it runs along, taken modulo its pitch. A strap over or beside an
# edge, with the vias that join it to the rails, crowds the partition's
# pins there:
#  - 51 shorts with VSS at bank 1's south edge (M6 offset 0.513);
#  - 217 violations at bank 2's north edge, once the delivery strip grew by
#    12.42 um under a fixed M6 offset (top run T18);
#  - 153 and 152 violations on M4, V4 and M5 at the delivery's north edge,
#    whose pins stand 0.091 um apart, with the M6 pair 0.204 um above that
#    edge (T19, T20); at 0.744 um above it that edge routed clean (T18);
#  - 71 spacing violations with the via stacks of an M3 pair whose first
#    strap stood 0.05 um west of the partitions' west edge (T20).
# The delivery's north edge therefore keeps the M6 pairs 1.0 um above it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Keep-outs {low high} of the partitions' edges along one axis (x or y),
# modulo the pitch
proc strap_keepouts {block dbu axis pitch} {
  set keepouts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$axis eq "y"} {
      set low  [expr {[$box yMin] / double($dbu)}]
      set high [expr {[$box yMax] / double($dbu)}]
      set above [expr {[$master getName] eq "uoc_delivery" ? 1.0 : 0.0}]
    } else {
      set low  [expr {[$box xMin] / double($dbu)}]
      set high [expr {[$box xMax] / double($dbu)}]
      set above 0.0
    }
    foreach {edge extra} [list $low 0.0 $high $above] {
      set start [expr {fmod($edge, $pitch)}]
      lappend keepouts [list $start [expr {$start + $extra}]]
      if {$start + $extra > $pitch} {
        lappend keepouts [list 0.0 [expr {$start + $extra - $pitch}]]
      }
    }
  }
  if {[llength $keepouts] == 0} {
    utl::error FLW 960 "no partition edges found for the straps"
  }
  return [lsort -real -index 0 $keepouts]
}

# Offset of a pair of straps (width, spacing) along the axis, centred in the
# widest gap between the keep-outs; pdngen centres the first strap at the
# core's lower or left edge plus the offset
proc strap_offset {block dbu layer axis pitch width spacing} {
  set keepouts [strap_keepouts $block $dbu $axis $pitch]
  set band     [expr {2 * $width + $spacing}]
  set gap_low  0.0
  set gap_size -1.0
  set previous [expr {[tcl::mathfunc::max {*}[lmap keepout $keepouts {lindex $keepout 1}]] - $pitch}]
  foreach keepout $keepouts {
    lassign $keepout low high
    if {$low - $previous > $gap_size + 1e-6} {
      set gap_low  $previous
      set gap_size [expr {$low - $previous}]
    }
    set previous [expr {max($previous, $high)}]
  }
  set margin [expr {($gap_size - $band) / 2.0}]
  if {$margin < 0.15} {
    utl::error FLW 961 "widest gap between partition edges is [format %.3f $gap_size] um, too narrow for the $layer pair"
  }
  set core [$block getCoreArea]
  set origin [expr {($axis eq "y" ? [$core yMin] : [$core xMin]) / double($dbu)}]
  set band_low [expr {fmod($gap_low + $margin + $pitch, $pitch)}]
  set offset [expr {fmod($band_low + $width / 2.0 - $origin + 2 * $pitch, $pitch)}]
  utl::info FLW 962 "$layer pairs [format %.3f $band_low] to [format %.3f [expr {$band_low + $band}]] um past each multiple of $pitch um along $axis, [format %.3f $margin] um clear of the partition edges (offset [format %.3f $offset])"
  return $offset
}

# The rails rise to M6 on M3 straps, not on M5. The partitions' signal pins
# are M5 stubs 0.1 to 0.2 um apart along their edges, and an M5 strap in a
# channel ended 0.25 um from the delivery's north edge right over some of
# them. The router left 120 violations on M4 there, where it turned those
# wires aside.
add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 0.090 -pitch 5.400 \
  -offset [strap_offset $block $dbu M3 x 5.400 0.090 0.090]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 \
  -offset [strap_offset $block $dbu M6 y 5.400 0.288 0.096]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.800 -offset 2.000

# The M6 to M7 via arrays get a wider cut pitch, since the default one
# breaks the via spacing rule of V6.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# A bank's supply pins are its M5 straps, which the top's M6 straps cross
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {uoc_bank}
add_pdn_connect -grid banks -layers {M5 M6}

# The delivery's supply pins are its M6 straps, which the top's M7 straps cross
define_pdn_grid -name delivery -voltage_domains CORE -macro -cells {uoc_delivery}
add_pdn_connect -grid delivery -layers {M6 M7} -cut_pitch 0.078

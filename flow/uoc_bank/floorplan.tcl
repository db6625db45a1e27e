# ==============================================================================
# floorplan.tcl : bank macro row and tag-half regions
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ------------------------------------------------------------------------------
# Macro row
# ------------------------------------------------------------------------------

# Macro m holds byte m of the line and sits in column m of the middle 240 um,
# at the east side of its column. The 13 um left free to its west take the
# pin column, since every macro pin is on M4 at the macro's west edge, so R0
# is kept.
set row_width    240.0
set column_pitch 30.0
set row_x        [expr {($die_width - $row_width) / 2.0}]

# x on a multiple of 0.432 um puts the M3 and M5 tracks and the sites alike
# over every pin; y on a multiple of 0.048 um centres the M4 tracks on them.
set x_grid 0.432
set y_grid 0.048

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  utl::error FLW 900 "bank floorplan expects 8 line macros, found [llength $macros]"
}

foreach inst $macros {
  set name [$inst getName]
  if {![regexp {g_macro\\?\[([0-9]+)\\?\]} $name -> slice]} {
    utl::error FLW 901 "line macro $name has no slice index"
  }
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  set x [expr {$row_x + ($slice + 1) * $column_pitch - $width}]
  set x [expr {floor($x / $x_grid) * $x_grid}]
  set y [expr {($die_height - $height) / 2.0}]
  set y [expr {round($y / $y_grid) * $y_grid}]

  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Tag halves
# ------------------------------------------------------------------------------

# Even sets are placed west of the macro row and odd sets east of it, each
# with its row-select registers, read ports and the compares that read
# them, so that the selects stay local and only the hit reports cross to the
# middle. Inclusive regions leave room there for other cells too.
proc tag_region {block name patterns x1 y1 x2 y2} {
  set dbu    [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  utl::info FLW 902 "region $name holds $count cells"
}

set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]

tag_region $block tag_even {u_even.* g_compare*u_even_match.* even_rows_q*} \
  $core_x1 $core_y1 $row_x $core_y2
tag_region $block tag_odd {u_odd.* g_compare*u_odd_match.* odd_rows_q*} \
  [expr {$row_x + $row_width}] $core_y1 $core_x2 $core_y2

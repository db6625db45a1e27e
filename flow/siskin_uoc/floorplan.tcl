# ==============================================================================
# floorplan.tcl : partition strips, channels and top-level regions
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ------------------------------------------------------------------------------
# Strips
# ------------------------------------------------------------------------------

# From the south: the delivery, then bank 3 up to bank 0, each a full-width
# strip with a channel above it. The north strip takes what is left above
# bank 0. x is a multiple of 0.432 um, so that each partition's M5 pins and
# sites meet the top's tracks and sites; y is a whole number of rows.
set row_height    0.27
set x_grid        0.432
# The delivery stands on a multiple of 2.16 um, which is one of the rows'
# and of the M4 tracks' pitch, so that its west-edge M4 pins meet the top's
# M4 tracks. At 5.13 um they stood 6 nm off them, and the router found no
# access to 322 of them (top run T28).
set south_margin  4.32
set channel       7.02
set grant_channel 11.88
set max_channel   12.0

foreach width [list $channel $grant_channel] {
  if {$width > $max_channel} {
    utl::error FLW 910 "channel of $width um is wider than $max_channel um"
  }
}

set strips {u_delivery u_bank3 u_bank2 u_bank1 u_bank0}
set y $south_margin
foreach name $strips {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 911 "partition $name is missing from the netlist"
  }
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x      [expr {round(($die_width - $width) / 2.0 / $x_grid) * $x_grid}]

  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM

  set strip_x1($name) $x
  set strip_x2($name) [expr {$x + $width}]
  set strip_y1($name) $y
  set strip_y2($name) [expr {$y + $height}]
  set above [expr {$name eq "u_bank2" ? $grant_channel : $channel}]
  set y [expr {round(($y + $height + $above) / $row_height) * $row_height}]
}

set north_y [expr {$strip_y2(u_bank0)}]
set north_height [expr {[$core yMax] / double($dbu) - $north_y}]
if {$north_height < 8.0} {
  utl::error FLW 912 "north strip of $north_height um is too low for the sequencers"
}
utl::info FLW 913 "channels $channel um, north strip [format %.2f $north_height] um"

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# A region takes only cells that no region before it took.
# The hit queues, grant and credit counters sit in the middle 220 um of the
# channel between bank 1 and bank 2, level with the middle of every bank's
# control pins. That channel is the widest, since spread along 300 um of a
# 7 um channel the queues' selects and resets missed by over 300 ps.
# The pseudo-LRU is larger than a channel. Spread along one, its update and
# victim selects missed by 500 ps, and in a strip of the east column 165 um
# tall still by 350 ps at global route, so it is held in 2,300 um2 of the
# east column (about 60% full), level with the grant. The sequencers sit
# in the north strip under the fetch pins, and the invalidation control and
# register port at its east end, beside their pins.
proc top_region {block name patterns x1 y1 x2 y2} {
  set dbu    [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  utl::info FLW 914 "region $name holds $count cells"
}

set middle    [expr {$die_width / 2.0}]

# The sequencers' ready and issue registers join the grant region. Their
# next state comes from the hit queues' pop and the credits through 750 ps
# of logic, and in the north strip the last gate drove 170 um of wire to
# them (-92 ps at global route). Their own loads have half a period left.
#
# The fetch pins span 42 um about the middle. In a region 240 um wide the
# sequencers' lookup compares ran 250 um of wire for 130 um of distance and
# missed by 78 ps at global route. Their 280 um2 of cells fit in 120 um.
set fetch_half 60.0
set core_x2   [expr {[$core xMax] / double($dbu)}]
set north_y2  [expr {[$core yMax] / double($dbu)}]

top_region $block grant {g_thread*u_hit_queue.* g_thread*u_credit.* u_grant.*
                          g_thread*u_sequencer.ready$* g_thread*u_sequencer.issue$*} \
  [expr {$middle - 110.0}] $strip_y2(u_bank2) [expr {$middle + 110.0}] $strip_y1(u_bank1)
top_region $block fetch {g_thread*u_sequencer.*} \
  [expr {$middle - $fetch_half}] $north_y [expr {$middle + $fetch_half}] $north_y2
top_region $block register_port {u_inval_ctrl.* u_reg_port.* u_regs.*} \
  [expr {$core_x2 - 100.0}] $north_y $core_x2 $north_y2

# The fill and south reset synchronizers gate fill_ready on the west edge and
# uop_valid and uop_count on the south edge. Left free, the placer put both
# in the east column, and fill_ready's gate then ran 520 um of wire from its
# synchronizer and missed setup by 21.5 ps in flat timing (top run T35).
# Each is held beside its pins: the fill synchronizer in the west column
# level with fill_ready, the south one in the south margin under the uop_
# pins. The core synchronizer gates lookup_ready and lookup_resp_valid, 280
# to 302 um along the north edge, and inval_ready at its east end. Left
# free, it stood at x = 199 um, and inval_ready missed setup by 4.4 ps in
# flat timing (T37), so it is held in the north strip east of the fetch
# region, 65 to 115 um past the middle.
proc port_centre {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 915 "port $name is missing"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
}
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
lassign [port_centre $block fill_ready] - fill_y
top_region $block fill_reset {u_fill_reset_sync.*} \
  $core_x1 [expr {$fill_y - 6.0}] [expr {$strip_x1(u_delivery) - 1.0}] [expr {$fill_y + 6.0}]
top_region $block core_reset {u_core_reset_sync.*} \
  [expr {$middle + 65.0}] $north_y [expr {$middle + 115.0}] $north_y2
lassign [port_centre $block uop_valid[0]] uop_x -
top_region $block south_reset {u_south_reset_sync.*} \
  [expr {$uop_x - 10.0}] $core_y1 [expr {$uop_x + 10.0}] [expr {$strip_y1(u_delivery) - 0.27}]
set grant_y   [expr {($strip_y2(u_bank2) + $strip_y1(u_bank1)) / 2.0}]
set plru_area 2300.0
set plru_x1   [expr {$strip_x2(u_bank1) + 1.0}]
set plru_x2   [expr {$core_x2 - 1.0}]
set plru_half [expr {$plru_area / ($plru_x2 - $plru_x1) / 2.0}]
top_region $block plru {u_plru.*} \
  $plru_x1 [expr {$grant_y - $plru_half}] $plru_x2 [expr {$grant_y + $plru_half}]

# ==============================================================================
# scan_swap.tcl : replace plain flip-flops by scan flip-flops
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan_swap: no net on port scan_en"
}
set scan_enable [$scan_enable_port getNet]

# ------------------------------------------------------------------------------
# Plain flops and their scan twins
# ------------------------------------------------------------------------------

# DFFHQNx1..x3 become SDFHx1..x3 of the same threshold voltage. Both have QN
# only, so the functional logic keeps its polarity and the chains invert.
set plain_pattern {^DFFHQNx([1-3])_(ASAP7_75t_[A-Z]+)$}

# Flops with an asynchronous reset (the reset synchronizers) have no scan
# twin in the library and stay as they are.
set kept_pattern  {^DFFASRHQN}

set plain_flops {}
set kept_flops  {}
set unknown     {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp $plain_pattern $master_name]} {
    lappend plain_flops $inst
  } elseif {[regexp $kept_pattern $master_name]} {
    lappend kept_flops [$inst getName]
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend unknown "[$inst getName] ($master_name)"
  }
}

# A register that no scan cell can replace would drop out of every chain
if {[llength $unknown] > 0} {
  error "scan_swap: [llength $unknown] registers without a scan twin, e.g. [lrange $unknown 0 4]"
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The masters differ in pin count, so the cell is rebuilt under its own name
# rather than swapped in place.
set swapped [dict create]
foreach inst $plain_flops {
  set master_name [[$inst getMaster] getName]
  regexp $plain_pattern $master_name -> drive flavour
  set scan_master [$db findMaster SDFHx${drive}_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no master SDFHx${drive}_$flavour for [$inst getName]"
  }

  set name        [$inst getName]
  set status      [$inst getPlacementStatus]
  set orientation [$inst getOrient]
  lassign [$inst getLocation] x y
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]

  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable

  $scan_inst setOrient $orientation
  $scan_inst setLocation $x $y
  $scan_inst setPlacementStatus $status

  dict incr swapped "$master_name -> [$scan_master getName]"
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

puts "scan_swap: [llength $plain_flops] flops replaced, [llength $kept_flops] kept"
dict for {swap count} $swapped {
  puts [format "  %-46s %7d" $swap $count]
}
foreach name $kept_flops {
  puts "  kept off the chains: $name"
}

# ------------------------------------------------------------------------------
# Level settings of the router
# ------------------------------------------------------------------------------

# Settings that only this router has are kept with the tools and sourced
# here, once, since the database keeps them for the later stages.
if {[env_var_exists_and_non_empty PNR_LEVEL_TCL]} {
  source $::env(PNR_LEVEL_TCL)
}

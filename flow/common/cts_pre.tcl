# ==============================================================================
# cts_pre.tcl : clock wires, regions and macro pins before the tree
# ==============================================================================

# Clock wires are priced as M5, where the trunks will be routed, in place of
# the platform's estimate of about three times the resistance.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Placement regions
# ------------------------------------------------------------------------------

# The regions that held units together in global placement are removed, or
# the tree builder places the buffers of gated clock nets outside them, up
# to 95 um from their clock gate.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ------------------------------------------------------------------------------
# Macros off the tree
# ------------------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own, clocked apart
# from the registers. Their clock pins are taken off the clock net here and
# hung on the register tree by cts_post.tcl.
set ::leaf_macro_pins {}

if {[info exists ::env(CTS_LEAF_MACROS)]} {
  set clock_nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend clock_nets [[$bterm getNet] getName]
      }
    }
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $::env(CTS_LEAF_MACROS) [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] in $clock_nets} {
        lappend ::leaf_macro_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
  utl::info FLW 930 "[llength $::leaf_macro_pins] macro clock pins taken off the tree"
}

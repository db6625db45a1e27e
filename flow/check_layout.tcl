# ==============================================================================
# check_layout.tcl : legality, supplies and constrained endpoints
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_SOURCE).odb
read_sdc $::env(RESULTS_DIR)/$::env(CHECK_SOURCE).sdc

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Every macro must be fixed, inside the core, on the placement grid and clear
# of every other macro.
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name reaches outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend failures "macro $name is off the site grid"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
utl::info FLW 940 "[llength $macros] macros checked"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The delay calculator's own warnings come out with the first timing, so
# only the check's count is read.
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
puts $unconstrained
if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $unconstrained -> count]} {
  lappend failures "$count unconstrained endpoints"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 941 "[llength $failures] layout checks failed on $::env(CHECK_SOURCE)"
}
puts "layout checks: PASS on $::env(CHECK_SOURCE)"

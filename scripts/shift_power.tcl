################################################################################
# shift_power.tcl : power of the flat design in scan shift
################################################################################

# The flat design, parasitics and constraints, as flat timing reads them, in
# the mode and at the corner that make gives (shift, typical)
set ::check_name "shift power"
set ::flat_design_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
set_propagated_clock [all_clocks]

################################################################################
# Activity
################################################################################

# Shift moves random patterns down every chain, so each register's output
# toggles in half of its clock's cycles and the logic behind it follows
# from there. The scan inputs toggle alike, and every other input is held
# by the tester.
set_power_activity -input -activity 0.0 -duty 0.5
set_power_activity -input_ports [get_ports {scan_in[*]}] -activity 0.5 -duty 0.5
set outputs [all_registers -edge_triggered -output_pins]
if {![llength $outputs]} {
    puts "shift power: FAIL, no register outputs found"
    exit 1
}
set_power_activity -pins $outputs -activity 0.5 -duty 0.5

################################################################################
# Power
################################################################################

set name ${corner}_$mode
report_power -digits 4 > $out_dir/${name}_power.rpt
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
if {![string is double -strict $total] || $total <= 0} {
    puts "shift power: FAIL, no power computed"
    exit 1
}
puts [format "shift power %-7s %-5s %d register outputs at activity 0.5, total %.2f mW" \
          $corner $mode [llength $outputs] [expr {$total * 1e3}]]

################################################################################
# uoc_delivery.sdc : delivery partition constraints, functional and scan shift
################################################################################

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift}} { error "uoc_delivery.sdc: unknown mode $mode" }

################################################################################
# Clock
################################################################################

set clk_period [expr {$mode eq "func" ? 833 : 10000}]

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

################################################################################
# Derates
################################################################################

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

################################################################################
# Test mode
################################################################################

# Each mode holds scan_en still, low in func and high in shift, because it only
# selects the scan path and opens the clock gates.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

################################################################################
# Drivers and loads
################################################################################

# The flow sets WRITE_TIMING_VIEW while it writes this block's Liberty, and the
# drivers are left out then, because the model would count the clock driver
# into every arc.
if {![info exists ::env(WRITE_TIMING_VIEW)] || !$::env(WRITE_TIMING_VIEW)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]

################################################################################
# Port budgets
################################################################################

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]

proc port_budget {way reference max min ports} {
    set_${way}_delay {*}$reference -max $max $ports
    set_${way}_delay {*}$reference -min $min $ports
}

set read_data    [get_ports {rd_data0* rd_data1* rd_data2* rd_data3*}]
set descriptors  [get_ports rdd_*]
set fill_in      [get_ports {fill_valid fill_thread fill_first fill_last fill_addr* fill_isa_mode* fill_fused fill_count* fill_uop* fill_end_offset*}]
set fill_out     [get_ports fill_ready]
set uop_out      [get_ports {uop_valid* uop_count* uop_data*}]
set request      [get_ports {wr_req wr_set* wr_tag*}]
set write_data   [get_ports wr_data*]
set grant        [get_ports wr_grant]
set control      [get_ports {fill_disable inval_valid inval_all inval_page*}]
set reset        [get_ports rst_n]
set scan_in      [get_ports {scan_en scan_in*}]
set scan_out     [get_ports scan_out*]

if {$mode eq "func"} {
    set others [expr {0.3 * $clk_period}]

    # Line reads from the banks and their descriptors from the top
    #           way     reference           max  min  ports
    port_budget input   $core_reference     550  150  $read_data
    port_budget input   $core_reference     300    0  $descriptors

    # Micro-op queue, through the top's south pins
    port_budget output  $core_reference     380    0  $uop_out

    # Decoders, through the top's west pins, 190 um from these. The inputs
    # go straight into registers, so they leave most of the period outside.
    port_budget input   $core_reference     595    0  $fill_in
    port_budget output  $core_reference     460    0  $fill_out

    # Line writes, granted by the top
    port_budget output  $core_reference     500    0  $request
    port_budget output  $core_reference     500    0  $write_data
    port_budget input   $core_reference     450    0  $grant

    # Control, invalidation and reset tree from the top's registers
    port_budget input   $core_reference     600    0  $control
    port_budget input   $core_reference     250    0  $reset

    # Scan
    port_budget input   $core_reference $others    0  $scan_in
    port_budget output  $core_reference $others    0  $scan_out
} else {
    set shift [expr {0.3 * $clk_period}]

    # Every port at 30% of the period
    port_budget input   $core_reference  $shift  150  $read_data
    port_budget input   $core_reference  $shift    0  [concat $descriptors $fill_in $grant $control $reset $scan_in]
    port_budget output  $core_reference  $shift    0  [concat $uop_out $fill_out $request $write_data $scan_out]
}

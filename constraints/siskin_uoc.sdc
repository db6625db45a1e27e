################################################################################
# siskin_uoc.sdc : top-level constraints, functional and scan shift
################################################################################

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift}} { error "siskin_uoc.sdc: unknown mode $mode" }

################################################################################
# Clocks
################################################################################

set clk_period     [expr {$mode eq "func" ? 833 : 10000}]
set reg_clk_period 10000

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

################################################################################
# Derates
################################################################################

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The data macros have a typical view only, so their arcs and checks take 10%.
# They sit in the banks, and are found here only in flat timing.
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_64x256} {
    set cells [get_lib_cells -quiet */$macro]
    if {![llength $cells]} continue
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late  1.10 -cell_delay $cells
    set_timing_derate -early 1.10 -cell_check $cells
    set_timing_derate -late  1.10 -cell_check $cells
}

################################################################################
# Test mode
################################################################################

# Each mode holds scan_en still, low in func and high in shift, because it only
# selects the scan path and opens the clock gates.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

################################################################################
# Drivers and loads
################################################################################

# The hand-off sets WRITE_TIMING_VIEW while it writes the top's Liberty, and
# the drivers are left out then, because the model would count the clock
# driver into every arc.
if {![info exists ::env(WRITE_TIMING_VIEW)] || !$::env(WRITE_TIMING_VIEW)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]

################################################################################
# Port budgets
################################################################################

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set port_reference [at_mean_arrival reg_clk]

proc port_budget {way reference max min ports} {
    set_${way}_delay {*}$reference -max $max $ports
    set_${way}_delay {*}$reference -min $min $ports
}

set lookup_in  [get_ports {lookup_valid* lookup_addr* lookup_isa_mode* lookup_fused*}]
set lookup_out [get_ports {lookup_ready* lookup_resp_*}]
set fill_in    [get_ports {fill_valid fill_thread fill_first fill_last fill_addr* fill_isa_mode* fill_fused fill_count* fill_uop* fill_end_offset*}]
set fill_out   [get_ports fill_ready]
set uop_in     [get_ports uop_credit*]
set uop_out    [get_ports {uop_valid* uop_count* uop_data*}]
set inval_in   [get_ports {inval_valid inval_page*}]
set inval_out  [get_ports inval_ready]
set reg_in     [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_out    [get_ports {reg_ack reg_rdata*}]
# Chain 15 runs through the register port's flops on reg_clk, so its ports
# take their budget from that clock.
set scan_in    [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                           scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                           scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

if {$mode eq "func"} {
    set others [expr {0.3 * $clk_period}]

    # Fetch, north edge
    #           way     reference           max  min  ports
    port_budget input   $core_reference     375    0  $lookup_in
    port_budget output  $core_reference     420    0  $lookup_out

    # Decoders, west edge
    port_budget input   $core_reference     415    0  $fill_in
    port_budget output  $core_reference     415    0  $fill_out

    # Micro-op queue, south edge
    port_budget input   $core_reference     330    0  $uop_in
    port_budget output  $core_reference     330    0  $uop_out

    # Invalidation, east edge
    port_budget input   $core_reference     455    0  $inval_in
    port_budget output  $core_reference     455    0  $inval_out

    # Register port, east edge
    port_budget input   $port_reference    4000    0  $reg_in
    port_budget output  $port_reference    4000    0  $reg_out

    # Scan
    set reg_others [expr {0.3 * $reg_clk_period}]
    port_budget input   $core_reference $others     0  $scan_in
    port_budget output  $core_reference $others     0  $scan_out
    port_budget input   $port_reference $reg_others 0  [get_ports {scan_in[15]}]
    port_budget output  $port_reference $reg_others 0  [get_ports {scan_out[15]}]
} else {
    set shift [expr {0.3 * $clk_period}]

    # Every port at 30% of the period
    port_budget input   $core_reference  $shift    0  [concat $lookup_in $fill_in $uop_in $inval_in $scan_in]
    port_budget output  $core_reference  $shift    0  [concat $lookup_out $fill_out $uop_out $inval_out $scan_out]
    port_budget input   $port_reference  $shift    0  [concat $reg_in [get_ports {scan_in[15]}]]
    port_budget output  $port_reference  $shift    0  [concat $reg_out [get_ports {scan_out[15]}]]
}

################################################################################
# Asynchronous resets
################################################################################

# Both resets are asserted asynchronously and reach only their own reset
# synchronizer. Each is bounded to 70% of its clock period instead of taking a
# budget. Without an input delay no removal check arises, so no hold exception is needed.
set_max_delay -ignore_clock_latency -from [get_ports rst_n]     [expr {0.7 * $clk_period}]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] [expr {0.7 * $reg_clk_period}]

################################################################################
# Register port crossing
################################################################################

# clk and reg_clk are asynchronous. The request, the clk side's view of it
# and the answer pass through synchronizers. Address and data are held from
# the rise of the request until the clk side has seen it fall, and the read
# data from the request's first access until it falls, so each direction is
# bounded to one clk period instead of being timed.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]     $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk] $clk_period

# Hold has no meaning between asynchronous clocks, and the handshake holds the data.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]

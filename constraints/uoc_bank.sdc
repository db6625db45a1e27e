################################################################################
# uoc_bank.sdc : bank partition constraints, functional and scan shift
################################################################################

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift}} { error "uoc_bank.sdc: unknown mode $mode" }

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

# The data macros have a typical view only, so their arcs and checks take 10%.
# Only the type that the ways per bank select is loaded.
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

set compare      [get_ports {cmp_valid* cmp_addr* cmp_isa_mode* cmp_fused*}]
set macro_access [get_ports {mem_ce mem_we mem_addr*}]
set tag_write    [get_ports {tagw_valid tagw_set* tagw_way* tagw_tag*}]
set write_data   [get_ports wr_data*]
set invalidate   [get_ports {inval_valid inval_all inval_page*}]
set reset        [get_ports rst_n]
set scan_in      [get_ports {scan_en scan_in*}]
set hit          [get_ports {hit_main* hit_probe*}]
set read_data    [get_ports rd_data*]
set scan_out     [get_ports scan_out*]

# Revision B0 adds fused_hit_en, a control register bit, which shares the
# invalidation budget.
set invalidate   [concat $invalidate [get_ports -quiet fused_hit_en]]

if {$mode eq "func"} {
    set others [expr {0.3 * $clk_period}]

    # Lookup from the top
    #           way     reference           max  min  ports
    port_budget input   $core_reference     420    0  $compare
    port_budget output  $core_reference     150    0  $hit

    # Grant to the macros, one cycle from the top's registers
    port_budget input   $core_reference     550  100  $macro_access
    port_budget input   $core_reference     600   60  $tag_write

    # Line data, to and from the delivery partition
    port_budget input   $core_reference     500   60  $write_data
    port_budget output  $core_reference     400    0  $read_data

    # Invalidation and reset tree from the top's registers
    port_budget input   $core_reference     600   60  $invalidate
    port_budget input   $core_reference     250    0  $reset

    # Scan
    port_budget input   $core_reference $others    0  $scan_in
    port_budget output  $core_reference $others    0  $scan_out
} else {
    set shift [expr {0.3 * $clk_period}]

    # Every port at 30% of the period
    port_budget input   $core_reference  $shift    0  [concat $compare $reset $scan_in]
    port_budget input   $core_reference  $shift   60  [concat $tag_write $write_data $invalidate]
    port_budget input   $core_reference  $shift  100  $macro_access
    port_budget output  $core_reference  $shift    0  [concat $hit $read_data $scan_out]
}

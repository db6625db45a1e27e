################################################################################
# flat_timing.tcl : setup and hold across the partitions, flat
################################################################################

# Levels and files. {level} and {corner} are filled in for each file, and
# the FLAT_* environment variables below replace these.
set top          siskin_uoc
set blocks       {u_bank0 uoc_bank u_bank1 uoc_bank u_bank2 uoc_bank u_bank3 uoc_bank u_delivery uoc_delivery}
set netlist_file build/{level}/final/{level}.v
set spef_file    build/{level}/final/{level}_{corner}.spef
set sdc_file     constraints/{level}.sdc

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc file_of {template level corner} {
    string map [list \{level\} $level \{corner\} $corner] $template
}

# Overrides from make
set top          [setting FLAT_TOP $top]
set blocks       [setting FLAT_BLOCKS $blocks]
set sdc_file     [setting FLAT_SDC_FILE $sdc_file]
set netlist_file [setting FLAT_NETLIST_FILE $netlist_file]
set spef_file    [setting FLAT_SPEF_FILE $spef_file]
set corner       [setting CHECKS_CORNER slow]
set mode         [setting SIGNOFF_MODE func]
set out_dir      [setting CHECKS_OUT build/checks/timing]
set clock_tree   [setting CHECKS_CLOCK_TREE 1]
set spef_needed  [setting CHECKS_SPEF_NEEDED 1]
set ::env(SIGNOFF_MODE) $mode
file mkdir $out_dir
if {![info exists ::check_name]} {
    set ::check_name "flat timing"
}

################################################################################
# Libraries
################################################################################

# Every threshold flavour is read, as repair may use any of them. The data
# macros have a typical view only, which serves every corner.
set pvt [dict get {slow SS fast FF typical TT} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavour {RVT LVT SLVT} {
        read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${flavour}_${pvt}_nldm_2*.lib*]] 0]
    }
}
foreach macro [lsort [glob $library_dir/fakeram*.lib]] {
    read_liberty $macro
}

################################################################################
# Netlists
################################################################################

set levels [lsort -unique [dict values $blocks]]
lappend levels $top
foreach level $levels {
    set path [file_of $netlist_file $level $corner]
    if {![file exists $path]} {
        puts "$::check_name: FAIL, no netlist $path"
        exit 1
    }
    puts "netlist $level: $path"
    read_verilog $path
}
link_design $top

################################################################################
# Parasitics
################################################################################

set missing 0
foreach {instance level} [concat [list {} $top] $blocks] {
    set path [file_of $spef_file $level $corner]
    if {![file exists $path]} {
        puts "parasitics [expr {$instance eq {} ? $top : $instance}]: none, $path is missing"
        incr missing
        continue
    }
    puts "parasitics [expr {$instance eq {} ? $top : $instance}]: $path"
    if {$instance eq {}} {
        read_spef $path
    } else {
        read_spef -path $instance $path
    }
}
if {$missing && $spef_needed} {
    puts "$::check_name: FAIL, parasitics missing for $missing instances"
    exit 1
}

################################################################################
# Constraints
################################################################################

# The port budgets of the SDC count from the mean register clock arrival once
# the tree is built, so the flag is set before the SDC is read.
set ::clock_tree_built $clock_tree
read_sdc [file_of $sdc_file $top $corner]
if {$clock_tree} {
    set_propagated_clock [all_clocks]
}

# The clock tree check reads the same design and stops here
if {[info exists ::flat_design_only] && $::flat_design_only} {
    return
}

################################################################################
# Slack
################################################################################

set name ${corner}_$mode
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance} -digits 1 > $out_dir/${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance} -digits 1 > $out_dir/${name}_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $out_dir/${name}_electrical.rpt

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
set verdict   [expr {$setup_wns < 0 || $hold_wns < 0 ? "FAIL" : "PASS"}]

puts [format "flat timing %-5s %-5s setup WNS %9.1f ps TNS %11.1f ps   hold WNS %9.1f ps TNS %11.1f ps   %s%s" \
          $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns $verdict \
          [expr {$missing ? ", without parasitics for $missing instances" : ""}]]
if {$verdict eq "FAIL"} {
    exit 1
}

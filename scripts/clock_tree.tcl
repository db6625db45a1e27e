################################################################################
# clock_tree.tcl : insertion delay, skew and slew of the clock tree
################################################################################

set clock_name        clk
set max_insertion_ps  650.0
set max_skew_ps       120.0
set max_l3_skew_ps     60.0

# OpenSTA's own slew check leaves set_max_transition -clock_path off the
# clock pins, so the value is caught as the SDC runs and every clock-tree pin
# is measured here, whichever timer runs the script.
set ::clock_path_slews {}
rename set_max_transition ::checks_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        foreach word $args {
            if {[string is double -strict $word]} {
                lappend ::clock_path_slews $word
                break
            }
        }
    }
    uplevel 1 [list ::checks_set_max_transition {*}$args]
}

# The flat design, parasitics and constraints, as flat timing reads them
set ::check_name "clock tree"
set ::flat_design_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
set_propagated_clock [all_clocks]

################################################################################
# Tree
################################################################################

# Walk from the clock source through every cell whose output still carries
# the clock (buffers, inverters, clock gates, muxes). A load pin whose cell
# passes no clock on is a sink: a register, a latch or a macro.
set clock [get_clocks $clock_name]
set tree_pins {}
set sinks {}
set seen [dict create]
set front [get_property $clock sources]
while {[llength $front]} {
    set next {}
    foreach driver $front {
        dict set seen $driver 1
        lappend tree_pins $driver
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} continue
        set loads [$net connected_pin_iterator]
        while {[$loads has_next]} {
            set pin [$loads next]
            if {![$pin is_leaf] || ![$pin is_load] || [dict exists $seen $pin]} continue
            dict set seen $pin 1
            lappend tree_pins $pin
            set outputs {}
            foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
                if {[llength [get_property $output clocks]] && ![dict exists $seen $output]} {
                    lappend outputs $output
                }
            }
            if {[llength $outputs]} {
                lappend next {*}$outputs
            } else {
                lappend sinks $pin
            }
        }
        $loads finish
    }
    set front $next
}
if {![llength $sinks]} {
    puts "clock tree: FAIL, clock $clock_name reaches no sink"
    exit 1
}

################################################################################
# Insertion delay and skew
################################################################################

# Latest rising arrival at each sink, from the clock's source at time 0
set name ${corner}_$mode
set report [open $out_dir/${name}_sinks.rpt w]
puts $report [format "%-12s %s" "arrival ps" "sink"]
set latest  -1e30
set earliest 1e30
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival]} {
        puts "clock tree: FAIL, no clock arrival at [get_full_name $pin]"
        exit 1
    }
    puts $report [format "%12.1f %s" $arrival [get_full_name $pin]]
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
}
close $report
set skew [expr {$latest - $earliest}]

################################################################################
# L3 registers against the macro clock pins
################################################################################

# The L3 registers are the top's own registers that launch into the banks'
# mem_ pins, and the line macros are read at the edge that they launch.
set sink_of [dict create]
foreach pin $sinks {
    dict set sink_of [get_full_name [$pin instance]] $pin
}
proc leaf_drivers {pin} {
    set drivers {}
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf] && [$other is_driver]} {
            lappend drivers $other
        }
    }
    $pins finish
    return $drivers
}

# Walk back from the mem_ pins through the top's logic to the registers
set l3_arrivals {}
set l3_pins [get_pins -quiet -hierarchical u_bank*/mem_*]
set front {}
foreach pin $l3_pins {
    lappend front {*}[leaf_drivers $pin]
}
set visited [dict create]
while {[llength $front]} {
    set next {}
    foreach driver $front {
        set instance [get_full_name [$driver instance]]
        if {[dict exists $visited $instance] || [string first / $instance] >= 0} continue
        dict set visited $instance 1
        if {[dict exists $sink_of $instance]} {
            dict set l3_arrivals $instance [get_property [dict get $sink_of $instance] arrival_max_rise]
            continue
        }
        foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
            lappend next {*}[leaf_drivers $input]
        }
    }
    set front $next
}
set macro_arrivals {}
foreach pin $sinks {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
        lappend macro_arrivals [get_property $pin arrival_max_rise]
    }
}
if {![llength $l3_pins] || ![dict size $l3_arrivals] || ![llength $macro_arrivals]} {
    puts "clock tree: FAIL, [llength $l3_pins] mem_ pins, [dict size $l3_arrivals] L3 registers and [llength $macro_arrivals] macro clock pins found"
    exit 1
}
set l3_times [dict values $l3_arrivals]
set report [open $out_dir/${name}_l3.rpt w]
puts $report [format "%-12s %s" "arrival ps" "L3 register"]
foreach {instance arrival} [lsort -stride 2 -index 1 -real [concat {*}$l3_arrivals]] {
    puts $report [format "%12.1f %s" $arrival $instance]
}
close $report
set l3_skew [tcl::mathfunc::max \
    [expr {[tcl::mathfunc::max {*}$l3_times] - [tcl::mathfunc::min {*}$macro_arrivals]}] \
    [expr {[tcl::mathfunc::max {*}$macro_arrivals] - [tcl::mathfunc::min {*}$l3_times]}]]

################################################################################
# Slew
################################################################################

set slew_limit [expr {[llength $::clock_path_slews] ? [tcl::mathfunc::min {*}$::clock_path_slews] : ""}]
set report [open $out_dir/${name}_slews.rpt w]
puts $report [format "%-10s %s" "slew ps" "clock-tree pin"]
set worst_slew -1
set over 0
foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    puts $report [format "%10.1f %s" $slew [get_full_name $pin]]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
        incr over
    }
}
close $report

################################################################################
# Verdict
################################################################################

set failures {}
if {$latest > $max_insertion_ps} {
    lappend failures "insertion delay"
}
if {$skew > $max_skew_ps} {
    lappend failures "skew"
}
if {$over} {
    lappend failures "slew at $over pins"
}
if {$l3_skew > $max_l3_skew_ps} {
    lappend failures "L3 skew"
}

puts [format "clock tree %-5s %-5s %s: %d sinks, %d tree pins" $corner $mode $clock_name [llength $sinks] [llength $tree_pins]]
puts [format "  insertion delay  %8.1f ps  limit %6.1f  at %s" $latest $max_insertion_ps $latest_pin]
puts [format "  earliest sink    %8.1f ps                at %s" $earliest $earliest_pin]
puts [format "  skew             %8.1f ps  limit %6.1f" $skew $max_skew_ps]
puts [format "  L3 to macros     %8.1f ps  limit %6.1f  (%d L3 registers %.1f to %.1f ps, %d macro pins %.1f to %.1f ps)" \
          $l3_skew $max_l3_skew_ps [dict size $l3_arrivals] [tcl::mathfunc::min {*}$l3_times] [tcl::mathfunc::max {*}$l3_times] \
          [llength $macro_arrivals] [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
puts [format "  worst slew       %8.1f ps  limit %6s  at %s" $worst_slew \
          [expr {$slew_limit eq "" ? "none" : [format %.1f $slew_limit]}] $worst_slew_pin]
puts "clock tree $corner $mode: [expr {[llength $failures] ? "FAIL, [join $failures {, }] over" : "PASS"}][expr {$missing ? ", without parasitics for $missing instances" : ""}]"
if {[llength $failures]} {
    exit 1
}

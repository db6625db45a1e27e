# ==============================================================================
# synth.tcl : gatesyn script for one level at the slow corner
# ==============================================================================
#
# gatesyn tools/synth.tcl TOP RTL_DIR OUT_DIR SDC [UNIT_MODULES]
#
# The top takes the partitions as black boxes, since they are hardened on
# their own.

lassign $argv top rtl_dir out_dir sdc_file units

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Flops and clock gates in RVT, read first so that its picoseconds set the units
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# RVT buffers only for the constraints' port driver
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Logic in LVT
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz

# Line macros of the three way settings, typical view only
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# DFFHQx4 and the negative-edge flops have no scan twin of the same polarity,
# so every register maps to DFFHQN, which SDFH replaces after the floorplan.
# Clock gates come only from the RTL wrapper.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFLQ* SDF* DHL* DLL* ICG*
  BUF*_ASAP7_75t_R INV*_ASAP7_75t_R CKINV*_ASAP7_75t_R HB*_ASAP7_75t_R
}
unset_dont_use ICGx4_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Every register of the RTL keeps its own flop under its own name, so that
# the sign-off check of RTL against netlist pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units that the floorplan places apart keep their borders. The netlist is
# still flat, with every cell of a unit named under the unit's path.
if {[llength $units] > 0} {
  set_keep_hierarchy -ports $units
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set sources [list $rtl_dir/uoc_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {[file tail $file] ne "uoc_pkg.sv"} {
    lappend sources $file
  }
}

if {$top eq "siskin_uoc"} {
  read_rtl -top $top -blackbox uoc_bank -blackbox uoc_delivery -ignore_assertions $sources
} else {
  read_rtl -top $top -ignore_assertions $sources
}

link_design $top

read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, also those whose enable is constant
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# Inner stages for the equivalence check, which leave the netlist unchanged
set stages_args {}
if {[info exists ::env(SYNTH_STAGES_DIR)]} {
  set stages_args [list -stages $::env(SYNTH_STAGES_DIR)]
}
synthesize -effort medium {*}$stages_args

report_results               > $out_dir/results.txt
report_cell_usage            > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate              > $out_dir/estimate.txt

write_netlist -flat -paths $out_dir/$top.v

# ==============================================================================
# extracted_timing.tcl : one corner's timing of a routed DEF, extracted afresh
# ==============================================================================

# The DEF is read with the kit's LEFs and one corner's Liberty alone, and
# extracted with the platform's via resistances. The constraints are then
# read, and the parasitics again, since the budgets' reference needs them.
set platform $::env(PLATFORM_DIR)
set corner   $::env(TIMING_CORNER)
set out      $::env(TIMING_OUT)

foreach lef [list asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a \
               asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_SRAM_1x_220121a fakeram_256x64] {
  read_lef $platform/lef/$lef.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_def $::env(TIMING_DEF)

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The technology LEF gives the cut layers no resistance, so the extractor
# would leave the vias out. They take the values of the platform's setRC.tcl.
set channel [open $platform/setRC.tcl r]
set cuts [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $channel]]
close $channel
if {[llength $cuts] == 0} {
  error "no via resistance found in $platform/setRC.tcl"
}
foreach {-> layer kohm} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef

# ------------------------------------------------------------------------------
# Constraints and timing
# ------------------------------------------------------------------------------

read_spef $out.spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set here [pwd]
cd $::env(TIMING_ROOT)
source $::env(TIMING_SDC)
cd $here
set_propagated_clock [all_clocks]
read_spef $out.spef

set report [open $out.rpt w]
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set failing 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  incr failing
}
puts $report [format "corner %s  setup %.1f ps  tns %.1f ps  %d endpoints under 0  hold %.1f ps" $corner \
  [expr {1e12 * $setup}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] $failing [expr {1e12 * $hold}]]
puts $report [format "mean clock arrival %.1f ps" [mean_clock_arrival clk]]
foreach way {max min} {
  sta::redirect_string_begin
  report_checks -path_delay $way -group_path_count 20 -endpoint_path_count 1 -format end -digits 2
  report_checks -path_delay $way -format full_clock_expanded -fields {cap slew} -digits 2
  puts $report "\n# worst $way paths\n[sta::redirect_string_end]"
}
close $report

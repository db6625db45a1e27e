# ==============================================================================
# final_picture.tcl : picture of a routed level from its final DEF
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach lef [split [string trim $::env(PICTURE_LEFS)]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# Supply nets, fill cells and M1 would cover the signal and clock wires, so
# they are hidden
set options {}
foreach {control value} {
  Nets/Power                       false
  Nets/Ground                      false
  {Instances/Physical/Fill cell}   false
  Layers/M1                        false
} {
  lappend options -display_option [list $control $value]
}

save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)

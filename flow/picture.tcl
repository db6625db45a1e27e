# ==============================================================================
# picture.tcl : layout picture of one level from its DEF
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach lef [split [string trim $::env(PICTURE_LEFS)]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# Supply straps and rows hide the cells, so only cells, macros and pins show
set options {}
foreach {control value} {
  Nets/Power      false
  Nets/Ground     false
  Nets/Clock      false
  Layers/M1       false
  Layers/M2       false
  Layers/M3       false
  Layers/M4       false
  Layers/M5       false
  Layers/M6       false
  Layers/M7       false
  Layers/M8       false
  Layers/M9       false
} {
  lappend options -display_option [list $control $value]
}

save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)

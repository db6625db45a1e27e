# ==============================================================================
# final_pre.tcl : M8 and M9 resistance ahead of the final report
# ==============================================================================

# Values of the extraction rules, in the units of the platform's setRC.tcl.
# Only the supply straps lie on these layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

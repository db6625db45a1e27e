# ==============================================================================
# grt_pre.tcl : top routing layers, with M7 less derated
# ==============================================================================

source [file join [file dirname [info script]] .. common grt_pre.tcl]

# M7 is the only vertical layer over the partitions, which no cell pin or
# supply via reaches there, so the top's long nets keep more of its tracks.
# At the common 25% derate, global routing left 85 gcell edges one track
# over on M7 in the middle of the die, which detailed routing then routed
# without a violation.
set_global_routing_layer_adjustment M7 $::env(M7_LAYER_ADJUSTMENT)

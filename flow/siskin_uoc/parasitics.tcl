# ==============================================================================
# parasitics.tcl : wire estimates of the top level
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The partitions take M1 to M5 over nearly all of the die, so the top's long
# nets run on M6 and M7 over them and on M4 and M5 along the channels. Signal
# wires are estimated from those four layers, not from the platform's M2 and
# M3, so that repair buffers them for the layers they will take.
set_wire_rc -signal -layers {M4 M5 M6 M7}

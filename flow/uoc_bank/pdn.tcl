# ==============================================================================
# pdn.tcl : bank power grid up to M5 straps
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Cell rows and M5 straps
# ------------------------------------------------------------------------------

# The M5 straps are the partition's supply pins. The top joins them from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 1.200 \
  -extend_to_core_ring

# The macro row cuts the cell rails into sections. A ring in the margin
# between core and die joins them, so that the partition's grid is whole
# without the top's straps.
add_pdn_ring -grid core -layers {M4 M5} -widths {0.216 0.216} -spacings {0.096 0.096} \
  -core_offsets {0.200 0.200}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# ------------------------------------------------------------------------------
# Line macros
# ------------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their whole width, which the
# core's M5 straps cross.
define_pdn_grid -name line_macros -voltage_domains CORE -macro -cells {fakeram.*} \
  -halo {1.0 1.0 1.0 1.0}

add_pdn_connect -grid line_macros -layers {M4 M5}

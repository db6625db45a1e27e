# ==============================================================================
# pdn.tcl : top power grid, M1 to an M8 and M9 mesh
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core
# ------------------------------------------------------------------------------

# The M9 straps are the pins, standing for the parent's straps above them
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The rails rise to M6 on M3 straps, not on M5. The partitions' signal pins
# are M5 stubs 0.1 to 0.2 um apart along their edges, and an M5 strap in a
# channel ended 0.25 um from the delivery's north edge right over some of
# them. The router left 120 violations on M4 there, where it turned those
# wires aside.
add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 0.090 -pitch 5.400 -offset 1.200

# The M6 pairs lie between 1.014 and 1.686 um above each multiple of 5.4 um,
# clear of every partition edge, whose heights fall 0.27, 0.81, 1.89, 2.43,
# 3.51, 4.05 and 5.13 um above one. Over an edge, a strap covers the pins,
# which are reached from M6 there (51 shorts with VSS at bank 1's south
# edge at an offset of 0.513).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.888
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 21.600 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.600 -offset 4.000

# Via arrays above M6 get wider cut pitches, since the default ones break
# the via spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# A bank's supply pins are its M5 straps, which the top's M6 straps cross
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {uoc_bank}
add_pdn_connect -grid banks -layers {M5 M6}

# The delivery's supply pins are its M6 straps, which the top's M7 straps cross
define_pdn_grid -name delivery -voltage_domains CORE -macro -cells {uoc_delivery}
add_pdn_connect -grid delivery -layers {M6 M7} -cut_pitch 0.078

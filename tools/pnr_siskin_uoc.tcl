# ==============================================================================
# pnr_siskin_uoc.tcl : laypnr settings of the top level
# ==============================================================================

# laypnr cures crosstalk on wires over hardened blocks even without a
# sign-off aim, with a buffer every 20 um or so. Most of the top's long
# wires cross the partitions, and at global route of run 11 its repair put
# 9,717 such buffers in; with the cures off it put 50, and setup went from
# -171 to -108 ps. The setting is kept in the database for every later stage.
set_signoff_parts -noise_cures 0

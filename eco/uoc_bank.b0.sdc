################################################################################
# uoc_bank.b0.sdc : revision B0 bank constraints over A0's
################################################################################

source [file join [file dirname [file normalize [info script]]] .. constraints uoc_bank.sdc]

################################################################################
# Port budgets
################################################################################

# The enable comes straight from its control register at the top, whose
# clock-to-Q of about 100 ps and up to 530 um of repeated wire to the farthest
# bank's pin take about 400 ps. It is given 450 ps of the cycle, and no longer
# shares the invalidation inputs' 600 ps, which their logic at the top needs.
if {$mode eq "func"} {
    port_budget input   $core_reference     450   60  [get_ports fused_hit_en]
}

# =============================================================================
# revision_aiger.tcl : one revision of a level as a zero-start AIGER file
# =============================================================================

yosys -import

set top    $::env(SEQ_TOP)
set files  $::env(SEQ_FILES)
set cuts   [expr {[info exists ::env(SEQ_CUT)] ? $::env(SEQ_CUT) : ""}]
set ties   [expr {[info exists ::env(SEQ_TIE)] ? $::env(SEQ_TIE) : ""}]
set level  [expr {[info exists ::env(SEQ_TIE_VALUE)] ? $::env(SEQ_TIE_VALUE) : 0}]
set output $::env(SEQ_AIGER)

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

plugin -i slang
read_slang --best-effort-hierarchy --top $top {*}$files
hierarchy -check -top $top

# The line stores (module/cell) are cut out of both revisions, and their
# read data is then 0. Their pins are wired straight to the bank's ports in
# either revision, and nothing of the change reaches them.
foreach cell $cuts {
  delete $cell
}
hierarchy -top $top
yosys proc
flatten
opt_clean

# Inputs of B0 alone are held, at 0 unless a check of the proof asks for
# 1, and taken off the ports, so that both files have the same inputs.
foreach port $ties {
  delete -port $top/$port
  connect -set $port 1'b$level
}

# -----------------------------------------------------------------------------
# Gates and start state
# -----------------------------------------------------------------------------

# Every register starts at 0 in both files, and undriven nets and x are 0.
setundef -undriven -zero
setundef -zero
memory -nomap
memory_map
opt -fast
setundef -zero -init
async2sync
if {$::env(SEQ_CLOCKS) > 1} {
  clk2fflogic
}
techmap
opt -fast
dffunmap
simplemap
delete {t:$scopeinfo}
aigmap
opt_clean
stat

write_aiger -zinit -symbols $output

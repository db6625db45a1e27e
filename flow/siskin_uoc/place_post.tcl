# ==============================================================================
# place_post.tcl : scan stitch, then buffers on the top's scan ports
# ==============================================================================

source [file join [file dirname [info script]] .. common place_post.tcl]

# Most of the top's chains run through a partition alone, so their scan_in
# and scan_out ports join a partition pin directly. The port buffering of
# global placement passed them by while the stitch held their nets, and
# sign-off wants a buffer at every port that switches.
set block  [ord::get_db_block]
set buffer BUFx4_ASAP7_75t_R
set count  0
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]] || [$bterm getName] eq "scan_en"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer \
    -buffer_name scan_port_buffer -net_name scan_port_net
  incr count
}
utl::info FLW 960 "$count scan ports buffered"

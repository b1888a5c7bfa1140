# LEF abstract and constraints of the database that is signed off
set corners ss
set input_checkpoint $::env(HANDOFF_DATABASE).odb
set ::clock_tree_built 1
source flow/load_corners.tcl

set handoff $::env(BUILD_DIR)/handoff
set source "$::env(HANDOFF_DATABASE).odb of run $::env(HANDOFF_RUN)"

# Put a header that names the source on a written view
proc add_header {file comment} {
  set in [open $file.body]
  set out [open $file w]
  puts $out "$comment written by flow/handoff_abstract.tcl (make handoff) from $::source"
  fcopy $in $out
  close $in
  close $out
  file delete $file.body
}

# Abstract
write_abstract_lef -bloat_occupied_layers $handoff/$::env(DESIGN).lef.body
add_header $handoff/$::env(DESIGN).lef "# $::env(DESIGN) abstract,"

# Constraints of both modes as read with the tree built, so that the port budgets carry the clock arrival
foreach {mode sdc} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
  read_sdc $sdc
  write_sdc $handoff/$::env(DESIGN)_$mode.sdc.body
  add_header $handoff/$::env(DESIGN)_$mode.sdc "# $::env(DESIGN) constraints of mode $mode,"
}
puts "\[cfr\] hand-off abstract and constraints written from $source"

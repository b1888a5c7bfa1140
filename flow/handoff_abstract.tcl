# LEF abstract and constraints of the database that is signed off
# One mode a session (HANDOFF_MODE): read_sdc adds to the constraints already read, so a shift view written after
# the functional constraints kept their case analysis on scan_en. The func session also writes the abstract.
set mode $::env(HANDOFF_MODE)
set sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
define_corners ss
foreach lib [concat $::env(LIBERTY_SS) $::env(LIBERTY_MACROS)] {
  read_liberty -corner ss $lib
}
read_db $::env(BUILD_DIR)/$::env(HANDOFF_DATABASE).odb
set ::clock_tree_built 1
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set handoff $::env(BUILD_DIR)/handoff
set source "$::env(HANDOFF_DATABASE).odb of run $::env(HANDOFF_RUN)"

# Put a header that names the source on a written view
proc add_header {body file comment} {
  set in [open $body]
  set out [open $file w]
  puts $out "$comment from $::source"
  fcopy $in $out
  close $in
  close $out
  file delete $body
}

# Abstract
# The writer's obstructions are replaced by flow/abstract_obs.py, which the make rule runs next.
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$::env(DESIGN).lef.body
  add_header $handoff/$::env(DESIGN).lef.body $handoff/$::env(DESIGN).lef.abstract \
    "# $::env(DESIGN) abstract, written by flow/handoff_abstract.tcl and flow/abstract_obs.py (make handoff)"
}

# Constraints of the mode as read with the tree built, so that the port budgets carry the clock arrival
write_sdc $handoff/$::env(DESIGN)_$mode.sdc.body
add_header $handoff/$::env(DESIGN)_$mode.sdc.body $handoff/$::env(DESIGN)_$mode.sdc \
  "# $::env(DESIGN) constraints of mode $mode, written by flow/handoff_abstract.tcl (make handoff)"
puts "\[cfr\] hand-off constraints of mode $mode written from $source"

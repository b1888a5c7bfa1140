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

# write_sdc stamps the date under its banner and writes the derates of library cells in the order of a hash table,
# which changed between two sessions on the same database (runs 12 and 14). The view drops the date and sorts each
# run of such derates, so that a rebuilt view equals the committed one. Derates on different cells are independent,
# so their order does not change the constraints.
proc normalize_sdc {file} {
  set in [open $file]
  set lines [split [string trimright [read $in] "\n"] "\n"]
  close $in
  set kept {}
  set derates {}
  set dropped 0
  foreach line $lines {
    if {[regexp {^# (Mon|Tue|Wed|Thu|Fri|Sat|Sun) [A-Z][a-z][a-z] +[0-9]+ [0-9:]+ [0-9]+$} $line]} {
      incr dropped
      continue
    }
    if {[string match {set_timing_derate * \[get_lib_cells *} $line]} {
      lappend derates $line
      continue
    }
    if {[llength $derates]} {
      lappend kept {*}[lsort $derates]
      set derates {}
    }
    lappend kept $line
  }
  lappend kept {*}[lsort $derates]
  if {$dropped != 1} {
    error "normalize_sdc: expected one date line under write_sdc's banner in $file, found $dropped"
  }
  set out [open $file w]
  puts $out [join $kept "\n"]
  close $out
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
normalize_sdc $handoff/$::env(DESIGN)_$mode.sdc
puts "\[cfr\] hand-off constraints of mode $mode written from $source"

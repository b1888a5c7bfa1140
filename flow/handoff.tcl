# Timing view of one corner, of the database that is signed off
set corner $::env(HANDOFF_CORNER)
set corners [list $corner]
set input_checkpoint $::env(HANDOFF_DATABASE).odb
set ::clock_tree_built 1

# Leave out the ports' driving cells and loads
# write_timing_model would count a port's driving cell into every arc of the view, and the top would then read
# hold from the block as better than it is. An output load would be counted twice, once in the view's arcs and
# again by the top.
proc ::set_driving_cell {args} {}
proc ::set_load {args} {}

source flow/load_corners.tcl

set handoff $::env(BUILD_DIR)/handoff

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $handoff/$::env(DESIGN)_$corner.spef

# Time with the extracted clock arrival
read_sdc $::env(SDC_FUNC)
read_spef $handoff/$::env(DESIGN)_$corner.spef
report_corners "hand-off view"

# Write the view, with a header that names its source
set lib $handoff/$::env(DESIGN)_$corner.lib
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $lib.body
set body [open $lib.body]
set out [open $lib w]
puts $out "/* $::env(DESIGN) timing view at [string toupper $corner], written by flow/handoff.tcl (make handoff) from\n\
  $::env(HANDOFF_DATABASE).odb of run $::env(HANDOFF_RUN) */"
fcopy $body $out
close $body
close $out
file delete $lib.body

# LEF abstract and constraints of the database that is signed off
set corners ss
set input_checkpoint $::env(HANDOFF_DATABASE).odb
set ::clock_tree_built 1
source flow/load_corners.tcl

set handoff $::env(BUILD_DIR)/handoff
write_abstract_lef -bloat_occupied_layers $handoff/$::env(DESIGN).lef

# The functional constraints as read with the tree built, so that the port budgets carry the clock arrival
read_sdc $::env(SDC_FUNC)
write_sdc $handoff/$::env(DESIGN).sdc
puts "\[cfr\] hand-off abstract and constraints written from $input_checkpoint"

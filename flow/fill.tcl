# Filler cells
set input_checkpoint 5_2_route.odb
set ::clock_tree_built 1
source flow/load.tcl

# Fill the rows
# Fill only with spacers that have no M1 shapes beyond the rails, because decap cells placed after routing can
# break spacing to the wires.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(BUILD_DIR)/5_3_fill.odb

# Final database and views
set corners $::env(ROUTE_CORNERS)
set input_checkpoint 5_3_fill.odb
set ::clock_tree_built 1
source flow/load_corners.tcl

set build $::env(BUILD_DIR)
set reports $build/reports

# Connect the supplies of every added cell
global_connect

# Write the database, layout and netlist
# Write them before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $build/6_final.v
write_abstract_lef -bloat_occupied_layers $build/6_final.lef

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef

# Time each corner with the extracted parasitics
# Read the SDC again, so that the port budgets count from the extracted clock arrival, and then the SPEF for each
# corner, because a load set after the parasitics is timed wrongly until they are read again.
read_sdc $::env(SDC_FUNC)
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
write_sdc $build/6_final.sdc
report_clock_skew -setup
report_corners "final"

# Report paths and limits
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} \
    > $reports/6_final_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} \
    > $reports/6_final_hold_$corner.txt
}
# SRAM read paths and hold at the SRAM inputs (Design review, DR-11 and DR-14)
source flow/report_sram.tcl
report_sram_paths 6_final $corners $reports
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/6_final_limits.txt
report_design_area

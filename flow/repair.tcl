# Timing repair
set input_checkpoint 3_3_clone.odb
source flow/load.tcl
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
puts "\[cfr\] before repair: worst slack [format %.1f [worst_slack -max]] ps"

# Repair slew, capacitance and long wires
repair_design -max_utilization $::env(MAX_UTILIZATION)

# Repair setup at the slow corner
# The constraints carry the derates and the clock uncertainty, so the slack here is the sign-off kind.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)

# Legalize
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
estimate_parasitics -placement
puts "\[cfr\] after legalization: worst slack [format %.1f [worst_slack -max]] ps"

# Repair setup again from the legal places, and legalize what that changes
# Legalization spreads the new buffers and larger cells and stretches their nets, which undid 84 ps of repair.
# Mirror cells last, because legalization sets every cell back to its row's orientation.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/3_4_setup_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/3_4_setup_ends.txt
report_tns
report_wns
report_design_area
puts "\[cfr\] after repair: worst slack [format %.1f [worst_slack -max]] ps,\
  total [format %.1f [total_negative_slack -max]] ps"

# Report the Vt mix
set cells 0
set fast 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr fast
  }
}
puts [format "\[cfr\] SLVT cells: %d of %d (%.1f %%)" $fast $cells [expr {100.0 * $fast / $cells}]]

# Connect the repair buffers to the supplies
global_connect

write_db $::env(BUILD_DIR)/3_4_repair.odb

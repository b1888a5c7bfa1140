# Global route
set corners $::env(ROUTE_CORNERS)
set input_checkpoint 4_2_cts.odb
set ::clock_tree_built 1
source flow/load_corners.tcl

set reports $::env(BUILD_DIR)/reports

# Count the overflowed edges of a congestion report, and stop on any
# The router writes the report only when some edge overflows, so an old report is removed before each routing.
proc check_overflow {report} {
  set count 0
  if {[file exists $report]} {
    set file [open $report r]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
  puts "\[cfr\] global route overflow: $count in [file tail $report]"
  if {$count > 0} {
    error "global route overflows in $count places, see $report"
  }
}

# Keep signal routing out of the margins of the long edges
# In the row of eight the north and south edges abut the neighbouring instances, and only supply shapes may lie
# within the core margin there (Integration notes, Abutment). An obstruction on each routing layer over both
# margin strips keeps the global and detailed routers, and the ECO's, out of them.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set routing_layers {}
set in_range 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} { set in_range 1 }
  if {$in_range} { lappend routing_layers $layer }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} break
}
foreach layer $routing_layers {
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$core yMin]
  odb::dbObstruction_create $block $layer [$die xMin] [$core yMax] [$die xMax] [$die yMax]
}
puts "\[cfr\] margin obstructions on [llength $routing_layers] layers, south below [ord::dbu_to_microns [$core yMin]] um,\
  north above [ord::dbu_to_microns [$core yMax]] um"

# Set the layers and their capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
file delete $reports/5_1_congestion.rpt $reports/5_1_congestion_design.rpt $reports/5_1_congestion_timing.rpt
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $reports/5_1_congestion.rpt
check_overflow $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_corners "global route"

# Repair slew and load with routed parasitics
# Sign-off's extraction of run 11 found 61 pins at SS over their slew limit that this estimate had passed, so the
# repair keeps a slew and capacitance margin.
repair_design -max_utilization $::env(ROUTE_MAX_UTILIZATION) -slew_margin $::env(ROUTE_SLEW_MARGIN) \
  -cap_margin $::env(ROUTE_CAP_MARGIN)
global_route -start_incremental
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_design.rpt
check_overflow $reports/5_1_congestion_design.rpt

# Repair setup and hold with routed parasitics
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) \
  -max_utilization $::env(ROUTE_MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_utilization $::env(ROUTE_MAX_UTILIZATION)

# Repair hold on the scan enable pins as shift mode times them
# The functional constraints hold scan_en at 0, so its paths are untimed there. Shift mode times scan_en from its
# port at the core clock's mean arrival with an earliest arrival of 0; hold at a register does not depend on the
# period, so that earliest arrival is given here and hold is repaired on those paths alone. Run 11 left 7 scan
# enable pins 4.6 ps short of hold in shift for the ECO.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_utilization $::env(ROUTE_MAX_UTILIZATION)
read_sdc $::env(SDC_FUNC)
global_route -start_incremental
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_timing.rpt
check_overflow $reports/5_1_congestion_timing.rpt
check_placement

# Report
estimate_parasitics -global_routing
report_clock_skew -setup
report_corners "global route repaired"

write_db $::env(BUILD_DIR)/5_1_grt.odb

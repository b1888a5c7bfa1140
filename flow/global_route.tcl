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
repair_design -max_utilization $::env(ROUTE_MAX_UTILIZATION)
global_route -start_incremental
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_design.rpt
check_overflow $reports/5_1_congestion_design.rpt

# Repair setup and hold with routed parasitics
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) \
  -max_utilization $::env(ROUTE_MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(ROUTE_MAX_UTILIZATION)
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

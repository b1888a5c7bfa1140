# Detailed route
set input_checkpoint 5_1_grt.odb
set ::clock_tree_built 1
source flow/load.tcl

set reports $::env(BUILD_DIR)/reports

# Route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
puts "\[cfr\] detailed route violations: [drt::detailed_route_num_drvs]"

# Check antennas
# The kit's technology LEF has no antenna rules and its library no diode, so layer jumpers are the only repair.
if {[check_antennas -report_file $reports/5_2_antennas.txt] > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
  puts "\[cfr\] detailed route violations after antenna repair: [drt::detailed_route_num_drvs]"
  if {[check_antennas -report_file $reports/5_2_antennas.txt] > 0} {
    error "antenna violations remain, see $reports/5_2_antennas.txt"
  }
}

write_db $::env(BUILD_DIR)/5_2_route.odb

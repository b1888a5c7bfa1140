# Timing ECO on the routed block
set corners $::env(ROUTE_CORNERS)
set input_checkpoint 6_final.odb
set ::clock_tree_built 1
source flow/load_corners.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
set block [ord::get_db_block]

# Read the final stage's parasitics
read_sdc $::env(SDC_FUNC)
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
report_corners "before the ECO"

# Record every cell and every net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Repair the last slew, setup and hold misses
# Slew first, since sign-off's extraction found slow edges that the estimate before routing did not.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
repair_design -max_utilization $::env(ROUTE_MAX_UTILIZATION)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) \
  -max_utilization $::env(ROUTE_MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(ROUTE_MAX_UTILIZATION)

# Repair hold on the scan enable pins as shift mode times them
# The functional constraints hold scan_en at 0, so its paths are untimed here. Shift mode times scan_en from its
# port at the core clock's mean arrival with an earliest arrival of 0; hold at a register does not depend on the
# period, so that earliest arrival is given here and hold is repaired on those paths alone.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(ROUTE_MAX_UTILIZATION)
read_sdc $::env(SDC_FUNC)

# Place the new and resized cells
# Lock every unchanged cell, so that only the cells of the ECO move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    incr changed_cells
  }
}
puts "\[cfr\] ECO cells added or resized: $changed_cells"

# Reroute the nets whose pins changed
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    set moved 0
    foreach iterm [$net getITerms] {
      if {[dict get $cells_before [[$iterm getInst] getName]] ne [[[$iterm getInst] getMaster] getName]} {
        set moved 1
      }
    }
    if {!$moved} continue
  }
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "\[cfr\] ECO nets rerouted: $rerouted"
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
puts "\[cfr\] ECO detailed route violations: [drt::detailed_route_num_drvs]"

# Fill and connect
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the patched block
write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $build/7_eco.v

# Time the patched block
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/7_eco.spef
read_sdc $::env(SDC_FUNC)
foreach corner $corners {
  read_spef -corner $corner $build/7_eco.spef
}
report_corners "after the ECO"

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
set places_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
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

# The cells of the ECO: new, resized or moved
set changed_insts {}
set changed_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]
      || [dict get $places_before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed_insts $inst
    dict set changed_names $name 1
  }
}
set changed_cells [llength $changed_insts]
puts "\[cfr\] ECO cells added, resized or moved: $changed_cells"

# Nets to reroute
# First the nets whose pins changed or sit on a cell of the ECO. The wires of every net on a cell within
# ECO_REROUTE_HALO of a cell of the ECO, and of every net with a wire or via below M4 within that halo, are taken
# up too, so that the router does not meet old wires over and beside the new cells; the global route's guides
# stay, and all of them are routed again from those. On run 11's database this did not keep the incremental route
# from stopping on DRT-1231 (see Route below): 3,291 markers after the first pass against 978 without the halo,
# 826 against 730 after the second.
proc eco_net_routable {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}
set reroute {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    set moved 0
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_names [[$iterm getInst] getName]]} {
        set moved 1
        break
      }
    }
    if {!$moved} continue
  }
  if {[eco_net_routable $net]} {
    dict set reroute $name $net
  }
}
set reroute_changed [dict size $reroute]

# Boxes around the cells of the ECO, hashed on a grid
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(ECO_REROUTE_HALO) * $dbu)}]
set grid [expr {round(5.4 * $dbu)}]
set boxes {}
foreach inst $changed_insts {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
    for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
      dict lappend boxes $gx,$gy [list $x0 $y0 $x1 $y1]
    }
  }
}
proc eco_hits {boxes grid x0 y0 x1 y1} {
  for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
    for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
      if {![dict exists $boxes $gx,$gy]} continue
      foreach box [dict get $boxes $gx,$gy] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
          return 1
        }
      }
    }
  }
  return 0
}

# Nets on the cells beside the ECO's
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![eco_hits $boxes $grid [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [eco_net_routable $net]} {
      dict set reroute [$net getName] $net
    }
  }
}
set reroute_neighbours [expr {[dict size $reroute] - $reroute_changed}]

# Nets with a wire or via below M4 beside the ECO's cells
set low_layers {M1 M2 M3}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[dict exists $reroute [$net getName]] || ![eco_net_routable $net]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  set layer ""
  set previous ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$previous eq ""} {
        set previous [list $x $y]
      }
      lassign $previous px py
      if {$layer in $low_layers && [eco_hits $boxes $grid [expr {min($x, $px)}] [expr {min($y, $py)}] \
          [expr {max($x, $px)}] [expr {max($y, $py)}]]} {
        dict set reroute [$net getName] $net
        break
      }
      set previous [list $x $y]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    }
  }
}
set reroute_crossing [expr {[dict size $reroute] - $reroute_changed - $reroute_neighbours}]
puts "\[cfr\] ECO nets rerouted: [dict size $reroute] ($reroute_changed with changed pins or cells,\
  $reroute_neighbours on $neighbours cells within $::env(ECO_REROUTE_HALO) um, $reroute_crossing with wires below M4 there)"

proc eco_destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
eco_destroy_wires [dict values $reroute]
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

# Route
# ECO_ROUTE incremental keeps every other wire and routes the nets taken up above. The router then computes access
# points only for the pins of unrouted nets (3,405 pins on run 11's database), and from its third pass it may take
# up a routed net beside a marker whose pins have none: run 11's ECO (54 nets) and the same ECO with the 1.08 um
# halo (1,965 nets) both stopped so, on a flop's D pin, 70 and 100 minutes in (DRT-1231). When that happens, and
# with ECO_ROUTE full, every signal wire is taken up and the whole block is routed again from the global route's
# guides, as the detailed routing stage does.
proc eco_route {reports} {
  detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1 -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
}
if {[dict size $reroute] == 0} {
  puts "\[cfr\] ECO: no cell changed, nothing to route"
} else {
  set mode $::env(ECO_ROUTE)
  if {$mode ni {incremental full}} {
    error "ECO_ROUTE is $mode, not incremental or full"
  }
  if {$mode eq "incremental"} {
    if {[catch {eco_route $reports} message]} {
      if {![string match *DRT-1231* $message]} {
        error "ECO detailed route failed: $message"
      }
      puts "\[cfr\] ECO incremental route stopped on a pin without access points (DRT-1231); routing the whole\
        block again"
      set mode full
    }
  }
  if {$mode eq "full"} {
    set taken 0
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {[eco_net_routable $net] && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
      }
    }
    puts "\[cfr\] ECO full route: the wires of $taken nets taken up"
    eco_route $reports
  }
  puts "\[cfr\] ECO detailed route ($mode) violations: [drt::detailed_route_num_drvs]"
}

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

# Global placement
set input_checkpoint 2_6_scan.odb
source flow/load.tcl
read_sdc $::env(SDC_FUNC)
source flow/bands.tcl

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Drop the buffers of synthesis and give every tied input its own tie cell
remove_buffers
repair_tie_fanout -separation 1 [lindex $::env(TIE_LOW) 0]/[lindex $::env(TIE_LOW) 1]
repair_tie_fanout -separation 1 [lindex $::env(TIE_HIGH) 0]/[lindex $::env(TIE_HIGH) 1]

# Connect the new tie cells to the supplies
global_connect

# Fence each band's cells into its region, and the spine units' cells into the spine
# A tie cell made above takes the band of the cell that it feeds. Each macro joins its band's group as well: the
# placer spreads a region's cells over the region's bounding box and sees only the fixed cells of its own group,
# so without them it put 6,000 cells on the macros, which legalization then piled up between the tables.
foreach region [$block getRegions] {
  set group([$region getName]) [odb::dbGroup_create $region [$region getName]]
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    continue
  }
  set unit [unit_of $inst]
  if {$unit eq "" && [string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {$load ne $iterm} {
            set unit [unit_of [$load getInst]]
          }
        }
      }
    }
  }
  set band [band_of $unit]
  if {$band eq ""} {
    set band spine
  }
  $group($band) addInst $inst
}

# Set the target density a margin above the fullest region
set fullest 0.0
foreach region [$block getRegions] {
  set area 0.0
  foreach box [$region getBoundaries] {
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
  }
  set cells 0.0
  foreach inst [$group([$region getName]) getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
  set fullest [expr {max($fullest, $cells / $area)}]
  puts [format "\[cfr\] region %s: %.1f %% full" [$region getName] [expr {100 * $cells / $area}]]
}
set density [expr {min(0.95, $fullest + $::env(PLACE_DENSITY_MARGIN))}]
puts [format "\[cfr\] fullest region %.1f %%, target density %.1f %%" [expr {100 * $fullest}] [expr {100 * $density}]]

# Keep the timing-driven buffering virtual, because new buffers would belong to no band
global_placement -timing_driven -density $density -keep_resize_below_overflow 0

# Lift the fences, so that later stages place freely
foreach region [$block getRegions] {
  odb::dbGroup_destroy [$block findGroup [$region getName]]
  odb::dbRegion_destroy $region
}

# Report timing
estimate_parasitics -placement
report_tns
report_wns
puts "\[cfr\] global placement: worst slack [format %.1f [worst_slack -max]] ps"

# Connect the buffers of timing-driven placement to the supplies
global_connect

write_db $::env(BUILD_DIR)/3_1_global.odb

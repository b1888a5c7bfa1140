# Floorplan
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIBERTY_LVT) $::env(LIBERTY_SLVT) $::env(LIBERTY_MACROS)] {
  read_liberty $lib
}
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN)

# Measure the synthesized area
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "\[cfr\] synthesized area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Derive the die from the starting utilization, as a cross-check of the frozen outline
# Solve (aspect * h - 2 m) (h - 2 m) = core area for the die height h, then round the core height up to whole
# row pairs, so that the rails of the power grid start and end alike.
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set aspect $::env(DIE_ASPECT)
set margin $::env(CORE_MARGIN)
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(SITE)]] ne "NULL"} break
}
set row_pair [expr {2.0 * [$site getHeight] / $dbu}]
set b [expr {-2.0 * $margin * ($aspect + 1)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set core_height [expr {ceil(($die_height - 2 * $margin) / $row_pair) * $row_pair}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$aspect * $die_height}]
puts [format "\[cfr\] derived at %.0f %% starting utilization: die %.3f x %.3f um" \
  [expr {100.0 * $::env(CORE_UTILIZATION)}] $die_width $die_height]

# Use the frozen outline
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "\[cfr\] die %.3f x %.3f um, core %.3f x %.3f um (frozen outline)" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $core_width $core_height]
if {abs($die_width - ($die_x1 - $die_x0)) > 0.001 || abs($die_height - ($die_y1 - $die_y0)) > 0.001} {
  puts "\[cfr\] note: the derived die differs from the frozen outline"
}
puts [format "\[cfr\] utilization of the core: %.1f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $::env(BUILD_DIR)/2_1_floorplan.odb

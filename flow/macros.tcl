# Macro placement and bands
set input_checkpoint 2_1_floorplan.odb
source flow/load.tcl
source flow/bands.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_height [expr {double([$core dy]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set halo $::env(MACRO_HALO)
set channel $::env(HOLD_CHANNEL)

# Measure each unit's cells and each band's cells and macros
# Buffers are left out, because global placement starts by removing those of synthesis. A macro blocks its own outline, its halo on the three sides away from the core edge, and the channel for hold
# buffers beside its pins.
foreach {band units} $bands {
  set cell_area($band) 0.0
  set blocked_area($band) 0.0
  set band_macros($band) {}
}
set spine_area 0.0
set unit_cells {}
set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set unit [unit_of $inst]
  set band [band_of $unit]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    lappend band_macros($band) $inst
    set footprint [expr {($width + 2 * $halo + $channel) * ($height + $halo)}]
    set blocked_area($band) [expr {$blocked_area($band) + $footprint}]
    continue
  }
  set area [expr {$width * $height}]
  if {[string match BUF* [$master getName]]} {
    continue
  }
  if {![dict exists $unit_cells $unit]} {
    dict set unit_cells $unit 0
    dict set unit_area $unit 0.0
  }
  dict incr unit_cells $unit
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
  if {$band eq ""} {
    set spine_area [expr {$spine_area + $area}]
  } else {
    set cell_area($band) [expr {$cell_area($band) + $area}]
  }
}

# Report cells by unit
set report [open $::env(BUILD_DIR)/reports/2_2_units.txt w]
puts $report [format "%-24s %-13s %7s %10s" unit band cells "area um2"]
foreach unit [lsort [dict keys $unit_cells]] {
  set band [band_of $unit]
  puts $report [format "%-24s %-13s %7d %10.1f" [expr {$unit eq "" ? "(top)" : $unit}] \
    [expr {$band eq "" ? "spine" : $band}] [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
close $report

# Size the spine at half the average utilization, along the north core edge
# Its cells string out along the block to serve every band, so they get room to move along it. On the north
# edge it lies outside every band's bounding box, which is all that global placement sees of a region.
set total_cells $spine_area
set total_blocked 0.0
foreach {band units} $bands {
  set total_cells [expr {$total_cells + $cell_area($band)}]
  set total_blocked [expr {$total_blocked + $blocked_area($band)}]
}
set utilization [expr {$total_cells / ($core_width * $core_height - $total_blocked)}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set spine_rows [expr {int(ceil(2 * $spine_area / $utilization / $core_width / $row_height))}]
set spine_height [expr {max($spine_rows, $::env(SPINE_MIN_ROWS)) * $row_height}]
set spine_y1 [expr {double([$core yMax]) / $dbu}]
set spine_y0 [expr {$spine_y1 - $spine_height}]
puts [format "\[cfr\] spine: %.1f um2 of cells in %.3f um from y %.3f" $spine_area $spine_height $spine_y0]

# Size the bands for one utilization of the area that macros and the spine leave free
set band_height [expr {$core_height - $spine_height}]
set band_cells [expr {$total_cells - $spine_area}]
set free_utilization [expr {$band_cells / ($core_width * $band_height - $total_blocked)}]
puts [format "\[cfr\] utilization of the area free of macros: %.1f %%" [expr {100 * $free_utilization}]]

# Cut the core into bands, west to east, on the site grid
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set x [expr {double([$core xMin]) / $dbu}]
set report [open $::env(BUILD_DIR)/reports/2_2_bands.txt w]
puts $report [format "%-13s %10s %11s %10s %10s %10s" band "area um2" "blocked um2" "x0 um" "x1 um" "width um"]
foreach {band units} $bands {
  set width [expr {($cell_area($band) / $free_utilization + $blocked_area($band)) / $band_height}]
  set width [expr {round($width / $site_width) * $site_width}]
  set band_x0($band) $x
  set band_x1($band) [expr {$x + $width}]
  set x $band_x1($band)
  set line [format "%-13s %10.1f %11.1f %10.3f %10.3f %10.3f" $band $cell_area($band) \
    $blocked_area($band) $band_x0($band) $band_x1($band) $width]
  puts $report $line
  puts "\[cfr\] band $line"
}
puts $report [format "spine: %.1f um2 of cells, y %.3f to %.3f um" $spine_area $spine_y0 $spine_y1]
close $report

# Give the last band what rounding left over
set last [lindex $bands end-1]
set band_x1($last) [expr {double([$core xMax]) / $dbu}]

# Place one macro against the south core edge
# Its keep-out (the macro, its halo on the three open sides and the hold channel beside its pins) is left out of
# its band's region, so that global placement puts no logic there. The channel stays free for the hold buffers of
# the SRAM inputs, which come after the clock tree.
proc place_sram {inst x orientation} {
  global dbu core halo channel keep_outs
  set y [expr {double([$core yMin]) / $dbu}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set halo_dbu [expr {round($halo * $dbu)}]
  set channel_dbu [expr {round($channel * $dbu)}]
  set left [expr {[$box xMin] - $halo_dbu - ($orientation eq "R0" ? $channel_dbu : 0)}]
  set right [expr {[$box xMax] + $halo_dbu + ($orientation eq "MY" ? $channel_dbu : 0)}]
  lappend keep_outs [list $left $right [expr {[$box yMax] + $halo_dbu}]]
  puts [format "\[cfr\] macro %s %s at x %.3f, pins facing %s" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {$orientation eq "R0" ? "west" : "east"}]]
}
set keep_outs {}

# Place the delay lines
# Each stands at the east end of its band with its pins west, toward its own write and read registers, whose
# output runs on east to the combine.
foreach {band units} $bands {
  foreach inst $band_macros($band) {
    if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
      set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
      place_sram $inst [expr {$band_x1($band) - $halo - $width}] R0
    }
  }
}

# Place the pulse tables
# Tables go in pairs that face each other across their two allocators. An odd last table faces east, toward its
# allocator, the combine and the output register. Each pair gets two shares of the band's width, a single one.
foreach {band units} $bands {
  set tables {}
  foreach inst $band_macros($band) {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
      lappend tables $inst
    }
  }
  set tables [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tables]
  if {![llength $tables]} {
    continue
  }
  set share [expr {($band_x1($band) - $band_x0($band)) / [llength $tables]}]
  set x0 $band_x0($band)
  for {set index 0} {$index < [llength $tables]} {incr index 2} {
    set west [lindex $tables $index]
    set east [lindex $tables [expr {$index + 1}]]
    place_sram $west [expr {$x0 + $halo}] MY
    if {$east eq ""} {
      break
    }
    set x1 [expr {$x0 + 2 * $share}]
    set width [expr {double([[$east getMaster] getWidth]) / $dbu}]
    place_sram $east [expr {$x1 - $halo - $width}] R0
    set x0 $x1
  }
}

# Check that every macro was placed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] ([[$inst getMaster] getName]) has no place in its band"
  }
}

# Record each band as a region for global placement, less the keep-outs in it and the spine
# The region is cut into slabs at the keep-out edges; a slab over a keep-out starts above it, and every slab
# ends at the spine.
set spine_bottom [expr {round($spine_y0 * $dbu)}]
set spine_top [expr {round($spine_y1 * $dbu)}]
foreach {band units} $bands {
  set region [odb::dbRegion_create $block $band]
  set x0 [expr {round($band_x0($band) * $dbu)}]
  set x1 [expr {round($band_x1($band) * $dbu)}]
  set edges [list $x0 $x1]
  foreach keep_out $keep_outs {
    lassign $keep_out left right top
    foreach edge [list $left $right] {
      if {$edge > $x0 && $edge < $x1} {
        lappend edges $edge
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set left [lindex $edges [expr {$index - 1}]]
    set right [lindex $edges $index]
    set bottom [$core yMin]
    foreach keep_out $keep_outs {
      if {[lindex $keep_out 0] < $right && [lindex $keep_out 1] > $left} {
        set bottom [expr {max($bottom, [lindex $keep_out 2])}]
      }
    }
    odb::dbBox_create $region $left $bottom $right $spine_bottom
  }
}

# Record the spine as a region of its own
# With every cell in some region, the channels beside the SRAM pins, which lie outside all of them, stay empty.
set region [odb::dbRegion_create $block spine]
odb::dbBox_create $region [$core xMin] $spine_bottom [$core xMax] $spine_top

write_db $::env(BUILD_DIR)/2_2_macros.odb

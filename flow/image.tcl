# Layout picture, cell list
read_db $::env(BUILD_DIR)/3_4_repair.odb
source flow/bands.tcl

# Number the bands west to east; the spine comes after them
set index 1
foreach {band units} $bands {
  set number($band) $index
  incr index
}
set number() $index

# Write each cell's box and kind, in um: band number, macro, tap or pin
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(BUILD_DIR)/3_place_cells.txt w]
proc box_line {kind box} {
  global dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts $out [box_line die [$block getDieArea]]
puts $out [box_line core [$block getCoreArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$inst isFixed]} {
    set kind tap
  } else {
    set kind $number([band_of [unit_of $inst]])
  }
  puts $out [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[lsearch {POWER GROUND} [$bterm getSigType]] >= 0} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    puts $out [box_line pin [$bpin getBBox]]
  }
}
close $out

# Layout picture, cell list
# IMAGE_DATABASE and IMAGE_NAME select the database and the picture; the placed picture is the default.
set database [expr {[info exists ::env(IMAGE_DATABASE)] ? $::env(IMAGE_DATABASE) : "3_4_repair"}]
set name [expr {[info exists ::env(IMAGE_NAME)] ? $::env(IMAGE_NAME) : "3_place"}]
read_db $::env(BUILD_DIR)/$database.odb
source flow/bands.tcl

# Number the bands west to east; the spine comes after them
set index 1
foreach {band units} $bands {
  set number($band) $index
  incr index
}
set number() $index

# Write each cell's box and kind, in um: band number, buffer, macro, tap, pin or strap
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(BUILD_DIR)/${name}_cells.txt w]
proc box_line {kind box} {
  global dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts $out [box_line die [$block getDieArea]]
puts $out [box_line core [$block getCoreArea]]

# List the legend: band number and name
foreach {band units} $bands {
  puts $out "band $number($band) [string map {_ " "} $band]"
}
puts $out "band $number() spine"

# Name a macro by its unit, for example g_coarse[1].u_table as "coarse table 1"
proc macro_label {inst} {
  set words {}
  set index ""
  foreach level [split [unit_of $inst] .] {
    if {[regexp {^[gu]_([a-z0-9_]+)(\[([0-9]+)\])?$} $level -> word -> number]} {
      lappend words {*}[split $word _]
      if {$number ne ""} {
        set index $number
      }
    } else {
      lappend words $level
    }
  }
  return [string trim "[join $words] $index"]
}

# List the cells; fillers are left out
# Buffers that repair, clock tree synthesis and hold repair insert at the top level carry no unit, and some take
# a clock net's name with its unit in it. They are listed as buffers rather than as spine cells.
set fillers 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "[box_line macro [$inst getBBox]] [macro_label $inst]"
    continue
  }
  switch [$master getType] {
    CORE_SPACER {
      incr fillers
      continue
    }
    CORE_WELLTAP {
      set kind tap
    }
    default {
      set unit [unit_of $inst]
      if {[$inst getSourceType] eq "TIMING" && ($unit eq "" || [catch {band_of $unit}])} {
        set kind buffer
        incr buffers
      } else {
        set kind $number([band_of $unit])
      }
    }
  }
  puts $out [box_line $kind [$inst getBBox]]
}
if {$buffers > 0} {
  puts $out "band buffer buffers"
}
puts "image: $buffers inserted buffers without a unit, $fillers filler cells left out"

# List the signal pins
foreach bterm [$block getBTerms] {
  if {[lsearch {POWER GROUND} [$bterm getSigType]] >= 0} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    puts $out [box_line pin [$bpin getBBox]]
  }
}

# List the power straps on M5 to M7
set straps 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [lsearch {POWER GROUND} [$net getSigType]] < 0} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [lsearch {M5 M6 M7} [[$wire getTechLayer] getName]] >= 0} {
        puts $out [box_line strap $wire]
        incr straps
      }
    }
  }
}
puts "image: $straps power straps on M5 to M7"
close $out
puts "image: wrote $::env(BUILD_DIR)/${name}_cells.txt from $database.odb"

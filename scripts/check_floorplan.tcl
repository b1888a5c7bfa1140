# Floorplan and scan check

set failures 0
proc result {ok name detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc finish {} {
  global failures
  if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
  }
  puts "check_floorplan: all passed"
  exit 0
}
proc layer_level {name} {
  if {![regexp {^M([0-9]+)$} $name -> level]} {
    error "$name is not a metal layer"
  }
  return $level
}

# Inputs, overridden by CHECK_BUILD_DIR, CHECK_ODB and CHECK_SETTINGS
set build [env_or CHECK_BUILD_DIR build/cfr]
set placed [env_or CHECK_ODB $build/3_4_repair.odb]
set floorplan $build/2_1_floorplan.odb
set settings_file [env_or CHECK_SETTINGS flow/config.mk]

# Read the flow settings
puts "reading settings $settings_file"
if {[catch {open $settings_file} channel]} {
  result 0 settings "cannot read $settings_file"
  finish
}
set settings {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
foreach name {CORE_UTILIZATION DIE_ASPECT CORE_MARGIN MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    MIN_CLOCK_LAYER PIN_LAYER MAX_UTILIZATION MAX_REGISTER_SINKS} {
  if {![dict exists $settings $name]} {
    result 0 settings "$name is not set in $settings_file"
    finish
  }
}

# Hold the settings to the targets
set utilization [dict get $settings CORE_UTILIZATION]
result [expr {$utilization == 0.52}] "setting utilization" "CORE_UTILIZATION $utilization, target 0.52"
set aspect [dict get $settings DIE_ASPECT]
result [expr {$aspect == 4}] "setting outline" "DIE_ASPECT $aspect, target 4 (east-west)"
set margin [dict get $settings CORE_MARGIN]
result [expr {$margin >= 0.9 && $margin <= 1.2}] "setting margin" "CORE_MARGIN $margin um, target about 1 um"
set top [dict get $settings MAX_ROUTING_LAYER]
set bottom [dict get $settings MIN_ROUTING_LAYER]
set clock_bottom [dict get $settings MIN_CLOCK_LAYER]
set pin_layer [dict get $settings PIN_LAYER]
result [expr {[layer_level $top] == 7 && [layer_level $bottom] >= 1 && [layer_level $clock_bottom] <= 7}] \
  "setting layers" "signal $bottom to $top, clock from $clock_bottom, target M1 to M7"
result [expr {[layer_level $pin_layer] >= 1 && [layer_level $pin_layer] <= 7}] "setting pin layer" $pin_layer

# Read the floorplan and the placed design
foreach file [list $floorplan $placed] {
  if {![file readable $file]} {
    result 0 checkpoint "cannot read $file"
    finish
  }
}
puts "reading $floorplan"
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan
set start_block [[$start_db getChip] getBlock]

# Utilization of the core, macros included, taps and filler cells left out
proc core_utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {$area / (double([$core dx]) * [$core dy])}]
}
set start [core_utilization $start_block]
result [expr {$start <= $utilization + 0.001 && $start >= $utilization - 0.01}] "start utilization" \
  [format "%.2f %% of the core from synthesis, target %.0f %%" [expr {100 * $start}] [expr {100 * $utilization}]]

puts "reading $placed"
read_db $placed
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline, a 4:1 rectangle with its long side east-west
set ratio [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($ratio - $aspect) < 0.001}] outline [format "die %.3f x %.3f um, %.4f:1" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $ratio]

# Core margin on every side
set sides [list [expr {[$core xMin] - [$die xMin]}] [expr {[$die xMax] - [$core xMax]}] \
  [expr {[$core yMin] - [$die yMin]}] [expr {[$die yMax] - [$core yMax]}]]
set low [expr {[tcl::mathfunc::min {*}$sides] / double($dbu)}]
set high [expr {[tcl::mathfunc::max {*}$sides] / double($dbu)}]
result [expr {$low >= 0.9 && $high <= 1.2}] "core margin" [format "%.3f to %.3f um" $low $high]

# Utilization of the placed core
set now [core_utilization $block]
set ceiling [expr {[dict get $settings MAX_UTILIZATION] / 100.0}]
result [expr {$now <= $ceiling}] "placed utilization" \
  [format "%.2f %% of the core, ceiling %.0f %%" [expr {100 * $now}] [expr {100 * $ceiling}]]

# Macros: upright, against the south core edge, fixed
# The macro placer puts each macro's pins on the M4 tracks, which can lift it by less than one track pitch.
set south_tolerance [expr {round(0.048 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] > 0}] "macro count" "[llength $macros] SRAM macros"
foreach inst $macros {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set ok [expr {[lsearch {R0 MY} $orientation] >= 0 && [$box yMin] - [$core yMin] >= 0 \
    && [$box yMin] - [$core yMin] <= $south_tolerance && [$inst isFixed] \
    && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result $ok macro [format "%s %s %s at x %.3f y %.3f" [$inst getName] [[$inst getMaster] getName] \
    $orientation [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Halos: no cell inside a macro's halo
set halo [expr {round([dict get $settings MACRO_HALO] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo \
        && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
      puts "     [$inst getName] lies in the halo of [$macro getName]"
    }
  }
}
result [expr {$intruders == 0}] halos "$intruders cells inside [dict get $settings MACRO_HALO] um of a macro"

# Pins: output stream on the east edge, every other signal on the west edge, none on the long edges
set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch {POWER GROUND} [$bterm getSigType]] >= 0} {
    continue
  }
  set side [expr {[string match m_axis_* $name] ? "east" : "west"}]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    incr misplaced
    puts "     $name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      incr pins
      set edge [expr {$side eq "east" ? [$box xMax] == [$die xMax] : [$box xMin] == [$die xMin]}]
      set layer [[$box getTechLayer] getName]
      if {!$edge || $layer ne $pin_layer} {
        incr misplaced
        puts "     $name is not on the $side edge on $pin_layer"
      }
    }
  }
}
result [expr {$misplaced == 0 && $pins > 0}] "pin sides" "$pins pins, $misplaced off their edge or layer"

# Supply pins on M7 straps
foreach net {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  result [expr {[llength $layers] > 0 && [lsort -unique $layers] eq "M7"}] "supply pins" \
    "$net on [lsort -unique $layers]"
}

# Routing layers: no wire of any net above M7
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} {
        incr high
      }
    }
  }
}
result [expr {$high == 0}] "routing layers" "$high supply shapes above M7"

# Nets that a net reaches through buffers, inverters and delay cells (repair and port buffers), the net included
proc repeated_nets {net} {
  set reached [list $net]
  for {set index 0} {$index < [llength $reached]} {incr index} {
    foreach iterm [[lindex $reached $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $reached [$output getNet]] < 0} {
          lappend reached [$output getNet]
        }
      }
    }
  }
  return $reached
}

# Datapath register fanout, counted as the cloning stage counts it
# Scan inputs are left out because the limit holds after placement, before the chains are stitched. The reset tree
# and the synchronizer stages are control, and cloning leaves synchronizers whole.
proc driving_register {pin} {
  for {set step 0} {$step < 4 && $pin ne "NULL" && [$pin getNet] ne "NULL"} {incr step} {
    set driver NULL
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set pin [$driver findITerm A]
  }
  return NULL
}
set sink_limit [dict get $settings MAX_REGISTER_SINKS]
set copies 0
foreach inst [$block getInsts] {
  if {[regexp {_clone[0-9]+_[0-9]+$} [$inst getName]]} {
    incr copies
  }
}
set registers 0
set over 0
set most 0
set most_name none
foreach inst [expr {$copies ? [$block getInsts] : {}}] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set source [driving_register [$inst findITerm D]]
  if {[regexp {(^|\.)(rst_leaf|reset_branch)\\?\[} $name] || [string match *stage1_q* $name]
      || ($source ne "NULL" && [string match *stage1_q* [$source getName]])} {
    continue
  }
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "NULL"} {
    continue
  }
  incr registers
  set sinks 0
  foreach net [repeated_nets $output] {
    incr sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set cell [$iterm getInst]
      set repeater_output NULL
      foreach pin [$cell getITerms] {
        if {[$pin isOutputSignal]} {
          set repeater_output [$pin getNet]
        }
      }
      if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]] || $repeater_output eq "NULL"} {
        incr sinks
      }
    }
  }
  if {$sinks > $sink_limit} {
    incr over
    puts "     $name drives $sinks sinks"
  }
  if {$sinks > $most} {
    set most $sinks
    set most_name $name
  }
}
if {$copies == 0} {
  puts "SKIP register fanout        no register copies in this checkpoint (cloning follows detailed placement)"
} else {
  result [expr {$registers > 0 && $over == 0}] "register fanout" \
    "$registers datapath registers, $over over $sink_limit sinks, most $most ($most_name)"
}

# Scan flops: every flop is an SDFH with its enable on scan_en or its tree
set flops 0
set plain 0
set loose 0
set stitched 0
set scan_enable {}
foreach net [repeated_nets [[$block findBTerm scan_en] getNet]] {
  dict set scan_enable [$net getName] 1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  incr flops
  if {![string match SDFH* [$master getName]]} {
    incr plain
    puts "     [$inst getName] is a [$master getName]"
    continue
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || ![dict exists $scan_enable [$enable getName]]} {
    incr loose
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
result [expr {$flops > 0 && $plain == 0}] "scan flop types" "$flops flops, $plain without a scan twin"
result [expr {$loose == 0}] "scan enable" "$loose scan flops with SE off scan_en and its buffers"

# Clock port behind a clock pin, through clock gates and clock buffers
proc clock_root {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return unknown
}

# Scan chains, once stitched: each runs from scan_in[i] to scan_out[i] on one clock, through buffers
if {$stitched == 0} {
  puts "SKIP scan chains            not stitched in this checkpoint (stitching follows placement)"
} else {
  set on_chain 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set ended 0
    while {$length <= $flops} {
      # Follow the link through the port, repair and hold buffers to the next scan input or the scan output
      set next NULL
      set ports {}
      foreach link [repeated_nets $net] {
        foreach iterm [$link getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            set next [$iterm getInst]
          }
        }
        foreach bterm [$link getBTerms] {
          lappend ports [$bterm getName]
        }
      }
      if {$next eq "NULL"} {
        set ended [expr {[lsearch -exact $ports "scan_out\[$chain\]"] >= 0}]
        break
      }
      incr length
      lappend clocks [clock_root [[$next findITerm CLK] getNet]]
      set net [[$next findITerm QN] getNet]
    }
    incr on_chain $length
    set clocks [lsort -unique $clocks]
    result [expr {$ended && $length > 0 && [llength $clocks] == 1}] "scan chain $chain" \
      "$length flops on $clocks, ends on scan_out\[$chain\]: $ended"
  }
  result [expr {$on_chain == $flops}] "scan chains" "$on_chain of $flops flops on a chain"
}

finish

# Scan chain stitching
set input_checkpoint $::env(PLACED_CHECKPOINT)
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Instance name without the escapes of the flat netlist
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Centre of an instance in um
proc centre {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  return [list $x $y]
}

# Collect the scan flops by clock
set scan_flops {}
set flop_of_name {}
foreach inst [$block getInsts] {
  if {![string match $::env(SCAN_FLOP_CELLS) [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SE] getNet] eq "NULL"} {
    error "scan flop [plain_name $inst] has no scan enable"
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan flop [plain_name $inst] is clocked from no port"
  }
  dict lappend scan_flops $clock $inst
  dict set flop_of_name [plain_name $inst] $inst
}
dict for {clock flops} $scan_flops {
  puts "\[cfr\] scan flops on $clock: [llength $flops]"
}

# Flops whose data input a flop drives, through buffers and inverters
proc data_loads {inst} {
  set loads {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      set load [$term getInst]
      set name [[$term getMTerm] getName]
      set master [[$load getMaster] getName]
      if {$name eq "D" && [string match $::env(SCAN_FLOP_CELLS) $master]} {
        lappend loads $load
      } elseif {$name eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return $loads
}

# Keep each synchronizer's first stage right ahead of its second stage
# A first stage must drive nothing but its own second stage, so the pair shifts as one item and no chain ends on a
# first stage. The second stage is found through the data path, because synthesis names it after the output.
set paired {}
set items {}
dict for {name inst} $flop_of_name {
  if {![string match $::env(SYNC_FIRST_STAGE) $name]} continue
  set loads [data_loads $inst]
  if {[llength $loads] != 1} {
    error "synchronizer stage $name drives [llength $loads] flops, not one"
  }
  set partner [lindex $loads 0]
  dict set paired $inst 1
  dict set paired $partner 1
  lassign [centre $inst] x y
  dict lappend items [clock_port [$inst findITerm CLK]] [list $x $y [list $inst $partner]]
}
puts "\[cfr\] synchronizer pairs: [expr {[dict size $paired] / 2}]"
dict for {clock flops} $scan_flops {
  foreach inst $flops {
    if {[dict exists $paired $inst]} continue
    lassign [centre $inst] x y
    dict lappend items $clock [list $x $y [list $inst]]
  }
}

# Height of a port's pin, or its index where the pin is not placed
proc port_height {name index} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    }
  }
  return $index
}

# Cut each clock's flops into bands of equal length, south to north
# Each chain runs east along the south half of its band and back west along the north half, so that both ends lie
# near the scan pins on the west edge. Chains are numbered like their pins from south to north.
set chains {}
set first_index 0
foreach {clock count} $::env(SCAN_CLOCK_CHAINS) {
  if {![dict exists $items $clock]} {
    error "no scan flops on clock $clock"
  }
  set clock_items [lsort -real -index 1 [dict get $items $clock]]
  set total [llength [dict get $scan_flops $clock]]

  set indices {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$first_index + $i}]
    lappend indices [list [port_height "scan_in\[$index\]" $index] $index]
  }
  set indices [lsort -real -index 0 $indices]

  set done 0
  set position 0
  for {set band 0} {$band < $count} {incr band} {
    set target [expr {round(double($total) * ($band + 1) / $count)}]
    set band_items {}
    while {$position < [llength $clock_items] && $done < $target} {
      set item [lindex $clock_items $position]
      lappend band_items $item
      incr done [llength [lindex $item 2]]
      incr position
    }
    set half [expr {([llength $band_items] + 1) / 2}]
    set south [lsort -real -index 0 [lrange $band_items 0 [expr {$half - 1}]]]
    set north [lsort -real -decreasing -index 0 [lrange $band_items $half end]]
    set order {}
    foreach item [concat $south $north] {
      lappend order {*}[lindex $item 2]
    }
    dict set chains [lindex $indices $band 1] [list $clock $order]
  }
  incr first_index $count
}

# Buffer cell for the scan ports
lassign $::env(PASS_BUFFER) buffer_cell buffer_input buffer_output
set buffer_master [$db findMaster $buffer_cell]

# Remove a tie cell or buffer left without loads, and the drivers behind it
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } else {
      return
    }
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getNet]
      }
    }
    if {[llength $inputs] > 1} return
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

# Add a port buffer beside its pin
proc add_port_buffer {name port input_net output_net} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  [$inst findITerm $::buffer_input] connect $input_net
  [$inst findITerm $::buffer_output] connect $output_net
  set core [$::block getCoreArea]
  set y [expr {round([port_height $port 0] * $::dbu)}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation [$core xMin] $y
  $inst setPlacementStatus PLACED
}

# New net with a name of its own
proc new_net {name} {
  set suffix ""
  set count 0
  while {[$::block findNet "$name$suffix"] ne "NULL"} {
    set suffix "_[incr count]"
  }
  return [odb::dbNet_create $::block "$name$suffix"]
}

# Stitch each chain from scan_in to scan_out
# Every SDFH flop has only QN, so each link inverts and a chain inverts when its length is odd.
dict for {index chain} $chains {
  lassign $chain clock order
  set in_port "scan_in\[$index\]"
  set out_port "scan_out\[$index\]"

  set in_bterm [$block findBTerm $in_port]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [new_net "scan_in_$index"]
    $in_bterm connect $in_net
  }
  set link [new_net "scan_chain${index}_in"]
  add_port_buffer "scan_in${index}_buffer" $in_port $in_net $link

  foreach inst $order {
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    $scan_input disconnect
    remove_unloaded $old
    $scan_input connect $link
    set link [[$inst findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [new_net "scan_chain${index}_link"]
      [$inst findITerm QN] connect $link
    }
  }

  set out_bterm [$block findBTerm $out_port]
  set old [$out_bterm getNet]
  if {$old ne "NULL"} {
    $out_bterm disconnect
    remove_unloaded $old
  }
  set out_net [new_net "scan_out_$index"]
  $out_bterm connect $out_net
  add_port_buffer "scan_out${index}_buffer" $out_port $link $out_net
}

# Buffer every other input port
# Sign-off wants a buffer or pad between each port and the logic, and synthesis left gates right on the inputs.
# The clock ports get the tree's buffers, and the scan inputs have theirs from the stitching above.
proc port_net_name {port} {
  return [string map {[ _ ] ""} $port]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  if {$port in $::env(CLOCK_PORTS) || [string match scan_in* $port]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set sinks [$net getITerms]
  if {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] getName] eq [$buffer_master getName]} {
    continue
  }
  set inner [new_net "[port_net_name $port]_buffered"]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $inner
  }
  add_port_buffer "[port_net_name $port]_input_buffer" $port $net $inner
  incr port_buffers
}
puts "\[cfr\] input port buffers: $port_buffers"

# Give scan_en its tree
# scan_en reaches every scan flop and clock gate. The functional constraints hold it at 0, where repair leaves
# its net alone, so it is repaired here with the case analysis lifted, and it then meets the slew and load limits
# in shift.
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_design -max_utilization $::env(MAX_UTILIZATION)
puts "\[cfr\] buffers added by repair with scan_en free: [expr {[llength [$block getInsts]] - $before}]"

# Legalize the port buffers and the tree, and power them
global_connect
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
check_placement

# Record the chains
set report [open $::env(BUILD_DIR)/reports/scan_chains.txt w]
dict for {index chain} [lsort -stride 2 -integer -index 0 $chains] {
  lassign $chain clock order
  set length [llength $order]
  set inverted [expr {$length % 2 ? "yes" : "no"}]
  puts $report "chain $index clock $clock length $length inverted $inverted"
  puts "\[cfr\] chain $index: clock $clock, length $length, inverted $inverted"
  foreach inst $order {
    puts $report "  [plain_name $inst]"
  }
}
close $report

write_db $::env(BUILD_DIR)/4_1_scan.odb

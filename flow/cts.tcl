# Clock tree
set corners $::env(ROUTE_CORNERS)
set input_checkpoint 4_1_scan.odb
source flow/load_corners.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Port behind a clock net, and whether a clock gate lies on the way
proc clock_root {net} {
  set gated 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input ne "NULL"} {
      set gated 1
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [list "" $gated]
}

# Take the placement buffers off the clock nets
# Repair before the tree buffers the ideal clock nets like any others, behind the clock gates too, and the tree
# builder would keep those buffers as fixed levels of an unbalanced tree.
set removed 0
set nets {}
foreach port $::env(CLOCK_PORTS) {
  lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  set found 1
  while {$found} {
    set found 0
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      foreach load [$output getITerms] {
        $load disconnect
        $load connect $net
      }
      odb::dbNet_destroy $output
      incr removed
      set found 1
      break
    }
  }
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "CLK" && [string match ICG* [[[$term getInst] getMaster] getName]]} {
      lappend nets [[[$term getInst] findITerm GCLK] getNet]
    }
  }
}
puts "\[cfr\] buffers taken off the clock nets: $removed"

# Detach the SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the registers around
# them, so their pins join the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $::env(SRAM_CLOCK_PINS)} continue
    lassign [clock_root [$iterm getNet]] port gated
    if {$port eq "" || $gated} {
      error "SRAM clock [$inst getName]/[[$iterm getMTerm] getName] is not on an ungated clock port"
    }
    lappend sram_clocks [list $iterm $port]
    $iterm disconnect
  }
}
puts "\[cfr\] SRAM clock pins detached: [llength $sram_clocks]"

# Build the trees
# The platform estimates clock wires at 51 ohm/um, where the trunks on M5 have 19.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# Find the leaf buffers of the ungated register trees
set leaves {}
foreach net [$block getNets] {
  set driver NULL
  set registers 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[[$term getMTerm] getName] eq "CLK" && ![string match ICG* [[[$term getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "NULL" || $registers == 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [clock_root $net] port gated
  if {$port eq "" || $gated} continue
  lassign [[$driver getInst] getLocation] x y
  dict lappend leaves $port [list [$driver getInst] $x $y]
}

# Give each SRAM a leaf buffer of its own
# An SRAM clock pin loads a leaf like fifty flops, so each SRAM gets a copy of the nearest leaf buffer, fed from the
# same net and placed beside its pins, which puts the SRAM at a leaf's latency.
set sram_pins {}
foreach sram_clock $sram_clocks {
  lassign $sram_clock iterm port
  dict lappend sram_pins [list [$iterm getInst] $port] $iterm
}
set count 0
dict for {key iterms} $sram_pins {
  lassign $key inst port
  if {![dict exists $leaves $port]} {
    error "clock $port has no ungated register leaf"
  }
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf [dict get $leaves $port] {
    lassign $leaf leaf_buffer x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf_buffer $distance]
    }
  }
  set leaf_buffer [lindex $best 0]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_buffer_$count"]
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set net [odb::dbNet_create $block "sram_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "\[cfr\] %s clocked by %s, beside leaf buffer %s at %.1f um" [$inst getName] [$buffer getName] \
    [$leaf_buffer getName] [expr {double([lindex $best 1]) / $dbu}]]
  incr count
}
global_connect
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

# Time the built tree
# The SDC measures the port budgets from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FUNC)
report_clock_skew -setup
report_corners "tree built"

# Repair setup at SS and hold at SS and FF
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) \
  -max_utilization $::env(CTS_MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(CTS_MAX_UTILIZATION)

# Legalize the new buffers
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
check_placement
estimate_parasitics -placement
report_clock_skew -setup
report_corners "tree repaired"

write_db $::env(BUILD_DIR)/4_2_cts.odb

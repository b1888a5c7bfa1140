# Register cloning
set input_checkpoint 3_2_detail.odb
source flow/load.tcl
read_sdc $::env(SDC_FUNC)

set db [ord::get_db]
set block [ord::get_db_block]
set limit $::env(MAX_REGISTER_SINKS)
estimate_parasitics -placement
puts "\[cfr\] before cloning: worst slack [format %.1f [worst_slack -max]] ps"

# Output pin of a cell
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Sinks of a net, followed through buffers and inverters
# Each sink is {pin inversions}; the repeaters passed on the way are collected in the caller's variable.
proc sinks_of {net inversions repeaters_name} {
  upvar $repeaters_name repeaters
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [output_of $inst]
    if {[regexp {^(BUF|INV|HB)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend repeaters $inst
      set next [expr {$inversions + [string match INV* $master]}]
      set sinks [concat $sinks [sinks_of [$output getNet] $next repeaters]]
    } else {
      lappend sinks [list $iterm $inversions]
    }
  }
  return $sinks
}

# Centre of the cell that owns a pin
proc centre_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split sinks into groups by place: halve along the wider spread until each group is small enough
proc split_sinks {sinks groups} {
  if {$groups == 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [centre_of [lindex $sink 0]] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [centre_of [lindex $a 0]] $axis] - [lindex [centre_of [lindex $b 0]] $axis]}
  }} $axis] $sinks]
  set west_groups [expr {$groups / 2}]
  set cut [expr {([llength $sinks] * $west_groups + $groups - 1) / $groups}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $west_groups] \
    [split_sinks [lrange $sorted $cut end] [expr {$groups - $west_groups}]]]
}

# Synchronizer stage: a first stage, or a register that a first stage drives
proc synchronizer_stage {register} {
  if {[string match *stage1_q* [$register getName]]} {
    return 1
  }
  set data [$register findITerm D]
  for {set step 0} {$step < 4} {incr step} {
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      return 0
    }
    set driver NULL
    foreach iterm [[$data getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match *stage1_q* [$driver getName]]} {
      return 1
    }

    # Follow synthesis's inverter after a QN output, and any buffer
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set data NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set data $iterm
      }
    }
  }
  return 0
}

# Clone the registers with too many sinks, in passes
# A copy adds a load to the register that feeds its inputs, so that one may need copies of its own in the next pass.
set inverter [$db findMaster INVx2_ASAP7_75t_L]
set cloned 0
set clones 0
for {set pass 1} {$pass <= 5} {incr pass} {
  set before $clones
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $inst
    }
  }
  foreach register $registers {
    set output [output_of $register]
    if {[$output getNet] eq "NULL"} {
      continue
    }

    # Leave synchronizers whole: a copy of a later stage would give the first stage a second load
    if {[synchronizer_stage $register]} {
      continue
    }
    set repeaters {}
    set sinks [sinks_of [$output getNet] 0 repeaters]
    set ports [llength [[$output getNet] getBTerms]]
    if {[llength $sinks] + $ports <= $limit} {
      continue
    }

    # Group the sinks by place, the original keeping the group nearest to it
    set groups [expr {([llength $sinks] + $ports + $limit - 1) / $limit}]
    set parts [split_sinks $sinks $groups]
    lassign [centre_of $output] register_x register_y
    set nearest 0
    set best -1
    for {set index 0} {$index < [llength $parts]} {incr index} {
      set sum_x 0
      set sum_y 0
      foreach sink [lindex $parts $index] {
        lassign [centre_of [lindex $sink 0]] x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength [lindex $parts $index]]
      set distance [expr {abs($sum_x / $count - $register_x) + abs($sum_y / $count - $register_y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $index
      }
      set centre($index) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }

    # Give every other group its own copy of the register, placed at the group's centre
    for {set index 0} {$index < [llength $parts]} {incr index} {
      if {$index == $nearest} {
        continue
      }
      set name "[$register getName]_clone${pass}_$index"
      set clone [odb::dbInst_create $block [$register getMaster] $name]
      foreach iterm [$register getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "${name}_q"]
      [output_of $clone] connect $net
      $clone setLocation {*}$centre($index)
      $clone setPlacementStatus PLACED
      set inverted NULL
      foreach sink [lindex $parts $index] {
        lassign $sink iterm inversions
        $iterm disconnect
        if {$inversions % 2 == 0} {
          $iterm connect $net
          continue
        }
        if {$inverted eq "NULL"} {
          set flip [odb::dbInst_create $block $inverter "${name}_inverter"]
          [$flip findITerm A] connect $net
          set inverted [odb::dbNet_create $block "${name}_qn"]
          [$flip findITerm Y] connect $inverted
          $flip setLocation {*}$centre($index)
          $flip setPlacementStatus PLACED
        }
        $iterm connect $inverted
      }
      incr clones
    }
    incr cloned

    # Remove the repeaters that no longer drive anything
    foreach repeater [lreverse $repeaters] {
      set net [[output_of $repeater] getNet]
      if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $net
      }
    }
  }
  puts "\[cfr\] pass $pass: [expr {$clones - $before}] copies"
  if {$clones == $before} {
    break
  }
}
global_connect
puts "\[cfr\] cloned $cloned registers into $clones copies, at most $limit sinks each"

# Size up the registers that drive many sinks
# The resizer leaves a register alone once its paths pass, and legalization then stretches its net: an SDFHx1
# on 22 sinks ended at 283 ps of slew. The x4 size is only a quarter wider.
set strong_limit $::env(UPSIZE_REGISTER_SINKS)
set upsized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^SDFHx[123]_ASAP7_75t_(.+)$} [$master getName] -> flavor]} {
    continue
  }
  set net [[output_of $inst] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] - 1 < $strong_limit} {
    continue
  }
  $inst swapMaster [$db findMaster SDFHx4_ASAP7_75t_$flavor]
  incr upsized
}
puts "\[cfr\] sized up $upsized registers with $strong_limit sinks or more to SDFHx4"

# Legalize the copies
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
check_placement -verbose

# Check the sinks of every datapath register
# A synchronizer's last stage is control, not datapath, and repair buffers its net.
set worst 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[synchronizer_stage $inst]} {
    set repeaters {}
    set output [output_of $inst]
    if {[$output getNet] ne "NULL"} {
      puts "\[cfr\] synchronizer stage [$inst getName]: [llength [sinks_of [$output getNet] 0 repeaters]] sinks, left to repair"
    }
    continue
  }
  set output [output_of $inst]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  set repeaters {}
  set count [expr {[llength [sinks_of [$output getNet] 0 repeaters]] + [llength [[$output getNet] getBTerms]]}]
  set worst [expr {max($worst, $count)}]
}
puts "\[cfr\] most sinks on one register: $worst"
if {$worst > $limit} {
  error "a register still drives $worst sinks, over the limit of $limit"
}

# Report timing
estimate_parasitics -placement
report_tns
report_wns
puts "\[cfr\] after cloning: worst slack [format %.1f [worst_slack -max]] ps"

write_db $::env(BUILD_DIR)/3_3_clone.odb

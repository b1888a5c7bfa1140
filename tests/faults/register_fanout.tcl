# Register fanout fault
# Deliberate test bug: one datapath register takes sinks back from its clone until it drives exactly 25 sinks,
# one over the limit of 24. The copy holds the same value, so the logic is unchanged and only the fanout is wrong.
# The database named by FAULT_ODB is rewritten in place, so run it on a scratch copy of the build only.

set limit 24
set database $::env(FAULT_ODB)
puts "register_fanout: reading $database"
read_db $database
set block [ord::get_db_block]

# Output pin of a cell
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Functional end pins that a net reaches through buffers, inverters and delay cells, each as {pin inversions}
# Scan inputs are left out: the limit holds after placement, before the chains are stitched.
proc sinks_of {net inversions} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [output_of $inst]
    if {[regexp {^(BUF|INV|HB)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      set next [expr {$inversions + [string match INV* $master]}]
      set sinks [concat $sinks [sinks_of [$output getNet] $next]]
    } elseif {[[$iterm getMTerm] getName] ne "SI"} {
      lappend sinks [list $iterm $inversions]
    }
  }
  return $sinks
}

# Find the datapath register with a clone that is closest to the limit
# The reset and enable trees are control and are left alone.
set best_register NULL
set best_clone NULL
set best_count -1
foreach clone [$block getInsts] {
  if {![regexp {^(.*)_clone[0-9]+_[0-9]+$} [$clone getName] -> original]} {
    continue
  }
  set register [$block findInst $original]
  if {[regexp {(^|\.)(rst_leaf|reset_branch|en_branch|en_all)\\?\[} $original]} {
    continue
  }
  if {$register eq "NULL" || [[$register getMaster] getName] ne [[$clone getMaster] getName]} {
    continue
  }
  set output [[output_of $register] getNet]
  set clone_output [[output_of $clone] getNet]
  if {$output eq "NULL" || $clone_output eq "NULL" || [llength [$output getBTerms]]} {
    continue
  }
  set count [llength [sinks_of $output 0]]
  set spare 0
  foreach sink [sinks_of $clone_output 0] {
    if {[lindex $sink 1] % 2 == 0} {
      incr spare
    }
  }
  if {$count <= $limit && $count + $spare > $limit && $count > $best_count} {
    set best_register $register
    set best_clone $clone
    set best_count $count
  }
}
if {$best_register eq "NULL"} {
  puts "register_fanout: no register with a clone to take sinks from"
  exit 1
}
set output [[output_of $best_register] getNet]
set clone_count [llength [sinks_of [[output_of $best_clone] getNet] 0]]
puts "register_fanout: [$best_register getName] drives $best_count sinks"
puts "register_fanout: its clone [$best_clone getName] drives $clone_count sinks"

# Move sinks of the same polarity from the clone to the register
set moved 0
foreach sink [sinks_of [[output_of $best_clone] getNet] 0] {
  if {$best_count + $moved > $limit} {
    break
  }
  lassign $sink iterm inversions
  if {$inversions % 2} {
    continue
  }
  puts "  moving [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [$output getName]"
  $iterm disconnect
  $iterm connect $output
  incr moved
}
set count [llength [sinks_of $output 0]]
puts "register_fanout: [$best_register getName] now drives $count sinks"
if {$count != $limit + 1} {
  puts "register_fanout: wanted [expr {$limit + 1}] sinks"
  exit 1
}

write_db $database
puts "register_fanout: written to $database"

# Scan chain link fault
# Deliberate test bug: the scan input of one flop in the middle of a chain is cut from the flop before it.
# The database named by FAULT_ODB is rewritten in place, so run it on a scratch copy of the build only.

set database $::env(FAULT_ODB)
puts "scan_link: reading $database"
read_db $database
set block [ord::get_db_block]

# Scan flop that drives a net, or NULL
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Find the links from flop to flop, in name order
set links {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set input [$inst findITerm SI]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set previous [scan_driver [$input getNet]]
  if {$previous ne "NULL"} {
    lappend links [list [$inst getName] [$previous getName]]
  }
}
if {![llength $links]} {
  puts "scan_link: no scan flop fed directly by another"
  exit 1
}
puts "scan_link: [llength $links] links from flop to flop"

# Cut the middle one
lassign [lindex [lsort -index 0 $links] [expr {[llength $links] / 2}]] name previous
set input [[$block findInst $name] findITerm SI]
puts "scan_link: cutting $name/SI from [[$input getNet] getName], driven by $previous"
$input disconnect

write_db $database
puts "scan_link: written to $database"

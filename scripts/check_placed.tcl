# Placed design check

# Read the libraries, the database and the functional constraints
set input_checkpoint [file tail $::env(CHECK_ODB)]
set ::env(BUILD_DIR) [file dirname $::env(CHECK_ODB)]
source flow/load.tcl
puts "check_placed: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
set failures 0

set block [ord::get_db_block]

# Report every unconstrained endpoint and clocking fault
# Scan inputs that no chain drives yet are the only endpoints allowed to stay unconstrained before stitching.
with_output_to_variable findings {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set unstitched 0
foreach line [split $findings "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
    continue
  }
  if {[string match */SI $line]} {
    set name [string range $line 0 end-3]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
      incr unstitched
      continue
    }
  }
  puts "FAIL check_setup: $line"
  incr failures
}
puts "check_placed: check_setup done, $unstitched unstitched scan inputs set aside"

# Macros: inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "check_placed: [llength $macros] macros"
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    puts "FAIL macro $name is not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr failures
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL macros [$first getName] and [$second getName] overlap"
      incr failures
    }
  }
}

# Supplies: every power and ground pin on VDD or VSS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      if {$unconnected < 10} {
        puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
      incr unconnected
    }
  }
}
if {$unconnected} {
  puts "FAIL $unconnected supply pins unconnected"
  incr failures
}
puts "check_placed: supply pins checked, $unconnected unconnected"

if {$failures} {
  puts "check_placed: $failures failures"
  exit 1
}
puts "check_placed: macros and supplies pass"

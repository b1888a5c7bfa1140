# Scan enable timing check

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs, overridden by CHECK_ODB, CHECK_SPEF and CHECK_SDC
set build $::env(BUILD_DIR)
set database [env_or CHECK_ODB $build/$::env(FINAL).odb]
set spef [env_or CHECK_SPEF [file rootname $database].spef]
set sdc [env_or CHECK_SDC $::env(SDC_SHIFT)]
foreach file [list $database $sdc] {
  if {![file exists $file]} {
    puts "check_scan_enable: cannot run: $file not found"
    exit 2
  }
}

# Load the slow corner and shift mode
puts "check_scan_enable: $database in shift mode ($sdc)"
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(LIBERTY_SS) $::env(LIBERTY_MACROS)] {
  read_liberty $lib
}
read_db $database
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $spef]} {
  puts "check_scan_enable: parasitics $spef"
  read_spef $spef
} else {
  puts "check_scan_enable: no parasitics at $spef, estimating from placement"
  estimate_parasitics -placement
}

# List the test enable pins of the scan flops and clock gates, with their clocks
set enable_pins {}
foreach pin [get_pins -hierarchical */SE] {
  set name [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match SDF* $name] && ![string match ICG* $name]} {
    continue
  }
  dict set enable_pins [get_full_name $pin] $name
}
puts "check_scan_enable: [dict size $enable_pins] test enable pins of scan flops and clock gates"
if {[dict size $enable_pins] == 0} {
  puts "check_scan_enable: cannot run: no test enable pins found"
  exit 2
}

# Time every path from scan_en, setup and hold
# Each pin needs a path launched and captured by its own clock. A path from the other clock's arrival is a crossing,
# which may only have a setup bound.
set failures 0
foreach delay {max min} {
  set label [expr {$delay eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 4 -unique_paths_to_endpoint]
  set own {}
  set pairs {}
  set crossing 0
  foreach path $paths {
    set launch [get_name [get_property $path startpoint_clock]]
    set capture [get_name [get_property $path endpoint_clock]]
    dict incr pairs "$launch to $capture"
    if {$launch eq $capture} {
      dict set own [get_full_name [get_property $path endpoint]] 1
    } else {
      incr crossing
    }
  }
  puts "check_scan_enable: $label, [llength $paths] paths ($pairs)"
  set missing 0
  foreach pin [dict keys $enable_pins] {
    if {![dict exists $own $pin]} {
      incr missing
      if {$missing <= 5} {
        puts "  $label: no path from scan_en to $pin on its own clock"
      }
    }
  }
  set ok 1
  if {$missing > 0} {
    puts "FAIL $label: $missing test enable pins not timed from scan_en on their own clock"
    set ok 0
  }
  if {$delay eq "min" && $crossing > 0} {
    puts "FAIL hold: $crossing hold paths from scan_en timed across the clocks"
    set ok 0
  }
  if {$ok} {
    puts "PASS $label: every test enable pin is timed from scan_en on its own clock"
  } else {
    incr failures
  }
}

if {$failures} {
  puts "check_scan_enable: $failures failed"
  exit 1
}
puts "check_scan_enable: all passed"
exit 0

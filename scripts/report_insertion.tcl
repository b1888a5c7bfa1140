# Clock insertion delay report

# Inputs: the corner, the database and its parasitics
set corner $::env(CORNER)
set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "$build/$::env(FINAL).odb"}]
set spef [file rootname $database].spef
foreach file [list $database $spef] {
  if {![file exists $file]} {
    puts "report_insertion: cannot run: $file not found"
    exit 2
  }
}

# Load one corner with the functional constraints
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(LIBERTY_[string toupper $corner]) $::env(LIBERTY_MACROS)] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $spef

# Report the insertion delay of each clock to its register and SRAM clock pins
puts "report_insertion: [string toupper $corner], $database"
report_clock_latency -clock [get_clocks {clk hclk}] -digits 1
exit 0

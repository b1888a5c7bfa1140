# Pin placement
set input_checkpoint 2_2_macros.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]

# Names of the ports that match a pattern, in bit order
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Fabric bus on the south part of the west edge
set ahb [port_names ahb_*]
set_io_pin_constraint -pin_names $ahb -region left:0-[expr {0.45 * $height}]

# Clocks, resets and scan in the middle of the west edge
set control [concat [port_names clk] [port_names hclk] [port_names rst_n] [port_names scan_*]]
set_io_pin_constraint -pin_names $control -region left:[expr {0.45 * $height}]-[expr {0.6 * $height}]

# Input stream on the north part of the west edge, in bit order
set stream_in [port_names s_axis_*]
set_io_pin_constraint -pin_names $stream_in -region left:[expr {0.6 * $height}]-$height
set_io_pin_constraint -pin_names $stream_in -group -order

# Output stream on the east edge, in bit order
set stream_out [port_names m_axis_*]
set_io_pin_constraint -pin_names $stream_out -region right:*
set_io_pin_constraint -pin_names $stream_out -group -order

# Check that no port is left to the long edges
set placed [concat $ahb $control $stream_in $stream_out]
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_full_name $port]] < 0} {
    error "port [get_full_name $port] has no edge"
  }
}

place_pins -hor_layers $::env(PIN_LAYER) -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

write_db $::env(BUILD_DIR)/2_3_pins.odb

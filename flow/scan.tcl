# Scan flop swap
set input_checkpoint 2_5_pdn.odb
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# Swap every DFFHQN for the SDFH of the same size and flavor
# Both store the inverse of the selected input and drive only QN, so with SE low the function is unchanged. SI is
# left open here and joined when the chains are stitched by location after placement.
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQNx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> size flavor
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan twin SDFHx${size}_ASAP7_75t_$flavor for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
global_connect
puts "\[cfr\] swapped [llength $flops] flops for scan flops"

# Check that no flop without a scan twin is left
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match SDFL* $master]} {
    error "[$inst getName] ($master) is not a scan flop"
  }
}

write_db $::env(BUILD_DIR)/2_6_scan.odb

# Detailed placement
set input_checkpoint 3_1_global.odb
source flow/load.tcl
read_sdc $::env(SDC_FUNC)

detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_tns
report_wns
puts "\[cfr\] detailed placement: worst slack [format %.1f [worst_slack -max]] ps"

write_db $::env(BUILD_DIR)/3_2_detail.odb

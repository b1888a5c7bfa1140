# SRAM paths of the signed-off database
set corners $::env(ROUTE_CORNERS)
set input_checkpoint $::env(REPORT_STAGE).odb
set ::clock_tree_built 1
source flow/load_corners.tcl
set build $::env(BUILD_DIR)

# Read the parasitics of each corner
# Read the SDC again once they are in, so that the port budgets count from the extracted clock arrival, and then
# the parasitics again, as the final stage does.
foreach corner $corners {
  read_spef -corner $corner $build/$::env(REPORT_STAGE).spef
}
read_sdc $::env(SDC_FUNC)
foreach corner $corners {
  read_spef -corner $corner $build/$::env(REPORT_STAGE).spef
}
report_corners $::env(REPORT_STAGE)

# Report the read paths and the input hold of each SRAM
source flow/report_sram.tcl
report_sram_paths $::env(REPORT_STAGE) $corners $build/reports

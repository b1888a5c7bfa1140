# Libraries by corner, checkpoint and constraints
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env(LIBERTY_[string toupper $corner]) $::env(LIBERTY_MACROS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(BUILD_DIR)/$input_checkpoint
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# Setup and hold slack at each corner
proc report_corners {stage} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "\[cfr\] %s, %s: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, TNS %.1f ps" \
      $stage $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# Libraries and checkpoint
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(LIBERTY_LVT) $::env(LIBERTY_SLVT) $::env(LIBERTY_MACROS)] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/$input_checkpoint
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

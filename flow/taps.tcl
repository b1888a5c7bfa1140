# Tap cells
set input_checkpoint 2_3_pins.odb
source flow/load.tcl

# Cut the rows around the macros, then place taps and end caps
# The kit allows 30 um from any cell to a tap; taps every 25 um keep every cell within half that.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

write_db $::env(BUILD_DIR)/2_4_taps.odb

source flow/load.tcl
open_stage 3_scan

# TAPS
# Every row piece gets a tap at each end, which covers the short rows beside the SRAMs.
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_stage 4_tap

set partitions {}

# FLOORPLAN
# The height is the header SRAM's 84 um with rows above it, since no macro may turn on this kit.
set utilisation 0.62               ;# cells, taps and macros over the core
set height 90.0
set top_layer M5
set tap_distance 25
set macro_halo 1.08

# MACROS
# The header SRAM stands against the east edge and faces west into the logic. The ring
# and link SRAMs take the west corners, mirrored so that their pins face east.
set macro_plan {
  fakeram_256x128 east  north R0
  fakeram7_128x64 west  north MY
  fakeram7_256x32 west  south MY
}

# PINS
# Quarter slices q0 and q1 go north toward the Q0/Q1 channel, q2 and q3 south. The header
# enters on the west edge. It leaves on the north edge beside the header SRAM, because that
# SRAM covers M1 to M4 over the east edge.
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_pitch 0.096
set pin_length 0.384
set quarter_buses {mask_lanes ecc_single ecc_double page_pull page_valid page_number page_lanes page_more}
set pin_plan {
  west  all {in_valid in_header[0:63] core_clk rst_n in_header[64:127] slot_req}
  north all {reg_* ring_nonempty scan_* xfer_* cmd_* inject_* mask_valid mask_report mask_buffer ecc_valid
             quarters:0-1 * out_valid out_replay out_header}
  south all {quarters:2-3 park_* release_*}
}

# POWER
set supply_pin_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# PLACEMENT
set place_timing_driven 1
set drive_buffer BUFx6f_ASAP7_75t_R       ;# drives about 260 um of M6 within the 320 ps slew limit
set place_density 0.65

# CLOCK TREE
# The SRAM clock pins hang on an earlier level of the tree, ahead of their data registers,
# since every SRAM input needs 50 ps of hold. Here the lead is set at SS and kept small, so that
# the three SRAM clock pins stay inside the 60 ps skew window of the flops, which is judged at SS.
set sram_clock_corner ss
set sram_clock_lead 10             ;# ps at SS

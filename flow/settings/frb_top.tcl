set partitions {frb_quarter frb_replay}

# FLOORPLAN
# Strips from north to south: Q0 (R0), Q1 (MX), replay, Q2 (R0), Q3 (MX).
set band_north 4.32                ;# AHB-Lite, interrupt, fabric clock and reset, scan
set band_south 4.32                ;# wave scheduler registers
set channel_pair 10.8              ;# inner edges of a quarter pair, at most 12 um
set channel_middle 4.32            ;# SRAM faces beside the replay strip
set column_gap 2.16
set column_utilisation 0.55
set top_layer M7
set tap_distance 25
set macro_halo 0.54

# REGROUPING LINK
set link_registers u_regroup.*     ;# the link's registers, found by name in the flat netlist
set link_beside u_replay
set link_side east                 ;# nearer the quarters' grouping pins than the west flank
set link_utilisation 0.5

# MACROS
set strips {
  u_quarter0 R0
  u_quarter1 MX
  u_replay   R0
  u_quarter2 R0
  u_quarter3 MX
}

# PINS
# West inputs and east outputs follow the coalescer's order, lane 0 at the north end.
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_pitch 0.096
set pin_length 0.384
set pin_plan {}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  foreach {edge port} {west west_lane east east_lane} {
    set tokens {}
    for {set lane [expr {8 * $quarter}]} {$lane < 8 * $quarter + 8} {incr lane} {
      lappend tokens $port\[[expr {120 * $lane}]:[expr {120 * $lane + 119}]\]
    }
    lappend pin_plan $edge u_quarter$quarter $tokens
  }
}
# The clock and core reset enter at the middle of the replay strip's west edge.
lappend pin_plan \
  west u_replay {west_valid west_header[0:63] core_clk core_rst_n west_header[64:127] west_slot_req} \
  east u_replay {east_valid east_replay east_header} \
  north all {ahb_* irq_fault fabric_clk fabric_rst_n scan_en scan_in} \
  south all {south_* scan_out *}

# POWER
set supply_pin_layer M9
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
# M8 every 10.8 um took the drop from 14.6% to 10.1% in a trial on the routed top, but the stacks
# down to M5 then took so many M6 and M7 tracks that the global route overflowed after hold repair.
set m8_width 1.6
set m8_pitch 21.6
set m9_width 1.6
set m9_pitch 21.6
set upper_cut_pitch 0.114
set stack_rows 4                   ;# rows of cuts left in each M5 to M8 stack at the end
set via_enclosure 0.011            ;# um of metal beyond the kept cuts of a cut-back via, each side along y

# HOLD AT THE PORTS
# With the hold cells free, the routed repair used them as slew and length buffers on the top's long
# wires: 15 of them stood more than 20 um from their loads and drove 43 pins over 320 ps at SS.
set routed_repair_hold_cells 0
# A south register placed 133 um from its clock leaf buffer read 65 ps of clock slew at TT.
set eco_clock_slew_limit 80
# Sign-off holds the registers' clock pins to 60 ps at TT, where they read about 6% less than at SS.
# A leaf wire that long gets a clock buffer halfway.
set eco_clock_sink_slew_limit 60
set eco_clock_split_buffer BUFx12f_ASAP7_75t_SL
# Lane and link wires driven by a BUFx24 or a partition's output pin were still over the limit.
set eco_split_buffer BUFx12f_ASAP7_75t_R
# Sign-off's extraction makes a long straight wire one resistor, and read 420 ps of slew and 20 ps
# more delay on such wires than the router's own extraction, so the ECO and final stages extract as
# sign-off does.
set extraction_from_def 1
set eco_rounds 8
set eco_sized_firm_placed 0         ;# as in release 1.0, whose routed layout the top's ECO to the current netlist starts from
set eco_setup_margin 10
set final_input 10_mend             ;# the final stage starts from the ECO to the current netlist (flow/flow.mk)
set mend_top_layer M5               ;# the ECO's new wires keep below the clock trunk (flow/eco_mend.tcl)
set eco_hold_ports {west_lane*}
set eco_hold_margin 16              ;# sign-off read the west lane inputs about 6 ps worse than the flow

# PLACEMENT
set place_timing_driven 1
set drive_buffer BUFx12f_ASAP7_75t_R       ;# drives each wire from a column into a partition
set place_density 0.55
# Repair buffers within this many um of a fence join it, so that the trees of the enable and the
# resets stand in the columns rather than in the pair channels.
set fence_reach 20.0
# The east column's reset copies each reach 960 registers.
set spread_registers {u_east_column.lane_reset_n_q* u_east_column.header_reset_n_q*}

# LANE WIRES
set lane_pins {u_quarter*/lane_in* u_quarter*/lane_out*}
set lane_reach 220.0               ;# longest lane wire without a repeater (routed slew up to about 300 ps at SS)
set lane_layers M4-M7              ;# M6 and M7 over the quarters, M4 and M5 at the pin rows
# Long lane wires kept off M4: routed there along the pin rows, wires of 250 um reached 500 ps of slew.
set long_lane_layers M5-M7
set long_lane_span 170.0

# SCAN ENABLE
set enable_buffer BUFx12f_ASAP7_75t_R

# CLOCK TRUNK
# The plan's H-tree (htree) is the intended distribution. Its first detailed route left 23 router
# violations where the west column's trees crowd the quarter 2 and 3 boundary, so the layout keeps
# the trunk of computed taps (trunk) until that is mended.
set clock_distribution trunk
set trunk_clock core_clk
set trunk_layers M6-M7
set trunk_buffer BUFx24_ASAP7_75t_SL
set tap_buffer BUFx16f_ASAP7_75t_SL
# Delay cells in front of an early tap, from the least delay to the most. They are SLVT cells like the
# trunk and the trees, so that a delay matched at SS stays matched at FF, and their small inputs keep a
# new cell from slowing the one before it.
set trunk_delay_cells {
  BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL
}
set trunk_tolerance 4.0            ;# ps either side of the aim at a tap buffer's input, SS
set trunk_rounds 60
set trunk_match_routes 1           ;# match on a trial global route rather than the placement estimate
set tap_least_sinks 16             ;# fewer registers than this get no tree of their own
# The trees of the top's own registers are delayed to the partitions' mean flop latency.
set tree_tolerance 5.0             ;# ps at SS, mean of a tap's registers
set tree_rounds 100
set tree_driver BUFx4_ASAP7_75t_SL   ;# drives a tree from the end of its delay chain
# The west columns capture the lane inputs, whose hold budget is 30 ps, and the east columns launch
# the lane outputs, whose hold budget is 0, so the one is clocked early and the other late, in ps.
set tree_offsets {west_column_* -15.0 east_column_* 15.0}
if {$clock_distribution eq "htree"} {
  set trunk_wide 1                 ;# twice the width and spacing on the trunk nets
  set column_leaves 4              ;# evenly spaced leaves in each half of a column, a power of two
  set trunk_tolerance 3.0
  set trunk_rounds 20
}

# CLOCK TREE
# The trunk routes on M6 and M7, and a lower clock layer let its nets drop to M4, which made the south half late.
set clock_bottom_layer M6
# The columns' registers face ports whose hold budget counts from the registers' mean arrival.
set clock_skew_limit 30
set keep_clock_tree 1


# ROUTING
# M7 loses tracks beside the pair channels to the trunk's wide rule and to the via stacks down to
# the pin rows. With the kit's 0.25 the detailed router still had 1,800 shorts there on M7 after
# eleven rounds, so the global route keeps more of M6 and M7 free.
set route_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.3 M7 0.4}

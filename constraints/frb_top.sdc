# CLOCKS
create_clock -name core_clk -period 952 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SCAN ENABLE
# The shift enable is low in functional mode, so no scan input of a flop is timed here.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# WEST
set west_in [get_ports {core_rst_n west_valid west_header[*] west_lane[*]}]
set_input_delay {*}$core -max 380 $west_in
set_input_delay {*}$core -min 30 $west_in
set_output_delay {*}$core -max 380 [get_ports west_slot_req]
set_output_delay {*}$core -min 0 [get_ports west_slot_req]

# EAST
set east_out [get_ports {east_valid east_replay east_header[*] east_lane[*]}]
set_output_delay {*}$core -max 430 $east_out
set_output_delay {*}$core -min 0 $east_out

# SOUTH
set south_out [get_ports {south_park_valid south_park_wave[*] south_release_valid south_release_wave[*]}]
set_output_delay {*}$core -max 520 $south_out
set_output_delay {*}$core -min 0 $south_out

# NORTH
set ahb_in [get_ports {fabric_rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 1250 $ahb_in
set_input_delay {*}$fabric -min 100 $ahb_in
set north_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq_fault}]
set_output_delay {*}$fabric -max 1250 $north_out
set_output_delay {*}$fabric -min 0 $north_out

# SCAN CHAINS
set_input_delay {*}$core -max 380 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 30 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 380 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$fabric -max 1250 [get_ports {scan_in[4]}]
set_input_delay {*}$fabric -min 100 [get_ports {scan_in[4]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[4]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[4]}]

# Chains 0 to 3 run from their ports straight into quarter 0, whose view still times each flop's
# scan input. With scan_en at 0 no flop takes it: the quarter's equivalence run, with scan_en held
# at 0, proves the stitched netlist equal to the RTL, in which the scan inputs drive nothing. So the
# setup of these ports is false in functional mode, and their hold check stays.
set_false_path -setup -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]

# CROSSINGS BETWEEN CORE_CLK AND FABRIC_CLK
# Each crossing is bounded by one core clock period so that a synchroniser keeps its settling time and held data stay ahead of their qualifier.

# The command request enters the core domain through a two-flop synchroniser.
set_max_delay 952 -ignore_clock_latency -from [get_cells u_handshake_fabric.request_q*] -to [get_cells u_handshake_core.u_request_sync.stage1_q*]
# The request synchroniser samples asynchronously, so there is no hold relation.
set_false_path -hold -from [get_cells u_handshake_fabric.request_q*] -to [get_cells u_handshake_core.u_request_sync.stage1_q*]

# The acknowledge enters the fabric domain through a two-flop synchroniser.
set_max_delay 952 -ignore_clock_latency -from [get_cells u_handshake_core.acknowledge_q*] -to [get_cells u_handshake_fabric.u_acknowledge_sync.stage1_q*]
# The acknowledge synchroniser samples asynchronously, so there is no hold relation.
set_false_path -hold -from [get_cells u_handshake_core.acknowledge_q*] -to [get_cells u_handshake_fabric.u_acknowledge_sync.stage1_q*]

# The held command is stable from before the request rises until after the acknowledge is seen, and the core side reads it only after the synchronised request.
set_max_delay 952 -ignore_clock_latency -from [get_cells u_handshake_fabric.held_*] -to [get_clocks core_clk]
# The held command does not change while the core side reads it, so there is no hold relation.
set_false_path -hold -from [get_cells u_handshake_fabric.held_*] -to [get_clocks core_clk]

# The held response is stable from before the acknowledge rises, and the fabric side reads it only after the synchronised acknowledge.
set_max_delay 952 -ignore_clock_latency -from [get_cells u_handshake_core.response_q*] -to [get_clocks fabric_clk]
# The held response does not change while the fabric side reads it, so there is no hold relation.
set_false_path -hold -from [get_cells u_handshake_core.response_q*] -to [get_clocks fabric_clk]

# The fabric side sees the registered core reset through a two-flop synchroniser.
set_max_delay 952 -ignore_clock_latency -from [get_cells u_reset_pipe.core_reset_n_q*] -to [get_cells u_fabric_regs.u_core_reset_sync.stage1_q*]
# The core reset synchroniser samples asynchronously, so there is no hold relation.
set_false_path -hold -from [get_cells u_reset_pipe.core_reset_n_q*] -to [get_cells u_fabric_regs.u_core_reset_sync.stage1_q*]

# The ring level from the replay partition reaches the interrupt through a two-flop synchroniser.
set_max_delay 952 -ignore_clock_latency -through [get_pins u_replay/ring_nonempty] -to [get_cells u_fabric_regs.u_ring_sync.stage1_q*]
# The ring level synchroniser samples asynchronously, so there is no hold relation.
set_false_path -hold -through [get_pins u_replay/ring_nonempty] -to [get_cells u_fabric_regs.u_ring_sync.stage1_q*]

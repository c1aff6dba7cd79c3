// Top level of the fault capture and replay buffer of one shader core.
module frb_top
  import frb_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,

  // WEST
  input  logic west_valid,
  input  logic [127:0] west_header,
  input  logic [3839:0] west_lane,
  output logic west_slot_req,

  // EAST
  output logic east_valid,
  output logic east_replay,
  output logic [127:0] east_header,
  output logic [3839:0] east_lane,

  // SOUTH
  output logic south_park_valid,
  output logic [5:0] south_park_wave,
  output logic south_release_valid,
  output logic [5:0] south_release_wave,

  // AHB-LITE
  input  logic ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic ahb_hmastlock,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic irq_fault,

  // SCAN
  // Chain 4 holds the fabric registers and is stitched in the layout, so its
  // input is left open and its output tied off here.
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0] scan_out
);

  // RESET COPIES
  logic rst_n;
  logic fabric_reset_n;

  frb_reset_pipe u_reset_pipe (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .rst_n          (rst_n),
    .fabric_reset_n (fabric_reset_n)
  );

  // WEST COLUMN
  logic in_valid;
  logic [HEADER_BITS-1:0] in_header;
  logic [LANES*LANE_BITS-1:0] lane_in;
  logic slot_req;

  frb_west_column u_west_column (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .west_valid    (west_valid),
    .west_header   (west_header),
    .west_lane     (west_lane),
    .slot_req      (slot_req),
    .valid         (in_valid),
    .header        (in_header),
    .lane          (lane_in),
    .west_slot_req (west_slot_req)
  );

  // SLOT COMMAND AND MASK BUS
  logic cmd_pass;
  logic cmd_write;
  logic [ENTRY_BITS-1:0] cmd_entry;
  logic cmd_read;
  logic [1:0] cmd_buffer;
  logic cmd_report;
  logic cmd_issue;
  logic mask_valid;
  logic mask_report;
  logic [1:0] mask_buffer;
  logic [LANES-1:0] mask_lanes;

  // QUARTER RESULTS
  // The replay partition takes ecc_valid from quarter 0 alone, since all four
  // run in step.
  logic [LANES*LANE_BITS-1:0] lane_out;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [QUARTERS-1:0] ecc_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0] ecc_single;
  logic [LANES-1:0] ecc_double;
  logic [QUARTERS-1:0] page_pull;
  logic [QUARTERS-1:0] page_valid;
  logic [QUARTERS*PAGE_BITS-1:0] page_number;
  logic [LANES-1:0] page_lanes;
  logic [QUARTERS-1:0] page_more;

  // GROUPING
  logic [QUARTERS-1:0] quarter_line_valid;
  logic [QUARTERS*LINE_BITS-1:0] quarter_line;
  logic [LANES-1:0] quarter_part;
  logic [QUARTERS*HOLD_BUFFERS-1:0] quarter_holds;
  logic [QUARTERS-1:0] quarter_room;
  logic [QUARTERS-1:0] quarter_load_valid;
  logic [QUARTERS*2-1:0] quarter_load_buffer;
  logic [LANES-1:0]    quarter_load_lanes;
  logic [QUARTERS-1:0] quarter_load_single;
  logic [QUARTERS*LINE_BITS-1:0] quarter_load_line;
  logic link_step_valid;
  logic link_step_take;
  logic [LINE_BITS-1:0] link_step_line;
  logic [1:0] link_buffer;
  logic [QUARTERS-1:0] link_take;
  logic [QUARTERS-1:0] link_lead;
  logic xfer_valid;
  logic [LANES-1:0] xfer_mask;
  logic xfer_last;

  // INJECTION
  logic [QUARTERS-1:0] inject_valid;
  logic [2:0] inject_lane;
  logic [6:0] inject_bit_a;
  logic [6:0] inject_bit_b;
  logic inject_double;

  // SCAN CHAINS
  // Chains 0 to 3 run through the quarters in order and end in the replay
  // partition.
  logic [QUARTERS:0][SCAN_CHAINS-1:0] scan_link;

  assign scan_link[0] = scan_in[SCAN_CHAINS-1:0];

  // LANE QUARTERS
  frb_quarter u_quarter0 (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_link[0]),
    .scan_out        (scan_link[1]),
    .lane_in         (lane_in[0*QUARTER_BITS +: QUARTER_BITS]),
    .lane_out        (lane_out[0*QUARTER_BITS +: QUARTER_BITS]),
    .cmd_pass        (cmd_pass),
    .cmd_write       (cmd_write),
    .cmd_entry       (cmd_entry),
    .cmd_read        (cmd_read),
    .cmd_buffer      (cmd_buffer),
    .cmd_report      (cmd_report),
    .cmd_issue       (cmd_issue),
    .inject_valid    (inject_valid[0]),
    .inject_lane     (inject_lane),
    .inject_bit_a    (inject_bit_a),
    .inject_bit_b    (inject_bit_b),
    .inject_double   (inject_double),
    .mask_valid      (mask_valid),
    .mask_report     (mask_report),
    .mask_buffer     (mask_buffer),
    .mask_lanes      (mask_lanes[0*QUARTER_LANES +: QUARTER_LANES]),
    .ecc_valid       (ecc_valid[0]),
    .ecc_single      (ecc_single[0*QUARTER_LANES +: QUARTER_LANES]),
    .ecc_double      (ecc_double[0*QUARTER_LANES +: QUARTER_LANES]),
    .page_pull       (page_pull[0]),
    .page_valid      (page_valid[0]),
    .page_number     (page_number[0*PAGE_BITS +: PAGE_BITS]),
    .page_lanes      (page_lanes[0*QUARTER_LANES +: QUARTER_LANES]),
    .page_more       (page_more[0]),
    .grp_line_valid  (quarter_line_valid[0]),
    .grp_line        (quarter_line[0*LINE_BITS +: LINE_BITS]),
    .grp_part        (quarter_part[0*QUARTER_LANES +: QUARTER_LANES]),
    .grp_holds       (quarter_holds[0*HOLD_BUFFERS +: HOLD_BUFFERS]),
    .grp_room        (quarter_room[0]),
    .grp_load_valid  (quarter_load_valid[0]),
    .grp_load_buffer (quarter_load_buffer[0*2 +: 2]),
    .grp_load_lanes  (quarter_load_lanes[8*0 +: 8]),
    .grp_load_single (quarter_load_single[0]),
    .grp_load_line   (quarter_load_line[0*LINE_BITS +: LINE_BITS]),
    .grp_step_valid  (link_step_valid),
    .grp_step_take   (link_step_take),
    .grp_step_line   (link_step_line),
    .grp_take        (link_take[0]),
    .grp_lead        (link_lead[0]),
    .grp_buffer      (link_buffer)
  );

  frb_quarter u_quarter1 (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_link[1]),
    .scan_out        (scan_link[2]),
    .lane_in         (lane_in[1*QUARTER_BITS +: QUARTER_BITS]),
    .lane_out        (lane_out[1*QUARTER_BITS +: QUARTER_BITS]),
    .cmd_pass        (cmd_pass),
    .cmd_write       (cmd_write),
    .cmd_entry       (cmd_entry),
    .cmd_read        (cmd_read),
    .cmd_buffer      (cmd_buffer),
    .cmd_report      (cmd_report),
    .cmd_issue       (cmd_issue),
    .inject_valid    (inject_valid[1]),
    .inject_lane     (inject_lane),
    .inject_bit_a    (inject_bit_a),
    .inject_bit_b    (inject_bit_b),
    .inject_double   (inject_double),
    .mask_valid      (mask_valid),
    .mask_report     (mask_report),
    .mask_buffer     (mask_buffer),
    .mask_lanes      (mask_lanes[1*QUARTER_LANES +: QUARTER_LANES]),
    .ecc_valid       (ecc_valid[1]),
    .ecc_single      (ecc_single[1*QUARTER_LANES +: QUARTER_LANES]),
    .ecc_double      (ecc_double[1*QUARTER_LANES +: QUARTER_LANES]),
    .page_pull       (page_pull[1]),
    .page_valid      (page_valid[1]),
    .page_number     (page_number[1*PAGE_BITS +: PAGE_BITS]),
    .page_lanes      (page_lanes[1*QUARTER_LANES +: QUARTER_LANES]),
    .page_more       (page_more[1]),
    .grp_line_valid  (quarter_line_valid[1]),
    .grp_line        (quarter_line[1*LINE_BITS +: LINE_BITS]),
    .grp_part        (quarter_part[1*QUARTER_LANES +: QUARTER_LANES]),
    .grp_holds       (quarter_holds[1*HOLD_BUFFERS +: HOLD_BUFFERS]),
    .grp_room        (quarter_room[1]),
    .grp_load_valid  (quarter_load_valid[1]),
    .grp_load_buffer (quarter_load_buffer[1*2 +: 2]),
    .grp_load_lanes  (quarter_load_lanes[8*1 +: 8]),
    .grp_load_single (quarter_load_single[1]),
    .grp_load_line   (quarter_load_line[1*LINE_BITS +: LINE_BITS]),
    .grp_step_valid  (link_step_valid),
    .grp_step_take   (link_step_take),
    .grp_step_line   (link_step_line),
    .grp_take        (link_take[1]),
    .grp_lead        (link_lead[1]),
    .grp_buffer      (link_buffer)
  );

  frb_quarter u_quarter2 (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_link[2]),
    .scan_out        (scan_link[3]),
    .lane_in         (lane_in[2*QUARTER_BITS +: QUARTER_BITS]),
    .lane_out        (lane_out[2*QUARTER_BITS +: QUARTER_BITS]),
    .cmd_pass        (cmd_pass),
    .cmd_write       (cmd_write),
    .cmd_entry       (cmd_entry),
    .cmd_read        (cmd_read),
    .cmd_buffer      (cmd_buffer),
    .cmd_report      (cmd_report),
    .cmd_issue       (cmd_issue),
    .inject_valid    (inject_valid[2]),
    .inject_lane     (inject_lane),
    .inject_bit_a    (inject_bit_a),
    .inject_bit_b    (inject_bit_b),
    .inject_double   (inject_double),
    .mask_valid      (mask_valid),
    .mask_report     (mask_report),
    .mask_buffer     (mask_buffer),
    .mask_lanes      (mask_lanes[2*QUARTER_LANES +: QUARTER_LANES]),
    .ecc_valid       (ecc_valid[2]),
    .ecc_single      (ecc_single[2*QUARTER_LANES +: QUARTER_LANES]),
    .ecc_double      (ecc_double[2*QUARTER_LANES +: QUARTER_LANES]),
    .page_pull       (page_pull[2]),
    .page_valid      (page_valid[2]),
    .page_number     (page_number[2*PAGE_BITS +: PAGE_BITS]),
    .page_lanes      (page_lanes[2*QUARTER_LANES +: QUARTER_LANES]),
    .page_more       (page_more[2]),
    .grp_line_valid  (quarter_line_valid[2]),
    .grp_line        (quarter_line[2*LINE_BITS +: LINE_BITS]),
    .grp_part        (quarter_part[2*QUARTER_LANES +: QUARTER_LANES]),
    .grp_holds       (quarter_holds[2*HOLD_BUFFERS +: HOLD_BUFFERS]),
    .grp_room        (quarter_room[2]),
    .grp_load_valid  (quarter_load_valid[2]),
    .grp_load_buffer (quarter_load_buffer[2*2 +: 2]),
    .grp_load_lanes  (quarter_load_lanes[8*2 +: 8]),
    .grp_load_single (quarter_load_single[2]),
    .grp_load_line   (quarter_load_line[2*LINE_BITS +: LINE_BITS]),
    .grp_step_valid  (link_step_valid),
    .grp_step_take   (link_step_take),
    .grp_step_line   (link_step_line),
    .grp_take        (link_take[2]),
    .grp_lead        (link_lead[2]),
    .grp_buffer      (link_buffer)
  );

  frb_quarter u_quarter3 (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_link[3]),
    .scan_out        (scan_link[4]),
    .lane_in         (lane_in[3*QUARTER_BITS +: QUARTER_BITS]),
    .lane_out        (lane_out[3*QUARTER_BITS +: QUARTER_BITS]),
    .cmd_pass        (cmd_pass),
    .cmd_write       (cmd_write),
    .cmd_entry       (cmd_entry),
    .cmd_read        (cmd_read),
    .cmd_buffer      (cmd_buffer),
    .cmd_report      (cmd_report),
    .cmd_issue       (cmd_issue),
    .inject_valid    (inject_valid[3]),
    .inject_lane     (inject_lane),
    .inject_bit_a    (inject_bit_a),
    .inject_bit_b    (inject_bit_b),
    .inject_double   (inject_double),
    .mask_valid      (mask_valid),
    .mask_report     (mask_report),
    .mask_buffer     (mask_buffer),
    .mask_lanes      (mask_lanes[3*QUARTER_LANES +: QUARTER_LANES]),
    .ecc_valid       (ecc_valid[3]),
    .ecc_single      (ecc_single[3*QUARTER_LANES +: QUARTER_LANES]),
    .ecc_double      (ecc_double[3*QUARTER_LANES +: QUARTER_LANES]),
    .page_pull       (page_pull[3]),
    .page_valid      (page_valid[3]),
    .page_number     (page_number[3*PAGE_BITS +: PAGE_BITS]),
    .page_lanes      (page_lanes[3*QUARTER_LANES +: QUARTER_LANES]),
    .page_more       (page_more[3]),
    .grp_line_valid  (quarter_line_valid[3]),
    .grp_line        (quarter_line[3*LINE_BITS +: LINE_BITS]),
    .grp_part        (quarter_part[3*QUARTER_LANES +: QUARTER_LANES]),
    .grp_holds       (quarter_holds[3*HOLD_BUFFERS +: HOLD_BUFFERS]),
    .grp_room        (quarter_room[3]),
    .grp_load_valid  (quarter_load_valid[3]),
    .grp_load_buffer (quarter_load_buffer[3*2 +: 2]),
    .grp_load_lanes  (quarter_load_lanes[8*3 +: 8]),
    .grp_load_single (quarter_load_single[3]),
    .grp_load_line   (quarter_load_line[3*LINE_BITS +: LINE_BITS]),
    .grp_step_valid  (link_step_valid),
    .grp_step_take   (link_step_take),
    .grp_step_line   (link_step_line),
    .grp_take        (link_take[3]),
    .grp_lead        (link_lead[3]),
    .grp_buffer      (link_buffer)
  );

  // REGROUPING LINK
  frb_regroup_link u_regroup (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .quarter_line_valid  (quarter_line_valid),
    .quarter_line        (quarter_line),
    .quarter_part        (quarter_part),
    .quarter_holds       (quarter_holds),
    .quarter_room        (quarter_room),
    .quarter_load_valid  (quarter_load_valid),
    .quarter_load_buffer (quarter_load_buffer),
    .quarter_load_lanes  (quarter_load_lanes),
    .quarter_load_single (quarter_load_single),
    .quarter_load_line   (quarter_load_line),
    .link_step_valid     (link_step_valid),
    .link_step_take      (link_step_take),
    .link_step_line      (link_step_line),
    .link_buffer         (link_buffer),
    .link_take           (link_take),
    .link_lead           (link_lead),
    .xfer_valid          (xfer_valid),
    .xfer_mask           (xfer_mask),
    .xfer_last           (xfer_last)
  );

  // REPLAY PARTITION
  logic out_valid;
  logic out_replay;
  logic [HEADER_BITS-1:0] out_header;
  logic park_valid;
  logic [WAVE_BITS-1:0] park_wave;
  logic release_valid;
  logic [WAVE_BITS-1:0] release_wave;
  logic reg_valid;
  logic [2:0] reg_op;
  logic [31:0] reg_data;
  logic [31:0] reg_mask;
  logic reg_done;
  logic [63:0] reg_rdata;
  logic ring_nonempty;

  frb_replay u_replay (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_link[QUARTERS]),
    .scan_out      (scan_out[SCAN_CHAINS-1:0]),
    .in_valid      (in_valid),
    .in_header     (in_header),
    .out_valid     (out_valid),
    .out_replay    (out_replay),
    .out_header    (out_header),
    .slot_req      (slot_req),
    .park_valid    (park_valid),
    .park_wave     (park_wave),
    .release_valid (release_valid),
    .release_wave  (release_wave),
    .cmd_pass      (cmd_pass),
    .cmd_write     (cmd_write),
    .cmd_entry     (cmd_entry),
    .cmd_read      (cmd_read),
    .cmd_buffer    (cmd_buffer),
    .cmd_report    (cmd_report),
    .cmd_issue     (cmd_issue),
    .mask_valid    (mask_valid),
    .mask_report   (mask_report),
    .mask_buffer   (mask_buffer),
    .mask_lanes    (mask_lanes),
    .ecc_valid     (ecc_valid[0]),
    .ecc_single    (ecc_single),
    .ecc_double    (ecc_double),
    .page_pull     (page_pull),
    .page_valid    (page_valid),
    .page_number   (page_number),
    .page_lanes    (page_lanes),
    .page_more     (page_more),
    .xfer_valid    (xfer_valid),
    .xfer_mask     (xfer_mask),
    .xfer_last     (xfer_last),
    .reg_valid     (reg_valid),
    .reg_op        (reg_op),
    .reg_data      (reg_data[7:0]),
    .reg_mask      (reg_mask),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .ring_nonempty (ring_nonempty)
  );

  assign scan_out[4] = 1'b0;

  // EAST COLUMN
  frb_east_column u_east_column (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .out_valid   (out_valid),
    .out_replay  (out_replay),
    .out_header  (out_header),
    .lane_out    (lane_out),
    .east_valid  (east_valid),
    .east_replay (east_replay),
    .east_header (east_header),
    .east_lane   (east_lane)
  );

  // SOUTH REGISTERS
  frb_south_regs u_south_regs (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .park_valid          (park_valid),
    .park_wave           (park_wave),
    .release_valid       (release_valid),
    .release_wave        (release_wave),
    .south_park_valid    (south_park_valid),
    .south_park_wave     (south_park_wave),
    .south_release_valid (south_release_valid),
    .south_release_wave  (south_release_wave)
  );

  // CORE-SIDE REGISTERS
  logic command_request;
  logic command_acknowledge;
  logic command_start_core;
  logic held_write;
  logic [5:0] held_index;
  logic [31:0] held_data;
  logic [31:0] held_mask;
  logic command_done;
  logic [63:0] command_response;
  logic [63:0] response_held;

  frb_handshake_core u_handshake_core (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .request       (command_request),
    .done          (command_done),
    .response      (command_response),
    .start         (command_start_core),
    .acknowledge   (command_acknowledge),
    .response_held (response_held)
  );

  frb_core_regs u_core_regs (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .start         (command_start_core),
    .held_write    (held_write),
    .held_index    (held_index),
    .held_data     (held_data),
    .held_mask     (held_mask),
    .done          (command_done),
    .response      (command_response),
    .reg_valid     (reg_valid),
    .reg_op        (reg_op),
    .reg_data      (reg_data),
    .reg_mask      (reg_mask),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .cmd_write     (cmd_write),
    .inject_valid  (inject_valid),
    .inject_lane   (inject_lane),
    .inject_bit_a  (inject_bit_a),
    .inject_bit_b  (inject_bit_b),
    .inject_double (inject_double)
  );

  // FABRIC SIDE
  logic fabric_write;
  logic [5:0] fabric_index;
  logic [31:0] fabric_write_data;
  logic [31:0] fabric_read_data;
  logic ring_data_load;
  logic [31:0] release_mask;
  logic core_reset_seen;
  logic core_running;
  logic command_start;
  logic command_write;
  logic [5:0] command_index;
  logic [31:0] command_data;
  logic [31:0] command_mask;
  logic handshake_idle;
  logic response_valid;

  frb_ahb_slave u_ahb_slave (
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hmastlock    (ahb_hmastlock),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .fabric_write     (fabric_write),
    .index            (fabric_index),
    .write_data       (fabric_write_data),
    .fabric_read_data (fabric_read_data),
    .ring_data_load   (ring_data_load),
    .release_mask     (release_mask),
    .core_reset_seen  (core_reset_seen),
    .core_running     (core_running),
    .command_start    (command_start),
    .command_write    (command_write),
    .command_index    (command_index),
    .command_data     (command_data),
    .command_mask     (command_mask),
    .handshake_idle   (handshake_idle),
    .response_valid   (response_valid),
    .response_low     (response_held[31:0])
  );

  frb_fabric_regs u_fabric_regs (
    .fabric_clk      (fabric_clk),
    .fabric_reset_n  (fabric_reset_n),
    .write           (fabric_write),
    .index           (fabric_index),
    .write_data      (fabric_write_data),
    .read_data       (fabric_read_data),
    .ring_data_load  (ring_data_load),
    .ring_data_high  (response_held[63:32]),
    .release_mask    (release_mask),
    .core_reset_seen (core_reset_seen),
    .core_running    (core_running),
    .core_reset_n    (rst_n),
    .ring_nonempty   (ring_nonempty),
    .irq_fault       (irq_fault)
  );

  frb_handshake_fabric u_handshake_fabric (
    .fabric_clk     (fabric_clk),
    .core_running   (core_running),
    .start          (command_start),
    .command_write  (command_write),
    .command_index  (command_index),
    .command_data   (command_data),
    .command_mask   (command_mask),
    .acknowledge    (command_acknowledge),
    .request        (command_request),
    .held_write     (held_write),
    .held_index     (held_index),
    .held_data      (held_data),
    .held_mask      (held_mask),
    .idle           (handshake_idle),
    .response_valid (response_valid)
  );

endmodule

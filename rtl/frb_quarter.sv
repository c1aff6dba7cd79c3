// Lane quarter: eight lanes of pass-through, log SRAMs, replay correction and regrouping.
module frb_quarter
  import frb_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,

  // LANE WORDS
  input  logic [QUARTER_BITS-1:0]  lane_in,        // t+1
  output logic [QUARTER_BITS-1:0]  lane_out,       // t+5

  // SLOT COMMAND, t+3
  input  logic                     cmd_pass,
  input  logic                     cmd_write,
  input  logic [ENTRY_BITS-1:0]    cmd_entry,
  input  logic                     cmd_read,
  input  logic [1:0]               cmd_buffer,
  input  logic                     cmd_report,
  input  logic                     cmd_issue,
  input  logic                     inject_valid,
  input  logic [2:0]               inject_lane,
  input  logic [6:0]               inject_bit_a,
  input  logic [6:0]               inject_bit_b,
  input  logic                     inject_double,

  // LANES OF THE READ ENTRY, t+5
  input  logic                     mask_valid,
  input  logic                     mask_report,
  input  logic [1:0]               mask_buffer,
  input  logic [QUARTER_LANES-1:0] mask_lanes,

  // CORRECTION RESULT
  output logic                     ecc_valid,
  output logic [QUARTER_LANES-1:0] ecc_single,
  output logic [QUARTER_LANES-1:0] ecc_double,

  // PAGES OF A REPORT READ
  input  logic                     page_pull,
  output logic                     page_valid,
  output logic [PAGE_BITS-1:0]     page_number,
  output logic [QUARTER_LANES-1:0] page_lanes,
  output logic                     page_more,

  // REGROUPING LINK
  output logic                     grp_line_valid,
  output logic [LINE_BITS-1:0]     grp_line,
  output logic [QUARTER_LANES-1:0] grp_part,
  output logic [HOLD_BUFFERS-1:0]  grp_holds,
  output logic                     grp_room,
  output logic                     grp_load_valid,
  output logic [1:0]               grp_load_buffer,
  output logic [QUARTER_LANES-1:0] grp_load_lanes,
  output logic                     grp_load_single,
  output logic [LINE_BITS-1:0]     grp_load_line,
  input  logic                     grp_step_valid,
  input  logic                     grp_step_take,
  input  logic [LINE_BITS-1:0]     grp_step_line,
  input  logic                     grp_take,
  input  logic                     grp_lead,
  input  logic [1:0]               grp_buffer
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0] unused_scan_in;
  assign unused_scan_in = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // LOCAL RESET
  logic rst_q;

  always_ff @(posedge core_clk) begin
    rst_q <= rst_n;
  end

  // INJECTION
  // The fields are held from the injected write on, so a second write beat still sees them.
  logic [2:0]               inject_lane_q;
  logic [6:0]               inject_bit_a_q;
  logic [6:0]               inject_bit_b_q;
  logic                     inject_double_q;
  logic [WORD_BITS-1:0]     inject_flip;
  logic [BEATS-1:0]         inject_beat_q;

  always_ff @(posedge core_clk) begin
    if (cmd_write && inject_valid) begin
      inject_lane_q   <= inject_lane;
      inject_bit_a_q  <= inject_bit_a;
      inject_bit_b_q  <= inject_bit_b;
      inject_double_q <= inject_double;
    end
  end

  always_comb begin
    inject_flip = '0;
    inject_flip[inject_bit_a_q] = 1'b1;
    if (inject_double_q) begin
      inject_flip[inject_bit_b_q] = 1'b1;
    end
  end

  // Beat k of an injected write reaches its SRAMs k cycles after stage 4
  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      inject_beat_q <= '0;
    end else begin
      inject_beat_q[0] <= cmd_write && inject_valid;
      for (int beat = 1; beat < BEATS; beat++) begin
        inject_beat_q[beat] <= inject_beat_q[beat-1];
      end
    end
  end

  // READ PIPELINE
  // A read of lanes 0 to 3 and 4 to 7 takes two beats at 16 lanes per cycle, one at 32.
  logic                  write4_q;
  logic                  access4_q;
  logic                  replay4_q;
  logic [1:0]            buffer4_q;
  logic [BEATS-1:0]      read_beat_q;       // read data of beat k arrives
  logic [BEATS-1:0]      correct_beat_q;    // corrected words of beat k
  logic [BEATS+1:0]      replay_q;
  logic [1:0]            buffer_q [BEATS+2];

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      write4_q       <= 1'b0;
      access4_q      <= 1'b0;
      read_beat_q    <= '0;
      correct_beat_q <= '0;
    end else begin
      write4_q       <= cmd_write;
      access4_q      <= cmd_write || cmd_read || cmd_report;
      read_beat_q[0] <= access4_q && !write4_q;
      for (int beat = 1; beat < BEATS; beat++) begin
        read_beat_q[beat] <= read_beat_q[beat-1];
      end
      correct_beat_q <= read_beat_q;
    end
  end

  always_ff @(posedge core_clk) begin
    replay4_q   <= cmd_read;
    buffer4_q   <= cmd_buffer;
    replay_q    <= {replay_q[BEATS:0], replay4_q};
    buffer_q[0] <= buffer4_q;
    for (int stage = 1; stage < BEATS + 2; stage++) begin
      buffer_q[stage] <= buffer_q[stage-1];
    end
  end

  // The second beat's lanes take the command one cycle late from this copy
  if (BEATS > 1) begin : g_entry
    logic [ENTRY_BITS-1:0] entry4_q;

    always_ff @(posedge core_clk) begin
      entry4_q <= cmd_entry;
    end
  end

  // LANES
  logic [WORD_BITS-1:0]  read_data [QUARTER_LANES];
  logic [LANE_BITS-1:0]  corrected [LOG_LANES];
  logic [PAGE_BITS-1:0]  page [QUARTER_LANES];
  logic [1:0]            group_buffer;
  logic [QUARTER_LANES*LINE_BITS-1:0] group_lines;
  logic [QUARTER_LANES*LINE_BITS-1:0] fill_lines;
  logic [QUARTER_LANES*HOLD_BUFFERS-1:0] issue_select;

  for (genvar lane = 0; lane < QUARTER_LANES; lane++) begin : g_lane
    localparam int BEAT = lane / LOG_LANES;

    logic                    sram_ce;
    logic                    sram_we;
    logic [ENTRY_BITS-1:0]   sram_addr;
    logic [HOLD_BUFFERS-1:0] hold_load;
    logic                    page_load;
    logic                    data_hold;

    if (BEAT == 0) begin : g_first
      assign sram_ce   = cmd_write || cmd_read || cmd_report;
      assign sram_we   = cmd_write;
      assign sram_addr = cmd_entry;
      assign data_hold = 1'b0;
    end else begin : g_second
      assign sram_ce   = access4_q;
      assign sram_we   = write4_q;
      assign sram_addr = g_entry.entry4_q;
      assign data_hold = write4_q;
    end

    for (genvar buffer = 0; buffer < HOLD_BUFFERS; buffer++) begin : g_load
      assign hold_load[buffer] = correct_beat_q[BEAT] && replay_q[BEAT+1] && (buffer_q[BEAT+1] == 2'(buffer));
    end

    assign page_load = correct_beat_q[BEAT] && !replay_q[BEAT+1];

    frb_lane u_lane (
      .clk            (core_clk),
      .rst_n          (rst_q),
      .scan_en        (scan_en),
      .lane_in        (lane_in[lane*LANE_BITS +: LANE_BITS]),
      .pass           (cmd_pass),
      .data_hold      (data_hold),
      .inject         (inject_beat_q[BEAT] && (inject_lane_q == 3'(lane))),
      .inject_flip    (inject_flip),
      .lane_out       (lane_out[lane*LANE_BITS +: LANE_BITS]),
      .sram_ce        (sram_ce),
      .sram_we        (sram_we),
      .sram_addr      (sram_addr),
      .read_data      (read_data[lane]),
      .corrected      (corrected[lane % LOG_LANES]),
      .hold_load      (hold_load),
      .page_load      (page_load),
      .page           (page[lane]),
      .group_buffer   (group_buffer),
      .group_line     (group_lines[lane*LINE_BITS +: LINE_BITS]),
      .fill_line      (fill_lines[lane*LINE_BITS +: LINE_BITS]),
      .issue_select   (issue_select[lane*HOLD_BUFFERS +: HOLD_BUFFERS])
    );
  end

  // DECODERS
  logic [LOG_LANES-1:0] single [BEATS];
  logic [LOG_LANES-1:0] double [BEATS];

  for (genvar log_lane = 0; log_lane < LOG_LANES; log_lane++) begin : g_decode
    logic [WORD_BITS-1:0] beat_data;
    logic                 lane_single;
    logic                 lane_double;

    // BEATS is 1 or 2, so the second beat's SRAMs are the only other source
    if (BEATS > 1) begin : g_two_beats
      logic second_q;                                   // own copy of read_beat_q[1], for fan-out

      always_ff @(posedge core_clk) begin
        second_q <= read_beat_q[0];
      end

      assign beat_data = second_q ? read_data[LOG_LANES + log_lane] : read_data[log_lane];
    end else begin : g_one_beat
      assign beat_data = read_data[log_lane];
    end

    frb_lane_decode u_decode (
      .clk       (core_clk),
      .read_data (beat_data),
      .single    (lane_single),
      .double    (lane_double),
      .corrected (corrected[log_lane])
    );

    for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
      assign single[beat][log_lane] = lane_single;
      assign double[beat][log_lane] = lane_double;
    end
  end

  // CORRECTION RESULT
  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      ecc_valid  <= 1'b0;
      ecc_single <= '0;
      ecc_double <= '0;
    end else begin
      ecc_valid <= read_beat_q[BEATS-1];
      for (int beat = 0; beat < BEATS; beat++) begin
        if (read_beat_q[beat]) begin
          ecc_single[beat*LOG_LANES +: LOG_LANES] <= single[beat];
          ecc_double[beat*LOG_LANES +: LOG_LANES] <= double[beat];
        end
      end
    end
  end

  // READ ENTRY LANES
  logic                     mask_pending_q;
  logic                     mask_report_q;
  logic [1:0]               mask_buffer_q;
  logic [QUARTER_LANES-1:0] mask_lanes_q;
  logic                     mask_apply;
  logic [QUARTER_LANES-1:0] good_lanes;

  assign mask_apply = ecc_valid && mask_pending_q;
  assign good_lanes = mask_lanes_q & ~ecc_double;

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      mask_pending_q <= 1'b0;
    end else if (mask_valid) begin
      mask_pending_q <= 1'b1;
    end else if (mask_apply) begin
      mask_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (mask_valid) begin
      mask_report_q <= mask_report;
      mask_buffer_q <= mask_buffer;
      mask_lanes_q  <= mask_lanes;
    end
  end

  // PAGE GROUPING
  logic [QUARTER_LANES*PAGE_BITS-1:0] pages;

  for (genvar lane = 0; lane < QUARTER_LANES; lane++) begin : g_page
    assign pages[lane*PAGE_BITS +: PAGE_BITS] = page[lane];
  end

  frb_q_pages u_pages (
    .clk         (core_clk),
    .rst_n       (rst_q),
    .load        (mask_apply && mask_report_q),
    .load_lanes  (good_lanes),
    .pages       (pages),
    .page_pull   (page_pull),
    .page_valid  (page_valid),
    .page_number (page_number),
    .page_lanes  (page_lanes),
    .page_more   (page_more)
  );

  // LINE GROUPING
  frb_q_group u_group (
    .clk             (core_clk),
    .rst_n           (rst_q),
    .load_valid      (mask_apply && !mask_report_q),
    .load_buffer     (mask_buffer_q),
    .load_lanes      (good_lanes),
    .group_buffer    (group_buffer),
    .group_lines     (group_lines),
    .fill_lines      (fill_lines),
    .issue           (cmd_issue),
    .issue_select    (issue_select),
    .grp_line_valid  (grp_line_valid),
    .grp_line        (grp_line),
    .grp_part        (grp_part),
    .grp_holds       (grp_holds),
    .grp_room        (grp_room),
    .grp_load_valid  (grp_load_valid),
    .grp_load_buffer (grp_load_buffer),
    .grp_load_lanes  (grp_load_lanes),
    .grp_load_single (grp_load_single),
    .grp_load_line   (grp_load_line),
    .grp_step_valid  (grp_step_valid),
    .grp_step_take   (grp_step_take),
    .grp_step_line   (grp_step_line),
    .grp_take        (grp_take),
    .grp_lead        (grp_lead),
    .grp_buffer      (grp_buffer)
  );

endmodule

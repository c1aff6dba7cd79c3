// One lane of a quarter: pass-through stages, SRAM port, hold buffer words and output merge.
module frb_lane
  import frb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // PASS-THROUGH
  input  logic [LANE_BITS-1:0]       lane_in,        // t+1
  input  logic                       pass,           // t+3
  input  logic                       data_hold,      // keep stage 4 for a second write beat
  input  logic                       inject,         // with the write: flip bits of the stored word
  input  logic [WORD_BITS-1:0]       inject_flip,
  output logic [LANE_BITS-1:0]       lane_out,       // t+5

  // SRAM COMMAND, REGISTERED HERE
  input  logic                       sram_ce,
  input  logic                       sram_we,
  input  logic [ENTRY_BITS-1:0]      sram_addr,
  output logic [WORD_BITS-1:0]       read_data,

  // HOLD BUFFER AND PAGE FILL
  input  logic [LANE_BITS-1:0]       corrected,
  input  logic [HOLD_BUFFERS-1:0]    hold_load,
  input  logic                       page_load,
  output logic [PAGE_BITS-1:0]       page,

  // GROUPING TAPS
  input  logic [1:0]                 group_buffer,
  output logic [LINE_BITS-1:0]       group_line,
  output logic [LINE_BITS-1:0]       fill_line,      // line of the word last written to a hold buffer

  // ISSUE
  input  logic [HOLD_BUFFERS-1:0]    issue_select    // t+3, one-hot buffer when the lane is in the issued part
);

  logic [LANE_BITS-1:0]    stage2_q;
  logic [WORD_BITS-1:0]    encoded;
  logic [WORD_BITS-1:0]    stage3_q;
  logic [WORD_BITS-1:0]    stage4_q;
  logic                    pass4_q;
  logic [HOLD_BUFFERS-1:0] issue4_q;
  logic                    ce4_q;
  logic                    we4_q;
  logic [ENTRY_BITS-1:0]   addr4_q;
  logic [LANE_BITS-1:0]    hold_q [HOLD_BUFFERS];
  logic [PAGE_BITS-1:0]    page_q;
  logic [LANE_BITS-1:0]    issue_word;

  // STAGES 2 AND 3
  always_ff @(posedge clk) begin
    stage2_q <= lane_in;
    stage3_q <= encoded;
  end

  frb_secded_encode u_encode (
    .data (stage2_q),
    .word (encoded)
  );

  // STAGE 4
  always_ff @(posedge clk) begin
    if (!data_hold) begin
      stage4_q <= stage3_q;
    end
    addr4_q <= sram_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass4_q  <= 1'b0;
      issue4_q <= '0;
      ce4_q    <= 1'b0;
      we4_q    <= 1'b0;
    end else begin
      pass4_q  <= pass;
      issue4_q <= issue_select;
      ce4_q    <= sram_ce;
      we4_q    <= sram_we;
    end
  end

  // LOG SRAM
  // The SRAM is kept idle during scan shift, when the command flops hold chain data.
  frb_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (ce4_q && !scan_en),
    .we    (we4_q),
    .addr  (addr4_q),
    .wdata (stage4_q ^ (inject ? inject_flip : '0)),
    .rdata (read_data)
  );

  // HOLD BUFFERS
  for (genvar buffer = 0; buffer < HOLD_BUFFERS; buffer++) begin : g_hold
    logic gated_clk;

    frb_clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_load[buffer] || !rst_n),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    logic [LANE_BITS-1:0] word_q;

    always_ff @(posedge gated_clk) begin
      word_q <= corrected;
    end

    assign hold_q[buffer] = word_q;
  end

  // LINE OF THE LAST FILL
  logic                 fill_clk;
  logic [LINE_BITS-1:0] fill_line_q;

  frb_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      ((hold_load != '0) || !rst_n),
    .test_enable (scan_en),
    .gclk        (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_line_q <= corrected[VA_LSB + LINE_LSB +: LINE_BITS];
  end

  assign fill_line = fill_line_q;

  // PAGE OF A REPORT READ
  logic page_clk;

  frb_clock_gate u_page_gate (
    .clk         (clk),
    .enable      (page_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (page_clk)
  );

  always_ff @(posedge page_clk) begin
    page_q <= corrected[VA_LSB + PAGE_LSB +: PAGE_BITS];
  end

  assign page = page_q;

  // GROUPING TAPS
  assign group_line = hold_q[group_buffer][VA_LSB + LINE_LSB +: LINE_BITS];

  // OUTPUT MERGE
  always_comb begin
    issue_word = '0;
    for (int buffer = 0; buffer < HOLD_BUFFERS; buffer++) begin
      issue_word = issue_word | (hold_q[buffer] & {LANE_BITS{issue4_q[buffer]}});
    end
  end

  always_ff @(posedge clk) begin
    if (pass4_q) begin
      lane_out <= stage4_q[LANE_BITS-1:0];
    end else begin
      lane_out <= issue_word;
    end
  end

endmodule

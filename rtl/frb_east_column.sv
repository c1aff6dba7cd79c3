// East boundary registers for pass-through requests and replay transfers.
module frb_east_column
  import frb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,                        // straight from the pin
  input  logic out_valid,
  input  logic out_replay,
  input  logic [HEADER_BITS-1:0] out_header,
  input  logic [LANES*LANE_BITS-1:0] lane_out,
  output logic east_valid,
  output logic east_replay,
  output logic [HEADER_BITS-1:0] east_header,
  output logic [LANES*LANE_BITS-1:0] east_lane
);

  logic east_valid_q;
  logic east_replay_q;
  logic [HEADER_BITS-1:0] east_header_q;
  logic [LANES*LANE_BITS-1:0] east_lane_q;

  // RESET COPIES
  // Each column stretch takes the core reset from a register of its own, one for each quarter's
  // lane bits and one for the header, instead of from the top's one reset register. A copy is
  // loaded from the pin in the same cycle as that register, so the outputs still clear from the
  // third cycle of the reset, and each copy's fan-out stays beside one strip.
  logic [QUARTERS-1:0] lane_reset_n_q;
  logic header_reset_n_q;

  always_ff @(posedge core_clk) begin
    lane_reset_n_q <= {QUARTERS{core_rst_n}};
    header_reset_n_q <= core_rst_n;
  end

  // STAGE 6
  always_ff @(posedge core_clk) begin
    if (!header_reset_n_q) begin
      east_valid_q <= 1'b0;
      east_replay_q <= 1'b0;
      east_header_q <= '0;
    end else begin
      east_valid_q <= out_valid;
      east_replay_q <= out_replay;
      east_header_q <= out_header;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int q = 0; q < QUARTERS; q++) begin
      if (!lane_reset_n_q[q]) begin
        east_lane_q[q*QUARTER_BITS +: QUARTER_BITS] <= '0;
      end else begin
        east_lane_q[q*QUARTER_BITS +: QUARTER_BITS] <= lane_out[q*QUARTER_BITS +: QUARTER_BITS];
      end
    end
  end

  assign east_valid = east_valid_q;
  assign east_replay = east_replay_q;
  assign east_header = east_header_q;
  assign east_lane = east_lane_q;

endmodule

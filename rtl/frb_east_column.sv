// East boundary registers for pass-through requests and replay transfers.
module frb_east_column
  import frb_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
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

  // STAGE 6
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      east_valid_q <= 1'b0;
      east_replay_q <= 1'b0;
      east_header_q <= '0;
      east_lane_q <= '0;
    end else begin
      east_valid_q <= out_valid;
      east_replay_q <= out_replay;
      east_header_q <= out_header;
      east_lane_q <= lane_out;
    end
  end

  assign east_valid = east_valid_q;
  assign east_replay = east_replay_q;
  assign east_header = east_header_q;
  assign east_lane = east_lane_q;

endmodule

// West boundary registers for the request and the slot request output.
module frb_west_column
  import frb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,                        // straight from the pin
  input  logic west_valid,
  input  logic [HEADER_BITS-1:0] west_header,
  input  logic [LANES*LANE_BITS-1:0] west_lane,
  input  logic slot_req,
  output logic valid,
  output logic [HEADER_BITS-1:0] header,
  output logic [LANES*LANE_BITS-1:0] lane,
  output logic west_slot_req
);

  logic west_valid_q;
  logic [HEADER_BITS-1:0] west_header_q;
  logic [LANES*LANE_BITS-1:0] west_lane_q;
  logic west_slot_req_q;

  // STAGE 1
  // The valid register takes the pin reset, not the registered copy, so that
  // a request in the first cycle after reset is accepted.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      west_valid_q <= 1'b0;
    end else begin
      west_valid_q <= west_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    west_header_q <= west_header;
    west_lane_q <= west_lane;
  end

  // SLOT REQUEST
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      west_slot_req_q <= 1'b1;
    end else begin
      west_slot_req_q <= slot_req;
    end
  end

  assign valid = west_valid_q;
  assign header = west_header_q;
  assign lane = west_lane_q;
  assign west_slot_req = west_slot_req_q;

endmodule

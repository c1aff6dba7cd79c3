// Error check of one read lane word, with a register between syndrome and correction.
module frb_lane_decode
  import frb_pkg::*;
  import frb_secded_pkg::*;
(
  input  logic                 clk,
  input  logic [WORD_BITS-1:0] read_data,     // read cycle
  output logic                 single,        // read cycle
  output logic                 double,        // read cycle
  output logic [LANE_BITS-1:0] corrected      // cycle after the read
);

  logic [SYNDROME_BITS-1:0] syndrome;
  logic [LANE_BITS-1:0]     data_q;
  logic [SYNDROME_BITS-1:0] syndrome_q;
  logic                     single_q;

  frb_secded_check u_check (
    .word     (read_data),
    .syndrome (syndrome),
    .single   (single),
    .double   (double)
  );

  // SYNDROME REGISTER
  // The 128-bit check and the bit flip do not fit one cycle after the SRAM access.
  always_ff @(posedge clk) begin
    data_q     <= read_data[LANE_BITS-1:0];
    syndrome_q <= syndrome;
    single_q   <= single;
  end

  frb_secded_correct u_correct (
    .data      (data_q),
    .syndrome  (syndrome_q),
    .single    (single_q),
    .corrected (corrected)
  );

endmodule

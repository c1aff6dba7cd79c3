// Syndrome and error class of one stored lane word.
module frb_secded_check
  import frb_pkg::*;
  import frb_secded_pkg::*;
(
  input  logic [WORD_BITS-1:0]     word,
  output logic [SYNDROME_BITS-1:0] syndrome,
  output logic                     single,   // odd error count, corrected
  output logic                     double    // even nonzero error count, not correctable
);

  logic [LANE_BITS-1:0] data;
  logic                 parity_error;

  assign data = word[LANE_BITS-1:0];

  always_comb begin
    for (int check = 0; check < SYNDROME_BITS; check++) begin
      syndrome[check] = word[LANE_BITS + check] ^ (^(data & COVERS[check*LANE_BITS +: LANE_BITS]));
    end
  end

  assign parity_error = ^word;
  assign single = parity_error;
  assign double = !parity_error && (syndrome != '0);

endmodule

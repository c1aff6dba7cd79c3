// Check bits of the extended Hamming code for one 120-bit lane word.
module frb_secded_encode
  import frb_pkg::*;
  import frb_secded_pkg::*;
(
  input  logic [LANE_BITS-1:0] data,
  output logic [WORD_BITS-1:0] word
);

  logic [SYNDROME_BITS-1:0] checks;

  always_comb begin
    for (int check = 0; check < SYNDROME_BITS; check++) begin
      checks[check] = ^(data & COVERS[check*LANE_BITS +: LANE_BITS]);
    end
  end

  // Overall parity makes the whole 128-bit word even. Folding the check bits in leaves one XOR tree
  // over the data bits whose position has an even number of ones.
  assign word = {^(data & PARITY_COVER), checks, data};

endmodule

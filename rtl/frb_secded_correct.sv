// Flips the data bit that a single-error syndrome points at.
module frb_secded_correct
  import frb_pkg::*;
  import frb_secded_pkg::*;
(
  input  logic [LANE_BITS-1:0]     data,
  input  logic [SYNDROME_BITS-1:0] syndrome,
  input  logic                     single,
  output logic [LANE_BITS-1:0]     corrected
);

  // A syndrome of 0 or a power of two names a check bit, so no data bit flips
  always_comb begin
    for (int index = 0; index < LANE_BITS; index++) begin
      corrected[index] = data[index] ^ (single && (syndrome == POSITIONS[index*SYNDROME_BITS +: SYNDROME_BITS]));
    end
  end

endmodule

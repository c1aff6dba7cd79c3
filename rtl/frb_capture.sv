// Capture decision and park state of every wave.
module frb_capture
  import frb_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 valid,
  input  logic [WAVE_BITS-1:0] wave,
  input  logic                 faulted,
  input  logic                 unpark_req,
  input  logic [WAVE_BITS-1:0] unpark_wave,
  output logic                 capture,
  output logic                 unpark,
  output logic [WAVES-1:0]     parked,
  output logic                 park_valid,
  output logic [WAVE_BITS-1:0] park_wave,
  output logic                 release_valid,
  output logic [WAVE_BITS-1:0] release_wave
);

  logic [WAVES-1:0] parked_q;
  logic park_set;

  // DECISION
  assign capture = valid & (faulted | parked_q[wave]);
  assign park_set = valid & faulted & ~parked_q[wave];

  // The unpark request already needs the wave parked, so any valid request
  // of that wave is a capture and cancels it. This keeps the cancel off the
  // park lookup.
  assign unpark = unpark_req & ~(valid & (wave == unpark_wave));

  // PARK STATE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      parked_q <= '0;
    end else begin
      for (int w = 0; w < WAVES; w++) begin
        if (park_set && wave == WAVE_BITS'(w)) begin
          parked_q[w] <= 1'b1;
        end else if (unpark && unpark_wave == WAVE_BITS'(w)) begin
          parked_q[w] <= 1'b0;
        end
      end
    end
  end

  assign parked = parked_q;

  // SOUTH PULSES
  // Three registers, so the pulse leaves the partition in d+3.
  logic [2:0] park_valid_q;
  logic [WAVE_BITS-1:0] park_wave_q [3];
  logic [2:0] release_valid_q;
  logic [WAVE_BITS-1:0] release_wave_q [3];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      park_valid_q <= '0;
      release_valid_q <= '0;
      for (int i = 0; i < 3; i++) begin
        park_wave_q[i] <= '0;
        release_wave_q[i] <= '0;
      end
    end else begin
      park_valid_q <= {park_valid_q[1:0], park_set};
      park_wave_q[0] <= park_set ? wave : '0;
      park_wave_q[1] <= park_wave_q[0];
      park_wave_q[2] <= park_wave_q[1];
      release_valid_q <= {release_valid_q[1:0], unpark};
      release_wave_q[0] <= unpark ? unpark_wave : '0;
      release_wave_q[1] <= release_wave_q[0];
      release_wave_q[2] <= release_wave_q[1];
    end
  end

  assign park_valid = park_valid_q[2];
  assign park_wave = park_wave_q[2];
  assign release_valid = release_valid_q[2];
  assign release_wave = release_wave_q[2];

endmodule

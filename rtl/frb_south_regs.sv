// South output registers for the park and release pulses to the wave scheduler.
module frb_south_regs
  import frb_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic park_valid,
  input  logic [WAVE_BITS-1:0] park_wave,
  input  logic release_valid,
  input  logic [WAVE_BITS-1:0] release_wave,
  output logic south_park_valid,
  output logic [WAVE_BITS-1:0] south_park_wave,
  output logic south_release_valid,
  output logic [WAVE_BITS-1:0] south_release_wave
);

  logic park_valid_q;
  logic [WAVE_BITS-1:0] park_wave_q;
  logic release_valid_q;
  logic [WAVE_BITS-1:0] release_wave_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      park_valid_q <= 1'b0;
      park_wave_q <= '0;
      release_valid_q <= 1'b0;
      release_wave_q <= '0;
    end else begin
      park_valid_q <= park_valid;
      park_wave_q <= park_wave;
      release_valid_q <= release_valid;
      release_wave_q <= release_wave;
    end
  end

  assign south_park_valid = park_valid_q;
  assign south_park_wave = park_wave_q;
  assign south_release_valid = release_valid_q;
  assign south_release_wave = release_wave_q;

endmodule

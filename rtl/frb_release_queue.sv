// Waves whose slot masks a release has emptied, taken lowest first.
module frb_release_queue
  import frb_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic [WAVES-1:0]     wave_ready,
  input  logic                 requeue,
  input  logic [WAVE_BITS-1:0] requeue_wave,
  input  logic                 take,
  output logic                 ready_any,
  output logic [WAVE_BITS-1:0] ready_wave
);

  logic [WAVES-1:0] ready_q;
  logic [WAVES-1:0] taken;

  frb_find_first #(
    .WIDTH (WAVES)
  ) u_lowest (
    .bits  (ready_q),
    .found (ready_any),
    .index (ready_wave)
  );

  // A release in the cycle of the take leaves the wave queued.
  assign taken = take ? (WAVES'(1) << ready_wave) : '0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= (ready_q & ~taken) | wave_ready | (requeue ? (WAVES'(1) << requeue_wave) : '0);
    end
  end

endmodule

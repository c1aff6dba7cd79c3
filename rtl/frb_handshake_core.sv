// Core side of the four-phase handshake that carries register commands from the fabric domain.
module frb_handshake_core (
  input  logic core_clk,
  input  logic rst_n,
  input  logic request,                           // from the fabric domain
  input  logic done,
  input  logic [63:0] response,
  output logic start,
  output logic acknowledge,
  output logic [63:0] response_held
);

  logic request_sync;
  logic seen_low_q;
  logic busy_q;
  logic acknowledge_q;
  logic [63:0] response_q;

  // REQUEST SYNCHRONISER
  // Left without a reset so that a request held high across a core reset is
  // seen as high, and never taken as new, when the reset ends.
  frb_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // A request counts as new only once it has been seen low since the reset.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      seen_low_q <= 1'b0;
    end else if (!request_sync) begin
      seen_low_q <= 1'b1;
    end
  end

  assign start = request_sync && seen_low_q && !busy_q && !acknowledge_q;

  // COMMAND IN PROGRESS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
    end else if (done) begin
      busy_q <= 1'b0;
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else if (done) begin
      acknowledge_q <= 1'b1;
    end else if (!request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  // HELD RESPONSE
  // No reset, so that the fabric side can still sample it while a core reset
  // clears the acknowledge behind its synchroniser.
  always_ff @(posedge core_clk) begin
    if (done) begin
      response_q <= response;
    end
  end

  assign acknowledge = acknowledge_q;
  assign response_held = response_q;

endmodule

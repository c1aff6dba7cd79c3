// Fabric side of the four-phase handshake that carries register commands to the core domain.
module frb_handshake_fabric (
  input  logic fabric_clk,
  input  logic core_running,                      // synchronised core reset, 0 while the core is in reset
  input  logic start,
  input  logic command_write,
  input  logic [5:0] command_index,
  input  logic [31:0] command_data,
  input  logic [31:0] command_mask,
  input  logic acknowledge,                       // from the core domain
  output logic request,
  output logic held_write,
  output logic [5:0] held_index,
  output logic [31:0] held_data,
  output logic [31:0] held_mask,
  output logic idle,
  output logic response_valid
);

  logic acknowledge_sync;
  logic request_q;
  logic held_write_q;
  logic [5:0] held_index_q;
  logic [31:0] held_data_q;
  logic [31:0] held_mask_q;
  logic load;

  // ACKNOWLEDGE SYNCHRONISER
  // Left without a reset so that it shows the true acknowledge at the end of a
  // fabric reset, which lasts longer than the two stages.
  frb_sync u_acknowledge_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign idle = !request_q && !acknowledge_sync && core_running;
  assign load = start && idle;
  assign response_valid = request_q && acknowledge_sync && core_running;

  // REQUEST
  // The fabric reset leaves the request alone, so that a command already
  // passed to the core domain finishes once and a new one waits for the
  // acknowledge to fall. Only the core reset withdraws it.
  always_ff @(posedge fabric_clk) begin
    if (!core_running) begin
      request_q <= 1'b0;
    end else if (response_valid) begin
      request_q <= 1'b0;
    end else if (load) begin
      request_q <= 1'b1;
    end
  end

  // HELD COMMAND
  always_ff @(posedge fabric_clk) begin
    if (load) begin
      held_write_q <= command_write;
      held_index_q <= command_index;
      held_data_q <= command_data;
      held_mask_q <= command_mask;
    end
  end

  assign request = request_q;
  assign held_write = held_write_q;
  assign held_index = held_index_q;
  assign held_data = held_data_q;
  assign held_mask = held_mask_q;

endmodule

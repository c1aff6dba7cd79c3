// Registered copies of the core and fabric resets.
module frb_reset_pipe (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  output logic rst_n,                             // partitions and core-side logic
  output logic fabric_reset_n                     // fabric registers behind the slave
);

  logic core_reset_n_q;
  logic fabric_reset_n_q;

  always_ff @(posedge core_clk) begin
    core_reset_n_q <= core_rst_n;
  end

  // The slave itself takes the pin, so that it accepts an address phase in the
  // first cycle after the reset. The registers it writes are cleared a cycle
  // later, before any data phase can reach them.
  always_ff @(posedge fabric_clk) begin
    fabric_reset_n_q <= fabric_rst_n;
  end

  assign rst_n = core_reset_n_q;
  assign fabric_reset_n = fabric_reset_n_q;

endmodule

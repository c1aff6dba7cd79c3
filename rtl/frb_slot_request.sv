// Request for empty west slots.
module frb_slot_request
  import frb_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                read_ready,
  input  logic [2:0]          free_buffers,
  input  logic                report_req,
  input  logic [7:0]          pending_transfers,
  input  logic [ENTRY_BITS:0] free_count,
  output logic                slot_req
);

  // The count is sampled in cycle c-1 and a requested slot reaches the
  // decision in c+5, so the decisions of c-1 to c+4 can still take an entry.
  localparam int RESERVE = 6;

  // A request made in cycle c brings its empty slot to the decision in c+5,
  // so the requests of the last six cycles cover work that is still waiting.
  localparam int HISTORY = 6;

`ifdef FRB_LANES_16
  // A log read needs the slot before it and the one after it free of SRAM
  // commands, so it asks for two slots.
  localparam int READ_SLOTS = 2;
`else
  localparam int READ_SLOTS = 1;
`endif

  logic slot_req_q;
  logic [HISTORY-1:0] history_q;
  logic [2:0] requested;
  logic [9:0] work;

  always_comb begin
    requested = '0;
    for (int i = 0; i < HISTORY; i++) begin
      requested = requested + 3'(history_q[i]);
    end
  end

  // REPLAY AND REPORT WORK
  // Every free hold buffer can take a replay read, and every reported
  // transfer needs a slot without a pass-through request.
  assign work = 10'(pending_transfers)
              + (read_ready ? 10'(free_buffers) * 10'(READ_SLOTS) : 10'd0)
              + (report_req ? 10'(READ_SLOTS) : 10'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_req_q <= 1'b1;
      history_q <= '0;
    end else begin
      slot_req_q <= (work > 10'(requested)) | (free_count <= (ENTRY_BITS+1)'(RESERVE));
      history_q <= {history_q[HISTORY-2:0], slot_req_q};
    end
  end

  assign slot_req = slot_req_q;

endmodule

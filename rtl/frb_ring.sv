// Fault report ring of 128 reports in one single-port SRAM, with its pointers and port arbitration.
module frb_ring
  import frb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // register reads and pointer writes
  input  logic                  read_req,         // only while the ring is not empty
  output logic                  read_valid,
  output logic [63:0]           read_data,
  input  logic                  advance_valid,
  input  logic [7:0]            advance_pointer,

  // uncorrectable reports
  input  logic                  bad_valid,
  input  logic [WAVE_BITS-1:0]  bad_wave,
  input  logic [ENTRY_BITS-1:0] bad_entry,
  input  logic [LANES-1:0]      bad_lanes,
  output logic                  bad_ready,

  // re-reports
  input  logic                  rereport_req,
  input  logic [SLOT_BITS-1:0]  rereport_slot,
  input  logic [WAVE_BITS-1:0]  rereport_wave,
  input  logic [PAGE_BITS-1:0]  rereport_page,
  input  logic [KIND_BITS-1:0]  rereport_kind,
  output logic                  rereport_grant,

  // new fault reports
  input  logic                  fault_open,       // a look-up runs this cycle
  input  logic                  fault_valid,      // the look-up allocated a slot
  input  logic [PAGE_BITS-1:0]  fault_page,
  input  logic [KIND_BITS-1:0]  fault_kind,
  input  logic [WAVE_BITS-1:0]  fault_wave,
  input  logic [SLOT_BITS-1:0]  fault_slot,
  input  logic [ENTRY_BITS-1:0] fault_entry,
  input  logic [4:0]            fault_lane,
  output logic                  fault_room,       // ring_free above the reserve
  output logic                  fault_port_free,

  output logic [7:0]            read_pointer,
  output logic [7:0]            write_pointer,
  output logic [7:0]            pending,
  output logic [7:0]            ring_free,
  output logic                  ring_nonempty
);

  // Four places are kept for the uncorrectable reports of the hold buffers.
  localparam int RESERVE = HOLD_BUFFERS;

  logic [7:0] read_pointer_q;
  logic [7:0] write_pointer_q;
  logic [7:0] used;
  logic       room_q;             // ring_free above the reserve
  logic       space_q;            // ring_free above 0

  assign used = write_pointer_q - read_pointer_q;
  assign ring_free = 8'(RING_DEPTH) - used;
  assign fault_room = room_q;

  // PORT ARBITRATION
  // One access per cycle: a register read first, then uncorrectable reports,
  // re-reports and new fault reports. Every request but the new fault report
  // comes from registers, so the look-up sees fault_port_free early.
  logic bad_take;
  logic rereport_take;
  logic write_take;

  assign bad_take = bad_valid && !read_req && space_q;
  assign rereport_take = rereport_req && !read_req && !bad_take && fault_room;
  assign fault_port_free = !read_req && !bad_take && !rereport_take;
  assign write_take = bad_take || rereport_take || fault_valid;

  assign bad_ready = bad_take;
  assign rereport_grant = rereport_take;

  // REPORT FORMATS
  logic [4:0]  bad_lowest;
  logic [63:0] bad_report;
  logic [63:0] rereport;
  logic [63:0] fault_report;

  always_comb begin
    bad_lowest = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (bad_lanes[l]) begin
        bad_lowest = 5'(l);
      end
    end
  end

  assign bad_report = {bad_lowest, bad_entry, SLOT_BITS'(0), bad_wave, KIND_UNCORRECTABLE, 4'd0, bad_lanes};
  assign rereport = {5'd0, ENTRY_BITS'(0), rereport_slot, rereport_wave, rereport_kind, rereport_page};
  assign fault_report = {fault_lane, fault_entry, fault_slot, fault_wave, fault_kind, fault_page};

  // SRAM PORT REGISTERS
  // The SRAM is driven from registers, so an access decided in cycle X takes
  // place at the end of X+1 and a read returns its data in X+2.
  logic        port_ce_q;
  logic        port_we_q;
  logic [6:0]  port_addr_q;
  logic [63:0] port_data_q;
  logic        read_wait_q;
  logic        read_valid_q;
  logic        data_clock;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_ce_q <= 1'b0;
      port_we_q <= 1'b0;
      port_addr_q <= '0;
      read_wait_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      port_ce_q <= read_req || write_take;
      port_we_q <= !read_req;
      port_addr_q <= read_req ? read_pointer_q[6:0] : write_pointer_q[6:0];
      read_wait_q <= read_req;
      read_valid_q <= read_wait_q;
    end
  end

  frb_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (bad_take || rereport_take || fault_open || !rst_n),
    .test_enable (scan_en),
    .gclk        (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (bad_take) begin
      port_data_q <= bad_report;
    end else if (rereport_take) begin
      port_data_q <= rereport;
    end else begin
      port_data_q <= fault_report;
    end
  end

  frb_sram_128x64 u_sram (
    .clk   (core_clk),
    .ce    (port_ce_q),
    .we    (port_we_q),
    .addr  (port_addr_q),
    .wdata (port_data_q),
    .rdata (read_data)
  );

  assign read_valid = read_valid_q;

  // POINTERS
  // A new read pointer is taken only from the range between the read and the
  // write pointer, both ends included.
  logic [7:0] advance_distance;
  logic [7:0] read_pointer_next;
  logic [7:0] used_next;
  logic       nonempty_q;

  assign advance_distance = advance_pointer - read_pointer_q;
  assign read_pointer_next = (advance_valid && advance_distance <= used) ? advance_pointer : read_pointer_q;
  assign used_next = write_pointer_q - read_pointer_next;

  // The room flags are registered so that the look-up does not wait for the
  // pointer subtraction. The late write only selects between two compares.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      room_q <= 1'b1;
      space_q <= 1'b1;
      nonempty_q <= 1'b0;
    end else begin
      if (write_take) begin
        write_pointer_q <= write_pointer_q + 8'd1;
      end
      read_pointer_q <= read_pointer_next;
      room_q <= write_take ? used_next < 8'(RING_DEPTH - RESERVE - 1) : used_next < 8'(RING_DEPTH - RESERVE);
      space_q <= write_take ? used_next < 8'(RING_DEPTH - 1) : used_next < 8'(RING_DEPTH);
      nonempty_q <= used != 8'd0;
    end
  end

  assign read_pointer = read_pointer_q;
  assign write_pointer = write_pointer_q;
  assign pending = used;
  assign ring_nonempty = nonempty_q;

endmodule

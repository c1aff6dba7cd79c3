// Fabric-side registers, the core reset flag and the interrupt.
module frb_fabric_regs
  import frb_pkg::*;
(
  input  logic fabric_clk,
  input  logic fabric_reset_n,                    // registered copy of fabric_rst_n

  // register access from the slave
  input  logic write,
  input  logic [5:0] index,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic ring_data_load,
  input  logic [31:0] ring_data_high,

  // state for the slave and the handshake
  output logic [31:0] release_mask,
  output logic core_reset_seen,
  output logic core_running,

  // core domain
  input  logic core_reset_n,                      // registered copy of core_rst_n
  input  logic ring_nonempty,
  output logic irq_fault
);

  localparam logic [5:0] INDEX_ID = REG_ID[7:2];
  localparam logic [5:0] INDEX_CONTROL = REG_CONTROL[7:2];
  localparam logic [5:0] INDEX_RING_DATA_HI = REG_RING_DATA_HI[7:2];
  localparam logic [5:0] INDEX_RELEASE_MASK = REG_RELEASE_MASK[7:2];
  localparam logic [5:0] INDEX_FLAGS = REG_FLAGS[7:2];

  logic core_running_sync;
  logic ring_nonempty_sync;
  logic irq_enable_q;
  logic [31:0] release_mask_q;
  logic [31:0] ring_data_high_q;
  logic core_reset_seen_q;
  logic irq_fault_q;
  logic flags_clear;

  // SYNCHRONISERS
  // Neither has a reset. The core reset copy must be seen from the first cycle
  // after a fabric reset, and the interrupt is held low by IRQ_ENABLE.
  frb_sync u_core_reset_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (core_running_sync)
  );

  frb_sync u_ring_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (ring_nonempty),
    .q     (ring_nonempty_sync)
  );

  // WRITABLE REGISTERS
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      irq_enable_q <= 1'b0;
      release_mask_q <= '0;
    end else if (write) begin
      if (index == INDEX_CONTROL) begin
        irq_enable_q <= write_data[0];
      end
      if (index == INDEX_RELEASE_MASK) begin
        release_mask_q <= write_data;
      end
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      ring_data_high_q <= '0;
    end else if (ring_data_load) begin
      ring_data_high_q <= ring_data_high;
    end
  end

  // CORE RESET FLAG
  // Set for as long as the synchronised core reset is asserted, so a write of
  // 1 clears it only once the core is out of reset. The fabric reset leaves it alone, because
  // a fabric reset that overlaps or follows a core reset would otherwise hide that reset from
  // software and let a stale release free a new fault.
  assign flags_clear = write && index == INDEX_FLAGS && write_data[0];

  always_ff @(posedge fabric_clk) begin
    if (!core_running_sync) begin
      core_reset_seen_q <= 1'b1;
    end else if (flags_clear) begin
      core_reset_seen_q <= 1'b0;
    end
  end

  // INTERRUPT
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      irq_fault_q <= 1'b0;
    end else begin
      irq_fault_q <= ring_nonempty_sync && irq_enable_q;
    end
  end

  // READ MUX
  always_comb begin
    unique case (index)
      INDEX_ID: read_data = ID_VALUE;
      INDEX_CONTROL: read_data = {31'b0, irq_enable_q};
      INDEX_RING_DATA_HI: read_data = ring_data_high_q;
      INDEX_RELEASE_MASK: read_data = release_mask_q;
      INDEX_FLAGS: read_data = {31'b0, core_reset_seen_q};
      default: read_data = '0;
    endcase
  end

  assign release_mask = release_mask_q;
  assign core_reset_seen = core_reset_seen_q;
  assign core_running = core_running_sync;
  assign irq_fault = irq_fault_q;

endmodule

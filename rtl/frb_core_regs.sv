// Core-side register block that runs each fabric command and holds the injection register.
module frb_core_regs
  import frb_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,

  // command from the handshake
  input  logic start,
  input  logic held_write,                        // fabric-held, stable while start can rise
  input  logic [5:0] held_index,
  input  logic [31:0] held_data,
  input  logic [31:0] held_mask,
  output logic done,
  output logic [63:0] response,

  // replay partition
  output logic reg_valid,
  output logic [2:0] reg_op,
  output logic [31:0] reg_data,
  output logic [31:0] reg_mask,
  input  logic reg_done,
  input  logic [63:0] reg_rdata,
  input  logic cmd_write,

  // quarters
  output logic [QUARTERS-1:0] inject_valid,
  output logic [2:0] inject_lane,
  output logic [6:0] inject_bit_a,
  output logic [6:0] inject_bit_b,
  output logic inject_double
);

  localparam logic [5:0] INDEX_STATUS = REG_STATUS[7:2];
  localparam logic [5:0] INDEX_RING_POINTERS = REG_RING_POINTERS[7:2];
  localparam logic [5:0] INDEX_RING_DATA_LO = REG_RING_DATA_LO[7:2];
  localparam logic [5:0] INDEX_RELEASE_SLOT = REG_RELEASE_SLOT[7:2];
  localparam logic [5:0] INDEX_RELEASE_WAVE = REG_RELEASE_WAVE[7:2];
  localparam logic [5:0] INDEX_INJECT = REG_INJECT[7:2];
  localparam logic [5:0] INDEX_ECC_COUNTS = REG_ECC_COUNTS[7:2];

  localparam int INJECT_ARMED = 20;
  localparam int INJECT_DOUBLE = 19;

  logic to_replay;
  logic inject_access;
  logic [2:0] operation;

  logic reg_valid_q;
  logic [2:0] reg_op_q;
  logic [31:0] reg_data_q;
  logic [31:0] reg_mask_q;
  logic local_q;
  logic local_inject_q;
  logic local_write_q;
  logic inject_write;

  logic [QUARTERS-1:0] inject_valid_q;
  logic [4:0] inject_lane_q;
  logic [6:0] inject_bit_a_q;
  logic [6:0] inject_bit_b_q;
  logic inject_double_q;
  logic [31:0] inject_value;
  logic [31:0] local_response;

  // COMMAND DECODE
  // INJECT is held here, and writes of read-only registers and reads of
  // write-only ones are answered here with 0.
  always_comb begin
    to_replay = 1'b1;
    operation = OP_STATUS;
    unique case (held_index)
      INDEX_STATUS: begin
        to_replay = !held_write;
        operation = OP_STATUS;
      end
      INDEX_RING_POINTERS: begin
        operation = held_write ? OP_RING_ADVANCE : OP_RING_POINTERS;
      end
      INDEX_RING_DATA_LO: begin
        to_replay = !held_write;
        operation = OP_RING_READ;
      end
      INDEX_RELEASE_SLOT: begin
        to_replay = held_write;
        operation = OP_RELEASE_SLOT;
      end
      INDEX_RELEASE_WAVE: begin
        to_replay = held_write;
        operation = OP_RELEASE_WAVE;
      end
      INDEX_ECC_COUNTS: begin
        to_replay = !held_write;
        operation = OP_ECC_COUNTS;
      end
      default: begin
        to_replay = 1'b0;
      end
    endcase
  end

  assign inject_access = held_index == INDEX_INJECT;

  // COMMAND CAPTURE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reg_valid_q <= 1'b0;
      local_q <= 1'b0;
    end else begin
      reg_valid_q <= start && to_replay;
      local_q <= start && !to_replay;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      reg_op_q <= operation;
      reg_data_q <= held_data;
      reg_mask_q <= held_mask;
      local_inject_q <= inject_access;
      local_write_q <= held_write;
    end
  end

  // COMPLETION
  assign done = reg_done || local_q;
  assign local_response = local_inject_q && !local_write_q ? inject_value : 32'b0;
  assign response = local_q ? {32'b0, local_response} : reg_rdata;

  // INJECTION
  // The arming is kept as one bit per quarter so that each quarter's
  // inject_valid leaves a register. It is consumed by the first slot write
  // that the quarters see while it is armed.
  assign inject_write = local_q && local_inject_q && local_write_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      inject_valid_q <= '0;
    end else if (inject_write) begin
      for (int q = 0; q < QUARTERS; q++) begin
        inject_valid_q[q] <= reg_data_q[INJECT_ARMED] && reg_data_q[4:3] == 2'(q);
      end
    end else if (cmd_write) begin
      inject_valid_q <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      inject_lane_q <= '0;
      inject_bit_a_q <= '0;
      inject_bit_b_q <= '0;
      inject_double_q <= 1'b0;
    end else if (inject_write) begin
      inject_lane_q <= reg_data_q[4:0];
      inject_bit_a_q <= reg_data_q[11:5];
      inject_bit_b_q <= reg_data_q[18:12];
      inject_double_q <= reg_data_q[INJECT_DOUBLE];
    end
  end

  assign inject_value = {11'b0, |inject_valid_q, inject_double_q, inject_bit_b_q, inject_bit_a_q, inject_lane_q};

  assign reg_valid = reg_valid_q;
  assign reg_op = reg_op_q;
  assign reg_data = reg_data_q;
  assign reg_mask = reg_mask_q;
  assign inject_valid = inject_valid_q;
  assign inject_lane = inject_lane_q[2:0];
  assign inject_bit_a = inject_bit_a_q;
  assign inject_bit_b = inject_bit_b_q;
  assign inject_double = inject_double_q;

endmodule

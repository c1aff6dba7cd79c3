// Sizes, field positions and codes shared by every level of the buffer
package frb_pkg;

  // SIZING
`ifdef FRB_LANES_16
  localparam int LANES_PER_CYCLE = 16;
`else
  localparam int LANES_PER_CYCLE = 32;
`endif
  localparam int LANES = 32;
  localparam int QUARTERS = 4;
  localparam int QUARTER_LANES = LANES / QUARTERS;        // pass-through lanes per quarter
  localparam int LOG_LANES = LANES_PER_CYCLE / QUARTERS;  // logged lanes per quarter and cycle
  localparam int BEATS = LANES / LANES_PER_CYCLE;         // cycles per logged request

  localparam int LANE_BITS = 120;
  localparam int CHECK_BITS = 8;
  localparam int WORD_BITS = LANE_BITS + CHECK_BITS;
  localparam int HEADER_BITS = 128;
  localparam int QUARTER_BITS = QUARTER_LANES * LANE_BITS;

  localparam int WAVES = 64;
  localparam int WAVE_BITS = 6;
  localparam int ENTRIES = 256;
  localparam int ENTRY_BITS = 8;
  localparam int SLOTS = 32;
  localparam int SLOT_BITS = 5;
  localparam int RING_DEPTH = 128;
  localparam int RING_BITS = 7;
  localparam int HOLD_BUFFERS = 4;
  localparam int SCAN_CHAINS = 4;                         // core-domain chains per partition

  // LATENCIES
  localparam int PASS_LATENCY = 6;                        // N, west pins to east pins
  localparam int SLOT_LATENCY = 2;                        // L, slot request to empty west slot

  // HEADER FIELDS
  localparam int HDR_WAVE_LSB = 0;
  localparam int HDR_TAG_LSB = 6;
  localparam int HDR_TAG_BITS = 10;
  localparam int HDR_DEST_LSB = 16;
  localparam int HDR_DEST_BITS = 8;
  localparam int HDR_OPCODE_LSB = 24;
  localparam int HDR_OPCODE_BITS = 8;
  localparam int HDR_MASK_LSB = 32;
  localparam int HDR_KIND_LSB = 64;
  localparam int KIND_BITS = 4;
  localparam int HDR_FAULT_LSB = 68;
  localparam int HDR_RESERVED_LSB = 100;

  // LANE WORD FIELDS
  localparam int VA_LSB = 0;
  localparam int VA_BITS = 48;
  localparam int DATA_LSB = 48;
  localparam int DATA_BITS = 64;
  localparam int BYTE_ENABLE_LSB = 112;
  localparam int PAGE_LSB = 12;                           // 4 KiB pages
  localparam int PAGE_BITS = VA_BITS - PAGE_LSB;
  localparam int LINE_LSB = 7;                            // 128-byte cache lines
  localparam int LINE_BITS = VA_BITS - LINE_LSB;

  // FAULT KINDS
  localparam logic [KIND_BITS-1:0] KIND_NONE = 4'd0;
  localparam logic [KIND_BITS-1:0] KIND_NOT_PRESENT = 4'd1;
  localparam logic [KIND_BITS-1:0] KIND_READ = 4'd2;
  localparam logic [KIND_BITS-1:0] KIND_WRITE = 4'd3;
  localparam logic [KIND_BITS-1:0] KIND_UNCORRECTABLE = 4'd15;

  // RING REPORT FIELDS
  localparam int RPT_PAGE_LSB = 0;                        // page, or bad-lane mask for kind 15
  localparam int RPT_KIND_LSB = 36;
  localparam int RPT_WAVE_LSB = 40;
  localparam int RPT_SLOT_LSB = 46;
  localparam int RPT_ENTRY_LSB = 51;
  localparam int RPT_LANE_LSB = 59;

  // REGISTER COMMANDS TO THE REPLAY PARTITION
  localparam logic [2:0] OP_STATUS = 3'd0;
  localparam logic [2:0] OP_ECC_COUNTS = 3'd1;
  localparam logic [2:0] OP_RING_POINTERS = 3'd2;
  localparam logic [2:0] OP_RING_ADVANCE = 3'd3;
  localparam logic [2:0] OP_RING_READ = 3'd4;
  localparam logic [2:0] OP_RELEASE_SLOT = 3'd5;
  localparam logic [2:0] OP_RELEASE_WAVE = 3'd6;

  // REGISTER OFFSETS
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_RING_POINTERS = 8'h0C;
  localparam logic [7:0] REG_RING_DATA_LO = 8'h10;
  localparam logic [7:0] REG_RING_DATA_HI = 8'h14;
  localparam logic [7:0] REG_RELEASE_SLOT = 8'h18;
  localparam logic [7:0] REG_RELEASE_MASK = 8'h1C;
  localparam logic [7:0] REG_RELEASE_WAVE = 8'h20;
  localparam logic [7:0] REG_INJECT = 8'h24;
  localparam logic [7:0] REG_ECC_COUNTS = 8'h28;
  localparam logic [7:0] REG_FLAGS = 8'h2C;
  localparam logic [31:0] ID_VALUE = 32'h4652_4201;

endpackage

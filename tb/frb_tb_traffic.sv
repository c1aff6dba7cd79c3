package frb_tb_traffic;

  timeunit 1ns;
  timeprecision 1ps;

  import frb_pkg::*;
  import frb_tb_page_table::*;

  localparam int LANE_VECTOR_BITS = LANES * LANE_BITS;

  typedef struct packed {
    logic [HEADER_BITS-1:0] header;
    logic [LANE_VECTOR_BITS-1:0] lanes;
  } west_t;

  // BACKGROUND TRAFFIC SETTINGS
  int background_percent = 0;       // chance of a request in each free west slot
  int background_wave_low = 0;
  int background_wave_high = 63;
  int background_fault_percent = 0; // chance that a lane group lands on a fault page
  logic [PAGE_BITS-1:0] mapped_pool [$];
  logic [PAGE_BITS-1:0] fault_pool [$];
  bit wave_excluded [WAVES] = '{default: '0};

  // FIELDS
  // The builders of lane vectors are kept out of line (no_inline_task), because inlined into every test step
  // their 3,840-bit vectors made the compiled testbench too large to build.
  function automatic logic [7:0] make_opcode(logic [1:0] access);
    /*verilator no_inline_task*/
    logic [7:0] opcode;
    opcode = 8'($urandom);
    opcode[5:4] = access;
    return opcode;
  endfunction

  function automatic logic [1:0] random_access();
    /*verilator no_inline_task*/
    int pick;
    pick = $urandom_range(99);
    if (pick < 55) return CLASS_LOAD;
    if (pick < 85) return CLASS_STORE;
    if (pick < 95) return CLASS_ATOMIC;
    return CLASS_PREFETCH;
  endfunction

  function automatic logic [HEADER_BITS-1:0] make_header(logic [5:0] wave, logic [1:0] access, logic [31:0] lane_mask);
    /*verilator no_inline_task*/
    logic [HEADER_BITS-1:0] header;
    header = '0;
    header[HDR_WAVE_LSB +: 6] = wave;
    header[HDR_TAG_LSB +: HDR_TAG_BITS] = HDR_TAG_BITS'($urandom);
    header[HDR_DEST_LSB +: HDR_DEST_BITS] = HDR_DEST_BITS'($urandom);
    header[HDR_OPCODE_LSB +: HDR_OPCODE_BITS] = make_opcode(access);
    header[HDR_MASK_LSB +: 32] = lane_mask;
    header[HDR_RESERVED_LSB +: 28] = 28'($urandom);
    return header;
  endfunction

  function automatic logic [LANE_BITS-1:0] make_lane(logic [47:0] address);
    /*verilator no_inline_task*/
    logic [LANE_BITS-1:0] word;
    word[VA_LSB +: VA_BITS] = address;
    word[DATA_LSB +: 32] = $urandom;
    word[DATA_LSB + 32 +: 32] = $urandom;
    word[BYTE_ENABLE_LSB +: 8] = 8'($urandom);
    return word;
  endfunction

  function automatic logic [31:0] random_mask();
    /*verilator no_inline_task*/
    logic [31:0] mask;
    if ($urandom_range(99) < 75) begin
      return '1;
    end
    mask = $urandom;
    if (mask == 0) begin
      mask[$urandom_range(31)] = 1'b1;
    end
    return mask;
  endfunction

  // LANE PATTERNS
  function automatic logic [LANE_VECTOR_BITS-1:0] lanes_stride(logic [PAGE_BITS-1:0] page, logic [11:0] offset, int stride);
    /*verilator no_inline_task*/
    logic [LANE_VECTOR_BITS-1:0] lanes;
    logic [47:0] address;
    for (int lane = 0; lane < LANES; lane++) begin
      address = {page, offset} + 48'(lane * stride);
      lanes[lane*LANE_BITS +: LANE_BITS] = make_lane(address);
    end
    return lanes;
  endfunction

  // Lane l goes to pages[l % count], at a random line of that page.
  function automatic logic [LANE_VECTOR_BITS-1:0] lanes_pages(logic [PAGE_BITS-1:0] pages [$]);
    /*verilator no_inline_task*/
    logic [LANE_VECTOR_BITS-1:0] lanes;
    logic [11:0] offset;
    for (int lane = 0; lane < LANES; lane++) begin
      offset = 12'($urandom) & 12'hFF8;
      lanes[lane*LANE_BITS +: LANE_BITS] = make_lane({pages[lane % pages.size()], offset});
    end
    return lanes;
  endfunction

  function automatic logic [PAGE_BITS-1:0] pool_page(bit fault);
    if (fault && fault_pool.size() > 0) begin
      return fault_pool[$urandom_range(fault_pool.size() - 1)];
    end
    return mapped_pool[$urandom_range(mapped_pool.size() - 1)];
  endfunction

  // Keeps all 32 lanes of a strided pattern inside one page.
  function automatic logic [11:0] fit_offset(logic [11:0] offset, int stride);
    /*verilator no_inline_task*/
    int room;
    room = 4096 - 32 * stride;
    if (room <= 0) begin
      return '0;
    end
    return 12'((int'(offset) % room) & ~3);
  endfunction

  // A coalesced pattern most of the time, with strided and gathered ones mixed in.
  function automatic logic [LANE_VECTOR_BITS-1:0] lanes_random(int fault_percent);
    logic [PAGE_BITS-1:0] pages [$];
    int pick;
    int count;
    logic [11:0] offset;
    pick = $urandom_range(99);
    offset = 12'($urandom) & 12'hFFC;
    if (pick < 50) begin
      offset[6:0] = '0;
      return lanes_stride(pool_page($urandom_range(99) < fault_percent), offset, 4);
    end
    if (pick < 70) begin
      return lanes_stride(pool_page($urandom_range(99) < fault_percent), fit_offset(offset, 8), 8);
    end
    if (pick < 80) begin
      return lanes_stride(pool_page($urandom_range(99) < fault_percent), fit_offset(offset, 16), 16);
    end
    if (pick < 88) begin
      return lanes_stride(pool_page($urandom_range(99) < fault_percent), fit_offset(offset, 128), 128);
    end
    count = $urandom_range(1, 4);
    for (int index = 0; index < count; index++) begin
      pages.push_back(pool_page($urandom_range(99) < fault_percent));
    end
    return lanes_pages(pages);
  endfunction

  function automatic west_t random_request(logic [5:0] wave, int fault_percent);
    west_t request;
    request.header = make_header(wave, random_access(), random_mask());
    request.lanes = lanes_random(fault_percent);
    return request;
  endfunction

  function automatic west_t background_request();
    logic [5:0] wave;
    int tries;
    wave = 6'($urandom_range(background_wave_low, background_wave_high));
    tries = 0;
    while (wave_excluded[wave] && tries < 64) begin
      wave = 6'($urandom_range(background_wave_low, background_wave_high));
      tries++;
    end
    return random_request(wave, background_fault_percent);
  endfunction

  // RESET SCHEDULES
  // Both resets are planned ahead, so that every agent knows the reset state of the cycle it drives.
  int core_reset_from [$];
  int core_reset_until [$];
  int fabric_reset_from [$];
  int fabric_reset_until [$];
  bit junk_in_reset = 1'b1;

  function automatic bit core_reset_at(int cycle);
    for (int index = 0; index < core_reset_from.size(); index++) begin
      if (cycle >= core_reset_from[index] && cycle < core_reset_until[index]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit fabric_reset_at(int cycle);
    for (int index = 0; index < fabric_reset_from.size(); index++) begin
      if (cycle >= fabric_reset_from[index] && cycle < fabric_reset_until[index]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // JUNK
  // Idle cycles carry junk on the data pins, taken from a small pool to keep the simulation fast.
  west_t junk_pool [8] = '{default: '0};
  bit junk_ready = '0;

  function automatic west_t junk();
    if (!junk_ready) begin
      for (int index = 0; index < 8; index++) begin
        for (int word = 0; word < (HEADER_BITS + LANE_VECTOR_BITS) / 32; word++) begin
          junk_pool[index][word*32 +: 32] = $urandom;
        end
      end
      junk_ready = 1'b1;
    end
    return junk_pool[$urandom_range(7)];
  endfunction

  // Lanes on one cache line of the page, four bytes apart
  function automatic logic [LANE_VECTOR_BITS-1:0] lanes_one_line(logic [PAGE_BITS-1:0] page);
    /*verilator no_inline_task*/
    logic [11:0] offset;
    offset = {5'($urandom), 7'd0};
    return lanes_stride(page, offset, 4);
  endfunction

  function automatic west_t request_of(logic [5:0] wave, logic [1:0] access, logic [31:0] mask,
                                       logic [LANE_VECTOR_BITS-1:0] lanes);
    /*verilator no_inline_task*/
    west_t request;
    request.header = make_header(wave, access, mask);
    request.lanes = lanes;
    return request;
  endfunction

endpackage

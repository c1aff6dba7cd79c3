package frb_ref_model;

  timeunit 1ns;
  timeprecision 1ps;

  import frb_pkg::*;
  import frb_tb_page_table::*;

  localparam int MAX_REQUESTS = 24000;
  localparam int HISTORY = 64;
  localparam int LANE_VECTOR_BITS = LANES * LANE_BITS;

  typedef enum logic [2:0] {
    ST_NONE,
    ST_PASS,
    ST_CAPTURED,
    ST_DONE,
    ST_DROPPED
  } state_t;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_HELD,
    SLOT_MAYBE_FREE
  } slot_state_t;

  // REQUESTS
  typedef struct {
    int present;                  // core cycle on the west pins
    real present_ns;
    int epoch;
    logic [HEADER_BITS-1:0] header;
    logic [LANE_VECTOR_BITS-1:0] lanes;
    logic [5:0] wave;
    logic [31:0] lane_mask;
    logic [31:0] faulted;         // fault mask inside the lane mask
    logic [3:0] kind;
    state_t state;
    bit captured;
    int capture_cycle;
    int done_cycle;
    logic [31:0] single_lanes;    // injected single errors inside the lane mask
    logic [31:0] double_lanes;    // injected double errors inside the lane mask
    int transfer_count;
    int transfer_next;
    logic [31:0] transfer_mask [LANES];
    logic [31:0] reported_lanes;
    int entry;
    bit bad_report_seen;
  } request_t;

  request_t requests [MAX_REQUESTS];
  int request_count = 0;
  logic [47:0] request_address [MAX_REQUESTS][LANES] = '{default: '{default: '0}};

  // Presentation history, indexed by cycle modulo HISTORY
  int history_id [HISTORY] = '{default: 0};
  int history_cycle [HISTORY] = '{default: 0};
  bit reset_low [HISTORY] = '{default: '0};

  // WAVES
  bit parked [WAVES] = '{default: '0};
  int wave_list [WAVES][$];       // captured requests not yet replayed, in program order
  int last_transfer [WAVES] = '{default: 0};
  int last_release_cycle [WAVES] = '{default: 0};
  bit park_expect [HISTORY] = '{default: '0};
  logic [5:0] park_expect_wave [HISTORY] = '{default: '0};
  int captured_live = 0;

  // EPOCHS
  // Each core reset starts a new epoch; reports read by an access accepted before it belong to the old one.
  int epoch = 0;
  real reset_start_ns [$];
  real reset_end_ns [$];
  bit in_core_reset = '0;
  int captured_ids [2][$];

  // SLOTS AS SEEN IN THE RING
  slot_state_t slot_state [2][SLOTS] = '{default: '{default: SLOT_FREE}};
  logic [PAGE_BITS-1:0] slot_page [2][SLOTS] = '{default: '{default: '0}};
  logic [3:0] slot_kind [2][SLOTS] = '{default: '{default: '0}};
  int rereport_credit [2][SLOTS] = '{default: '{default: 0}};
  bit slot_released [2][SLOTS] = '{default: '{default: '0}};   // released by slot since its last fault report
  int entry_owner [2][ENTRIES] = '{default: '{default: 0}};

  // RELEASES
  typedef struct {
    real accept_ns;
    int epoch;
    bit by_slot;
    logic [4:0] slot;
    logic [5:0] wave;
    logic [31:0] mask;
    logic [31:0] known;
    logic [PAGE_BITS-1:0] page [SLOTS];
    logic [3:0] kind [SLOTS];
    int status;                   // 0 in flight, 1 OKAY, 2 ERROR
    bit relied;
    bit blind;
    slot_state_t prior_state [SLOTS];
    bit prior_released [SLOTS];
  } release_t;

  release_t releases [$];

  // INJECTION AND ECC
  bit inject_armed = '0;
  logic [4:0] inject_lane = '0;
  bit inject_double = '0;

  // STATISTICS
  int errors = 0;
  int pass_count = 0;
  int replay_transfer_count = 0;
  int report_count = 0;
  int rereport_count = 0;
  int bad_report_count = 0;
  int void_report_count = 0;

  // FAILURES
  // The first failure is kept and reported by one process of the testbench, with the work still open.
  string first_failure;

  function automatic void fail(string message);
    if (errors == 0) begin
      first_failure = message;
    end
    errors++;
  endfunction

  // FIELD HELPERS
  function automatic logic [47:0] lane_address(int id, int lane);
    return request_address[id][lane];
  endfunction

  function automatic logic [PAGE_BITS-1:0] lane_page(int id, int lane);
    logic [47:0] address;
    address = lane_address(id, lane);
    return address[47:12];
  endfunction

  function automatic int lowest_lane(logic [31:0] mask);
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask[lane]) begin
        return lane;
      end
    end
    return -1;
  endfunction

  function automatic logic [31:0] page_lanes(int id, logic [PAGE_BITS-1:0] page, logic [31:0] among);
    logic [31:0] mask;
    mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (among[lane] && lane_page(id, lane) == page) begin
        mask[lane] = 1'b1;
      end
    end
    return mask;
  endfunction

  // A faulted lane whose stored word is uncorrectable is never looked up, so it needs no report or release.
  function automatic logic [31:0] reportable(int id);
    return requests[id].faulted & ~requests[id].double_lanes;
  endfunction

  function automatic logic [HEADER_BITS-1:0] replay_header(int id, logic [31:0] mask);
    logic [HEADER_BITS-1:0] header;
    header = requests[id].header;
    header[HDR_MASK_LSB +: 32] = mask;
    header[HDR_KIND_LSB +: KIND_BITS] = '0;
    header[HDR_FAULT_LSB +: 32] = '0;
    return header;
  endfunction

  function automatic int epoch_at(real time_ns);
    if (reset_start_ns.size() > 0 && time_ns < reset_start_ns[$]) begin
      return epoch - 1;
    end
    return epoch;
  endfunction

  // RESET OF THE MODEL
  function automatic void clear_epoch_state(int parity);
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_state[parity][slot] = SLOT_FREE;
      rereport_credit[parity][slot] = 0;
      slot_released[parity][slot] = 1'b0;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_owner[parity][entry] = -1;
    end
    captured_ids[parity].delete();
  endfunction

  function automatic void start();
    request_count = 0;
    epoch = 0;
    for (int index = 0; index < HISTORY; index++) begin
      history_id[index] = -1;
      history_cycle[index] = -1;
      reset_low[index] = 1'b0;
      park_expect[index] = 1'b0;
    end
    for (int wave = 0; wave < WAVES; wave++) begin
      last_transfer[wave] = -1;
      last_release_cycle[wave] = -1;
    end
    clear_epoch_state(0);
    clear_epoch_state(1);
  endfunction

  // WEST
  function automatic int present(int cycle, real now, logic [HEADER_BITS-1:0] header, logic [LANE_VECTOR_BITS-1:0] lanes);
    int id;
    if (request_count >= MAX_REQUESTS) begin
      fail("reference model is out of request records");
      return -1;
    end
    id = request_count;
    request_count++;
    requests[id].present = cycle;
    requests[id].present_ns = now;
    requests[id].epoch = epoch;
    requests[id].header = header;
    requests[id].lanes = lanes;
    requests[id].wave = header[HDR_WAVE_LSB +: 6];
    requests[id].lane_mask = header[HDR_MASK_LSB +: 32];
    requests[id].faulted = header[HDR_MASK_LSB +: 32] & header[HDR_FAULT_LSB +: 32];
    requests[id].kind = header[HDR_KIND_LSB +: KIND_BITS];
    requests[id].state = ST_NONE;
    requests[id].captured = 1'b0;
    requests[id].capture_cycle = -1;
    requests[id].done_cycle = -1;
    requests[id].single_lanes = '0;
    requests[id].double_lanes = '0;
    requests[id].transfer_count = 0;
    requests[id].transfer_next = 0;
    requests[id].reported_lanes = '0;
    requests[id].entry = -1;
    requests[id].bad_report_seen = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      request_address[id][lane] = lanes[lane*LANE_BITS + VA_LSB +: VA_BITS];
    end
    history_id[cycle % HISTORY] = id;
    history_cycle[cycle % HISTORY] = cycle;
    return id;
  endfunction

  function automatic int id_at(int cycle);
    if (cycle < 0 || history_cycle[cycle % HISTORY] != cycle) begin
      return -1;
    end
    return history_id[cycle % HISTORY];
  endfunction

  // Lanes leave grouped by cache line, lines in order of their lowest lane.
  function automatic void plan_transfers(int id);
    logic [31:0] remaining;
    logic [31:0] mask;
    logic [47:0] leader_address;
    logic [47:0] address;
    int leader;
    int count;
    remaining = requests[id].lane_mask & ~requests[id].double_lanes;
    count = 0;
    while (remaining != 0) begin
      leader = lowest_lane(remaining);
      leader_address = lane_address(id, leader);
      mask = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        address = lane_address(id, lane);
        if (remaining[lane] && address[47:7] == leader_address[47:7]) begin
          mask[lane] = 1'b1;
        end
      end
      requests[id].transfer_mask[count] = mask;
      count++;
      remaining &= ~mask;
    end
    requests[id].transfer_count = count;
    requests[id].transfer_next = 0;
  endfunction

  function automatic void arm_injection(logic [4:0] lane, bit double_error);
    inject_armed = 1'b1;
    inject_lane = lane;
    inject_double = double_error;
  endfunction

  // The capture decision for the request presented in cycle t, taken once every release up to t+5 is known.
  function automatic void finalize(int cycle);
    int id;
    logic [5:0] wave;
    bit reset_seen;
    id = id_at(cycle);
    if (id < 0) begin
      return;
    end
    // requests that would leave from the third cycle of a core reset on are lost
    reset_seen = 1'b0;
    for (int offset = 0; offset <= 4; offset++) begin
      if (reset_low[(cycle + offset) % HISTORY]) begin
        reset_seen = 1'b1;
      end
    end
    if (reset_seen || requests[id].epoch != epoch) begin
      requests[id].state = ST_DROPPED;
      return;
    end
    wave = requests[id].wave;
    if (requests[id].faulted == 0 && !parked[wave]) begin
      requests[id].state = ST_PASS;
      return;
    end
    requests[id].state = ST_CAPTURED;
    requests[id].captured = 1'b1;
    requests[id].capture_cycle = cycle + 2;
    if (requests[id].faulted != 0 && !parked[wave]) begin
      parked[wave] = 1'b1;
      park_expect[(cycle + 6) % HISTORY] = 1'b1;
      park_expect_wave[(cycle + 6) % HISTORY] = wave;
    end
    if (inject_armed) begin
      inject_armed = 1'b0;
      if (requests[id].lane_mask[inject_lane]) begin
        if (inject_double) begin
          requests[id].double_lanes[inject_lane] = 1'b1;
        end else begin
          requests[id].single_lanes[inject_lane] = 1'b1;
        end
      end
    end
    plan_transfers(id);
    wave_list[wave].push_back(id);
    captured_ids[epoch % 2].push_back(id);
    captured_live++;
  endfunction

  // RELEASE COVERAGE
  // A release covers a fault of a request when it was accepted after the request was presented,
  // in the same epoch, and names the wave or a slot whose page and kind match.
  function automatic bit release_matches(int index, logic [5:0] wave, logic [PAGE_BITS-1:0] page, logic [3:0] kind,
                                         bit blind_ok);
    if (releases[index].by_slot) begin
      return releases[index].known[releases[index].slot] &&
             releases[index].page[releases[index].slot] == page &&
             releases[index].kind[releases[index].slot] == kind;
    end
    if (releases[index].wave != wave) begin
      return 1'b0;
    end
    // A mask of every slot but some held ones is blind for the pages outside those slots.
    if (releases[index].blind && blind_ok) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!releases[index].mask[slot] && releases[index].page[slot] == page && releases[index].kind[slot] == kind) begin
          return 1'b0;
        end
      end
      return 1'b1;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (releases[index].mask[slot] && releases[index].known[slot] &&
          releases[index].page[slot] == page && releases[index].kind[slot] == kind) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit covered(int id, logic [PAGE_BITS-1:0] page, logic [3:0] kind, bit mark, bit blind_ok = 1'b1);
    int in_flight;
    in_flight = -1;
    for (int index = releases.size() - 1; index >= 0; index--) begin
      if (releases[index].epoch == requests[id].epoch && releases[index].status != 2 &&
          releases[index].accept_ns > requests[id].present_ns &&
          release_matches(index, requests[id].wave, page, kind, blind_ok)) begin
        if (releases[index].status == 1) begin
          return 1'b1;
        end
        in_flight = index;
      end
    end
    if (in_flight >= 0) begin
      if (mark) begin
        releases[in_flight].relied = 1'b1;
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit all_faults_covered(int id, bit mark, output logic [PAGE_BITS-1:0] open_page,
                                            input bit blind_ok = 1'b1);
    logic [31:0] remaining;
    logic [PAGE_BITS-1:0] page;
    remaining = reportable(id);
    open_page = '0;
    while (remaining != 0) begin
      page = lane_page(id, lowest_lane(remaining));
      remaining &= ~page_lanes(id, page, remaining);
      if (!covered(id, page, requests[id].kind, mark, blind_ok)) begin
        open_page = page;
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_resolved(int id);
    logic [31:0] remaining;
    logic [PAGE_BITS-1:0] page;
    logic [PAGE_BITS-1:0] open_page;
    remaining = reportable(id);
    while (remaining != 0) begin
      page = lane_page(id, lowest_lane(remaining));
      remaining &= ~page_lanes(id, page, remaining);
      if (!frb_tb_page_table::resolved(page, requests[id].kind)) begin
        fail($sformatf("replay of wave %0d request %0d (presented in cycle %0d) before the handler resolved page 0x%09h kind %0d",
                       requests[id].wave, id, requests[id].present, page, requests[id].kind));
        return;
      end
    end
    if (!all_faults_covered(id, 1'b1, open_page)) begin
      fail($sformatf("replay of wave %0d request %0d (presented in cycle %0d) with page 0x%09h kind %0d never released for that wave",
                     requests[id].wave, id, requests[id].present, open_page, requests[id].kind));
    end
  endfunction

  function automatic void complete(int id, int cycle);
    requests[id].state = ST_DONE;
    requests[id].done_cycle = cycle;
    captured_live--;
  endfunction

  // EAST
  function automatic void observe_replay(int cycle, logic [HEADER_BITS-1:0] header, logic [LANE_VECTOR_BITS-1:0] lanes);
    logic [5:0] wave;
    int id;
    logic [31:0] mask;
    logic [HEADER_BITS-1:0] expected_header;
    logic [LANE_BITS-1:0] expected_lane;
    wave = header[HDR_WAVE_LSB +: 6];
    id = -1;
    while (wave_list[wave].size() > 0) begin
      id = wave_list[wave][0];
      if (requests[id].transfer_count > 0) begin
        break;
      end
      check_resolved(id);
      complete(id, cycle);
      void'(wave_list[wave].pop_front());
      id = -1;
    end
    if (id < 0) begin
      fail($sformatf("cycle %0d: replay transfer of wave %0d, which has nothing logged (header %h)", cycle, wave, header));
      return;
    end
    if (requests[id].transfer_next == 0) begin
      check_resolved(id);
    end
    mask = requests[id].transfer_mask[requests[id].transfer_next];
    expected_header = replay_header(id, mask);
    if (header !== expected_header) begin
      fail($sformatf("cycle %0d: replay of wave %0d request %0d transfer %0d of %0d: header %h, expected %h (lane mask %h expected %h)",
                     cycle, wave, id, requests[id].transfer_next, requests[id].transfer_count, header, expected_header,
                     header[HDR_MASK_LSB +: 32], mask));
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      expected_lane = mask[lane] ? requests[id].lanes[lane*LANE_BITS +: LANE_BITS] : '0;
      if (lanes[lane*LANE_BITS +: LANE_BITS] !== expected_lane) begin
        fail($sformatf("cycle %0d: replay of wave %0d request %0d transfer %0d: lane %0d is %h, expected %h",
                       cycle, wave, id, requests[id].transfer_next, lane, lanes[lane*LANE_BITS +: LANE_BITS], expected_lane));
        return;
      end
    end
    replay_transfer_count++;
    last_transfer[wave] = cycle;
    requests[id].transfer_next++;
    if (requests[id].transfer_next == requests[id].transfer_count) begin
      complete(id, cycle);
      void'(wave_list[wave].pop_front());
    end
  endfunction

  // Returns 1 when the cycle carried a pass-through request. In the second cycle of a core reset the expected
  // request may be missing.
  function automatic bit check_east(int cycle, logic valid, logic replay, logic [HEADER_BITS-1:0] header,
                                    logic [LANE_VECTOR_BITS-1:0] lanes, bit optional);
    int id;
    id = id_at(cycle - PASS_LATENCY);
    if (id >= 0 && requests[id].state == ST_PASS && optional && valid === 1'b0 && replay === 1'b0 && header === '0 &&
        lanes === '0) begin
      requests[id].state = ST_DROPPED;
      return 1'b0;
    end
    if (id >= 0 && requests[id].state == ST_PASS) begin
      if (valid !== 1'b1 || replay !== 1'b0) begin
        fail($sformatf("cycle %0d: request %0d of wave %0d presented in cycle %0d must leave now, east_valid %b east_replay %b",
                       cycle, id, requests[id].wave, requests[id].present, valid, replay));
        return 1'b1;
      end
      if (header !== requests[id].header) begin
        fail($sformatf("cycle %0d: pass-through header %h, expected %h", cycle, header, requests[id].header));
        return 1'b1;
      end
      if (lanes !== requests[id].lanes) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (lanes[lane*LANE_BITS +: LANE_BITS] !== requests[id].lanes[lane*LANE_BITS +: LANE_BITS]) begin
            fail($sformatf("cycle %0d: pass-through lane %0d is %h, expected %h", cycle, lane,
                           lanes[lane*LANE_BITS +: LANE_BITS], requests[id].lanes[lane*LANE_BITS +: LANE_BITS]));
            return 1'b1;
          end
        end
      end
      requests[id].state = ST_DONE;
      requests[id].done_cycle = cycle;
      pass_count++;
      return 1'b1;
    end
    if (valid === 1'b0) begin
      if (replay !== 1'b0 || header !== '0 || lanes !== '0) begin
        fail($sformatf("cycle %0d: east outputs are not 0 while east_valid is 0 (replay %b header %h)", cycle, replay, header));
      end
      return 1'b0;
    end
    if (valid !== 1'b1) begin
      fail($sformatf("cycle %0d: east_valid is unknown", cycle));
      return 1'b0;
    end
    if (replay !== 1'b1) begin
      fail($sformatf("cycle %0d: pass-through transfer of wave %0d that no request presented in cycle %0d explains (header %h)",
                     cycle, header[5:0], cycle - PASS_LATENCY, header));
      return 1'b0;
    end
    observe_replay(cycle, header, lanes);
    return 1'b0;
  endfunction

  // SOUTH
  // In the second cycle of a core reset an expected park pulse may be missing.
  function automatic void check_park(int cycle, logic valid, logic [5:0] wave, bit optional);
    bit expected;
    expected = park_expect[cycle % HISTORY];
    park_expect[cycle % HISTORY] = 1'b0;
    if (optional && expected && valid === 1'b0 && wave === 6'd0) begin
      return;
    end
    if (valid !== expected) begin
      fail($sformatf("cycle %0d: south_park_valid is %b, expected %b (wave %0d)", cycle, valid, expected,
                     park_expect_wave[cycle % HISTORY]));
      return;
    end
    if (!expected && wave !== 6'd0) begin
      fail($sformatf("cycle %0d: south_park_wave is %0d while south_park_valid is 0", cycle, wave));
      return;
    end
    if (expected) begin
      if (wave !== park_expect_wave[cycle % HISTORY]) begin
        fail($sformatf("cycle %0d: south_park_wave is %0d, expected %0d", cycle, wave, park_expect_wave[cycle % HISTORY]));
        return;
      end
    end
  endfunction

  function automatic void check_release(int cycle, logic valid, logic [5:0] wave);
    int id;
    if (valid === 1'b0) begin
      if (wave !== 6'd0) begin
        fail($sformatf("cycle %0d: south_release_wave is %0d while south_release_valid is 0", cycle, wave));
      end
      return;
    end
    if (valid !== 1'b1) begin
      fail($sformatf("cycle %0d: south_release_valid is unknown", cycle));
      return;
    end
    if (!parked[wave]) begin
      fail($sformatf("cycle %0d: release of wave %0d, which is not parked", cycle, wave));
      return;
    end
    while (wave_list[wave].size() > 0) begin
      id = wave_list[wave][0];
      if (requests[id].transfer_count != 0) begin
        fail($sformatf("cycle %0d: release of wave %0d while its request %0d (presented in cycle %0d) has %0d of %0d transfers left",
                       cycle, wave, id, requests[id].present, requests[id].transfer_count - requests[id].transfer_next,
                       requests[id].transfer_count));
        return;
      end
      check_resolved(id);
      complete(id, cycle);
      void'(wave_list[wave].pop_front());
    end
    if (last_transfer[wave] >= cycle) begin
      fail($sformatf("cycle %0d: release of wave %0d in the cycle of its last transfer", cycle, wave));
      return;
    end
    parked[wave] = 1'b0;
    last_release_cycle[wave] = cycle;
  endfunction

  // CORE RESET
  // A new epoch starts with the first cycle of the reset, and the logged work is dropped after its second cycle,
  // in which a request or transfer accepted before the reset may still leave.
  function automatic void core_reset_begin(real now);
    epoch++;
    in_core_reset = 1'b1;
    reset_start_ns.push_back(now);
    inject_armed = 1'b0;
    clear_epoch_state(epoch % 2);
  endfunction

  function automatic void core_reset_drop(int cycle);
    int id;
    for (int wave = 0; wave < WAVES; wave++) begin
      while (wave_list[wave].size() > 0) begin
        id = wave_list[wave].pop_front();
        requests[id].state = ST_DROPPED;
        captured_live--;
      end
      parked[wave] = 1'b0;
    end
    for (int offset = 1; offset < HISTORY; offset++) begin
      park_expect[(cycle + offset) % HISTORY] = 1'b0;
    end
  endfunction

  function automatic void core_reset_end(real now);
    in_core_reset = 1'b0;
    reset_end_ns.push_back(now);
  endfunction

  // RELEASES FROM THE HANDLER
  function automatic int release_issued(bit by_slot, logic [4:0] slot, logic [5:0] wave, logic [31:0] mask, real accept_ns);
    release_t record;
    int parity;
    record.accept_ns = accept_ns;
    record.epoch = epoch_at(accept_ns);
    record.by_slot = by_slot;
    record.slot = slot;
    record.wave = wave;
    record.mask = by_slot ? (32'd1 << slot) : mask;
    record.known = '0;
    record.status = 0;
    record.relied = 1'b0;
    parity = record.epoch % 2;
    for (int index = 0; index < SLOTS; index++) begin
      record.prior_state[index] = slot_state[parity][index];
      record.prior_released[index] = slot_released[parity][index];
      record.page[index] = slot_page[parity][index];
      record.kind[index] = slot_kind[parity][index];
      if (record.mask[index] && slot_state[parity][index] != SLOT_FREE) begin
        record.known[index] = 1'b1;
      end
    end
    for (int index = 0; index < SLOTS; index++) begin
      if (record.mask[index] && record.epoch == epoch) begin
        if (by_slot) begin
          slot_state[parity][index] = SLOT_FREE;
          slot_released[parity][index] = 1'b1;
        end else begin
          if (slot_state[parity][index] == SLOT_HELD) begin
            slot_state[parity][index] = SLOT_MAYBE_FREE;
          end
          rereport_credit[parity][index]++;
        end
      end
    end
    record.blind = !by_slot;
    for (int index = 0; index < SLOTS; index++) begin
      if (!record.mask[index] && slot_state[parity][index] != SLOT_HELD) begin
        record.blind = 1'b0;
      end
    end
    releases.push_back(record);
    return releases.size() - 1;
  endfunction

  // A release refused because of a core reset may still have been carried out just before it, so it stays possible.
  function automatic void release_done(int index, bit error, bit met_reset);
    if (error && met_reset) begin
      releases[index].status = 3;
      return;
    end
    releases[index].status = error ? 2 : 1;
    if (error && releases[index].relied) begin
      fail($sformatf("a replay left on the strength of a release that then ended in ERROR (accepted at %0t)",
                     releases[index].accept_ns));
    end

    // A release refused while CORE_RESET_SEEN is set has no effect, so the slots it named are held again.
    if (error && releases[index].epoch == epoch) begin
      undo_release(index);
    end
  endfunction

  // A release cut off by a fabric reset in its first data cycle never reaches the core domain.
  function automatic void release_dropped(int index);
    releases[index].status = 2;
    if (releases[index].relied) begin
      fail($sformatf("a replay left on the strength of a release that a fabric reset dropped (accepted at %0t)",
                     releases[index].accept_ns));
    end
    if (releases[index].epoch == epoch) begin
      undo_release(index);
    end
  endfunction

  function automatic void undo_release(int index);
    int parity;
    parity = releases[index].epoch % 2;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!releases[index].mask[slot]) begin
        continue;
      end
      if (releases[index].by_slot) begin
        slot_state[parity][slot] = releases[index].prior_state[slot];
        slot_released[parity][slot] = releases[index].prior_released[slot];
      end else begin
        if (slot_state[parity][slot] == SLOT_MAYBE_FREE && releases[index].prior_state[slot] == SLOT_HELD) begin
          slot_state[parity][slot] = SLOT_HELD;
        end
        if (rereport_credit[parity][slot] > 0) begin
          rereport_credit[parity][slot]--;
        end
      end
    end
  endfunction

  // REPORTS READ FROM THE RING
  function automatic int find_fault_request(int parity, logic [5:0] wave, logic [PAGE_BITS-1:0] page, logic [3:0] kind,
                                            int lane, int entry);
    int id;
    int best;
    logic [31:0] lanes_on_page;
    best = -1;
    for (int index = 0; index < captured_ids[parity].size(); index++) begin
      id = captured_ids[parity][index];
      if (requests[id].wave != wave || requests[id].kind != kind) begin
        continue;
      end
      lanes_on_page = page_lanes(id, page, reportable(id));
      if (lanes_on_page == 0 || !lanes_on_page[lane]) begin
        continue;
      end

      // The lowest lane of the page is named, unless a release of the page came between the look-ups of two
      // quarters, which leaves the lanes of the later quarters to a report of their own.
      if (lowest_lane(lanes_on_page) != lane &&
          !(lowest_lane(lanes_on_page & (32'hFF << (lane / 8 * 8))) == lane && covered(id, page, kind, 1'b0))) begin
        continue;
      end
      if ((lanes_on_page & requests[id].reported_lanes) != 0) begin
        continue;
      end
      if (requests[id].entry == entry) begin
        return id;
      end
      if (requests[id].entry < 0 && best < 0) begin
        best = id;
      end
    end
    return best;
  endfunction

  function automatic bit wave_faulted_on(int parity, logic [5:0] wave, logic [PAGE_BITS-1:0] page, logic [3:0] kind);
    int id;
    for (int index = 0; index < captured_ids[parity].size(); index++) begin
      id = captured_ids[parity][index];
      if (requests[id].wave == wave && requests[id].kind == kind && requests[id].captured &&
          page_lanes(id, page, requests[id].faulted) != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit wave_faulted_on_page(int parity, logic [5:0] wave, logic [PAGE_BITS-1:0] page);
    int id;
    for (int index = 0; index < captured_ids[parity].size(); index++) begin
      id = captured_ids[parity][index];
      if (requests[id].wave == wave && requests[id].captured && page_lanes(id, page, requests[id].faulted) != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // An entry is free again once the replay has read it into a hold buffer, and its first transfer can leave long
  // after that. So a request holds its entry only while a missing release still keeps its wave from reading it.
  function automatic bit replay_may_have_read(int id);
    logic [PAGE_BITS-1:0] open_page;
    logic [5:0] wave;
    wave = requests[id].wave;
    foreach (wave_list[wave][index]) begin
      if (!all_faults_covered(wave_list[wave][index], 1'b0, open_page)) begin
        return 1'b0;
      end
      if (wave_list[wave][index] == id) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void bind_entry(int parity, int id, int entry);
    int owner;
    requests[id].entry = entry;
    if (requests[id].state != ST_CAPTURED) begin
      return;
    end
    owner = entry_owner[parity][entry];
    if (owner >= 0 && owner != id && requests[owner].state == ST_CAPTURED &&
        requests[owner].transfer_next == 0 && !replay_may_have_read(owner)) begin
      fail($sformatf("report names entry %0d for request %0d of wave %0d, but it still holds request %0d of wave %0d",
                     entry, id, requests[id].wave, owner, requests[owner].wave));
      return;
    end
    entry_owner[parity][entry] = id;
    requests[id].entry = entry;
  endfunction

  // Returns the kind of report: 0 new fault report, 1 re-report, 2 uncorrectable report, 3 void report.
  function automatic int check_report(logic [63:0] report, real accept_ns);
    logic [PAGE_BITS-1:0] page;
    logic [3:0] kind;
    logic [5:0] wave;
    logic [4:0] slot;
    logic [7:0] entry;
    logic [4:0] lane;
    int parity;
    int id;
    int report_epoch;
    page = report[RPT_PAGE_LSB +: PAGE_BITS];
    kind = report[RPT_KIND_LSB +: 4];
    wave = report[RPT_WAVE_LSB +: 6];
    slot = report[RPT_SLOT_LSB +: 5];
    entry = report[RPT_ENTRY_LSB +: 8];
    lane = report[RPT_LANE_LSB +: 5];
    report_epoch = epoch_at(accept_ns);
    parity = report_epoch % 2;
    if ($isunknown(report)) begin
      fail($sformatf("ring report %h has unknown bits", report));
      return 0;
    end

    // uncorrectable lanes
    if (kind == KIND_UNCORRECTABLE) begin
      if (report[35:32] != 0 || slot != 0) begin
        fail($sformatf("uncorrectable report %h has bits in its page or slot field beyond the lane mask", report));
        return 2;
      end
      for (int index = 0; index < captured_ids[parity].size(); index++) begin
        id = captured_ids[parity][index];
        if (requests[id].wave == wave && requests[id].double_lanes == report[31:0] && !requests[id].bad_report_seen) begin
          if (lowest_lane(report[31:0]) != lane) begin
            fail($sformatf("uncorrectable report %h: lowest lane %0d, expected %0d", report, lane, lowest_lane(report[31:0])));
            return 2;
          end
          if (requests[id].entry >= 0 && requests[id].entry != entry) begin
            fail($sformatf("uncorrectable report %h names entry %0d, request %0d was reported in entry %0d",
                           report, entry, id, requests[id].entry));
            return 2;
          end
          requests[id].bad_report_seen = 1'b1;
          bad_report_count++;
          return 2;
        end
      end
      fail($sformatf("uncorrectable report %h (wave %0d lanes %h) matches no logged request with a double error", report,
                     wave, report[31:0]));
      return 2;
    end
    // A report whose slot was freed after it was written reads back with kind 0.
    if (kind == KIND_NONE) begin
      if (!wave_faulted_on_page(parity, wave, page)) begin
        fail($sformatf("void report %h names wave %0d, which never had a fault on page 0x%09h", report, wave, page));
        return 3;
      end
      if (slot_state[parity][slot] == SLOT_HELD && slot_page[parity][slot] == page && rereport_credit[parity][slot] == 0 &&
          !slot_released[parity][slot]) begin
        fail($sformatf("report %h of slot %0d reads back void while the slot still holds its page", report, slot));
        return 3;
      end
      if (slot_page[parity][slot] == page && rereport_credit[parity][slot] > 0) begin
        rereport_credit[parity][slot]--;
      end
      void_report_count++;
      return 3;
    end

    // re-report of a slot that another wave still waits on
    // After a release by slot only a new fault report can name the slot, since an older re-report reads back void.
    if ((slot_state[parity][slot] != SLOT_FREE || rereport_credit[parity][slot] > 0) && !slot_released[parity][slot] &&
        slot_page[parity][slot] == page && slot_kind[parity][slot] == kind) begin
      if (rereport_credit[parity][slot] == 0) begin
        fail($sformatf("report %h repeats page 0x%09h kind %0d of slot %0d, with no release by wave since", report, page,
                       kind, slot));
        return 1;
      end

      if (!wave_faulted_on(parity, wave, page, kind)) begin
        fail($sformatf("re-report %h names wave %0d, which never had a fault on page 0x%09h kind %0d", report, wave, page,
                       kind));
        return 1;
      end
      rereport_credit[parity][slot]--;
      slot_state[parity][slot] = SLOT_HELD;
      rereport_count++;
      return 1;
    end

    // new slot
    if (slot_state[parity][slot] == SLOT_HELD) begin
      fail($sformatf("report %h takes slot %0d, which still holds page 0x%09h kind %0d", report, slot,
                     slot_page[parity][slot], slot_kind[parity][slot]));
      return 0;
    end
    for (int other = 0; other < SLOTS; other++) begin
      if (slot_state[parity][other] == SLOT_HELD && slot_page[parity][other] == page && slot_kind[parity][other] == kind) begin
        fail($sformatf("report %h gives page 0x%09h kind %0d a second slot %0d while slot %0d holds it", report, page, kind,
                       slot, other));
        return 0;
      end
    end
    id = find_fault_request(parity, wave, page, kind, lane, entry);
    if (id < 0) begin
      fail($sformatf("report %h (page 0x%09h kind %0d wave %0d slot %0d entry %0d lane %0d) matches no logged faulted request",
                     report, page, kind, wave, slot, entry, lane));
      return 0;
    end
    bind_entry(parity, id, entry);
    requests[id].reported_lanes |= page_lanes(id, page, reportable(id));
    slot_released[parity][slot] = 1'b0;
    slot_state[parity][slot] = SLOT_HELD;
    slot_page[parity][slot] = page;
    slot_kind[parity][slot] = kind;
    rereport_credit[parity][slot] = 0;

    // Releases accepted after the request was presented may have come after this report was written: they may
    // already have freed the slot, and a release by another wave may have re-reported it.
    for (int index = 0; index < releases.size(); index++) begin
      if (releases[index].epoch == report_epoch && releases[index].status != 2 &&
          releases[index].accept_ns > requests[id].present_ns && releases[index].mask[slot]) begin
        if (releases[index].by_slot || releases[index].wave == wave) begin
          slot_state[parity][slot] = SLOT_MAYBE_FREE;
        end else begin
          rereport_credit[parity][slot]++;
        end
      end
    end
    report_count++;
    return 0;
  endfunction

  // ECC COUNTS
  // Bounds for a read accepted at one time and answered at another: an injected lane is counted at its replay read,
  // which lies after its capture and before its request is complete.
  function automatic void ecc_bounds(int parity, int accept_cycle, int done_cycle,
                                     output int corrected_low, output int corrected_high,
                                     output int bad_low, output int bad_high);
    int id;
    corrected_low = 0;
    corrected_high = 0;
    bad_low = 0;
    bad_high = 0;
    for (int index = 0; index < captured_ids[parity].size(); index++) begin
      id = captured_ids[parity][index];
      if (requests[id].single_lanes == 0 && requests[id].double_lanes == 0) begin
        continue;
      end
      if (requests[id].capture_cycle <= done_cycle) begin
        corrected_high += $countones(requests[id].single_lanes);
        bad_high += $countones(requests[id].double_lanes);
      end
      if (requests[id].state == ST_DONE && requests[id].done_cycle <= accept_cycle) begin
        corrected_low += $countones(requests[id].single_lanes);
        bad_low += $countones(requests[id].double_lanes);
      end
    end
  endfunction

  // Bounds on the free log entries for a STATUS read. An entry is freed at its replay read, which needs a release
  // accepted after the request was presented and before the STATUS read.
  function automatic void entry_bounds(int parity, real accept_ns, int accept_cycle, int done_cycle,
                                       output int free_low, output int free_high);
    int id;
    int held_high;
    int held_low;
    bit released;
    held_high = 0;
    held_low = 0;
    for (int index = 0; index < captured_ids[parity].size(); index++) begin
      id = captured_ids[parity][index];
      if (requests[id].capture_cycle <= done_cycle &&
          !(requests[id].state == ST_DONE && requests[id].done_cycle <= accept_cycle)) begin
        held_high++;
      end
      if (requests[id].capture_cycle < accept_cycle && requests[id].state != ST_DONE) begin
        released = 1'b0;
        for (int other = releases.size() - 1; other >= 0; other--) begin
          if (releases[other].accept_ns > requests[id].present_ns && releases[other].accept_ns < accept_ns) begin
            released = 1'b1;
            break;
          end
        end
        if (!released) begin
          held_low++;
        end
      end
    end
    free_low = ENTRIES - held_high;
    free_high = ENTRIES - held_low;
  endfunction

  // TIME BASE
  real first_edge_ns = 0.0;
  real period_ns = 0.0;

  function automatic int cycle_of(real time_ns);
    return 1 + int'($ceil((time_ns - first_edge_ns) / period_ns));
  endfunction

  // LIVENESS
  function automatic bit quiet();
    for (int wave = 0; wave < WAVES; wave++) begin
      if (parked[wave] || wave_list[wave].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string open_work();
    string text;
    int id;
    text = "";
    for (int wave = 0; wave < WAVES; wave++) begin
      if (parked[wave] || wave_list[wave].size() > 0) begin
        text = {text, $sformatf(" wave %0d (parked %0b, %0d logged", wave, parked[wave], wave_list[wave].size())};
        if (wave_list[wave].size() > 0) begin
          id = wave_list[wave][0];
          text = {text, $sformatf(", head request %0d presented in cycle %0d, faulted lanes %h, reported %h, transfer %0d of %0d",
                                  id, requests[id].present, requests[id].faulted, requests[id].reported_lanes,
                                  requests[id].transfer_next, requests[id].transfer_count)};
        end
        text = {text, ")"};
      end
    end
    return text;
  endfunction

  function automatic bit bad_reports_pending();
    int id;
    for (int index = 0; index < captured_ids[epoch % 2].size(); index++) begin
      id = captured_ids[epoch % 2][index];
      if (requests[id].double_lanes != 0 && !requests[id].bad_report_seen) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A wave whose logged faults are all covered by releases must make progress.
  function automatic bit wave_unblocked(logic [5:0] wave);
    int id;
    logic [PAGE_BITS-1:0] open_page;
    if (wave_list[wave].size() == 0) begin
      return 1'b0;
    end
    for (int index = 0; index < wave_list[wave].size(); index++) begin
      id = wave_list[wave][index];
      if (requests[id].faulted != 0 && !all_faults_covered(id, 1'b0, open_page, 1'b0)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

endpackage

module frb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import frb_pkg::*;
  import frb_tb_page_table::*;
  import frb_tb_traffic::*;

  localparam int LANE_VECTOR_BITS = LANES * LANE_BITS;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int POWER_UP_CORE_CYCLES = 24;
  localparam int POWER_UP_FABRIC_CYCLES = 8;
  localparam int CORE_RESET_MIN = 16;
  localparam int FABRIC_RESET_MIN = 4;
  localparam int RACE_LEAD_LOW = 5;
  localparam int RACE_LEAD_HIGH = 13;
  localparam int BARRIER_STEPS = 16;

  // SETTINGS
  real core_period_ns = 0.952;
  real fabric_phase_ns = 0.0;
  int seed = 1;
  string test_name = "workload";
  string case_name = "all";               // one case of a directed test, or all of them
  real watchdog_ns = 60000.0;

  // PORTS OF THE BLOCK
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  logic [4:0] scan_out = '0;
  logic west_valid = '0;
  logic [HEADER_BITS-1:0] west_header = '0;
  logic [LANE_VECTOR_BITS-1:0] west_lane = '0;
  logic west_slot_req = '0;
  logic east_valid = '0;
  logic east_replay = '0;
  logic [HEADER_BITS-1:0] east_header = '0;
  logic [LANE_VECTOR_BITS-1:0] east_lane = '0;
  logic south_park_valid = '0;
  logic [5:0] south_park_wave = '0;
  logic south_release_valid = '0;
  logic [5:0] south_release_wave = '0;
  logic ahb_hsel = '0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = '0;
  logic [2:0] ahb_hsize = '0;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic ahb_hmastlock = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = '0;
  logic [31:0] ahb_hrdata = '0;
  logic ahb_hreadyout = '0;
  logic ahb_hresp = '0;
  logic irq_fault = '0;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    fabric_phase_ns = 0.1 + real'((seed * 7919) % 2300) / 1000.0;
    #(fabric_phase_ns);
    forever begin
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // RESETS AND SCAN INPUTS
  // Both resets follow the schedules in frb_tb_traffic, which every agent reads ahead of time.
  int core_cycle = 0;
  int fabric_cycle = 0;

  real core_edge_ns = 0.0;

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_ns = $realtime;
    core_rst_n <= !core_reset_at(core_cycle + 1);
    scan_in <= 5'($urandom);
  end

  always @(posedge fabric_clk) begin
    fabric_cycle++;
    fabric_rst_n <= !fabric_reset_at(fabric_cycle + 1);
  end

  // BLOCK
  frb_top dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .west_valid          (west_valid),
    .west_header         (west_header),
    .west_lane           (west_lane),
    .west_slot_req       (west_slot_req),
    .east_valid          (east_valid),
    .east_replay         (east_replay),
    .east_header         (east_header),
    .east_lane           (east_lane),
    .south_park_valid    (south_park_valid),
    .south_park_wave     (south_park_wave),
    .south_release_valid (south_release_valid),
    .south_release_wave  (south_release_wave),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hburst          (ahb_hburst),
    .ahb_hprot           (ahb_hprot),
    .ahb_hmastlock       (ahb_hmastlock),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .irq_fault           (irq_fault)
  );

  // AGENTS
  frb_tb_coalescer u_coalescer (
    .core_clk      (core_clk),
    .west_slot_req (west_slot_req),
    .west_valid    (west_valid),
    .west_header   (west_header),
    .west_lane     (west_lane)
  );

  frb_tb_scoreboard u_scoreboard (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .west_slot_req       (west_slot_req),
    .east_valid          (east_valid),
    .east_replay         (east_replay),
    .east_header         (east_header),
    .east_lane           (east_lane),
    .south_park_valid    (south_park_valid),
    .south_park_wave     (south_park_wave),
    .south_release_valid (south_release_valid),
    .south_release_wave  (south_release_wave)
  );

  frb_tb_scheduler u_scheduler (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .south_park_valid    (south_park_valid),
    .south_park_wave     (south_park_wave),
    .south_release_valid (south_release_valid),
    .south_release_wave  (south_release_wave)
  );

  frb_tb_handler u_handler (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq_fault     (irq_fault)
  );

  // OTHER OUTPUTS
  // The interrupt must be low a cycle after IRQ_ENABLE has gone to 0, and in a fabric reset. The fabric registers
  // take the reset one register behind the pin, so IRQ_ENABLE is cleared a cycle after fabric_rst_n falls.
  logic [2:0] enable_history = '0;
  logic fabric_rst_n_previous = 1'b0;

  always @(posedge fabric_clk) begin
    fabric_rst_n_previous <= fabric_rst_n;
    enable_history <= {enable_history[1:0], frb_ref_registers::control & fabric_rst_n_previous};
    if (fabric_cycle >= u_handler.u_master.judge_from) begin
      if ($isunknown(irq_fault)) begin
        frb_ref_model::fail($sformatf("fabric cycle %0d: irq_fault is unknown", fabric_cycle));
      end
      if (enable_history == 3'b000 && irq_fault !== 1'b0) begin
        frb_ref_model::fail($sformatf("fabric cycle %0d: irq_fault is high with IRQ_ENABLE at 0", fabric_cycle));
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_cycle >= u_scoreboard.judge_from && $isunknown(scan_out)) begin
      frb_ref_model::fail($sformatf("cycle %0d: scan_out is unknown in functional mode", core_cycle));
    end
  end

  // HELPERS
  int page_counter = 0;

  task automatic core_wait(int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
  endtask

  task automatic fabric_wait(int cycles);
    repeat (cycles) begin
      @(posedge fabric_clk);
    end
  endtask

  function automatic logic [PAGE_BITS-1:0] fresh_page();
    page_counter++;
    return {4'h5, 12'($urandom), 20'(page_counter)};
  endfunction

  function automatic logic [PAGE_BITS-1:0] fresh_mapped_page();
    logic [PAGE_BITS-1:0] page;
    page = fresh_page();
    map_page(page, 1'b1, 1'b1);
    return page;
  endfunction


  function automatic west_t fault_request(logic [5:0] wave, logic [PAGE_BITS-1:0] page);
    return request_of(wave, CLASS_LOAD, '1, lanes_one_line(page));
  endfunction

  // The leading quarter's lanes lie on lines 0 and 1 of the page, and every other quarter's lanes on the one line
  // given for it, or on none (-1, left out of the lane mask).
  function automatic west_t handover_request(logic [5:0] wave, logic [PAGE_BITS-1:0] page, int leader, int lines [4]);
    logic [LANE_VECTOR_BITS-1:0] lanes;
    logic [31:0] mask;
    int quarter;
    int line;
    mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      quarter = lane / QUARTER_LANES;
      line = (quarter == leader) ? ((lane % QUARTER_LANES) / (QUARTER_LANES / 2)) : lines[quarter];
      lanes[lane*LANE_BITS +: LANE_BITS] = make_lane({page, 12'(line * 128 + lane * 4)});
      mask[lane] = line >= 0;
    end
    return request_of(wave, CLASS_LOAD, mask, lanes);
  endfunction

  // Quarters 0 and 1 share line 0 of the page, and quarters 2 and 3 line 2. The given lane of every quarter is left
  // out of the lane mask, and its word lies on the next line.
  function automatic west_t paired_request(logic [5:0] wave, logic [PAGE_BITS-1:0] page, int missing);
    logic [LANE_VECTOR_BITS-1:0] lanes;
    logic [31:0] mask;
    int line;
    for (int lane = 0; lane < LANES; lane++) begin
      line = (lane / (2 * QUARTER_LANES)) * 2 + ((lane % QUARTER_LANES == missing) ? 1 : 0);
      lanes[lane*LANE_BITS +: LANE_BITS] = make_lane({page, 12'(line * 128 + lane * 4)});
      mask[lane] = (lane % QUARTER_LANES) != missing;
    end
    return request_of(wave, CLASS_LOAD, mask, lanes);
  endfunction

  function automatic west_t follower(logic [5:0] wave);
    return request_of(wave, random_access(), random_mask(), lanes_random(0));
  endfunction

  task automatic send(west_t request, output int id);
    int handle;
    handle = u_coalescer.push(request, -1);
    while (u_coalescer.sent_id[handle] < 0) begin
      @(posedge core_clk);
    end
    id = u_coalescer.sent_id[handle];
  endtask

  task automatic send_quietly(west_t request);
    void'(u_coalescer.push(request, -1));
  endtask

  task automatic wait_sent();
    while (!u_coalescer.idle()) begin
      @(posedge core_clk);
    end
    core_wait(8);
  endtask

  task automatic make_pools(int mapped, int faulting);
    logic [PAGE_BITS-1:0] page;
    mapped_pool.delete();
    fault_pool.delete();
    for (int index = 0; index < mapped; index++) begin
      mapped_pool.push_back(fresh_mapped_page());
    end
    for (int index = 0; index < faulting; index++) begin
      page = fresh_page();
      case (index % 6)
        0, 1: unmap_page(page, 1'b1);
        2: unmap_page(page, 1'b0);
        3: map_page(page, 1'b1, 1'b0);
        4: map_page(page, 1'b0, 1'b0);
        default: begin
          map_page(page, 1'b1, 1'b1);
          set_other_kind(page, 4'($urandom_range(4, 14)));
        end
      endcase
      fault_pool.push_back(page);
    end
  endtask

  task automatic exclude_waves(int low, int high);
    for (int wave = low; wave <= high; wave++) begin
      wave_excluded[wave] = 1'b1;
    end
  endtask

  // HANDLER CONTROL
  task automatic service_on();
    u_handler.service = 1'b1;
    write_register(REG_CONTROL, 32'd1);
    u_scoreboard.progress_check = 1'b1;
  endtask

  task automatic service_off();
    u_handler.service = 1'b0;
    u_scoreboard.progress_check = 1'b0;
    while (u_handler.serving) begin
      @(posedge fabric_clk);
    end
    write_register(REG_CONTROL, 32'd0);
  endtask

  task automatic expect_ok(bit ok, string what);
    if (!ok) begin
      frb_ref_model::fail($sformatf("%s did not complete with OKAY", what));
    end
  endtask

  task automatic read_register(logic [7:0] offset, output logic [31:0] data);
    bit ok;
    u_handler.read_reg(offset, data, ok);
    expect_ok(ok, $sformatf("read of offset 0x%02h", offset));
  endtask

  task automatic write_register(logic [7:0] offset, logic [31:0] data);
    bit ok;
    u_handler.write_reg(offset, data, ok);
    expect_ok(ok, $sformatf("write of offset 0x%02h", offset));
  endtask

  task automatic pending_reports(output int pending);
    logic [31:0] pointers;
    read_register(REG_RING_POINTERS, pointers);
    pending = 8'(pointers[15:8] - pointers[7:0]);
  endtask

  task automatic wait_pending(int at_least, int timeout_cycles);
    int pending;
    int waited;
    waited = 0;
    pending_reports(pending);
    while (pending < at_least) begin
      fabric_wait(10);
      waited += 10;
      if (waited * FABRIC_PERIOD_NS > timeout_cycles * core_period_ns) begin
        frb_ref_model::fail($sformatf("only %0d of %0d reports in the ring", pending, at_least));
        return;
      end
      pending_reports(pending);
    end
  endtask

  // Waits for at least the given number of pending reports, then reads and frees all of them, or the first few.
  task automatic collect_ring(int at_least, int timeout_cycles, int most, output logic [63:0] reports [$]);
    int pending;
    int waited;
    logic [63:0] report;
    logic [31:0] pointers;
    real accept_ns;
    bit ok;
    reports.delete();
    waited = 0;
    pending_reports(pending);
    while (pending < at_least) begin
      fabric_wait(20);
      waited += 20;
      if (waited * FABRIC_PERIOD_NS > timeout_cycles * core_period_ns) begin
        frb_ref_model::fail($sformatf("only %0d of %0d reports in the ring", pending, at_least));
        return;
      end
      pending_reports(pending);
    end
    for (int index = 0; index < pending && index < most; index++) begin
      u_handler.read_report(report, accept_ns, ok);
      expect_ok(ok, "report read");
      void'(frb_ref_model::check_report(report, accept_ns));
      reports.push_back(report);
      read_register(REG_RING_POINTERS, pointers);
      write_register(REG_RING_POINTERS, {24'd0, 8'(pointers[7:0] + 8'd1)});
    end
  endtask

  // One process reads the ring for every step of a test, so that the checks of a report are built once.
  int collect_at_least = 0;
  int collect_timeout = 0;
  int collect_most = 0;
  bit collect_start = '0;
  bit collect_done = '0;
  logic [63:0] collected [$];

  task automatic collect(int at_least, int timeout_cycles, output logic [63:0] reports [$], input int most = ENTRIES);
    collect_at_least = at_least;
    collect_timeout = timeout_cycles;
    collect_most = most;
    collect_done = 1'b0;
    collect_start = 1'b1;
    while (!collect_done) begin
      @(posedge fabric_clk);
    end
    reports = collected;
  endtask

  initial begin
    forever begin
      wait (collect_start);
      collect_start = 1'b0;
      collect_ring(collect_at_least, collect_timeout, collect_most, collected);
      collect_done = 1'b1;
    end
  end

  function automatic logic [4:0] report_slot(logic [63:0] report);
    return report[RPT_SLOT_LSB +: 5];
  endfunction

  function automatic logic [5:0] report_wave(logic [63:0] report);
    return report[RPT_WAVE_LSB +: 6];
  endfunction

  function automatic logic [PAGE_BITS-1:0] report_page(logic [63:0] report);
    return report[RPT_PAGE_LSB +: PAGE_BITS];
  endfunction

  function automatic logic [3:0] report_kind(logic [63:0] report);
    return report[RPT_KIND_LSB +: 4];
  endfunction

  task automatic resolve_report(logic [63:0] report);
    frb_tb_page_table::resolve(report_page(report), report_kind(report));
  endtask

  task automatic release_slot(logic [4:0] slot);
    bit ok;
    u_handler.release_slot(slot, ok);
    expect_ok(ok, $sformatf("release of slot %0d", slot));
  endtask

  task automatic release_wave(logic [5:0] wave, logic [31:0] mask);
    bit ok;
    u_handler.release_wave(wave, mask, ok);
    expect_ok(ok, $sformatf("release of wave %0d", wave));
  endtask

  task automatic wait_released(logic [5:0] wave, int since, int timeout_cycles);
    int waited;
    waited = 0;
    while (frb_ref_model::last_release_cycle[wave] < since || frb_ref_model::parked[wave]) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout_cycles) begin
        frb_ref_model::fail($sformatf("wave %0d not released within %0d cycles", wave, timeout_cycles));
        return;
      end
    end
  endtask

  // The first cycle from the given one on in which west_slot_req is high.
  task automatic first_slot_request(int from, output int found);
    found = from;
    forever begin
      while (u_scoreboard.cycle < found) begin
        @(posedge core_clk);
      end
      if (u_scoreboard.total_slot_request[found] != u_scoreboard.total_slot_request[found - 1]) begin
        return;
      end
      found++;
    end
  endtask

  function automatic bit presented_in(int cycle);
    for (int other = frb_ref_model::request_count - 1; other >= 0 && other > frb_ref_model::request_count - 20; other--) begin
      if (frb_ref_model::requests[other].present == cycle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The wave logs a fault and a follower on four lines, and the handler releases it. Returns the cycle of the first
  // slot request after the release write, and whether the coalescer presented a request in that cycle.
  // The follower has four lines because at 16 lanes per cycle a one-line follower leaves in a slot that is empty
  // anyway, and the slots requested for it then fall 6 to 4 cycles before the release pulse, where followers are due.
  task automatic park_and_release(logic [5:0] wave, logic [PAGE_BITS-1:0] mapped, output int marker, output bit phase);
    int id;
    int count;
    logic [PAGE_BITS-1:0] page;
    page = fresh_page();
    unmap_page(page, 1'b1);
    count = frb_ref_model::releases.size();
    send(fault_request(wave, page), id);
    send(request_of(wave, random_access(), '1, lanes_stride(mapped, 12'h000, 16)), id);
    while (frb_ref_model::releases.size() == count) begin
      @(posedge core_clk);
    end
    first_slot_request(frb_ref_model::cycle_of(frb_ref_model::releases[count].accept_ns), marker);
    phase = presented_in(marker);
  endtask

  // Presents a request lead core cycles before the core-side write access starts, and resolves the request's page
  // once it has been presented. A sweep over lead moves the write's core cycle across the request's look-up.
  task automatic race_write(west_t request, int lead, logic [7:0] offset, logic [31:0] data,
                            logic [PAGE_BITS-1:0] page, logic [3:0] kind);
    int fabric_start;
    int present;
    logic [31:0] value;
    bit error;
    bit aborted;
    real accept_ns;
    @(posedge fabric_clk);
    fabric_start = fabric_cycle + 24;
    present = core_cycle + int'($floor((24.0 * FABRIC_PERIOD_NS + $realtime - core_edge_ns) / core_period_ns)) - lead;
    void'(u_coalescer.push(request, present));
    fork
      begin
        while (core_cycle <= present) begin
          @(posedge core_clk);
        end
        frb_tb_page_table::resolve(page, kind);
      end
    join_none
    u_handler.access(1'b1, offset, data, fabric_start, value, error, aborted, accept_ns);
    expect_ok(!error && !aborted, $sformatf("write of offset 0x%02h against a look-up", offset));
  endtask

  // The handler releases by slot whatever is left of the given waves.
  task automatic drain_waves(logic [5:0] waves [$], int since);
    u_handler.policy = u_handler.POLICY_SLOT;
    service_on();
    foreach (waves[index]) begin
      wait_released(waves[index], since, 3000);
    end
    service_off();
  endtask

  task automatic wait_parked(logic [5:0] wave);
    int waited;
    waited = 0;
    while (!frb_ref_model::parked[wave]) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200) begin
        frb_ref_model::fail($sformatf("wave %0d is not parked", wave));
        return;
      end
    end
  endtask

  // A wave that still waits on a fault must not replay.
  task automatic expect_no_replay(logic [5:0] wave, int cycles);
    int earlier;
    earlier = frb_ref_model::last_transfer[wave];
    core_wait(cycles);
    if (frb_ref_model::last_transfer[wave] != earlier) begin
      frb_ref_model::fail($sformatf("wave %0d replayed in cycle %0d while a fault of it was unresolved", wave,
                                    frb_ref_model::last_transfer[wave]));
    end
  endtask

  task automatic arm_injection(logic [4:0] lane, int bit_a, int bit_b, bit double_error);
    logic [31:0] value;
    value = {11'd0, 1'b1, double_error, 7'(bit_b), 7'(bit_a), lane};
    write_register(REG_INJECT, value);
    read_register(REG_INJECT, value);
  endtask

  // Core reset of the given length, starting in a given core cycle.
  task automatic plan_core_reset(int from, int length);
    core_reset_from.push_back(from);
    core_reset_until.push_back(from + length);
  endtask

  task automatic plan_fabric_reset(int from, int length);
    fabric_reset_from.push_back(from);
    fabric_reset_until.push_back(from + length);
  endtask

  // Waits for the end of the last planned fabric reset, leaving one cycle to set up an access in its first cycle.
  task automatic wait_fabric_reset_over();
    while (fabric_cycle + 2 < fabric_reset_until[$]) begin
      @(posedge fabric_clk);
    end
  endtask

  task automatic wait_core_reset_done();
    while (core_reset_at(core_cycle) || core_reset_at(core_cycle + 1) || frb_ref_model::in_core_reset) begin
      @(posedge core_clk);
    end
  endtask

  function automatic bit run_case(string name);
    return case_name == "all" || case_name == name;
  endfunction

  // A misspelt +case would otherwise run the setup alone and pass.
  function automatic bit known_case(string names [$]);
    if (case_name == "all") begin
      return 1'b1;
    end
    foreach (names[index]) begin
      if (names[index] == case_name) begin
        return 1'b1;
      end
    end
    frb_ref_model::fail($sformatf("test %s has no case %s", test_name, case_name));
    return 1'b0;
  endfunction

  // END OF A RUN
  task automatic finish_test(bit last = 1'b1);
    logic [31:0] status;
    logic [31:0] pointers;
    logic [31:0] counts;
    int waited;
    u_coalescer.background = 1'b0;
    u_scoreboard.slot_request_forbidden = 1'b0;
    u_scoreboard.slot_request_full_check = 1'b0;
    wait_sent();
    if (!u_handler.service) begin
      service_on();
    end
    u_handler.delay_max = 2;
    waited = 0;
    while (!frb_ref_model::quiet() || frb_ref_model::bad_reports_pending()) begin
      @(posedge core_clk);
      waited++;
      if (waited > 30000) begin
        frb_ref_model::fail($sformatf("work left at the end of the run%s",
                                      frb_ref_model::bad_reports_pending() ? ", with an uncorrectable report unread" : ""));
      end
    end

    // drained ring, free log, counts
    waited = 0;
    core_wait(200);
    while (irq_fault === 1'b1 || u_handler.bus_lock) begin
      fabric_wait(1);
      waited++;
      if (waited > 4000) begin
        frb_ref_model::fail("the interrupt stays high after the handler drained the ring");
      end
    end
    service_off();
    read_register(REG_STATUS, status);
    if (status[7:0] != 0 || status[16:8] != ENTRIES) begin
      frb_ref_model::fail($sformatf("STATUS at the end of the run is %h, expected an empty ring and %0d free entries", status,
                                    ENTRIES));
    end
    read_register(REG_RING_POINTERS, pointers);
    if (pointers[15:8] != pointers[7:0]) begin
      frb_ref_model::fail($sformatf("RING_POINTERS at the end of the run is %h", pointers));
    end
    read_register(REG_ECC_COUNTS, counts);
    fabric_wait(8);
    if (irq_fault !== 1'b0) begin
      frb_ref_model::fail("irq_fault is high with the ring empty");
    end
    if (!last) begin
      return;
    end

    $display("SUMMARY test %s seed %0d: %0d requests, %0d passed through, %0d replay transfers, %0d reports, %0d re-reports, %0d uncorrectable reports, %0d releases, ECC_COUNTS %h, %0d core cycles",
             test_name, seed, frb_ref_model::request_count, frb_ref_model::pass_count,
             frb_ref_model::replay_transfer_count, frb_ref_model::report_count, frb_ref_model::rereport_count,
             frb_ref_model::bad_report_count, frb_ref_model::releases.size(), counts, core_cycle);
    $display("FIGURE cycles %0d", core_cycle);
    if (frb_ref_model::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", frb_ref_model::errors);
    end
    $finish;
  endtask

  // WORKLOAD
  // Sustained pass-through traffic over every wave, then one short fault and replay.
  task automatic test_workload();
    int first;
    int last;
    int window;
    int pass;
    real figure;
    real expected;
    int id;
    logic [PAGE_BITS-1:0] page;
    make_pools(64, 0);
    background_percent = 100;
    background_fault_percent = 0;
    u_coalescer.background = 1'b1;
    core_wait(40);

    // steady window
    u_scoreboard.slot_request_forbidden = 1'b1;
    first = core_cycle + 1;
    $display("FIGURE workload_start_ns %0.3f", $realtime);
    window = 1500;
    core_wait(window);
    last = core_cycle;
    $display("FIGURE workload_end_ns %0.3f", $realtime);
    u_scoreboard.slot_request_forbidden = 1'b0;
    pass = u_scoreboard.total_pass[last] - u_scoreboard.total_pass[first - 1];
    figure = real'(pass) / real'(last - first + 1);
    $display("FIGURE requests_per_cycle %0.4f", figure);
    expected = real'(LANES_PER_CYCLE) / real'(LANES);
    if (figure < expected - 0.001) begin
      frb_ref_model::fail($sformatf("%0.4f requests per cycle in the workload, expected %0.2f", figure, expected));
    end

    // one wave faults and replays while the traffic goes on
    exclude_waves(5, 5);
    service_on();
    page = fresh_page();
    unmap_page(page, 1'b1);
    send(fault_request(6'd5, page), id);
    for (int index = 0; index < 10; index++) begin
      send_quietly(follower(6'd5));
    end
    wait_released(6'd5, 0, 4000);
    core_wait(100);
    finish_test();
  endtask

  // REPLAY
  // replay_lines_per_slot counts, from the first to the last replay transfer of the measured wave, the replay
  // transfers divided by the east slots that carried no pass-through request. Background traffic fills every
  // west slot that the block does not ask to keep empty.
  task automatic test_replay();
    int id;
    int first;
    int last;
    int lines;
    int offered;
    logic [PAGE_BITS-1:0] page;
    logic [PAGE_BITS-1:0] other_page;
    logic [LANE_VECTOR_BITS-1:0] lanes;
    logic [47:0] address;
    int since;
    logic [63:0] report;
    logic [63:0] reports [$];
    logic [31:0] value;
    real accept_ns;
    bit ok;
    bit error;
    bit aborted;
    logic [4:0] long_slot;
    logic [4:0] short_slot;
    make_pools(32, 0);
    exclude_waves(9, 11);
    exclude_waves(32, 32);
    exclude_waves(48, 48);
    background_percent = 100;
    u_coalescer.background = 1'b1;
    service_off();
    core_wait(30);

    // measured wave: a fault and 48 followers of one or two lines
    page = fresh_page();
    unmap_page(page, 1'b1);
    send(fault_request(6'd9, page), id);
    for (int index = 0; index < 48; index++) begin
      if (index % 3 == 2) begin
        send_quietly(request_of(6'd9, random_access(), '1, lanes_stride(fresh_mapped_page(), 12'h100, 8)));
      end else begin
        send_quietly(request_of(6'd9, random_access(), random_mask(), lanes_one_line(mapped_pool[index % 32])));
      end
    end

    // a second wave with many lines in one entry, its lines out of lane order
    other_page = fresh_page();
    unmap_page(other_page, 1'b1);
    send(request_of(6'd10, CLASS_STORE, '1, lanes_stride(other_page, 12'h000, 128)), id);
    lanes = lanes_stride(mapped_pool[3], 12'h000, 4);
    for (int lane = 0; lane < LANES; lane++) begin
      address = {mapped_pool[3], 12'h000} + 48'(((lane * 7) % 4) * 128 + lane * 4);
      lanes[lane*LANE_BITS +: VA_BITS] = address;
    end
    send(request_of(6'd10, CLASS_LOAD, '1, lanes), id);
    wait_sent();
    core_wait(50);

    service_on();
    wait_released(6'd9, 0, 6000);
    wait_released(6'd10, 0, 6000);

    // the figure, over the measured wave's replay
    first = replay_first_cycle;
    last = frb_ref_model::last_transfer[9];
    lines = u_scoreboard.total_replay[last] - u_scoreboard.total_replay[first - 1];
    offered = u_scoreboard.total_offered[last] - u_scoreboard.total_offered[first - 1];
    $display("FIGURE replay_lines_per_slot %0.3f", real'(lines) / real'(offered));
    $display("replay of wave 9 from cycle %0d to %0d: %0d transfers in %0d slots without a pass-through request",
             first, last, lines, offered);

    // two lanes of one quarter on two lines, for every pair of lanes in every quarter
    service_off();
    page = fresh_page();
    unmap_page(page, 1'b1);
    send(fault_request(6'd11, page), id);
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      for (int low = 0; low < QUARTER_LANES; low++) begin
        for (int high = low + 1; high < QUARTER_LANES; high++) begin
          send_quietly(request_of(6'd11, CLASS_LOAD, (32'd1 << (quarter * QUARTER_LANES + low)) |
                                  (32'd1 << (quarter * QUARTER_LANES + high)),
                                  lanes_stride(mapped_pool[(low + high) % 32], 12'h000, 128)));
        end
      end
    end

    // hand-overs after a leader's last line that also took every lane of the next quarters
    send_quietly(handover_request(6'd11, mapped_pool[0], 0, '{0, 1, 2, 3}));
    send_quietly(handover_request(6'd11, mapped_pool[1], 0, '{0, 1, 1, 2}));
    send_quietly(handover_request(6'd11, mapped_pool[2], 1, '{-1, 0, 1, 2}));
    send_quietly(handover_request(6'd11, mapped_pool[3], 0, '{0, 1, -1, 1}));
    send_quietly(handover_request(6'd11, mapped_pool[4], 2, '{-1, -1, 0, 1}));

    // quarter pairs on one line each, with one lane of every quarter left out on the next line
    for (int missing = 1; missing < QUARTER_LANES; missing++) begin
      send_quietly(paired_request(6'd11, mapped_pool[5 + missing], missing));
    end
    wait_sent();
    service_on();
    wait_released(6'd11, 0, 4000);

    // The pins keep the wave's last request while west_valid is low, and the release must not read them.
    u_coalescer.background = 1'b0;
    wait_sent();
    u_coalescer.hold_idle = 1'b1;
    since = core_cycle;
    page = fresh_page();
    unmap_page(page, 1'b1);
    send(fault_request(6'd11, page), id);
    send(follower(6'd11), id);
    wait_released(6'd11, since, 3000);
    u_coalescer.hold_idle = 1'b0;

    // A ring read right after a release meets the write of an uncorrectable report, whose entry lies behind more
    // entries at each step. The fault report is read once first, so that a report stays pending for the raced read.
    service_off();
    for (int offset = 0; offset < 16; offset++) begin
      since = core_cycle;
      page = fresh_page();
      unmap_page(page, 1'b1);
      send(fault_request(6'd11, page), id);
      for (int index = 0; index < 3 + offset % 4; index++) begin
        send_quietly(request_of(6'd11, CLASS_LOAD, '1, lanes_one_line(mapped_pool[index])));
      end
      wait_pending(1, 3000);
      write_register(REG_INJECT, {11'd0, 1'b1, 1'b1, 7'd90, 7'(offset + 3), 5'(offset)});
      send(request_of(6'd11, CLASS_LOAD, '1, lanes_one_line(mapped_pool[offset])), id);
      u_handler.read_report(report, accept_ns, ok);
      expect_ok(ok, "report read");
      void'(frb_ref_model::check_report(report, accept_ns));
      resolve_report(report);
      release_slot(report_slot(report));
      u_handler.access(1'b0, REG_RING_DATA_LO, 32'd0, fabric_cycle + 1, value, error, aborted, accept_ns);
      expect_ok(!error && !aborted, "ring read after a release");
      collect(2, 3000, reports);
      wait_released(6'd11, since, 3000);
    end

    // Wave 48 logs 97 lines in four entries and is released first. Wave 32, released next, reads its one entry and
    // waits in the drain set while wave 48's lines issue, so wave 48 is unparked while wave 32 is in that set.
    since = core_cycle;
    page = fresh_page();
    other_page = fresh_page();
    unmap_page(page, 1'b1);
    unmap_page(other_page, 1'b1);
    send(fault_request(6'd48, page), id);
    for (int index = 0; index < 3; index++) begin
      send_quietly(request_of(6'd48, CLASS_LOAD, '1, lanes_stride(mapped_pool[index], 12'h000, 128)));
    end
    send(fault_request(6'd32, other_page), id);
    collect(2, 3000, reports);
    foreach (reports[index]) begin
      resolve_report(reports[index]);
      if (report_wave(reports[index]) == 6'd48) begin
        long_slot = report_slot(reports[index]);
      end else begin
        short_slot = report_slot(reports[index]);
      end
    end
    release_slot(long_slot);
    release_slot(short_slot);
    wait_released(6'd48, since, 3000);
    wait_released(6'd32, since, 3000);
    finish_test();
  endtask

  // First replay transfer of wave 9, for the replay figure
  int replay_first_cycle = -1;

  always @(posedge core_clk) begin
    if (replay_first_cycle < 0 && east_valid === 1'b1 && east_replay === 1'b1 && east_header[5:0] == 6'd9 &&
        test_name == "replay") begin
      replay_first_cycle = core_cycle;
    end
  end

  // PAGES
  task automatic test_pages();
    int first_id;
    int middle_id;
    int second_id;
    logic [63:0] first_report;
    logic [63:0] filler_reports [$];
    int id;
    logic [PAGE_BITS-1:0] page_a;
    logic [PAGE_BITS-1:0] page_b;
    logic [PAGE_BITS-1:0] pages [$];
    logic [63:0] reports [$];
    logic [31:0] mask;
    logic [63:0] more [$];
    logic [31:0] pointers;
    int since;
    int first_ids [WAVES];
    int late_ids [WAVES];
    bit stopped;
    int waited;
    logic [5:0] lone_waves [4];
    bit lone [WAVES];
    logic [PAGE_BITS-1:0] page_c;
    logic [LANE_VECTOR_BITS-1:0] lanes;
    make_pools(32, 12);
    exclude_waves(3, 6);
    background_percent = 70;
    u_coalescer.background = 1'b1;
    service_off();

    // a follower faults on a second page while the table is full, and the replay stops at it
    page_a = fresh_page();
    page_b = fresh_page();
    unmap_page(page_a, 1'b1);
    unmap_page(page_b, 1'b1);
    send(fault_request(6'd3, page_a), first_id);
    collect(1, 3000, reports);
    first_report = reports[0];
    pages.delete();
    for (int index = 0; index < SLOTS - 1; index++) begin
      pages.push_back(fresh_page());
      unmap_page(pages[index], 1'b1);
    end
    send(request_of(6'd6, CLASS_LOAD, '1, lanes_pages(pages)), id);
    collect(SLOTS - 1, 3000, filler_reports);
    send(follower(6'd3), middle_id);
    send(request_of(6'd3, CLASS_STORE, '1, lanes_one_line(page_b)), second_id);
    send_quietly(follower(6'd3));
    wait_sent();
    core_wait(200);
    collect(0, 3000, reports);
    if (reports.size() != 0) begin
      frb_ref_model::fail("a page was reported with the de-duplication table full");
    end
    resolve_report(first_report);
    release_slot(report_slot(first_report));
    core_wait(300);
    if (frb_ref_model::requests[first_id].state != frb_ref_model::ST_DONE ||
        frb_ref_model::requests[middle_id].state != frb_ref_model::ST_DONE ||
        frb_ref_model::requests[second_id].transfer_next != 0) begin
      frb_ref_model::fail("wave 3 did not replay up to its follower that faulted on a second page");
    end
    mask = '0;
    foreach (filler_reports[index]) begin
      resolve_report(filler_reports[index]);
      mask |= 32'd1 << report_slot(filler_reports[index]);
    end
    release_wave(6'd6, mask);
    collect(1, 3000, reports);
    if (report_page(reports[0]) != page_b) begin
      frb_ref_model::fail("the second page of wave 3 was not reported once the table had room");
    end
    resolve_report(reports[0]);
    release_wave(6'd3, 32'd1 << report_slot(reports[0]));
    wait_released(6'd3, 0, 3000);
    wait_released(6'd6, 0, 3000);

    // a gather over two pages waits for both
    page_a = fresh_page();
    page_b = fresh_page();
    unmap_page(page_a, 1'b1);
    unmap_page(page_b, 1'b1);
    pages = {page_a, page_b};
    send(request_of(6'd4, CLASS_LOAD, '1, lanes_pages(pages)), id);
    collect(2, 3000, reports);
    if (reports.size() != 2) begin
      frb_ref_model::fail($sformatf("a gather over two pages gave %0d reports", reports.size()));
    end
    resolve_report(reports[0]);
    release_slot(report_slot(reports[0]));
    expect_no_replay(6'd4, 300);
    resolve_report(reports[1]);
    release_wave(6'd4, 32'd1 << report_slot(reports[1]));
    wait_released(6'd4, 0, 3000);

    // release by wave with a mask of resolved slots, in two steps
    pages = {fresh_page(), fresh_page(), fresh_page()};
    foreach (pages[index]) begin
      unmap_page(pages[index], 1'b1);
    end
    send(fault_request(6'd5, pages[0]), id);
    send(request_of(6'd5, CLASS_LOAD, '1, lanes_pages(pages)), id);
    collect(3, 3000, reports);
    mask = '0;
    for (int index = 0; index < 2; index++) begin
      resolve_report(reports[index]);
      mask |= 32'd1 << report_slot(reports[index]);
    end
    release_wave(6'd5, mask);
    expect_no_replay(6'd5, 300);
    resolve_report(reports[2]);
    release_wave(6'd5, 32'd1 << report_slot(reports[2]));
    wait_released(6'd5, 0, 3000);

    // faults on many pages with the handler at work
    background_fault_percent = 3;
    exclude_waves(0, 0);
    for (int wave = 3; wave <= 6; wave++) begin
      wave_excluded[wave] = 1'b0;
    end
    service_on();
    core_wait(1200);
    finish_test(1'b0);

    // Wave 63 fills the table, and every other wave logs a fault on a shared page and then one on a page that the
    // full table refuses. Each wave's replay stops at that entry and resumes from it once the page has a slot. The
    // second round logs 112 more entries first, so that the marked entries spread over most of the log and every
    // wave resumes at another entry number.
    // Four waves, whose numbers hold both values of every bit, log instead a fault whose one faulted lane is
    // uncorrectable. That entry is never looked up, so their replay resumes without a release.
    lone_waves = '{6'd0, 6'd21, 6'd42, 6'd62};
    lone = '{default: 1'b0};
    foreach (lone_waves[index]) begin
      lone[lone_waves[index]] = 1'b1;
    end
    for (int round = 0; round < 2; round++) begin
      since = core_cycle;
      pages.delete();
      for (int index = 0; index < SLOTS - 1; index++) begin
        pages.push_back(fresh_page());
        unmap_page(pages[index], 1'b1);
      end
      send(request_of(6'd63, CLASS_LOAD, '1, lanes_pages(pages)), id);
      for (int index = 0; index < 112 * round; index++) begin
        send_quietly(request_of(6'd63, CLASS_LOAD, '1, lanes_one_line(mapped_pool[index % 32])));
      end

      // The blocker's reports are skipped in one pointer write. Its release is blind.
      wait_pending(SLOTS - 1, 3000);
      read_register(REG_RING_POINTERS, pointers);
      write_register(REG_RING_POINTERS, {24'd0, 8'(pointers[7:0] + 8'(SLOTS - 1))});

      page_a = fresh_page();
      page_b = fresh_page();
      unmap_page(page_a, 1'b1);
      unmap_page(page_b, 1'b1);
      for (int wave = 0; wave < WAVES - 1; wave++) begin
        send(fault_request(6'(wave), page_a), first_ids[wave]);
      end
      collect(1, 3000, reports);
      for (int wave = 0; wave < WAVES - 1; wave++) begin
        if (!lone[wave]) begin
          send(fault_request(6'(wave), page_b), late_ids[wave]);
        end
      end
      page_c = fresh_page();
      unmap_page(page_c, 1'b1);
      foreach (lone_waves[index]) begin
        lanes = lanes_one_line(mapped_pool[index]);
        lanes[(9 * index + 3) * LANE_BITS + VA_LSB + 12 +: PAGE_BITS] = page_c;
        write_register(REG_INJECT, {11'd0, 1'b1, 1'b1, 7'd40, 7'(index + 5), 5'(9 * index + 3)});
        send(request_of(lone_waves[index], CLASS_LOAD, '1, lanes), late_ids[lone_waves[index]]);
      end

      // Every look-up of the shared page must be done before its release, or it takes a slot again.
      wait_sent();
      core_wait(WAVES * 24);
      collect(0, 3000, more);
      if (more.size() != 0) begin
        frb_ref_model::fail("a page was reported with the de-duplication table full");
      end

      // the shared page's release replays every wave up to its refused entry
      resolve_report(reports[0]);
      release_slot(report_slot(reports[0]));
      waited = 0;
      stopped = 1'b0;
      while (!stopped && waited < 3000) begin
        core_wait(50);
        waited += 50;
        stopped = 1'b1;
        for (int wave = 0; wave < WAVES - 1; wave++) begin
          stopped &= frb_ref_model::requests[first_ids[wave]].state == frb_ref_model::ST_DONE;
        end
      end
      core_wait(100);
      for (int wave = 0; wave < WAVES - 1; wave++) begin
        if (frb_ref_model::requests[first_ids[wave]].state != frb_ref_model::ST_DONE ||
            frb_ref_model::requests[late_ids[wave]].transfer_next != 0 || !frb_ref_model::parked[wave]) begin
          frb_ref_model::fail($sformatf("wave %0d did not replay up to its fault that the full table refused", wave));
        end
      end

      // the blocker's release lets the refused page in, and its release lets every wave finish
      foreach (pages[index]) begin
        frb_tb_page_table::resolve(pages[index], KIND_NOT_PRESENT);
      end
      release_wave(6'd63, '1);
      collect(1, 3000, reports);
      if (report_page(reports[0]) != page_b) begin
        frb_ref_model::fail($sformatf("report %h once the table had room does not name the refused page", reports[0]));
      end
      core_wait(WAVES * 24);
      resolve_report(reports[0]);
      release_slot(report_slot(reports[0]));
      for (int wave = 0; wave < WAVES; wave++) begin
        wait_released(6'(wave), since, 3000);
      end

      // The blind release may also re-report the slot that the refused page took meanwhile, which reads back void.
      collect(0, 3000, more);
    end
    finish_test();
  endtask

  // APPEND
  // Followers arrive while the wave replays, and around the cycle of its release.
  task automatic test_append();
    int id;
    int trial;
    int release_cycle;
    int marker;
    bit phase;
    int lead [2];
    int first;
    int offset;
    bit covered [-6:8];
    bit complete;
    bit held;
    int since;
    logic [63:0] reports [$];
    logic [63:0] more [$];
    logic [PAGE_BITS-1:0] page;
    make_pools(32, 0);
    exclude_waves(7, 8);
    background_percent = 80;
    u_coalescer.background = 1'b1;
    service_on();
    u_handler.delay_max = 1;

    // appends during a long replay
    page = fresh_page();
    unmap_page(page, 1'b1);
    send(fault_request(6'd7, page), id);
    for (int index = 0; index < 20; index++) begin
      send_quietly(follower(6'd7));
    end
    wait_sent();
    for (int index = 0; index < 24; index++) begin
      core_wait($urandom_range(1, 12));
      send(follower(6'd7), id);
    end
    wait_released(6'd7, 0, 6000);

    // followers planned in every cycle from 5 before to 6 after the release pulse
    // The wave logs the same two requests in every trial and every free slot is filled, so the replay runs in the
    // slots that the block asks for, and the pulse comes a fixed number of cycles after the first slot request that
    // follows the release write. The first trial measures that lead and later trials plan their followers from it.
    // At 16 lanes per cycle the lead also depends on whether that slot request falls on a filled slot or on one of
    // the slots that the coalescer leaves empty in between, so each of the two phases has its own lead.
    background_percent = 100;
    u_handler.policy = u_handler.POLICY_SLOT;
    lead = '{-1, -1};
    complete = 1'b0;
    for (trial = 0; trial < 10 && !complete; trial++) begin
      release_cycle = frb_ref_model::last_release_cycle[8];
      park_and_release(6'd8, mapped_pool[trial], marker, phase);
      if (lead[phase] >= 0) begin
        first = -5;
        while (first < 6 && covered[first]) begin
          first++;
        end
        for (offset = first; offset <= 6; offset += BEATS) begin
          void'(u_coalescer.push(follower(6'd8), marker + lead[phase] + offset));
        end
      end
      wait_released(6'd8, release_cycle + 1, 3000);
      core_wait(12);
      release_cycle = frb_ref_model::last_release_cycle[8];
      if (lead[phase] < 0) begin
        lead[phase] = release_cycle - marker;
      end
      for (int other = frb_ref_model::request_count - 1; other >= 0 && other > frb_ref_model::request_count - 100; other--) begin
        if (frb_ref_model::requests[other].wave == 6'd8) begin
          offset = frb_ref_model::requests[other].present - release_cycle;
          if (offset >= -6 && offset <= 8) begin
            covered[offset] = 1'b1;
          end
        end
      end
      complete = 1'b1;
      for (offset = -5; offset <= 6; offset++) begin
        complete &= covered[offset];
      end
    end
    $display("followers seen from 5 cycles before to 6 cycles after the release pulse in %0d trials:", trial);
    for (offset = -6; offset <= 8; offset++) begin
      $display("  offset %0d: %0s", offset, covered[offset] ? "seen" : "not seen");
    end
    if (!complete) begin
      frb_ref_model::fail("followers did not reach every cycle from 5 before to 6 after a release pulse");
    end

    // a follower in the cycle before that window is captured and holds the release back
    held = 1'b0;
    for (int attempt = 0; attempt < 3 && !held; attempt++) begin
      release_cycle = frb_ref_model::last_release_cycle[8];
      park_and_release(6'd8, mapped_pool[trial + attempt], marker, phase);
      if (lead[phase] >= 0) begin
        void'(u_coalescer.push(follower(6'd8), marker + lead[phase] - 6));
      end
      wait_released(6'd8, release_cycle + 1, 3000);
      core_wait(12);
      if (lead[phase] < 0) begin
        lead[phase] = frb_ref_model::last_release_cycle[8] - marker;
      end else begin
        held = 1'b1;
        if (frb_ref_model::last_release_cycle[8] <= marker + lead[phase]) begin
          frb_ref_model::fail($sformatf("release of wave 8 in cycle %0d despite a capture in the cycle of its decision",
                                        frb_ref_model::last_release_cycle[8]));
        end
      end
    end
    if (!held) begin
      frb_ref_model::fail("no trial with a known lead for a follower in the cycle of the release decision");
    end

    // the release of a later fault lands as the replay reaches that fault and stops there
    service_off();
    background_percent = 95;
    for (int step = 0; step < BARRIER_STEPS; step++) begin
      since = core_cycle;
      page = fresh_page();
      unmap_page(page, 1'b1);
      send(fault_request(6'd7, page), id);
      collect(1, 3000, reports);
      for (int index = 0; index < 5 + step / 2; index++) begin
        send_quietly(request_of(6'd7, random_access(), '1, lanes_one_line(mapped_pool[index])));
      end
      page = fresh_page();
      unmap_page(page, 1'b1);
      send(request_of(6'd7, CLASS_LOAD, 32'h0000_00FF, lanes_one_line(page)), id);
      collect(1, 3000, more);
      resolve_report(reports[0]);
      resolve_report(more[0]);
      release_slot(report_slot(reports[0]));
      fabric_wait(step % 2);
      release_slot(report_slot(more[0]));
      wait_released(6'd7, since, 3000);
    end
    service_on();
    finish_test();
  endtask

  // DEDUP
  task automatic test_dedup();
    int id;
    logic [PAGE_BITS-1:0] page;
    logic [PAGE_BITS-1:0] shared_page;
    logic [PAGE_BITS-1:0] own_page;
    logic [PAGE_BITS-1:0] pages [$];
    logic [63:0] reports [$];
    logic [63:0] more [$];
    logic [4:0] slot;
    logic [31:0] mask;
    logic [LANE_VECTOR_BITS-1:0] lanes;
    int kinds;
    int since;
    int first;
    int late_slot;
    int late_wave;
    logic [5:0] waves [$];
    logic [2:0] waiting;
    make_pools(32, 0);
    exclude_waves(20, 31);
    background_percent = 60;
    u_coalescer.background = 1'b1;
    service_off();

    // one page for three waves gives one report
    page = fresh_page();
    unmap_page(page, 1'b1);
    send(fault_request(6'd20, page), id);
    send(fault_request(6'd21, page), id);
    send(fault_request(6'd22, page), id);
    core_wait(200);
    collect(1, 3000, reports);
    core_wait(200);
    collect(0, 3000, more);
    if (reports.size() + more.size() != 1) begin
      frb_ref_model::fail($sformatf("one page in three waves gave %0d reports", reports.size() + more.size()));
    end
    slot = report_slot(reports[0]);

    // release by wave re-reports the slot for the lowest wave still waiting
    resolve_report(reports[0]);
    waiting = 3'b111;
    for (int step = 0; step < 2; step++) begin
      waiting[report_wave(reports[0]) - 20] = 1'b0;
      release_wave(report_wave(reports[0]), 32'd1 << slot);
      collect(1, 3000, reports);
      if (reports.size() != 1 || report_slot(reports[0]) != slot || report_page(reports[0]) != page) begin
        frb_ref_model::fail($sformatf("release by wave of a shared slot gave %0d reports, not one re-report of slot %0d",
                                      reports.size(), slot));
      end
      if (report_wave(reports[0]) != 6'(20 + (waiting[0] ? 0 : (waiting[1] ? 1 : 2)))) begin
        frb_ref_model::fail($sformatf("re-report names wave %0d, not the lowest wave still waiting", report_wave(reports[0])));
      end
    end
    release_wave(report_wave(reports[0]), 32'd1 << slot);
    core_wait(300);
    collect(0, 3000, more);
    if (more.size() != 0) begin
      frb_ref_model::fail("release by wave of a slot that no other wave holds gave a report");
    end
    for (int wave = 20; wave <= 22; wave++) begin
      wait_released(6'(wave), 0, 3000);
    end

    // one page with two kinds gives two reports
    page = fresh_page();
    map_page(page, 1'b0, 1'b0);
    send(request_of(6'd23, CLASS_LOAD, '1, lanes_one_line(page)), id);
    send(request_of(6'd24, CLASS_STORE, '1, lanes_one_line(page)), id);
    collect(2, 3000, reports);
    kinds = 0;
    foreach (reports[index]) begin
      kinds |= 1 << report_kind(reports[index]);
      resolve_report(reports[index]);
      release_slot(report_slot(reports[index]));
    end
    if (reports.size() != 2 || kinds != ((1 << KIND_READ) | (1 << KIND_WRITE))) begin
      frb_ref_model::fail($sformatf("one page with a read and a write fault gave %0d reports", reports.size()));
    end

    // one page across quarters and across requests of one wave gives one report
    page = fresh_page();
    unmap_page(page, 1'b1);
    lanes = lanes_random(0);
    for (int lane = 5; lane < LANES; lane += 8) begin
      lanes[lane*LANE_BITS + 12 +: PAGE_BITS] = page;
    end
    send(request_of(6'd25, CLASS_LOAD, '1, lanes), id);
    send(request_of(6'd25, CLASS_LOAD, '1, lanes_stride(page, 12'h000, 64)), id);
    core_wait(100);
    collect(1, 3000, reports);
    core_wait(100);
    collect(0, 3000, more);
    if (reports.size() + more.size() != 1) begin
      frb_ref_model::fail($sformatf("one page over four quarters and two requests gave %0d reports",
                                    reports.size() + more.size()));
    end
    resolve_report(reports[0]);
    release_slot(report_slot(reports[0]));
    wait_released(6'd25, 0, 3000);

    // release by wave leaves the wave's other slots held
    shared_page = fresh_page();
    own_page = fresh_page();
    unmap_page(shared_page, 1'b1);
    unmap_page(own_page, 1'b1);
    pages = {shared_page, own_page};
    send(request_of(6'd30, CLASS_LOAD, '1, lanes_pages(pages)), id);
    core_wait(100);
    send(fault_request(6'd31, shared_page), id);
    collect(2, 3000, reports);
    core_wait(100);
    collect(0, 3000, more);
    if (reports.size() + more.size() != 2) begin
      frb_ref_model::fail($sformatf("two pages shared by two waves gave %0d reports", reports.size() + more.size()));
    end
    foreach (reports[index]) begin
      resolve_report(reports[index]);
      if (report_page(reports[index]) == shared_page) begin
        slot = report_slot(reports[index]);
      end else begin
        mask = 32'd1 << report_slot(reports[index]);
      end
    end
    release_wave(6'd30, 32'd1 << slot);
    collect(1, 3000, reports);
    if (report_wave(reports[0]) != 6'd31 || report_slot(reports[0]) != slot) begin
      frb_ref_model::fail("release by wave 30 did not re-report the shared slot for wave 31");
    end
    expect_no_replay(6'd30, 300);
    release_slot(slot);
    wait_released(6'd31, 0, 3000);
    expect_no_replay(6'd30, 100);
    release_wave(6'd30, mask);
    wait_released(6'd30, 0, 3000);

    // releases against the look-up of a one-quarter request on the same slot, landing in each cycle around it
    u_coalescer.background = 1'b0;
    wait_sent();
    late_slot = 0;
    late_wave = 0;
    for (int lead = RACE_LEAD_LOW; lead <= RACE_LEAD_HIGH; lead++) begin
      since = core_cycle;

      // by slot, against the look-up of another wave
      page = fresh_page();
      unmap_page(page, 1'b1);
      send(fault_request(6'd20, page), id);
      collect(1, 3000, reports);
      first = u_handler.last_reports.size();
      race_write(request_of(6'd21, CLASS_LOAD, 32'h0000_00FF, lanes_one_line(page)), lead, REG_RELEASE_SLOT, {27'd0, report_slot(reports[0])}, page,
                 KIND_NOT_PRESENT);
      drain_waves('{6'd20, 6'd21}, since);
      late_slot += u_handler.last_reports.size() > first;

      // by wave, against a look-up of the same wave on the released slot
      page = fresh_page();
      own_page = fresh_page();
      unmap_page(page, 1'b1);
      map_page(own_page, 1'b0, 1'b0);
      send(fault_request(6'd22, page), id);
      collect(1, 3000, reports);
      send(request_of(6'd22, CLASS_LOAD, '1, lanes_one_line(own_page)), id);
      collect(1, 3000, more);
      write_register(REG_RELEASE_MASK, 32'd1 << report_slot(reports[0]));
      first = u_handler.last_reports.size();
      race_write(request_of(6'd22, CLASS_LOAD, 32'h0000_00FF, lanes_one_line(page)), lead, REG_RELEASE_WAVE, 32'd22, page, KIND_NOT_PRESENT);
      resolve_report(more[0]);
      release_slot(report_slot(more[0]));
      drain_waves('{6'd22}, since);
      late_wave += u_handler.last_reports.size() > first;

      // by wave, against a look-up of another wave on the released slot
      page = fresh_page();
      own_page = fresh_page();
      unmap_page(page, 1'b1);
      unmap_page(own_page, 1'b1);
      send(fault_request(6'd23, page), id);
      send(fault_request(6'd24, own_page), id);
      collect(2, 3000, reports);
      write_register(REG_RELEASE_MASK, 32'd1 << report_slot(reports[0]));
      race_write(request_of(6'd24, CLASS_LOAD, 32'h0000_00FF, lanes_one_line(page)), lead, REG_RELEASE_WAVE, 32'd23, page, KIND_NOT_PRESENT);
      resolve_report(reports[1]);
      release_slot(report_slot(reports[1]));
      drain_waves('{6'd23, 6'd24}, since);

      // by wave on a shared slot, whose re-report meets the new report of another wave's look-up
      page = fresh_page();
      own_page = fresh_page();
      unmap_page(page, 1'b1);
      unmap_page(own_page, 1'b1);
      send(fault_request(6'd25, page), id);
      send(fault_request(6'd26, page), id);
      collect(1, 3000, reports);
      resolve_report(reports[0]);
      write_register(REG_RELEASE_MASK, 32'd1 << report_slot(reports[0]));
      race_write(request_of(6'd27, CLASS_LOAD, 32'h0000_00FF, lanes_one_line(own_page)), lead, REG_RELEASE_WAVE, 32'd25, own_page,
                 KIND_NOT_PRESENT);
      drain_waves('{6'd25, 6'd26, 6'd27}, since);
    end

    // The window must hold look-ups before and after the release, so that it spans the cycle of the release.
    if (late_slot == 0 || late_slot == RACE_LEAD_HIGH - RACE_LEAD_LOW + 1 || late_wave == 0 ||
        late_wave == RACE_LEAD_HIGH - RACE_LEAD_LOW + 1) begin
      frb_ref_model::fail($sformatf("look-ups after the release in %0d (by slot) and %0d (by wave) of %0d steps: the window misses the release",
                                    late_slot, late_wave, RACE_LEAD_HIGH - RACE_LEAD_LOW + 1));
    end

    // one page for every wave: a release by wave frees that wave alone, a release by slot frees the rest
    page = fresh_page();
    unmap_page(page, 1'b1);
    since = core_cycle;
    for (int wave = 0; wave < WAVES; wave++) begin
      send_quietly(request_of(6'(wave), CLASS_LOAD, 32'h0000_00FF, lanes_one_line(page)));
    end
    wait_sent();
    core_wait(WAVES * 24);
    collect(1, 3000, reports);
    slot = report_slot(reports[0]);
    resolve_report(reports[0]);
    release_wave(report_wave(reports[0]), 32'd1 << slot);
    collect(1, 3000, more);
    if (report_slot(more[0]) != slot || report_wave(more[0]) != report_wave(reports[0]) + 6'd1) begin
      frb_ref_model::fail($sformatf("re-report %h of a slot held by every wave does not name the next wave", more[0]));
    end
    core_wait(200);
    for (int wave = 0; wave < WAVES; wave++) begin
      if (wave != report_wave(reports[0]) && !frb_ref_model::parked[wave]) begin
        frb_ref_model::fail($sformatf("wave %0d left the log on the release of wave %0d", wave, report_wave(reports[0])));
      end
    end
    release_slot(slot);
    for (int wave = 0; wave < WAVES; wave++) begin
      waves.push_back(6'(wave));
    end
    drain_waves(waves, since);

    // stale re-report: a release by slot frees a slot whose re-report is still in the ring, and a new page takes it
    page = fresh_page();
    unmap_page(page, 1'b1);
    send(fault_request(6'd26, page), id);
    send(fault_request(6'd27, page), id);
    collect(1, 3000, reports);
    slot = report_slot(reports[0]);
    resolve_report(reports[0]);
    release_wave(report_wave(reports[0]), 32'd1 << slot);
    wait_pending(1, 3000);
    release_slot(slot);
    wait_released(6'd26, 0, 3000);
    wait_released(6'd27, 0, 3000);
    own_page = fresh_page();
    unmap_page(own_page, 1'b1);
    send(fault_request(6'd28, own_page), id);
    wait_pending(2, 3000);
    collect(2, 3000, reports);
    if (report_slot(reports[1]) != slot || report_page(reports[1]) != own_page) begin
      frb_ref_model::fail($sformatf("the new page did not take the released slot %0d (report %h)", slot, reports[1]));
    end
    if (report_kind(reports[0]) != KIND_NONE) begin
      frb_ref_model::fail($sformatf("re-report %h of slot %0d is read after a release by slot freed the slot, and names its old page",
                                    reports[0], slot));
      release_slot(report_slot(reports[0]));
      expect_no_replay(6'd28, 200);
    end
    resolve_report(reports[1]);
    release_slot(slot);
    wait_released(6'd28, 0, 3000);
    finish_test();
  endtask

  // FULL
  task automatic test_full();
    logic [31:0] pointers;
    int id;
    int pending;
    int earlier;
    logic [31:0] status;
    logic [PAGE_BITS-1:0] pages [$];
    logic [PAGE_BITS-1:0] blocker;
    logic [PAGE_BITS-1:0] shared_page;
    logic [63:0] shared_report;
    logic [63:0] reports [$];
    int count;
    int shared_count;
    logic [63:0] more [$];
    logic [PAGE_BITS-1:0] first_pages [$];
    logic [PAGE_BITS-1:0] slot_pages [SLOTS];
    logic [3:0] kind;
    logic [31:0] mask;
    make_pools(32, 0);
    exclude_waves(40, 52);
    background_percent = 50;
    u_coalescer.background = 1'b1;
    service_off();

    // a 32-page gather while another wave holds a slot fills the table
    blocker = fresh_page();
    unmap_page(blocker, 1'b1);
    send(fault_request(6'd41, blocker), id);
    pages.delete();
    for (int index = 0; index < 32; index++) begin
      pages.push_back(fresh_page());
      unmap_page(pages[index], 1'b1);
    end
    send(request_of(6'd40, CLASS_LOAD, '1, lanes_pages(pages)), id);
    core_wait(400);
    pending_reports(pending);
    if (pending != SLOTS) begin
      frb_ref_model::fail($sformatf("%0d reports with the de-duplication table full, expected %0d", pending, SLOTS));
    end

    // the interrupt follows IRQ_ENABLE
    if (irq_fault !== 1'b0) begin
      frb_ref_model::fail("irq_fault is high with IRQ_ENABLE at 0");
    end
    write_register(REG_CONTROL, 32'd1);
    fabric_wait(12);
    if (irq_fault !== 1'b1) begin
      frb_ref_model::fail("irq_fault stays low with reports in the ring and IRQ_ENABLE at 1");
    end
    write_register(REG_CONTROL, 32'd0);

    // releasing the blocker lets the last page in, and the gather replays
    u_handler.policy = u_handler.POLICY_SLOT;
    service_on();
    wait_released(6'd41, 0, 4000);
    wait_released(6'd40, 0, 8000);
    count = 0;
    foreach (u_handler.last_reports[index]) begin
      if (report_wave(u_handler.last_reports[index]) == 6'd40) begin
        count++;
      end
    end
    if (count != 32) begin
      frb_ref_model::fail($sformatf("the 32-page gather gave %0d reports", count));
    end
    service_off();

    // Every slot is hit by a second wave and re-reported for it. The second round takes the complement of
    // each page and another kind, so that every bit of every slot's tag is seen at both values.
    for (int round = 0; round < 2; round++) begin
      kind = (round == 0) ? KIND_NOT_PRESENT : 4'd14;
      pages.delete();
      for (int index = 0; index < SLOTS; index++) begin
        if (round == 0) begin
          first_pages.push_back(fresh_page());
          pages.push_back(first_pages[index]);
          unmap_page(pages[index], 1'b1);
        end else begin
          pages.push_back(~first_pages[index]);
          map_page(pages[index], 1'b1, 1'b1);
          set_other_kind(pages[index], kind);
        end
      end
      send(request_of(6'd51, CLASS_LOAD, '1, lanes_pages(pages)), id);
      collect(SLOTS, 3000, reports);
      send(request_of(6'd52, CLASS_LOAD, '1, lanes_pages(pages)), id);
      core_wait(400);
      foreach (reports[index]) begin
        slot_pages[report_slot(reports[index])] = report_page(reports[index]);
        resolve_report(reports[index]);
      end
      release_wave(6'd51, '1);
      collect(SLOTS, 3000, more);
      foreach (more[index]) begin
        if (report_wave(more[index]) != 6'd52 || report_kind(more[index]) != kind ||
            report_page(more[index]) != slot_pages[report_slot(more[index])] ||
            more[index][RPT_ENTRY_LSB +: 8] != 0 || more[index][RPT_LANE_LSB +: 5] != 0) begin
          frb_ref_model::fail($sformatf("report %h after the release of wave 51 is not the re-report of slot %0d for wave 52",
                                        more[index], report_slot(more[index])));
        end
      end
      release_wave(6'd52, '1);
      wait_released(6'd51, 0, 3000);
      wait_released(6'd52, 0, 3000);
    end

    // Half the reports are read, and a blind release by wave frees the other half's slots first. Those reports
    // were written before the release, so they read back void.
    pages.delete();
    for (int index = 0; index < SLOTS; index++) begin
      pages.push_back(fresh_page());
      unmap_page(pages[index], 1'b1);
    end
    send(request_of(6'd49, CLASS_LOAD, '1, lanes_pages(pages)), id);
    wait_pending(SLOTS, 3000);
    collect(SLOTS, 3000, reports, SLOTS / 2);
    mask = '0;
    foreach (reports[index]) begin
      mask[report_slot(reports[index])] = 1'b1;
    end
    foreach (pages[index]) begin
      frb_tb_page_table::resolve(pages[index], KIND_NOT_PRESENT);
    end
    release_wave(6'd49, ~mask);
    collect(SLOTS / 2, 3000, more);
    foreach (more[index]) begin
      if (report_kind(more[index]) != KIND_NONE || mask[report_slot(more[index])]) begin
        frb_ref_model::fail($sformatf("report %h of a slot freed before it was read is not void", more[index]));
      end
    end
    release_wave(6'd49, mask);
    wait_released(6'd49, 0, 3000);

    // waves 47 and 48 share one slot, whose re-report will meet the full ring
    shared_page = fresh_page();
    unmap_page(shared_page, 1'b1);
    send(fault_request(6'd47, shared_page), id);
    send(fault_request(6'd48, shared_page), id);
    collect(1, 3000, reports);
    shared_report = reports[0];
    core_wait(100);

    // a full ring: 31-page gathers of four waves, released blindly by wave on every slot but the shared one
    for (int wave = 42; wave <= 45; wave++) begin
      pages.delete();
      for (int index = 0; index < SLOTS - 1; index++) begin
        pages.push_back(fresh_page());
        unmap_page(pages[index], 1'b1);
      end
      send(request_of(6'(wave), CLASS_LOAD, '1, lanes_pages(pages)), id);
      core_wait(400);
      pending_reports(pending);
      if (wave < 45 && pending != (wave - 41) * (SLOTS - 1)) begin
        frb_ref_model::fail($sformatf("%0d reports pending, expected %0d", pending, (wave - 41) * (SLOTS - 1)));
      end
      foreach (pages[index]) begin
        frb_tb_page_table::resolve(pages[index], KIND_NOT_PRESENT);
      end
      release_wave(6'(wave), ~(32'd1 << report_slot(shared_report)));
    end
    pending_reports(pending);
    if (pending != RING_DEPTH - HOLD_BUFFERS) begin
      frb_ref_model::fail($sformatf("%0d reports pending in the full ring, expected %0d", pending, RING_DEPTH - HOLD_BUFFERS));
    end
    earlier = pending;

    // the re-report of the shared slot waits for room, and wave 48 stays parked
    resolve_report(shared_report);
    release_wave(6'd47, 32'd1 << report_slot(shared_report));
    wait_released(6'd47, 0, 3000);
    core_wait(200);
    pending_reports(pending);
    if (pending != earlier) begin
      frb_ref_model::fail($sformatf("a re-report was written into a full ring (%0d reports pending, %0d before)", pending,
                                    earlier));
    end
    if (!frb_ref_model::parked[48]) begin
      frb_ref_model::fail("wave 48 left the log while the re-report of its slot waited for ring room");
    end
    blocker = fresh_page();
    unmap_page(blocker, 1'b1);
    send(fault_request(6'd46, blocker), id);
    core_wait(300);
    pending_reports(pending);
    if (pending != earlier) begin
      frb_ref_model::fail($sformatf("a fault was reported into a full ring (%0d reports pending, %0d before)", pending,
                                    earlier));
    end
    // the reports of the three waves already replayed are freed in one pointer write
    read_register(REG_RING_POINTERS, pointers);
    write_register(REG_RING_POINTERS, {24'd0, 8'(pointers[7:0] + 8'(3 * (SLOTS - 1)))});
    count = u_handler.last_reports.size();
    u_handler.policy = u_handler.POLICY_WAVE;
    service_on();
    wait_released(6'd45, 0, 12000);
    wait_released(6'd46, 0, 12000);
    wait_released(6'd48, 0, 12000);
    service_off();
    shared_count = 0;
    for (int index = count; index < u_handler.last_reports.size(); index++) begin
      if (report_page(u_handler.last_reports[index]) == shared_page) begin
        shared_count++;
        if (report_wave(u_handler.last_reports[index]) != 6'd48 ||
            report_slot(u_handler.last_reports[index]) != report_slot(shared_report)) begin
          frb_ref_model::fail($sformatf("re-report %h after the full ring does not name wave 48 and slot %0d",
                                        u_handler.last_reports[index], report_slot(shared_report)));
        end
      end
    end
    if (shared_count != 1) begin
      frb_ref_model::fail($sformatf("%0d re-reports of the shared slot once the ring had room, expected 1", shared_count));
    end

    // a full log keeps the slot request high
    u_coalescer.background = 1'b0;
    wait_sent();
    blocker = fresh_page();
    unmap_page(blocker, 1'b1);
    send(fault_request(6'd50, blocker), id);
    for (int index = 0; index < ENTRIES + 40; index++) begin
      send_quietly(request_of(6'd50, random_access(), random_mask(), lanes_one_line(mapped_pool[index % 32])));
    end
    u_scoreboard.slot_request_full_check = 1'b1;
    core_wait(ENTRIES * BEATS + 300);
    if (u_coalescer.idle()) begin
      frb_ref_model::fail("the coalescer sent every follower of a wave into a log that should have filled");
    end
    read_register(REG_STATUS, status);
    $display("log holds %0d entries, STATUS %h, slot requests in the last 200 cycles: %0d", frb_ref_model::captured_live,
             status, u_scoreboard.total_slot_request[core_cycle] - u_scoreboard.total_slot_request[core_cycle - 200]);
    if (u_scoreboard.total_slot_request[core_cycle] - u_scoreboard.total_slot_request[core_cycle - 200] != 200) begin
      frb_ref_model::fail("west_slot_req is not held high with the log full and no release");
    end
    u_scoreboard.slot_request_full_check = 1'b0;
    u_handler.policy = u_handler.POLICY_MIXED;
    service_on();
    wait_released(6'd50, 0, 12000);
    finish_test();
  endtask

  // ECC
  task automatic test_ecc();
    int id;
    logic [PAGE_BITS-1:0] page;
    logic [31:0] value;
    logic [31:0] mask;
    logic [63:0] reports [$];
    logic [63:0] earlier_reports [$];
    int since;
    make_pools(32, 0);
    exclude_waves(55, 58);
    background_percent = 50;
    u_coalescer.background = 1'b1;
    service_off();

    // register behaviour
    write_register(REG_INJECT, 32'h0007_F0A5);
    read_register(REG_INJECT, value);

    // a parked wave takes the injected requests
    page = fresh_page();
    unmap_page(page, 1'b1);
    send(fault_request(6'd55, page), id);
    wait_parked(6'd55);
    core_wait(20);

    // single error inside the lane mask
    arm_injection(5'd3, $urandom_range(0, 119), 0, 1'b0);
    send(request_of(6'd55, CLASS_STORE, 32'hFFFF_00FF, lanes_random(0)), id);
    core_wait(20);
    read_register(REG_INJECT, value);

    // single error in a check bit
    arm_injection(5'd17, $urandom_range(120, 127), 0, 1'b0);
    send(request_of(6'd55, CLASS_LOAD, '1, lanes_random(0)), id);
    core_wait(20);

    // double error inside the lane mask
    arm_injection(5'd9, 10, 70, 1'b1);
    send(request_of(6'd55, CLASS_LOAD, '1, lanes_stride(mapped_pool[1], 12'h000, 16)), id);
    core_wait(20);
    read_register(REG_INJECT, value);

    // errors on lanes outside the lane mask are not counted
    arm_injection(5'd20, 44, 0, 1'b0);
    send(request_of(6'd55, CLASS_LOAD, 32'h000F_FFFF, lanes_random(0)), id);
    core_wait(20);
    arm_injection(5'd31, 5, 99, 1'b1);
    send(request_of(6'd55, CLASS_LOAD, 32'h7FFF_FFFF, lanes_random(0)), id);
    core_wait(20);

    // a double error on one lane of a faulted request: both reports name the same entry
    page = fresh_page();
    unmap_page(page, 1'b1);
    arm_injection(5'd9, 21, 88, 1'b1);
    send(fault_request(6'd57, page), id);
    collect(2, 3000, reports);
    foreach (reports[index]) begin
      if (report_wave(reports[index]) == 6'd57) begin
        resolve_report(reports[index]);
        release_slot(report_slot(reports[index]));
      end else begin
        earlier_reports.push_back(reports[index]);
      end
    end
    collect(1, 3000, reports);
    wait_released(6'd57, 0, 3000);

    // single error on a faulted lane of a faulted request
    page = fresh_page();
    unmap_page(page, 1'b1);
    arm_injection(5'd0, 13, 0, 1'b0);
    send(fault_request(6'd56, page), id);
    core_wait(20);

    // double error on one lane of a request on a single line
    arm_injection(5'd30, 0, 127, 1'b1);
    send(request_of(6'd55, CLASS_STORE, '1, lanes_one_line(mapped_pool[2])), id);
    core_wait(20);

    foreach (earlier_reports[index]) begin
      resolve_report(earlier_reports[index]);
      release_slot(report_slot(earlier_reports[index]));
    end
    service_on();
    wait_released(6'd55, 0, 6000);
    wait_released(6'd56, 0, 6000);

    // A single error at every bit of every lane of the first quarter. The quarters are copies of one design.
    service_off();
    u_coalescer.background = 1'b0;
    for (int lane = 0; lane < QUARTER_LANES; lane++) begin
      since = core_cycle;
      page = fresh_page();
      unmap_page(page, 1'b1);
      send(fault_request(6'd58, page), id);
      for (int position = 0; position < WORD_BITS; position++) begin
        write_register(REG_INJECT, {11'd0, 1'b1, 1'b0, 7'd0, 7'(position), 5'(lane)});
        send(request_of(6'd58, CLASS_LOAD, '1, lanes_one_line(mapped_pool[position % 32])), id);
      end
      // an uncorrectable report of wave 55 may still be in the ring
      collect(1, 3000, reports);
      foreach (reports[index]) begin
        if (report_wave(reports[index]) == 6'd58) begin
          resolve_report(reports[index]);
          release_slot(report_slot(reports[index]));
        end
      end
      wait_released(6'd58, since, 3000);
    end

    // Each lane of the other quarters takes a single error at data bits 0 and 116, whose code
    // positions 3 and 124 together set and clear every syndrome bit, and at one check bit, so that
    // a stuck bit in any lane's syndrome register shows as a wrong correction.
    for (int lane = QUARTER_LANES; lane < LANES; lane++) begin
      int positions [3];
      positions = '{0, 116, LANE_BITS + lane % (WORD_BITS - LANE_BITS)};
      since = core_cycle;
      page = fresh_page();
      unmap_page(page, 1'b1);
      send(fault_request(6'd58, page), id);
      foreach (positions[index]) begin
        write_register(REG_INJECT, {11'd0, 1'b1, 1'b0, 7'd0, 7'(positions[index]), 5'(lane)});
        send(request_of(6'd58, CLASS_LOAD, '1, lanes_one_line(mapped_pool[(lane + index) % 32])), id);
      end
      collect(1, 3000, reports);
      foreach (reports[index]) begin
        if (report_wave(reports[index]) == 6'd58) begin
          resolve_report(reports[index]);
          release_slot(report_slot(reports[index]));
        end
      end
      wait_released(6'd58, since, 3000);
    end
    finish_test();
  endtask

  // CORE RESET
  task automatic test_core_reset();
    int id;
    int start;
    int length;
    int fabric_start;
    logic [31:0] value;
    logic [PAGE_BITS-1:0] page;
    logic [63:0] reports [$];
    bit ok;
    bit error;
    bit aborted;
    real accept_ns;
    make_pools(32, 12);
    exclude_waves(12, 15);
    background_percent = 80;
    background_fault_percent = 4;
    u_coalescer.background = 1'b1;
    service_on();
    core_wait(300);

    // alone in mid-traffic, with a request and an access right after it
    for (int round = 0; round < 3; round++) begin
      length = CORE_RESET_MIN + $urandom_range(0, 8);
      if (round % 2 == 0) begin
        service_off();
      end
      start = core_cycle + 30;
      plan_core_reset(start, length);
      void'(u_coalescer.push(request_of(6'(40 + round), CLASS_LOAD, '1, lanes_one_line(mapped_pool[round])), start + length));
      if (round % 2 == 0) begin
        while (core_cycle < start + length - 1) begin
          @(posedge core_clk);
        end
        u_handler.access(1'b0, (round == 0) ? REG_STATUS : REG_RING_POINTERS, 32'd0, fabric_cycle + 2, value, error,
                         aborted, accept_ns);
        core_wait(40);
        u_handler.recover_error();
        service_on();
      end
      core_wait(200 + $urandom_range(200));
    end

    // a release of a slot read before the reset ends in ERROR while CORE_RESET_SEEN is set
    service_off();
    u_coalescer.background = 1'b0;
    wait_sent();
    page = fresh_page();
    unmap_page(page, 1'b1);
    send(fault_request(6'd12, page), id);
    collect(1, 3000, reports);
    resolve_report(reports[0]);
    plan_core_reset(core_cycle + 10, CORE_RESET_MIN);
    wait_core_reset_done();
    core_wait(30);
    read_register(REG_FLAGS, value);
    u_handler.release_slot(report_slot(reports[0]), ok);
    if (ok) begin
      frb_ref_model::fail("release of a slot from before the core reset completed with OKAY");
    end
    write_register(REG_FLAGS, 32'd1);
    read_register(REG_FLAGS, value);
    page = fresh_page();
    unmap_page(page, 1'b1);
    send(fault_request(6'd12, page), id);
    collect(1, 3000, reports);
    resolve_report(reports[0]);
    release_slot(report_slot(reports[0]));
    wait_released(6'd12, 0, 3000);

    // a release racing the core reset, at each offset
    for (int offset = -4; offset < 28; offset += 3) begin
      page = fresh_page();
      unmap_page(page, 1'b1);
      send(fault_request(6'd13, page), id);
      collect(1, 3000, reports);
      resolve_report(reports[0]);
      fabric_start = fabric_cycle + 4;
      start = core_cycle + int'($ceil(4.0 * FABRIC_PERIOD_NS / core_period_ns)) + offset;
      plan_core_reset(start, CORE_RESET_MIN);
      u_handler.access(1'b1, REG_RELEASE_SLOT, {27'd0, report_slot(reports[0])}, fabric_start, value, error, aborted,
                       accept_ns);
      wait_core_reset_done();
      core_wait(20);
      u_handler.recover_error();
      page = fresh_page();
      unmap_page(page, 1'b1);
      send(fault_request(6'd13, page), id);
      collect(1, 3000, reports);
      expect_no_replay(6'd13, 40);
      resolve_report(reports[0]);
      release_slot(report_slot(reports[0]));
      wait_released(6'd13, 0, 3000);
    end
    u_coalescer.background = 1'b1;
    service_on();
    core_wait(300);
    finish_test(1'b0);

    // the same run goes on with a handler pointer from before a second core reset
    test_ring_pointer_reset();
  endtask

  // FABRIC RESET
  task automatic test_fabric_reset();
    int id;
    int start;
    logic [31:0] value;
    logic [31:0] pointers;
    logic [7:0] offsets [4];
    logic [31:0] data [4];
    logic [PAGE_BITS-1:0] page;
    logic [PAGE_BITS-1:0] held_page;
    logic [63:0] reports [$];
    logic [63:0] held_reports [$];
    bit ok;
    bit error;
    bit aborted;
    real accept_ns;
    make_pools(32, 12);
    exclude_waves(60, 63);
    background_percent = 60;
    u_coalescer.background = 1'b1;
    service_off();

    // register map
    read_register(REG_ID, value);
    write_register(REG_ID, 32'h1234_5678);
    read_register(REG_ID, value);
    write_register(REG_CONTROL, 32'hFFFF_FFFE);
    read_register(REG_CONTROL, value);
    write_register(REG_RELEASE_MASK, 32'hA5C3_0F96);
    read_register(REG_RELEASE_MASK, value);
    read_register(REG_RELEASE_SLOT, value);
    read_register(REG_RELEASE_WAVE, value);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_ECC_COUNTS, 32'hFFFF_FFFF);
    write_register(REG_RING_DATA_HI, 32'hFFFF_FFFF);
    read_register(REG_ECC_COUNTS, value);
    read_register(REG_FLAGS, value);
    write_register(REG_FLAGS, 32'hFFFF_FFFF);
    for (int offset = 'h30; offset < 'h100; offset += 4) begin
      write_register(8'(offset), $urandom);
      read_register(8'(offset), value);
    end
    read_register(REG_RING_POINTERS, pointers);
    write_register(REG_RING_POINTERS, {24'd0, 8'(pointers[7:0] - 8'd1)});
    write_register(REG_RING_POINTERS, {24'd0, 8'(pointers[7:0] + 8'd5)});
    read_register(REG_RING_POINTERS, pointers);
    read_register(REG_RING_DATA_LO, value);
    if (value != 0) begin
      frb_ref_model::fail("RING_DATA_LO with the ring empty does not read 0");
    end
    read_register(REG_RING_DATA_HI, value);
    if (value != 0) begin
      frb_ref_model::fail("RING_DATA_HI after an empty RING_DATA_LO read does not read 0");
    end
    offsets = '{REG_STATUS, REG_ID, REG_RELEASE_MASK, REG_ECC_COUNTS};
    u_handler.read_burst(4, offsets, data, ok);
    expect_ok(ok, "four reads back to back");
    offsets = '{REG_CONTROL, REG_RING_POINTERS, REG_RING_POINTERS, REG_ID};
    u_handler.read_burst(4, offsets, data, ok);
    expect_ok(ok, "four reads back to back");

    // a held wave on an unmapped page catches an invented release, a parked wave takes the injections
    held_page = fresh_page();
    unmap_page(held_page, 1'b1);
    send(fault_request(6'd62, held_page), id);
    collect(1, 3000, held_reports);
    page = fresh_page();
    unmap_page(page, 1'b1);
    send(fault_request(6'd60, page), id);
    collect(1, 3000, reports);

    // a fabric reset at each cycle of a core access
    for (int offset = 0; offset < 12; offset++) begin
      start = fabric_cycle + 4;
      plan_fabric_reset(start + offset, FABRIC_RESET_MIN + offset % 3);
      u_handler.access(1'b1, REG_INJECT, {11'd0, 1'b1, 1'b0, 7'd0, 7'($urandom_range(0, 119)), 5'($urandom_range(0, 31))},
                       start, value, error, aborted, accept_ns);
      wait_fabric_reset_over();
      u_handler.access(1'b0, REG_INJECT, 32'd0, fabric_reset_until[$], value, error, aborted, accept_ns);
      send(request_of(6'd60, CLASS_LOAD, '1, lanes_one_line(mapped_pool[offset])), id);
      core_wait(30);
      read_register(REG_INJECT, value);
      start = fabric_cycle + 4;
      plan_fabric_reset(start + offset, FABRIC_RESET_MIN);
      u_handler.access(1'b0, (offset % 2) ? REG_STATUS : REG_RING_POINTERS, 32'd0, start, value, error, aborted,
                       accept_ns);
      wait_fabric_reset_over();
      u_handler.access(1'b0, (offset % 2) ? REG_ID : REG_STATUS, 32'd0, fabric_reset_until[$], value, error, aborted,
                       accept_ns);
      if (error || aborted) begin
        frb_ref_model::fail("access in the first cycle after a fabric reset did not complete with OKAY");
      end
    end
    expect_no_replay(6'd62, 10);
    resolve_report(reports[0]);
    release_slot(report_slot(reports[0]));
    wait_released(6'd60, 0, 4000);

    // a release cut off by a fabric reset is carried out once or not at all
    for (int offset = 0; offset < 10; offset += 2) begin
      page = fresh_page();
      unmap_page(page, 1'b1);
      send(fault_request(6'd61, page), id);
      collect(1, 3000, reports);
      resolve_report(reports[0]);
      start = fabric_cycle + 4;
      plan_fabric_reset(start + offset, FABRIC_RESET_MIN);
      u_handler.access(1'b1, REG_RELEASE_SLOT, {27'd0, report_slot(reports[0])}, start, value, error, aborted, accept_ns);
      wait_fabric_reset_over();
      core_wait(100);
      if (frb_ref_model::parked[61]) begin
        release_slot(report_slot(reports[0]));
      end
      wait_released(6'd61, 0, 3000);
    end
    expect_no_replay(6'd62, 10);

    // fabric resets in mid-traffic with the handler at work
    resolve_report(held_reports[0]);
    release_slot(report_slot(held_reports[0]));
    background_fault_percent = 5;
    service_on();
    for (int round = 0; round < 3; round++) begin
      core_wait(200 + $urandom_range(200));
      plan_fabric_reset(fabric_cycle + 2, FABRIC_RESET_MIN + $urandom_range(0, 4));
    end
    core_wait(300);
    finish_test();
  endtask

  // BOTH RESETS
  task automatic test_both_resets();
    int id;
    int fabric_start;
    int core_start;
    logic [31:0] value;
    bit error;
    bit aborted;
    real accept_ns;
    make_pools(32, 12);
    background_percent = 80;
    background_fault_percent = 5;
    u_coalescer.background = 1'b1;
    service_on();
    for (int offset = 0; offset < 10; offset++) begin
      core_wait(150 + $urandom_range(150));
      service_off();

      // a core access in flight when both resets start together
      fabric_start = fabric_cycle + 3;
      plan_fabric_reset(fabric_start + offset, FABRIC_RESET_MIN);
      core_start = core_cycle + int'($ceil((3.0 + offset) * FABRIC_PERIOD_NS / core_period_ns)) + 1;
      plan_core_reset(core_start, CORE_RESET_MIN);
      void'(u_coalescer.push(request_of(6'd33, CLASS_LOAD, '1, lanes_one_line(mapped_pool[offset])),
                             core_start + CORE_RESET_MIN));
      u_handler.access(1'b0, (offset % 2) ? REG_RING_POINTERS : REG_ECC_COUNTS, 32'd0, fabric_start, value, error,
                       aborted, accept_ns);
      wait_fabric_reset_over();
      u_handler.access(1'b0, REG_ID, 32'd0, fabric_reset_until[$], value, error, aborted, accept_ns);
      if (error || aborted) begin
        frb_ref_model::fail("read of ID in the first cycle after the resets did not complete with OKAY");
      end
      wait_core_reset_done();
      core_wait(40);
      u_handler.recover_error();
      service_on();
    end
    core_wait(400);
    finish_test();
  endtask

  // WRITE CUT BY A FABRIC RESET
  // The reset starts in the first data cycle of a register write, and the master drives other data in it.
  // The write must be dropped, whatever ahb_hwdata shows.
  task automatic cut_register_write(logic [7:0] offset, logic [31:0] data, logic [31:0] data_in_reset);
    int cut;
    logic [31:0] value;
    bit error;
    bit aborted;
    real accept_ns;
    fabric_wait(20);
    @(posedge fabric_clk);
    cut = fabric_cycle + 4;
    plan_fabric_reset(cut, FABRIC_RESET_MIN);
    u_handler.u_master.reset_wdata = data_in_reset;
    u_handler.u_master.reset_wdata_set = 1'b1;
    junk_in_reset = 1'b0;
    u_handler.access(1'b1, offset, data, cut - 1, value, error, aborted, accept_ns);
    u_handler.u_master.reset_wdata_set = 1'b0;
    if (!aborted) begin
      frb_ref_model::fail($sformatf("write of offset 0x%02h in fabric cycle %0d was not cut off by the reset in cycle %0d",
                                    offset, cut - 1, cut));
    end
    wait_fabric_reset_over();
    fabric_wait(2);
    junk_in_reset = 1'b1;
  endtask

  task automatic test_cut_write(bit last = 1'b1);
    int id;
    int earlier;
    logic [31:0] value;
    logic [31:0] pointers;
    logic [7:0] read_pointer;
    logic [PAGE_BITS-1:0] pages [4];
    logic [PAGE_BITS-1:0] page;
    logic [63:0] reports [$];
    logic [63:0] parked_reports [$];
    logic [4:0] intended_slot;
    logic [4:0] other_slot;
    logic [63:0] report;
    logic [4:0] slot;
    real accept_ns;
    bit ok;
    if (!known_case('{"slot", "pointers", "flags"})) begin
      return;
    end
    make_pools(32, 0);
    exclude_waves(20, 23);
    background_percent = 50;
    u_coalescer.background = 1'b1;
    service_off();
    for (int index = 0; index < 4; index++) begin
      pages[index] = fresh_page();
      unmap_page(pages[index], 1'b1);
    end

    // waves 20 and 21 parked on two pages, both reports read
    send(fault_request(6'd20, pages[0]), id);
    send(fault_request(6'd21, pages[1]), id);
    send_quietly(follower(6'd21));
    collect(2, 3000, parked_reports);
    foreach (parked_reports[index]) begin
      if (report_wave(parked_reports[index]) == 6'd20) begin
        intended_slot = report_slot(parked_reports[index]);
      end else begin
        other_slot = report_slot(parked_reports[index]);
      end
    end
    if (parked_reports.size() != 2 || intended_slot == other_slot) begin
      frb_ref_model::fail("waves 20 and 21 were not reported in two slots");
    end
    wait_parked(6'd20);
    wait_parked(6'd21);
    read_register(REG_FLAGS, value);
    if (value[0]) begin
      frb_ref_model::fail("CORE_RESET_SEEN is set before the cut writes");
    end

    // release of wave 20's slot cut off, with ahb_hwdata naming wave 21's slot in the reset
    if (run_case("slot")) begin
      earlier = frb_ref_model::last_transfer[21];
      cut_register_write(REG_RELEASE_SLOT, {27'd0, intended_slot}, {27'd0, other_slot});
      core_wait(300);
      if (!frb_ref_model::parked[20] || !frb_ref_model::parked[21]) begin
        frb_ref_model::fail("a RELEASE_SLOT write cut off by a fabric reset released a wave");
      end
      if (frb_ref_model::last_transfer[21] != earlier) begin
        frb_ref_model::fail($sformatf("wave 21 replayed in cycle %0d after a RELEASE_SLOT write cut off by a fabric reset",
                                      frb_ref_model::last_transfer[21]));
      end
    end

    // pointer write of the read pointer cut off, with ahb_hwdata two reports further on in the reset
    if (run_case("pointers")) begin
      send(fault_request(6'd22, pages[2]), id);
      send(fault_request(6'd23, pages[3]), id);
      wait_pending(2, 3000);
      read_register(REG_RING_POINTERS, pointers);
      read_pointer = pointers[7:0];
      cut_register_write(REG_RING_POINTERS, {24'd0, read_pointer}, {24'd0, 8'(read_pointer + 8'd2)});
      read_register(REG_RING_POINTERS, pointers);
      if (pointers[7:0] != read_pointer) begin
        frb_ref_model::fail($sformatf("a RING_POINTERS write cut off by a fabric reset moved the read pointer from %h to %h",
                                      read_pointer, pointers[7:0]));
      end
      collect(2, 3000, reports);
      if (reports.size() != 2) begin
        frb_ref_model::fail($sformatf("%0d of the two reports after the cut RING_POINTERS write were read", reports.size()));
      end
      foreach (reports[index]) begin
        resolve_report(reports[index]);
        release_slot(report_slot(reports[index]));
      end
      wait_released(6'd22, 0, 3000);
      wait_released(6'd23, 0, 3000);
      if (!frb_ref_model::parked[20] || !frb_ref_model::parked[21]) begin
        frb_ref_model::fail("wave 20 or 21 was released by the cut RING_POINTERS write");
      end
    end

    foreach (parked_reports[index]) begin
      resolve_report(parked_reports[index]);
      release_slot(report_slot(parked_reports[index]));
    end
    wait_released(6'd20, 0, 3000);
    wait_released(6'd21, 0, 3000);

    // FLAGS write of 0 cut off while CORE_RESET_SEEN is set, with bit 0 of ahb_hwdata set in the reset
    if (run_case("flags")) begin
      plan_core_reset(core_cycle + 10, CORE_RESET_MIN);
      wait_core_reset_done();
      core_wait(30);
      read_register(REG_FLAGS, value);
      if (value[0] !== 1'b1) begin
        frb_ref_model::fail($sformatf("FLAGS reads %h after a core reset, before the cut FLAGS write", value));
      end
      cut_register_write(REG_FLAGS, 32'd0, 32'd1);
      read_register(REG_FLAGS, value);
      if (value[0] !== 1'b1) begin
        frb_ref_model::fail($sformatf("FLAGS reads %h after a FLAGS write cut off by a fabric reset, CORE_RESET_SEEN must still read 1",
                                      value));
      end

      // a new fault, then a release of its slot that the flag must refuse
      page = fresh_page();
      unmap_page(page, 1'b1);
      send(fault_request(6'd22, page), id);
      wait_pending(1, 3000);
      u_handler.read_report(report, accept_ns, ok);
      expect_ok(ok, "report read");
      void'(frb_ref_model::check_report(report, accept_ns));
      slot = report_slot(report);
      wait_parked(6'd22);
      earlier = frb_ref_model::last_transfer[22];
      u_handler.release_slot(slot, ok);
      if (ok) begin
        frb_ref_model::fail($sformatf("release of slot %0d after a cut FLAGS write completed with OKAY, CORE_RESET_SEEN must refuse it",
                                      slot));
      end
      core_wait(200);
      if (!frb_ref_model::parked[22] || frb_ref_model::last_transfer[22] != earlier) begin
        frb_ref_model::fail($sformatf("wave 22 left its park after a refused release of slot %0d", slot));
      end

      u_handler.recover_error();
      resolve_report(report);
      release_slot(slot);
      read_register(REG_RING_POINTERS, pointers);
      write_register(REG_RING_POINTERS, {24'd0, 8'(pointers[7:0] + 8'd1)});
      wait_released(6'd22, 0, 3000);
    end
    finish_test(last);
  endtask

  // CORE_RESET_SEEN AFTER BOTH RESETS
  // One wave faults on 32 pages, and the handler reads and keeps a report of every slot.
  task automatic fill_slots(logic [5:0] wave, output logic [63:0] held [SLOTS]);
    int id;
    logic [PAGE_BITS-1:0] pages [$];
    logic [63:0] reports [$];
    for (int index = 0; index < SLOTS; index++) begin
      pages.push_back(fresh_page());
      unmap_page(pages[index], 1'b1);
    end
    send(request_of(wave, CLASS_LOAD, '1, lanes_pages(pages)), id);
    collect(SLOTS, 3000, reports);
    if (reports.size() != SLOTS) begin
      frb_ref_model::fail($sformatf("%0d of %0d slots reported before the resets", reports.size(), SLOTS));
    end
    foreach (reports[index]) begin
      held[report_slot(reports[index])] = reports[index];
    end
  endtask

  // After the resets a new fault is reported, and the release of its slot from the kept report must be refused.
  task automatic stale_release(logic [5:0] wave, logic [63:0] held [SLOTS], string resets);
    int id;
    int earlier;
    logic [31:0] value;
    logic [31:0] pointers;
    logic [63:0] report;
    logic [4:0] slot;
    logic [PAGE_BITS-1:0] page;
    real accept_ns;
    bit ok;
    write_register(REG_CONTROL, 32'd1);
    read_register(REG_FLAGS, value);
    if (value[0] !== 1'b1) begin
      frb_ref_model::fail($sformatf("FLAGS reads %h after %s, CORE_RESET_SEEN must read 1", value, resets));
    end

    page = fresh_page();
    unmap_page(page, 1'b1);
    send(fault_request(wave, page), id);
    wait_pending(1, 3000);
    u_handler.read_report(report, accept_ns, ok);
    expect_ok(ok, "report read");
    void'(frb_ref_model::check_report(report, accept_ns));
    slot = report_slot(report);
    $display("new fault of wave %0d after %s reported in slot %0d", wave, resets, slot);
    wait_parked(wave);

    earlier = frb_ref_model::last_transfer[wave];
    u_handler.release_slot(report_slot(held[slot]), ok);
    if (ok) begin
      frb_ref_model::fail($sformatf("release of slot %0d from a report read before %s completed with OKAY", slot, resets));
    end
    core_wait(200);
    if (!frb_ref_model::parked[wave] || frb_ref_model::last_transfer[wave] != earlier) begin
      frb_ref_model::fail($sformatf("wave %0d left its park after a refused release of slot %0d", wave, slot));
    end
    read_register(REG_FLAGS, value);
    if (value[0] !== 1'b1) begin
      frb_ref_model::fail($sformatf("FLAGS reads %h after the refused release, CORE_RESET_SEEN must still read 1", value));
    end

    // the handler clears the flag and resolves the new fault
    u_handler.recover_error();
    resolve_report(report);
    release_slot(slot);
    read_register(REG_RING_POINTERS, pointers);
    write_register(REG_RING_POINTERS, {24'd0, 8'(pointers[7:0] + 8'd1)});
    wait_released(wave, 0, 3000);
    write_register(REG_CONTROL, 32'd0);
  endtask

  task automatic test_reset_seen();
    int fabric_start;
    int core_start;
    int core_length;
    int fabric_length;
    int gap;
    real fall_ns;
    real rise_ns;
    logic [63:0] held [SLOTS];
    if (!known_case('{"together", "apart"})) begin
      return;
    end
    make_pools(32, 0);
    exclude_waves(40, 43);
    background_percent = 50;
    u_coalescer.background = 1'b1;
    service_off();

    // both resets fall together, core 17 cycles and fabric 18 cycles long
    if (run_case("together")) begin
      fill_slots(6'd40, held);
      @(posedge fabric_clk);
      fabric_start = fabric_cycle + 6;
      fall_ns = $realtime + 5.0 * FABRIC_PERIOD_NS;
      core_start = core_cycle + 1 + int'($floor((fall_ns - core_edge_ns) / core_period_ns + 0.5));
      plan_fabric_reset(fabric_start, 18);
      plan_core_reset(core_start, 17);
      wait_fabric_reset_over();
      fabric_wait(2);
      wait_core_reset_done();
      stale_release(6'd41, held, "both resets together");
    end

    // core reset, then a fabric reset alone some core cycles after it
    if (run_case("apart")) begin
      core_length = $urandom_range(CORE_RESET_MIN, 25);
      gap = $urandom_range(21, 76);
      fabric_length = $urandom_range(FABRIC_RESET_MIN, 6);
      fill_slots(6'd42, held);
      core_start = core_cycle + 12;
      plan_core_reset(core_start, core_length);
      while (core_reset_at(core_cycle + 1) || core_cycle < core_start) begin
        @(posedge core_clk);
      end
      rise_ns = $realtime;
      do begin
        @(posedge fabric_clk);
      end while ($realtime + FABRIC_PERIOD_NS < rise_ns + gap * core_period_ns);
      plan_fabric_reset(fabric_cycle + 2, fabric_length);
      $display("core reset of %0d cycles, fabric reset of %0d cycles from %0.1f core cycles after it", core_length,
               fabric_length, ($realtime + FABRIC_PERIOD_NS - rise_ns) / core_period_ns);
      wait_fabric_reset_over();
      fabric_wait(2);
      stale_release(6'd43, held, "a core reset and a later fabric reset");
    end
    finish_test();
  endtask

  // RING POINTERS AFTER A CORE RESET
  // A read pointer that the handler computed before a core reset must not skip a report written after it.
  task automatic test_ring_pointer_reset();
    int id;
    logic [31:0] pointers;
    logic [31:0] value;
    logic [63:0] old_report;
    logic [63:0] report;
    logic [PAGE_BITS-1:0] page;
    bit ok;
    bit error;
    bit aborted;
    real accept_ns;
    make_pools(32, 0);
    exclude_waves(0, 1);
    background_percent = 40;
    u_coalescer.background = 1'b1;
    service_off();

    // wave 0 is reported and its report read, with the read pointer kept
    page = fresh_page();
    unmap_page(page, 1'b1);
    send(fault_request(6'd0, page), id);
    wait_pending(1, 3000);
    read_register(REG_RING_POINTERS, pointers);
    u_handler.read_report(old_report, accept_ns, ok);
    expect_ok(ok, "report read");
    void'(frb_ref_model::check_report(old_report, accept_ns));

    // a core reset empties the ring, and wave 1 is reported at index 0
    plan_core_reset(core_cycle + 10, CORE_RESET_MIN);
    wait_core_reset_done();
    core_wait(30);
    page = fresh_page();
    unmap_page(page, 1'b1);
    send(fault_request(6'd1, page), id);
    wait_pending(1, 3000);

    // the handler's pointer write and release from before the reset are refused
    u_handler.access(1'b1, REG_RING_POINTERS, {24'd0, 8'(pointers[7:0] + 8'd1)}, -1, value, error, aborted, accept_ns);
    if (!error) begin
      frb_ref_model::fail("RING_POINTERS write from before the core reset completed with OKAY while CORE_RESET_SEEN was set");
    end
    u_handler.release_slot(report_slot(old_report), ok);
    if (ok) begin
      frb_ref_model::fail("release of a slot from before the core reset completed with OKAY");
    end
    u_handler.recover_error();
    read_register(REG_RING_POINTERS, pointers);
    if (pointers[7:0] != 8'd0 || pointers[15:8] != 8'd1) begin
      frb_ref_model::fail($sformatf("RING_POINTERS is %h after the refused write, expected read pointer 0 and one report",
                                    pointers[15:0]));
    end
    service_on();
    wait_released(6'd1, 0, 4000);
    finish_test();
  endtask

  // RANDOM
  task automatic test_random();
    int id;
    int length;
    logic [5:0] wave;
    make_pools(48, 24);
    background_percent = $urandom_range(60, 100);
    background_fault_percent = $urandom_range(1, 4);
    u_coalescer.background = 1'b1;
    u_handler.policy = u_handler.POLICY_MIXED;
    u_handler.delay_max = $urandom_range(0, 12);
    service_on();
    for (int round = 0; round < 16; round++) begin
      core_wait($urandom_range(50, 250));
      wave = 6'($urandom_range(0, 63));
      length = $urandom_range(1, 12);
      for (int index = 0; index < length; index++) begin
        send_quietly(follower(wave));
      end
      if ($urandom_range(9) == 0) begin
        background_percent = $urandom_range(30, 100);
      end
    end
    finish_test();
  endtask

  // RUN SELECTION
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    frb_ref_model::start();
    frb_ref_model::period_ns = core_period_ns;
    frb_ref_registers::start();
    plan_core_reset(1, POWER_UP_CORE_CYCLES);
    plan_fabric_reset(1, POWER_UP_FABRIC_CYCLES);
    u_scoreboard.judge_from = CORE_RESET_MIN + 1;
    u_scheduler.judge_from = CORE_RESET_MIN + 1;
    u_handler.u_master.judge_from = 3;
    #1;
    frb_ref_model::period_ns = core_period_ns;
    wait_core_reset_done();
    while (fabric_rst_n !== 1'b1) begin
      @(posedge fabric_clk);
    end
    core_wait(4);

    // the power-up reset leaves CORE_RESET_SEEN set, and the handler clears it before it starts
    u_handler.recover_error();
    $display("test %s seed %0d, core clock %0.3f ns, %0d lanes per cycle", test_name, seed, core_period_ns, LANES_PER_CYCLE);
    case (test_name)
      "workload": test_workload();
      "replay": test_replay();
      "pages": test_pages();
      "append": test_append();
      "dedup": test_dedup();
      "full": test_full();
      "ecc": test_ecc();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_resets": test_both_resets();
      "cut_write": test_cut_write();
      "reset_seen": test_reset_seen();
      "reset_faults": begin
        test_cut_write(1'b0);
        test_reset_seen();
      end
      "random": test_random();
      default: frb_ref_model::fail($sformatf("unknown test %s", test_name));
    endcase
  end

  // FAILURE REPORT
  initial begin
    wait (frb_ref_model::errors > 0);
    $display("BENCH FAIL %s", frb_ref_model::first_failure);
    $display("open work at %0.1f ns:%s", $realtime, frb_ref_model::open_work());
    $error("%s", frb_ref_model::first_failure);
    $finish;
  end

  // WATCHDOG
  // The running totals of the scoreboard cover 50,000 cycles, so every run ends well before that.
  initial begin
    #1;
    while (core_cycle < 48000 && $realtime < watchdog_ns) begin
      #(100.0);
    end
    frb_ref_model::fail($sformatf("watchdog: run %s still going in cycle %0d", test_name, core_cycle));
  end

endmodule

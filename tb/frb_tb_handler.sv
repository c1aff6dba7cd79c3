module frb_tb_handler
  import frb_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  output logic        ahb_hsel,
  output logic [31:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [2:0]  ahb_hburst,
  output logic [3:0]  ahb_hprot,
  output logic        ahb_hmastlock,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic        irq_fault
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int POLICY_SLOT = 0;
  localparam int POLICY_WAVE = 1;
  localparam int POLICY_MIXED = 2;

  frb_tb_ahb_master u_master (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // SETTINGS FROM THE TEST
  bit service = '0;                    // answer the interrupt
  int policy = POLICY_MIXED;
  int delay_max = 4;              // random wait before each access, in fabric cycles

  // STATE
  int cycle = 0;
  bit bus_lock = '0;
  bit serving = '0;                    // a service round or a recovery is under way
  bit reset_seen = '0;                 // a fabric reset went by since the handler last set CONTROL
  logic [7:0] handled_position = '0;   // ring place of the report being handled
  logic [63:0] handled_report = '0;
  real handled_accept_ns = 0.0;
  bit handled_valid = '0;
  bit handled_released = '0;
  logic [63:0] last_reports [$];  // every report read, for the directed tests

  int reset_count = 0;
  logic reset_previous = 1'b1;

  always @(posedge fabric_clk) begin
    cycle++;
    if (fabric_rst_n !== 1'b1) begin
      reset_seen = 1'b1;
      if (reset_previous === 1'b1) begin
        reset_count++;
      end
    end
    reset_previous = fabric_rst_n;
  end

  // BUS ACCESS
  task automatic lock();
    while (bus_lock) begin
      @(posedge fabric_clk);
    end
    bus_lock = 1'b1;
  endtask

  task automatic pause();
    int cycles;
    cycles = $urandom_range(delay_max);
    repeat (cycles) begin
      @(posedge fabric_clk);
    end
  endtask

  // One transfer; aborted when a fabric reset cut it off.
  task automatic access(input bit write, input logic [7:0] offset, input logic [31:0] wdata, input int start_at,
                        output logic [31:0] rdata, output bit error, output bit aborted, output real accept_ns);
    lock();
    u_master.job_write[0] = write;
    u_master.job_offset[0] = offset;
    u_master.job_wdata[0] = wdata;
    u_master.run(1, start_at);
    rdata = u_master.result_rdata[0];
    error = u_master.result_error[0];
    aborted = !u_master.result_done[0];
    accept_ns = u_master.result_accept_ns[0];
    bus_lock = 1'b0;
  endtask

  task automatic read_reg(input logic [7:0] offset, output logic [31:0] data, output bit ok);
    bit error;
    bit aborted;
    real accept_ns;
    access(1'b0, offset, 32'd0, -1, data, error, aborted, accept_ns);
    ok = !error && !aborted;
  endtask

  task automatic write_reg(input logic [7:0] offset, input logic [31:0] data, output bit ok);
    logic [31:0] unused;
    bit error;
    bit aborted;
    real accept_ns;
    access(1'b1, offset, data, -1, unused, error, aborted, accept_ns);
    ok = !error && !aborted;
  endtask

  // Two writes back to back, the second address phase in the first one's data phase.
  task automatic write_pair(input logic [7:0] first_offset, input logic [31:0] first_data,
                            input logic [7:0] second_offset, input logic [31:0] second_data, output bit ok);
    lock();
    u_master.job_write[0] = 1'b1;
    u_master.job_offset[0] = first_offset;
    u_master.job_wdata[0] = first_data;
    u_master.job_write[1] = 1'b1;
    u_master.job_offset[1] = second_offset;
    u_master.job_wdata[1] = second_data;
    u_master.run(2, -1);
    ok = u_master.result_done[0] && u_master.result_done[1] && !u_master.result_error[0] && !u_master.result_error[1];
    bus_lock = 1'b0;
  endtask

  // Up to four reads back to back.
  task automatic read_burst(input int count, input logic [7:0] offsets [4], output logic [31:0] data [4], output bit ok);
    lock();
    for (int index = 0; index < count; index++) begin
      u_master.job_write[index] = 1'b0;
      u_master.job_offset[index] = offsets[index];
      u_master.job_wdata[index] = '0;
    end
    u_master.run(count, -1);
    ok = 1'b1;
    for (int index = 0; index < count; index++) begin
      data[index] = u_master.result_rdata[index];
      ok &= u_master.result_done[index] && !u_master.result_error[index];
    end
    bus_lock = 1'b0;
  endtask

  // REPORTS
  task automatic read_report(output logic [63:0] report, output real accept_ns, output bit ok);
    logic [31:0] low;
    logic [31:0] high;
    bit error;
    bit aborted;
    int resets_before;
    resets_before = reset_count;
    access(1'b0, REG_RING_DATA_LO, 32'd0, -1, low, error, aborted, accept_ns);
    ok = !error && !aborted;
    if (!ok) begin
      return;
    end
    read_reg(REG_RING_DATA_HI, high, ok);
    report = {high, low};

    // a fabric reset between the two reads clears RING_DATA_HI
    if (reset_count != resets_before) begin
      ok = 1'b0;
    end
  endtask

  task automatic release_slot(input logic [4:0] slot, output bit ok);
    write_reg(REG_RELEASE_SLOT, {27'd0, slot}, ok);
  endtask

  task automatic release_wave(input logic [5:0] wave, input logic [31:0] mask, output bit ok);
    int resets_before;
    resets_before = reset_count;
    if ($urandom_range(1)) begin
      write_pair(REG_RELEASE_MASK, mask, REG_RELEASE_WAVE, {26'd0, wave}, ok);
    end else begin
      write_reg(REG_RELEASE_MASK, mask, ok);
      if (ok) begin
        write_reg(REG_RELEASE_WAVE, {26'd0, wave}, ok);
      end
    end

    // a fabric reset between the two writes clears RELEASE_MASK, so the release is repeated
    if (reset_count != resets_before) begin
      ok = 1'b0;
    end
  endtask

  // RECOVERY
  // After a fabric reset the handler turns the interrupt back on. After an ERROR it waits for CORE_RESET_SEEN,
  // drops the reports of the old core state and clears the flag once the core is running again.
  task automatic recover_fabric();
    bit ok;
    while (fabric_rst_n !== 1'b1) begin
      @(posedge fabric_clk);
    end
    reset_seen = 1'b0;
    if (service) begin
      write_reg(REG_CONTROL, 32'd1, ok);
    end
  endtask

  task automatic recover_error();
    logic [31:0] flags;
    bit ok;
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_reg(REG_FLAGS, flags, ok);
      if (ok && flags[0]) begin
        // A report read after the core reset began stays in the ring and is read again, and its release is
        // repeated rather than checked as a second report.
        if (frb_ref_model::reset_start_ns.size() == 0 || handled_accept_ns < frb_ref_model::reset_start_ns[$]) begin
          handled_valid = 1'b0;
        end
        for (int clear = 0; clear < 40; clear++) begin
          write_reg(REG_FLAGS, 32'd1, ok);
          read_reg(REG_FLAGS, flags, ok);
          if (ok && !flags[0]) begin
            return;
          end
          repeat (8) @(posedge fabric_clk);
        end
        frb_ref_model::fail("CORE_RESET_SEEN cannot be cleared");
        return;
      end
      repeat (4) @(posedge fabric_clk);
    end
  endtask

  task automatic recover(bit aborted);
    if (aborted || reset_seen) begin
      recover_fabric();
    end else begin
      recover_error();
    end
  endtask

  // SERVICE
  task automatic handle_report(input logic [63:0] report, output bit ok);
    logic [PAGE_BITS-1:0] page;
    logic [3:0] kind;
    logic [5:0] wave;
    logic [4:0] slot;
    int mode;
    page = report[RPT_PAGE_LSB +: PAGE_BITS];
    kind = report[RPT_KIND_LSB +: 4];
    wave = report[RPT_WAVE_LSB +: 6];
    slot = report[RPT_SLOT_LSB +: 5];
    ok = 1'b1;
    if (kind == KIND_UNCORRECTABLE || kind == KIND_NONE) begin
      return;
    end
    frb_tb_page_table::resolve(page, kind);
    pause();
    mode = policy;
    if (mode == POLICY_MIXED) begin
      mode = $urandom_range(1);
    end
    if (mode == POLICY_SLOT) begin
      release_slot(slot, ok);
    end else begin
      release_wave(wave, 32'd1 << slot, ok);
    end
  endtask

  task automatic service_ring();
    logic [31:0] pointers;
    logic [7:0] read_pointer;
    logic [7:0] pending;
    logic [63:0] report;
    real accept_ns;
    real pointers_ns;
    bit ok;
    bit error;
    bit aborted;
    access(1'b0, REG_RING_POINTERS, 32'd0, -1, pointers, error, aborted, pointers_ns);
    if (error || aborted) begin
      recover(aborted);
      return;
    end
    read_pointer = pointers[7:0];
    pending = pointers[15:8] - pointers[7:0];
    for (int index = 0; index < pending; index++) begin
      pause();
      read_report(report, accept_ns, ok);
      if (!ok) begin
        recover(reset_seen);
        return;
      end
      if (report == 0 && frb_ref_model::reset_start_ns.size() > 0 && frb_ref_model::reset_start_ns[$] > pointers_ns) begin
        // a core reset emptied the ring since the pointers were read
        return;
      end
      if (handled_valid && read_pointer == handled_position && report == handled_report) begin
        // the same report again, after a fabric reset cut off its release or the pointer update
        if (!handled_released && report[RPT_KIND_LSB +: 4] != KIND_UNCORRECTABLE &&
            report[RPT_KIND_LSB +: 4] != KIND_NONE) begin
          release_wave(report[RPT_WAVE_LSB +: 6], 32'd1 << report[RPT_SLOT_LSB +: 5], ok);
          if (!ok) begin
            recover(reset_seen);
            return;
          end
        end
      end else begin
        void'(frb_ref_model::check_report(report, accept_ns));
        last_reports.push_back(report);
        handled_valid = 1'b1;
        handled_position = read_pointer;
        handled_report = report;
        handled_accept_ns = accept_ns;
        handled_released = 1'b0;
        handle_report(report, ok);
        if (!ok) begin
          recover(reset_seen);
          return;
        end
      end
      handled_released = 1'b1;
      read_pointer++;
      write_reg(REG_RING_POINTERS, {24'd0, read_pointer}, ok);
      if (!ok) begin
        recover(reset_seen);
        return;
      end
    end
  endtask

  initial begin
    forever begin
      @(posedge fabric_clk);
      if (!service || fabric_rst_n !== 1'b1) begin
        continue;
      end
      serving = 1'b1;
      if (reset_seen) begin
        recover_fabric();
      end else if (irq_fault === 1'b1) begin
        service_ring();
      end
      serving = 1'b0;
    end
  end

endmodule

module frb_tb_ahb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_JOB = 4;
  localparam int RESPONSE_LIMIT = 400;

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_BLOCK,
    OWNER_BLOCK_IDLE,
    OWNER_OTHER
  } owner_t;

  int cycle = 0;
  int judge_from = 1 << 30;
  int other_percent = 20;         // chance of a transfer to another slave ahead of a job

  // Bus state
  owner_t data_owner = OWNER_NONE;
  int other_wait = 0;
  int data_cycles = 0;
  bit error_first = '0;
  int reset_cycles = 0;

  // Job handed over by the handler, which fills the job arrays before calling run
  bit job_pending = '0;
  bit job_done = '0;
  bit running = '0;
  int job_count = 0;
  int job_start_at = 0;
  bit job_write [MAX_JOB] = '{default: '0};
  logic [7:0] job_offset [MAX_JOB] = '{default: '0};
  logic [31:0] job_wdata [MAX_JOB] = '{default: '0};
  logic [31:0] result_rdata [MAX_JOB] = '{default: '0};
  bit result_error [MAX_JOB] = '{default: '0};
  bit result_done [MAX_JOB] = '{default: '0};
  real result_accept_ns [MAX_JOB] = '{default: 0.0};
  int result_accept_cycle [MAX_JOB] = '{default: 0};
  real result_done_ns [MAX_JOB] = '{default: 0.0};
  bit result_accepted [MAX_JOB] = '{default: '0};
  int job_release [MAX_JOB] = '{default: 0};       // release record in the reference model, -1 when none
  int address_index = 0;              // transfer in the address phase, -1 for the other slave, job_count when none
  int data_index = 0;                 // transfer in the data phase, -2 when none
  bit reset_wdata_set = '0;           // drive reset_wdata instead of junk in a write's data phase in reset
  logic [31:0] reset_wdata = '0;

  assign hready = (data_owner == OWNER_BLOCK || data_owner == OWNER_BLOCK_IDLE) ? hreadyout :
                  (data_owner == OWNER_OTHER) ? (other_wait == 0) : 1'b1;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = '0;
    hprot = '0;
    hmastlock = 1'b0;
    hwdata = '0;
    data_owner = OWNER_NONE;
  end

  // BUS DRIVE
  // Only ahb_haddr[7:2] selects a register, so the other address bits and the ignored controls carry random values.
  task automatic drive_address(bit select, bit write, logic [7:0] offset);
    hsel <= select;
    haddr <= {$urandom_range(255) > 0 ? 24'($urandom) : 24'd0, offset[7:2], 2'($urandom)};
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= 3'($urandom);
    hburst <= 3'($urandom);
    hprot <= 4'($urandom);
    hmastlock <= 1'($urandom);
  endtask

  task automatic drive_idle();
    hsel <= 1'($urandom);
    haddr <= $urandom;
    htrans <= 2'b00;
    hwrite <= 1'($urandom);
    hsize <= 3'($urandom);
    hburst <= 3'($urandom);
    hprot <= 4'($urandom);
    hmastlock <= 1'b0;
  endtask

  task automatic drive_junk();
    hsel <= 1'b1;
    haddr <= {24'($urandom), 8'($urandom_range(11) * 4)};
    htrans <= 2'b10;
    hwrite <= 1'($urandom);
    hwdata <= $urandom;
  endtask

  task automatic present_next();
    if (address_index == -1) begin
      drive_address(1'b0, 1'($urandom), 8'($urandom));
    end else if (address_index < job_count) begin
      drive_address(1'b1, job_write[address_index], job_offset[address_index]);
    end else begin
      drive_idle();
    end
  endtask

  // PROTOCOL CHECKS ON THE SLAVE
  task automatic check_data_phase();
    if ($isunknown({hreadyout, hresp})) begin
      frb_ref_model::fail($sformatf("fabric cycle %0d: ahb_hreadyout or ahb_hresp unknown", cycle));
    end
    if (data_owner == OWNER_BLOCK || data_owner == OWNER_BLOCK_IDLE) begin
      data_cycles++;
      if (error_first) begin
        if (!(hreadyout && hresp)) begin
          frb_ref_model::fail($sformatf("fabric cycle %0d: ERROR response not completed in its second cycle", cycle));
        end
        error_first = 1'b0;
      end else if (hresp && !hreadyout) begin
        error_first = 1'b1;
      end else if (hresp && hreadyout) begin
        frb_ref_model::fail($sformatf("fabric cycle %0d: one-cycle ERROR response", cycle));
      end
      if (data_owner == OWNER_BLOCK_IDLE && !(hreadyout && !hresp)) begin
        frb_ref_model::fail($sformatf("fabric cycle %0d: IDLE transfer not answered at once with OKAY", cycle));
      end
      if (data_cycles > RESPONSE_LIMIT) begin
        frb_ref_model::fail($sformatf("fabric cycle %0d: no response after %0d cycles", cycle, RESPONSE_LIMIT));
      end
    end
  endtask

  // MODEL HOOKS
  // Releases are known to the model from the moment their address phase is taken, since a replay may follow
  // before the response comes back.
  function automatic void accepted(int index);
    result_accepted[index] = 1'b1;
    result_accept_ns[index] = $realtime;
    result_accept_cycle[index] = cycle;
    job_release[index] = -1;
    if (job_write[index] && job_offset[index] == frb_pkg::REG_RELEASE_SLOT) begin
      job_release[index] = frb_ref_model::release_issued(1'b1, job_wdata[index][4:0], 6'd0, 32'd0, $realtime);
    end
    if (job_write[index] && job_offset[index] == frb_pkg::REG_RELEASE_WAVE) begin
      job_release[index] = frb_ref_model::release_issued(1'b0, 5'd0, job_wdata[index][5:0],
                                                         frb_ref_registers::release_mask, $realtime);
    end
  endfunction

  function automatic void completed(int index);
    result_rdata[index] = hrdata;
    result_error[index] = hresp;
    result_done[index] = 1'b1;
    result_done_ns[index] = $realtime;
    if (job_write[index]) begin
      frb_ref_registers::note_write(job_offset[index], job_wdata[index], hresp, result_accept_ns[index], $realtime);
    end else begin
      frb_ref_registers::check_read(job_offset[index], hrdata, hresp, result_accept_ns[index], $realtime);
    end
    if (job_release[index] >= 0) begin
      frb_ref_model::release_done(job_release[index], hresp,
                                  frb_ref_registers::meets_core_reset(result_accept_ns[index], $realtime));
    end
  endfunction

  // A write whose first data cycle is in the reset is dropped. One cut later may have been carried out.
  function automatic void cut_off();
    bit dropped;
    for (int index = 0; index < job_count; index++) begin
      if (result_accepted[index] && !result_done[index]) begin
        dropped = cycle == result_accept_cycle[index] + 1;
        if (job_write[index]) begin
          frb_ref_registers::note_write_lost(job_offset[index], job_wdata[index], dropped);
        end
        if (job_release[index] >= 0) begin
          if (dropped) begin
            frb_ref_model::release_dropped(job_release[index]);
          end else begin
            frb_ref_model::releases[job_release[index]].status = 3;
          end
        end
      end
    end
  endfunction

  // JOB ENGINE
  task automatic engine_step(bit ready);
    if (data_index >= 0 && ready) begin
      completed(data_index);
    end
    if (ready && data_index != -2) begin
      data_index = -2;
    end
    if (ready && address_index < job_count) begin
      data_index = address_index;
      if (address_index >= 0) begin
        accepted(address_index);
        hwdata <= job_write[address_index] ? job_wdata[address_index] : $urandom;

        // A master in reset may drive any ahb_hwdata, so a write whose data phase begins in a fabric reset carries junk.
        if (job_write[address_index] && frb_tb_traffic::fabric_reset_at(cycle + 1)) begin
          if (reset_wdata_set) begin
            hwdata <= reset_wdata;
          end else if (frb_tb_traffic::junk_in_reset) begin
            hwdata <= $urandom;
          end
        end
      end else begin
        other_wait <= $urandom_range(3);
        hwdata <= $urandom;
      end
      address_index++;
      present_next();
    end
    if (address_index >= job_count && data_index == -2) begin
      running = 1'b0;
      job_done = 1'b1;
    end
  endtask

  always @(posedge clk) begin
    bit ready;
    cycle++;
    ready = hready;
    if (rst_n !== 1'b1) begin
      reset_cycles++;
      if (cycle >= judge_from && reset_cycles >= 2 && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== '0)) begin
        frb_ref_model::fail($sformatf("fabric cycle %0d: AHB-Lite outputs during fabric reset are %b %b %h", cycle,
                                      hreadyout, hresp, hrdata));
      end
      data_owner <= OWNER_NONE;
      other_wait <= 0;
      data_cycles = 0;
      error_first = 1'b0;
      if (reset_cycles == 1) begin
        frb_ref_registers::fabric_reset_begin($realtime);
      end
      if (running) begin
        running = 1'b0;
        cut_off();
        job_done = 1'b1;
      end
      if (job_pending && job_start_at <= cycle + 1 && !frb_tb_traffic::fabric_reset_at(cycle + 1)) begin
        job_pending = 1'b0;
        running = 1'b1;
        data_index = -2;
        address_index = 0;
        present_next();
      end else if (frb_tb_traffic::junk_in_reset && frb_tb_traffic::fabric_reset_at(cycle + 1)) begin
        drive_junk();
      end else begin
        drive_idle();
      end
    end else begin
      if (reset_cycles > 0) begin
        frb_ref_registers::fabric_reset_end($realtime);
      end
      reset_cycles = 0;
      frb_ref_registers::tick($realtime);
      if (cycle >= judge_from) begin
        check_data_phase();
      end
      if (ready) begin
        data_cycles = 0;
        if (htrans[1]) begin
          data_owner <= hsel ? OWNER_BLOCK : OWNER_OTHER;
        end else begin
          data_owner <= hsel ? OWNER_BLOCK_IDLE : OWNER_NONE;
        end
      end else if (data_owner == OWNER_OTHER && other_wait > 0) begin
        other_wait <= other_wait - 1;
      end
      if (running) begin
        engine_step(ready);
      end else if (job_pending && job_start_at <= cycle + 1 && !frb_tb_traffic::fabric_reset_at(cycle + 1)) begin
        job_pending = 1'b0;
        running = 1'b1;
        data_index = -2;
        address_index = ($urandom_range(99) < other_percent && job_start_at < 0) ? -1 : 0;
        present_next();
      end else if (!frb_tb_traffic::fabric_reset_at(cycle + 1)) begin
        drive_idle();
      end else if (frb_tb_traffic::junk_in_reset) begin
        drive_junk();
      end else begin
        drive_idle();
      end
    end
  end

  // TASKS FOR THE HANDLER
  // Runs up to four transfers back to back; start_at names the fabric cycle of the first address phase, or -1.
  task automatic run(input int count, input int start_at);
    job_count = count;
    job_start_at = start_at;
    for (int index = 0; index < MAX_JOB; index++) begin
      result_done[index] = 1'b0;
      result_accepted[index] = 1'b0;
      result_error[index] = 1'b0;
      result_rdata[index] = '0;
    end
    job_done = 1'b0;
    job_pending = 1'b1;
    while (!job_done) begin
      @(posedge clk);
    end
    job_done = 1'b0;
  endtask

endmodule

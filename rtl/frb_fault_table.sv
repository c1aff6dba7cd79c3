// Fault reporting, page de-duplication, slot masks and the report ring of the replay partition.
module frb_fault_table
  import frb_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // capture
  input  logic         mark_valid,
  input  logic [7:0]   mark_entry,

  // report reads
  output logic         report_req,
  output logic [7:0]   report_entry,
  output logic [31:0]  report_lanes,
  input  logic         report_grant,
  input  logic         report_hdr_valid,
  input  logic [5:0]   report_wave,
  input  logic [3:0]   report_kind,
  input  logic [31:0]  report_faulted,
  input  logic         ecc_valid,
  input  logic [31:0]  ecc_double,
  output logic [3:0]   page_pull,
  input  logic [3:0]   page_valid,
  input  logic [143:0] page_number,
  input  logic [31:0]  page_lanes,
  input  logic [3:0]   page_more,

  // barrier and release events
  output logic [255:0] marked,
  output logic [63:0]  waiting,
  output logic [63:0]  wave_ready,

  // uncorrectable reports
  input  logic         bad_valid,
  input  logic [5:0]   bad_wave,
  input  logic [7:0]   bad_entry,
  input  logic [31:0]  bad_lanes,
  output logic         bad_ready,
  output logic [7:0]   ring_free,

  // status for register reads
  input  logic [8:0]   free_entries,
  input  logic [15:0]  ecc_corrected,
  input  logic [15:0]  ecc_uncorrectable,

  // register commands
  input  logic         reg_valid,
  input  logic [2:0]   reg_op,
  input  logic [7:0]   reg_data,
  input  logic [31:0]  reg_mask,
  output logic         reg_done,
  output logic [63:0]  reg_rdata,
  output logic         ring_nonempty
);

  // REGISTER COMMAND
  logic        command_valid_q;
  logic [2:0]  command_op_q;
  logic [7:0]  command_data_q;
  logic [31:0] command_mask_q;
  logic        command_clock;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      command_valid_q <= 1'b0;
    end else begin
      command_valid_q <= reg_valid;
    end
  end

  frb_clock_gate u_command_gate (
    .clk         (core_clk),
    .enable      (reg_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_op_q <= reg_op;
    command_data_q <= reg_data;
    command_mask_q <= reg_mask;
  end

  logic             release_slot_valid;
  logic             release_wave_valid;
  logic             advance_valid;
  logic             read_req;
  logic [SLOTS-1:0] release_block;
  logic [7:0]       pending;
  logic [7:0]       read_pointer;
  logic [7:0]       write_pointer;

  assign release_slot_valid = command_valid_q && command_op_q == OP_RELEASE_SLOT;
  assign release_wave_valid = command_valid_q && command_op_q == OP_RELEASE_WAVE;
  assign advance_valid = command_valid_q && command_op_q == OP_RING_ADVANCE;
  assign read_req = command_valid_q && command_op_q == OP_RING_READ && pending != 8'd0;

  always_comb begin
    release_block = '0;
    if (release_slot_valid) begin
      release_block[command_data_q[SLOT_BITS-1:0]] = 1'b1;
    end
    if (release_wave_valid) begin
      release_block = command_mask_q;
    end
  end

  // REPORT ENGINE
  logic                  lookup_valid;
  logic [PAGE_BITS-1:0]  lookup_page;
  logic [KIND_BITS-1:0]  lookup_kind;
  logic [WAVE_BITS-1:0]  lookup_wave;
  logic [ENTRY_BITS-1:0] lookup_entry;
  logic [4:0]            lookup_lane;
  logic                  lookup_done;
  logic                  record_valid;
  logic [SLOTS-1:0]      record_slots;
  logic [SLOTS-1:0]      allocate_slots;
  logic                  report_valid;
  logic [SLOT_BITS-1:0]  candidate_slot;
  logic                  slot_available;
  logic                  finish_valid;
  logic [WAVE_BITS-1:0]  finish_wave;
  logic                  fault_room;
  logic                  fault_port_free;

  frb_report_engine u_engine (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .mark_valid       (mark_valid),
    .mark_entry       (mark_entry),
    .marked           (marked),
    .report_req       (report_req),
    .report_entry     (report_entry),
    .report_lanes     (report_lanes),
    .report_grant     (report_grant),
    .report_hdr_valid (report_hdr_valid),
    .report_wave      (report_wave),
    .report_kind      (report_kind),
    .report_faulted   (report_faulted),
    .ecc_valid        (ecc_valid),
    .ecc_double       (ecc_double),
    .page_pull        (page_pull),
    .page_valid       (page_valid),
    .page_number      (page_number),
    .page_lanes       (page_lanes),
    .page_more        (page_more),
    .lookup_valid     (lookup_valid),
    .lookup_page      (lookup_page),
    .lookup_kind      (lookup_kind),
    .lookup_wave      (lookup_wave),
    .lookup_entry     (lookup_entry),
    .lookup_lane      (lookup_lane),
    .lookup_done      (lookup_done),
    .record_valid     (record_valid),
    .resume_allowed   (slot_available && fault_room),
    .finish_valid     (finish_valid),
    .finish_wave      (finish_wave)
  );

  // DE-DUPLICATION TABLE
  logic [SLOTS-1:0]      held;
  logic                  rereport_req;
  logic [SLOT_BITS-1:0]  rereport_slot;
  logic [WAVE_BITS-1:0]  rereport_wave;
  logic [PAGE_BITS-1:0]  rereport_page;
  logic [KIND_BITS-1:0]  rereport_kind;
  logic                  rereport_grant;

  frb_dedup_table u_dedup (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lookup_valid   (lookup_valid),
    .lookup_page    (lookup_page),
    .lookup_kind    (lookup_kind),
    .lookup_done    (lookup_done),
    .record_valid   (record_valid),
    .record_slots   (record_slots),
    .allocate_slots (allocate_slots),
    .report_valid   (report_valid),
    .candidate_slot (candidate_slot),
    .slot_available (slot_available),
    .held           (held),
    .release_block  (release_block),
    .ring_room      (fault_room),
    .ring_port_free (fault_port_free),
    .read_slot      (rereport_slot),
    .read_page      (rereport_page),
    .read_kind      (rereport_kind)
  );

  // SLOT MASKS
  frb_slot_masks u_masks (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .record_open        (lookup_valid),
    .record_valid       (record_valid),
    .record_slots       (record_slots),
    .record_wave        (lookup_wave),
    .allocate_slots     (allocate_slots),
    .release_slot_valid (release_slot_valid),
    .release_slot       (command_data_q[SLOT_BITS-1:0]),
    .release_wave_valid (release_wave_valid),
    .release_wave       (command_data_q[WAVE_BITS-1:0]),
    .release_mask       (command_mask_q),
    .finish_valid       (finish_valid),
    .finish_wave        (finish_wave),
    .held               (held),
    .waiting            (waiting),
    .wave_ready         (wave_ready),
    .rereport_req       (rereport_req),
    .rereport_slot      (rereport_slot),
    .rereport_wave      (rereport_wave),
    .rereport_grant     (rereport_grant)
  );

  // REPORT RING
  logic        read_valid;
  logic [63:0] read_data;

  frb_ring u_ring (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_req        (read_req),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .advance_valid   (advance_valid),
    .advance_pointer (command_data_q[7:0]),
    .bad_valid       (bad_valid),
    .bad_wave        (bad_wave),
    .bad_entry       (bad_entry),
    .bad_lanes       (bad_lanes),
    .bad_ready       (bad_ready),
    .rereport_req    (rereport_req),
    .rereport_slot   (rereport_slot),
    .rereport_wave   (rereport_wave),
    .rereport_page   (rereport_page),
    .rereport_kind   (rereport_kind),
    .rereport_grant  (rereport_grant),
    .fault_open      (lookup_valid),
    .fault_valid     (report_valid),
    .fault_page      (lookup_page),
    .fault_kind      (lookup_kind),
    .fault_wave      (lookup_wave),
    .fault_slot      (candidate_slot),
    .fault_entry     (lookup_entry),
    .fault_lane      (lookup_lane),
    .fault_room      (fault_room),
    .fault_port_free (fault_port_free),
    .read_pointer    (read_pointer),
    .write_pointer   (write_pointer),
    .pending         (pending),
    .ring_free       (ring_free),
    .ring_nonempty   (ring_nonempty)
  );

  // STALE REPORTS
  // A slot that a release frees can be allocated again while older reports
  // of it are still in the ring. Each slot keeps the write pointer of its
  // last free, and a ring read returns a report written before that free
  // with kind 0, so that no release based on it reaches the slot's next page.
  // The slot goes free one cycle after its release, and no report of it is
  // written in either cycle.
  logic [SLOTS-1:0]      held_last_q;
  logic [SLOTS-1:0]      slot_freed;
  logic [SLOTS-1:0][7:0] freed_at_q;
  logic [SLOTS-1:0]      freed_valid_q;
  logic [SLOT_BITS-1:0]  sweep_q;
  logic [7:0]            sweep_distance;
  logic                  sweep_passed;

  assign slot_freed = held_last_q & ~held;

  // A record is dropped once the read pointer has reached it. The sweep
  // visits each slot every 32 cycles, well before the write pointer could
  // carry the distance round to an alias.
  assign sweep_distance = freed_at_q[sweep_q] - read_pointer;
  assign sweep_passed = sweep_distance == 8'd0 || sweep_distance > pending;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held_last_q <= '0;
      freed_valid_q <= '0;
      sweep_q <= '0;
    end else begin
      held_last_q <= held;
      sweep_q <= sweep_q + 1'b1;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_freed[s]) begin
          freed_valid_q[s] <= 1'b1;
        end else if (sweep_q == SLOT_BITS'(s) && sweep_passed) begin
          freed_valid_q[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_freed[s]) begin
        freed_at_q[s] <= write_pointer;
      end
    end
  end

  // The read pointer stays on the report being read until it returns.
  logic [SLOT_BITS-1:0] read_slot;
  logic [7:0]           read_distance;
  logic                 read_stale;
  logic [63:0]          read_report;

  assign read_slot = read_data[RPT_SLOT_LSB +: SLOT_BITS];
  assign read_distance = freed_at_q[read_slot] - read_pointer;
  assign read_stale = freed_valid_q[read_slot] && read_distance != 8'd0 && read_distance <= pending &&
                      read_data[RPT_KIND_LSB +: KIND_BITS] != KIND_UNCORRECTABLE;

  always_comb begin
    read_report = read_data;
    if (read_stale) begin
      read_report[RPT_KIND_LSB +: KIND_BITS] = KIND_NONE;
    end
  end

  // REGISTER ANSWER
  // A ring read answers when the SRAM data returns, every other command in
  // the cycle after it was registered.
  logic        answer_valid;
  logic [63:0] answer_data;
  logic        done_q;
  logic [63:0] rdata_q;
  logic        rdata_clock;

  always_comb begin
    answer_valid = read_valid || (command_valid_q && !read_req);
    answer_data = '0;
    if (read_valid) begin
      answer_data = read_report;
    end else begin
      case (command_op_q)
        OP_STATUS: begin
          answer_data[7:0] = pending;
          answer_data[16:8] = free_entries;
        end
        OP_ECC_COUNTS: begin
          answer_data[15:0] = ecc_corrected;
          answer_data[31:16] = ecc_uncorrectable;
        end
        OP_RING_POINTERS: begin
          answer_data[7:0] = read_pointer;
          answer_data[15:8] = write_pointer;
        end
        default: begin
          answer_data = '0;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= answer_valid;
    end
  end

  frb_clock_gate u_rdata_gate (
    .clk         (core_clk),
    .enable      (answer_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= answer_data;
    end
  end

  assign reg_done = done_q;
  assign reg_rdata = rdata_q;

endmodule

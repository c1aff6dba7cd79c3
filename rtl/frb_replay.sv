// Replay partition: capture decision, log lists, slot commands and replay sequencing.
module frb_replay
  import frb_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]    scan_in,         // stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]    scan_out,

  // west column
  input  logic                      in_valid,
  input  logic [HEADER_BITS-1:0]    in_header,
  output logic                      slot_req,

  // east column
  output logic                      out_valid,
  output logic                      out_replay,
  output logic [HEADER_BITS-1:0]    out_header,

  // wave scheduler
  output logic                      park_valid,
  output logic [WAVE_BITS-1:0]      park_wave,
  output logic                      release_valid,
  output logic [WAVE_BITS-1:0]      release_wave,

  // slot command to the quarters
  output logic                      cmd_pass,
  output logic                      cmd_write,
  output logic [ENTRY_BITS-1:0]     cmd_entry,
  output logic                      cmd_read,
  output logic [1:0]                cmd_buffer,
  output logic                      cmd_report,
  output logic                      cmd_issue,

  // lanes of the read entry
  output logic                      mask_valid,
  output logic                      mask_report,
  output logic [1:0]                mask_buffer,
  output logic [LANES-1:0]          mask_lanes,

  // correction results
  input  logic                      ecc_valid,
  input  logic [LANES-1:0]          ecc_single,
  input  logic [LANES-1:0]          ecc_double,

  // pages of a report read
  output logic [QUARTERS-1:0]       page_pull,
  input  logic [QUARTERS-1:0]       page_valid,
  input  logic [QUARTERS*PAGE_BITS-1:0] page_number,
  input  logic [LANES-1:0]          page_lanes,
  input  logic [QUARTERS-1:0]       page_more,

  // regrouping link
  input  logic                      xfer_valid,
  input  logic [LANES-1:0]          xfer_mask,
  input  logic                      xfer_last,

  // core-side register block
  input  logic                      reg_valid,
  input  logic [2:0]                reg_op,
  input  logic [7:0]                reg_data,
  input  logic [31:0]               reg_mask,
  output logic                      reg_done,
  output logic [63:0]               reg_rdata,
  output logic                      ring_nonempty
);

  assign scan_out = '0;

  // RESET
  // Stage 2 takes the reset as it arrives. Stage 3 and later take one more
  // register, which is within the allowed lateness.
  logic stage_rst_n_q;

  always_ff @(posedge core_clk) begin
    stage_rst_n_q <= rst_n;
  end

  // STAGE 2: HEADER INPUT
  logic valid2_q;
  logic [HEADER_BITS-1:0] header2_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid2_q <= 1'b0;
    end else begin
      valid2_q <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    header2_q <= in_header;
  end

  // STAGE 3: CAPTURE DECISION
  logic [WAVE_BITS-1:0] wave2;
  logic faulted2;
  logic capture;
  logic pass;
  logic unpark;
  logic unpark_req;
  logic [WAVES-1:0] parked;
  logic [WAVE_BITS-1:0] unpark_wave;

  assign wave2 = header2_q[HDR_WAVE_LSB +: WAVE_BITS];
  assign faulted2 = |(header2_q[HDR_FAULT_LSB +: LANES] & header2_q[HDR_MASK_LSB +: LANES]);

  logic [WAVE_BITS-1:0] seq_wave;

  frb_capture u_capture (
    .core_clk      (core_clk),
    .rst_n         (stage_rst_n_q),
    .valid         (valid2_q),
    .wave          (wave2),
    .faulted       (faulted2),
    .unpark_req    (unpark_req),
    .unpark_wave   (unpark_wave),
    .capture       (capture),
    .unpark        (unpark),
    .parked        (parked),
    .park_valid    (park_valid),
    .park_wave     (park_wave),
    .release_valid (release_valid),
    .release_wave  (release_wave)
  );

  assign pass = valid2_q & ~capture;

  // FREE ENTRIES
  logic [ENTRY_BITS-1:0] next_entry;
  logic next_valid;
  logic [ENTRY_BITS:0] free_count;
  logic read_go;
  logic [ENTRY_BITS-1:0] read_entry;

  frb_free_map u_free_map (
    .core_clk   (core_clk),
    .rst_n      (stage_rst_n_q),
    .alloc      (capture),
    .free_valid (read_go),
    .free_entry (read_entry),
    .next_entry (next_entry),
    .next_valid (next_valid),
    .free_count (free_count)
  );

  // WAVE LISTS
  logic pop_last;
  logic [ENTRY_BITS-1:0] pop_next;
  logic [WAVE_BITS-1:0] load_wave;
  logic [ENTRY_BITS-1:0] load_head;
  logic [ENTRY_BITS-1:0] load_tail;
  logic [WAVES-1:0] nonempty;
  logic link_we;
  logic [ENTRY_BITS-1:0] link_addr;
  logic [ENTRY_BITS-1:0] link_data;

  frb_wave_lists u_wave_lists (
    .core_clk     (core_clk),
    .rst_n        (stage_rst_n_q),
    .append       (capture),
    .append_wave  (wave2),
    .append_entry (next_entry),
    .pop          (read_go),
    .pop_wave     (seq_wave),
    .pop_last     (pop_last),
    .pop_next     (pop_next),
    .load_wave    (load_wave),
    .load_head    (load_head),
    .load_tail    (load_tail),
    .nonempty     (nonempty),
    .link_we      (link_we),
    .link_addr    (link_addr),
    .link_data    (link_data)
  );

  // LINK SRAM
  // Chase reads take the port combinationally in any cycle without a link write.
  logic chase_valid;
  logic [ENTRY_BITS-1:0] chase_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] link_rdata;                           // the link fills the low byte
  /* verilator lint_on UNUSEDSIGNAL */

  frb_sram_256x32 u_link_sram (
    .clk   (core_clk),
    .ce    ((link_we | chase_valid) & ~scan_en),
    .we    (link_we),
    .addr  (link_we ? link_addr : chase_entry),
    .wdata ({{(32-ENTRY_BITS){1'b0}}, link_data}),
    .rdata (link_rdata)
  );

  // RELEASE QUEUE
  logic [WAVES-1:0] wave_ready;
  logic ready_take;
  logic requeue;
  logic ready_any;
  logic [WAVE_BITS-1:0] ready_wave;

  frb_release_queue u_release_queue (
    .core_clk     (core_clk),
    .rst_n        (stage_rst_n_q),
    .wave_ready   (wave_ready),
    .requeue      (requeue),
    .requeue_wave (wave2),
    .take         (ready_take),
    .ready_any    (ready_any),
    .ready_wave   (ready_wave)
  );

  // SEQUENCER
  logic [ENTRIES-1:0] marked;
  logic [WAVES-1:0] waiting;
  logic mark_valid_q;
  logic [ENTRY_BITS-1:0] mark_entry_q;
  logic read_allowed;
  logic read_ready;
  logic [WAVES-1:0] busy_waves;

  frb_sequencer u_sequencer (
    .core_clk     (core_clk),
    .rst_n        (stage_rst_n_q),
    .ready_any    (ready_any),
    .ready_wave   (ready_wave),
    .ready_take   (ready_take),
    .parked       (parked),
    .nonempty     (nonempty),
    .wave         (seq_wave),
    .load_wave    (load_wave),
    .load_head    (load_head),
    .load_tail    (load_tail),
    .marked       (marked),
    .waiting      (waiting),
    .mark_valid   (mark_valid_q),
    .mark_entry   (mark_entry_q),
    .append       (capture),
    .append_wave  (wave2),
    .append_entry (next_entry),
    .link_busy    (link_we),
    .chase_valid  (chase_valid),
    .chase_entry  (chase_entry),
    .link_rdata   (link_rdata[ENTRY_BITS-1:0]),
    .read_allowed (read_allowed),
    .read_ready   (read_ready),
    .read_go      (read_go),
    .read_entry   (read_entry),
    .pop_last     (pop_last),
    .pop_next     (pop_next),
    .busy_waves   (busy_waves),
    .unpark_req   (unpark_req),
    .unpark_wave  (unpark_wave),
    .unpark       (unpark),
    .requeue      (requeue)
  );

  // HOLD BUFFERS
  logic alloc_ok;
  logic [1:0] alloc_buffer;
  logic [2:0] free_buffers;
  logic [7:0] pending_transfers;
  logic cmd_issue_q;
  logic issue_ready;
  logic issue;
  logic [1:0] issue_buffer;
  logic [LANES-1:0] issue_mask;
  logic [HEADER_BITS-1:0] hold_header;
  logic [HEADER_BITS-1:0] header_rdata;
  logic read4_q;
  logic [1:0] buffer4_q;
  logic [1:0] issue_buffer4_q;
  logic xfer_valid_q;
  logic [LANES-1:0] xfer_mask_q;
  logic xfer_last_q;

  always_ff @(posedge core_clk) begin
    if (!stage_rst_n_q) begin
      xfer_valid_q <= 1'b0;
      xfer_mask_q <= '0;
      xfer_last_q <= 1'b0;
    end else begin
      xfer_valid_q <= xfer_valid;
      xfer_mask_q <= xfer_mask;
      xfer_last_q <= xfer_last;
    end
  end

  frb_hold_buffers u_hold_buffers (
    .core_clk      (core_clk),
    .rst_n         (stage_rst_n_q),
    .scan_en       (scan_en),
    .alloc         (read_go),
    .alloc_wave    (seq_wave),
    .alloc_ok      (alloc_ok),
    .alloc_buffer  (alloc_buffer),
    .free_buffers  (free_buffers),
    .busy_waves    (busy_waves),
    .header_load   (read4_q),
    .header_buffer (buffer4_q),
    .header_data   (header_rdata),
    .header_select (issue_buffer4_q),
    .header_out    (hold_header),
    .xfer_valid    (xfer_valid_q),
    .xfer_mask     (xfer_mask_q),
    .xfer_last     (xfer_last_q),
    .issue_ready   (issue_ready),
    .issue         (issue),
    .issued        (cmd_issue_q),
    .issue_buffer  (issue_buffer),
    .issue_mask    (issue_mask),
    .pending_transfers (pending_transfers)
  );

  // REPLAY READ CREDIT
  // Every replay read in flight or report in the queue may still need a ring
  // place, so a read waits until both fit.
  logic cmd_read_q;
  logic replay5_q;
  localparam int TAG_STAGES = 2 + BEATS - 1;

  logic [TAG_STAGES-1:0] tag_replay_q;
  logic [2:0] bad_count;
  logic [7:0] ring_free;
  logic [4:0] bad_pending;

  always_comb begin
    bad_pending = 5'(bad_count) + 5'(cmd_read_q) + 5'(read4_q) + 5'(replay5_q);
    for (int i = 0; i < TAG_STAGES; i++) begin
      bad_pending = bad_pending + 5'(tag_replay_q[i]);
    end
  end

  assign read_allowed = alloc_ok & (bad_pending < 5'(HOLD_BUFFERS)) & (ring_free > 8'(bad_pending));

  // SLOT COMMAND
  logic cmd_write_q;
  logic cmd_report_q;
  logic command_free;
  logic read_slot;
  logic report_req;
  logic [ENTRY_BITS-1:0] report_entry;
  logic [LANES-1:0] report_lanes;
  logic report_grant;
  logic prefer_report_q;

`ifdef FRB_LANES_16
  // A log access takes two cycles in the quarters, so a command needs an idle
  // slot before it, and a read must not sit right before a possible capture.
  logic [WAVE_BITS-1:0] next_wave;
  logic next_may_write;

  assign next_wave = in_header[HDR_WAVE_LSB +: WAVE_BITS];
  assign next_may_write = in_valid & ((|(in_header[HDR_FAULT_LSB +: LANES] & in_header[HDR_MASK_LSB +: LANES])) | parked[next_wave]);
  assign command_free = ~(cmd_write_q | cmd_read_q | cmd_report_q) & ~next_may_write;
`else
  assign command_free = 1'b1;
`endif

  assign read_slot = ~valid2_q & command_free;
  assign read_go = read_slot & read_ready & (~report_req | ~prefer_report_q);
  assign report_grant = read_slot & report_req & ~read_go;
  assign issue = ~pass & issue_ready;

  // STAGE 3 REGISTERS
  logic cmd_pass_q;
  logic [ENTRY_BITS-1:0] cmd_entry_q;
  logic [1:0] cmd_buffer_q;
  logic [HEADER_BITS-1:0] header3_q;
  logic [LANES-1:0] report_lanes3_q;
  logic [1:0] issue_buffer3_q;
  logic [LANES-1:0] issue_mask3_q;

  always_ff @(posedge core_clk) begin
    if (!stage_rst_n_q) begin
      cmd_pass_q <= 1'b0;
      cmd_write_q <= 1'b0;
      cmd_read_q <= 1'b0;
      cmd_report_q <= 1'b0;
      cmd_issue_q <= 1'b0;
      cmd_entry_q <= '0;
      cmd_buffer_q <= '0;
      report_lanes3_q <= '0;
      issue_buffer3_q <= '0;
      issue_mask3_q <= '0;
      mark_valid_q <= 1'b0;
      mark_entry_q <= '0;
      prefer_report_q <= 1'b0;
    end else begin
      cmd_pass_q <= pass;
      cmd_write_q <= capture;
      cmd_read_q <= read_go;
      cmd_report_q <= report_grant;
      cmd_issue_q <= issue;
      if (capture) begin
        cmd_entry_q <= next_entry;
      end else if (read_go) begin
        cmd_entry_q <= read_entry;
      end else begin
        cmd_entry_q <= report_entry;
      end
      cmd_buffer_q <= alloc_buffer;
      report_lanes3_q <= report_lanes;
      issue_buffer3_q <= issue_buffer;
      issue_mask3_q <= issue_mask;
      mark_valid_q <= capture & faulted2;
      mark_entry_q <= next_entry;
      if (read_go) begin
        prefer_report_q <= 1'b1;
      end else if (report_grant) begin
        prefer_report_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    header3_q <= header2_q;
  end

  assign cmd_pass = cmd_pass_q;
  assign cmd_write = cmd_write_q;
  assign cmd_entry = cmd_entry_q;
  assign cmd_read = cmd_read_q;
  assign cmd_buffer = cmd_buffer_q;
  assign cmd_report = cmd_report_q;
  assign cmd_issue = cmd_issue_q;

  // STAGE 4: HEADER SRAM
  frb_sram_256x128 u_header_sram (
    .clk   (core_clk),
    .ce    ((cmd_write_q | cmd_read_q | cmd_report_q) & ~scan_en),
    .we    (cmd_write_q),
    .addr  (cmd_entry_q),
    .wdata (header3_q),
    .rdata (header_rdata)
  );

  logic pass4_q;
  logic issue4_q;
  logic report4_q;
  logic [ENTRY_BITS-1:0] entry4_q;
  logic [HEADER_BITS-1:0] header4_q;
  logic [LANES-1:0] report_lanes4_q;
  logic [LANES-1:0] issue_mask4_q;

  always_ff @(posedge core_clk) begin
    if (!stage_rst_n_q) begin
      pass4_q <= 1'b0;
      issue4_q <= 1'b0;
      read4_q <= 1'b0;
      report4_q <= 1'b0;
      entry4_q <= '0;
      buffer4_q <= '0;
      report_lanes4_q <= '0;
      issue_buffer4_q <= '0;
      issue_mask4_q <= '0;
    end else begin
      pass4_q <= cmd_pass_q;
      issue4_q <= cmd_issue_q;
      read4_q <= cmd_read_q;
      report4_q <= cmd_report_q;
      entry4_q <= cmd_entry_q;
      buffer4_q <= cmd_buffer_q;
      report_lanes4_q <= report_lanes3_q;
      issue_buffer4_q <= issue_buffer3_q;
      issue_mask4_q <= issue_mask3_q;
    end
  end

  always_ff @(posedge core_clk) begin
    header4_q <= header3_q;
  end

  // STAGE 5: OUTPUT HEADER AND LANE MASK
  logic [LANES-1:0] read_lane_mask;
  logic [LANES-1:0] read_faulted;
  logic [HEADER_BITS-1:0] replay_header;
  logic [HEADER_BITS-1:0] out_header_next;
  logic [LANES-1:0] mask_lanes_next;

  assign read_lane_mask = header_rdata[HDR_MASK_LSB +: LANES];
  assign read_faulted = header_rdata[HDR_FAULT_LSB +: LANES] & read_lane_mask;

  // A replay transfer carries the logged header with its own lanes and no fault.
  always_comb begin
    replay_header = hold_header;
    replay_header[HDR_MASK_LSB +: LANES] = issue_mask4_q;
    replay_header[HDR_KIND_LSB +: KIND_BITS] = KIND_NONE;
    replay_header[HDR_FAULT_LSB +: LANES] = '0;
  end

  always_comb begin
    if (pass4_q) begin
      out_header_next = header4_q;
    end else if (issue4_q) begin
      out_header_next = replay_header;
    end else begin
      out_header_next = '0;
    end
  end

  always_comb begin
    if (read4_q) begin
      mask_lanes_next = read_lane_mask;
    end else if (report4_q) begin
      mask_lanes_next = read_faulted & report_lanes4_q;
    end else begin
      mask_lanes_next = '0;
    end
  end

  logic out_valid_q;
  logic out_replay_q;
  logic [HEADER_BITS-1:0] out_header_q;
  logic mask_valid_q;
  logic mask_report_q;
  logic [1:0] mask_buffer_q;
  logic [LANES-1:0] mask_lanes_q;
  logic [ENTRY_BITS-1:0] entry5_q;
  logic [WAVE_BITS-1:0] wave5_q;

  always_ff @(posedge core_clk) begin
    if (!stage_rst_n_q) begin
      out_valid_q <= 1'b0;
      out_replay_q <= 1'b0;
      out_header_q <= '0;
      mask_valid_q <= 1'b0;
      mask_report_q <= 1'b0;
      mask_buffer_q <= '0;
      mask_lanes_q <= '0;
      replay5_q <= 1'b0;
      entry5_q <= '0;
      wave5_q <= '0;
    end else begin
      out_valid_q <= pass4_q | issue4_q;
      out_replay_q <= issue4_q & ~pass4_q;
      out_header_q <= out_header_next;
      mask_valid_q <= read4_q | report4_q;
      mask_report_q <= report4_q;
      mask_buffer_q <= read4_q ? buffer4_q : 2'b00;
      mask_lanes_q <= mask_lanes_next;
      replay5_q <= read4_q;
      entry5_q <= entry4_q;
      wave5_q <= header_rdata[HDR_WAVE_LSB +: WAVE_BITS];
    end
  end

  assign out_valid = out_valid_q;
  assign out_replay = out_replay_q;
  assign out_header = out_header_q;
  assign mask_valid = mask_valid_q;
  assign mask_report = mask_report_q;
  assign mask_buffer = mask_buffer_q;
  assign mask_lanes = mask_lanes_q;

  // CORRECTION RESULTS
  // The results of the read in slot t arrive in t+6, or in t+7 when a log
  // read takes two beats, and are registered on entry. The read's tag waits
  // for them here.
  logic [LANES-1:0] tag_lanes_q [TAG_STAGES];
  logic [ENTRY_BITS-1:0] tag_entry_q [TAG_STAGES];
  logic [WAVE_BITS-1:0] tag_wave_q [TAG_STAGES];
  logic ecc_valid_q;
  logic [LANES-1:0] ecc_single_q;
  logic [LANES-1:0] ecc_double_q;

  always_ff @(posedge core_clk) begin
    if (!stage_rst_n_q) begin
      tag_replay_q <= '0;
      for (int i = 0; i < TAG_STAGES; i++) begin
        tag_lanes_q[i] <= '0;
        tag_entry_q[i] <= '0;
        tag_wave_q[i] <= '0;
      end
      ecc_valid_q <= 1'b0;
      ecc_single_q <= '0;
      ecc_double_q <= '0;
    end else begin
      tag_replay_q <= {tag_replay_q[TAG_STAGES-2:0], replay5_q};
      tag_lanes_q[0] <= mask_lanes_q;
      tag_entry_q[0] <= entry5_q;
      tag_wave_q[0] <= wave5_q;
      for (int i = 1; i < TAG_STAGES; i++) begin
        tag_lanes_q[i] <= tag_lanes_q[i-1];
        tag_entry_q[i] <= tag_entry_q[i-1];
        tag_wave_q[i] <= tag_wave_q[i-1];
      end
      ecc_valid_q <= ecc_valid;
      ecc_single_q <= ecc_single;
      ecc_double_q <= ecc_double;
    end
  end

  logic [15:0] ecc_corrected;
  logic [15:0] ecc_uncorrectable;
  logic bad_valid;
  logic [WAVE_BITS-1:0] bad_wave;
  logic [ENTRY_BITS-1:0] bad_entry;
  logic [LANES-1:0] bad_lanes;
  logic bad_ready;

  frb_ecc_count u_ecc_count (
    .core_clk      (core_clk),
    .rst_n         (stage_rst_n_q),
    .check_valid   (tag_replay_q[TAG_STAGES-1] & ecc_valid_q),
    .check_lanes   (tag_lanes_q[TAG_STAGES-1]),
    .check_single  (ecc_single_q),
    .check_double  (ecc_double_q),
    .check_wave    (tag_wave_q[TAG_STAGES-1]),
    .check_entry   (tag_entry_q[TAG_STAGES-1]),
    .corrected     (ecc_corrected),
    .uncorrectable (ecc_uncorrectable),
    .bad_valid     (bad_valid),
    .bad_wave      (bad_wave),
    .bad_entry     (bad_entry),
    .bad_lanes     (bad_lanes),
    .bad_ready     (bad_ready),
    .bad_count     (bad_count)
  );

  // FAULT TABLE
  frb_fault_table u_fault_table (
    .core_clk          (core_clk),
    .rst_n             (stage_rst_n_q),
    .scan_en           (scan_en),
    .mark_valid        (mark_valid_q),
    .mark_entry        (mark_entry_q),
    .report_req        (report_req),
    .report_entry      (report_entry),
    .report_lanes      (report_lanes),
    .report_grant      (report_grant),
    .report_hdr_valid  (report4_q),
    .report_wave       (header_rdata[HDR_WAVE_LSB +: WAVE_BITS]),
    .report_kind       (header_rdata[HDR_KIND_LSB +: KIND_BITS]),
    .report_faulted    (read_faulted),
    .ecc_valid         (ecc_valid),
    .ecc_double        (ecc_double),
    .page_pull         (page_pull),
    .page_valid        (page_valid),
    .page_number       (page_number),
    .page_lanes        (page_lanes),
    .page_more         (page_more),
    .marked            (marked),
    .waiting           (waiting),
    .wave_ready        (wave_ready),
    .bad_valid         (bad_valid),
    .bad_wave          (bad_wave),
    .bad_entry         (bad_entry),
    .bad_lanes         (bad_lanes),
    .bad_ready         (bad_ready),
    .ring_free         (ring_free),
    .free_entries      (free_count),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .reg_valid         (reg_valid),
    .reg_op            (reg_op),
    .reg_data          (reg_data),
    .reg_mask          (reg_mask),
    .reg_done          (reg_done),
    .reg_rdata         (reg_rdata),
    .ring_nonempty     (ring_nonempty)
  );

  // SLOT REQUEST
  frb_slot_request u_slot_request (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .read_ready        (read_ready),
    .free_buffers      (free_buffers),
    .report_req        (report_req),
    .pending_transfers (pending_transfers),
    .free_count        (free_count),
    .slot_req          (slot_req)
  );

`ifndef SYNTHESIS
  // CHECKS
  always_ff @(posedge core_clk) begin
    if (stage_rst_n_q && capture && !next_valid) begin
      $error("capture with no free log entry");
    end
  end
`endif

endmodule

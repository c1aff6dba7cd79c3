// Slots that each wave waits on, with releases, wave wake-ups and re-reports.
module frb_slot_masks
  import frb_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // look-up record
  input  logic                 record_open,      // a look-up of record_wave runs this cycle
  input  logic                 record_valid,
  input  logic [SLOTS-1:0]     record_slots,     // one-hot, 0 without a record
  input  logic [WAVE_BITS-1:0] record_wave,
  input  logic [SLOTS-1:0]     allocate_slots,   // one-hot, the recorded slot is new

  // releases
  input  logic                 release_slot_valid,
  input  logic [SLOT_BITS-1:0] release_slot,
  input  logic                 release_wave_valid,
  input  logic [WAVE_BITS-1:0] release_wave,
  input  logic [SLOTS-1:0]     release_mask,

  // end of a report pass
  input  logic                 finish_valid,
  input  logic [WAVE_BITS-1:0] finish_wave,

  output logic [SLOTS-1:0]     held,             // some wave holds the slot
  output logic [WAVES-1:0]     waiting,
  output logic [WAVES-1:0]     wave_ready,

  // re-reports
  output logic                 rereport_req,
  output logic [SLOT_BITS-1:0] rereport_slot,
  output logic [WAVE_BITS-1:0] rereport_wave,
  input  logic                 rereport_grant
);

  logic                          release_active;
  logic [SLOTS-1:0]              release_slots;
  logic [WAVES-1:0][SLOTS-1:0]   mask;
  logic [SLOTS-1:0][WAVES-1:0]   column;
  logic [WAVES-1:0]              record_rows;

  assign release_active = release_slot_valid || release_wave_valid;

  always_comb begin
    release_slots = '0;
    if (release_slot_valid) begin
      release_slots[release_slot] = 1'b1;
    end
  end

  // MASK ROWS
  // A release in the cycle of a record is applied after the record, so it
  // also covers the wave being recorded.
  for (genvar w = 0; w < WAVES; w++) begin : g_row
    logic             record_here;
    logic             release_here;
    logic             row_load;
    logic             row_clock;
    logic [SLOTS-1:0] row_next;
    logic [SLOTS-1:0] row_q;

    assign record_here = record_valid && record_wave == WAVE_BITS'(w);
    assign release_here = release_wave_valid && release_wave == WAVE_BITS'(w);
    assign row_load = (record_open && record_wave == WAVE_BITS'(w)) || release_slot_valid || release_here;

    frb_clock_gate u_row_gate (
      .clk         (core_clk),
      .enable      (row_load || !rst_n),
      .test_enable (scan_en),
      .gclk        (row_clock)
    );

    always_comb begin
      row_next = row_q;
      if (record_open && record_wave == WAVE_BITS'(w)) begin
        row_next = row_next | record_slots;
      end
      row_next = row_next & ~release_slots;
      if (release_here) begin
        row_next = row_next & ~release_mask;
      end
    end

    always_ff @(posedge row_clock) begin
      if (!rst_n) begin
        row_q <= '0;
      end else begin
        row_q <= row_next;
      end
    end

    assign mask[w] = row_q;
    assign waiting[w] = |row_q;
    assign record_rows[w] = record_here;
  end

  // SLOT OCCUPANCY
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int w = 0; w < WAVES; w++) begin
        column[s][w] = mask[w][s];
      end
      held[s] = |column[s];
    end
  end

  // WAVE WAKE-UP
  // The pulse follows one cycle after the release has emptied the mask, and
  // also ends a report pass whose wave is left waiting on nothing, since no
  // release would wake that wave otherwise.
  logic             release_last_q;
  logic [WAVES-1:0] held_before_q;
  logic [WAVES-1:0] wave_ready_q;
  logic [WAVES-1:0] finish_rows;

  always_comb begin
    finish_rows = '0;
    if (finish_valid) begin
      finish_rows[finish_wave] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_last_q <= 1'b0;
      held_before_q <= '0;
      wave_ready_q <= '0;
    end else begin
      release_last_q <= release_active;
      if (release_active) begin
        held_before_q <= waiting | record_rows;
      end
      wave_ready_q <= finish_rows & ~waiting;
      if (release_last_q) begin
        wave_ready_q <= (held_before_q | finish_rows) & ~waiting;
      end
    end
  end

  assign wave_ready = wave_ready_q;

  // RE-REPORT WALK
  // A released slot that another wave still holds is re-reported with its
  // lowest holder. The walk reads the column one cycle before it writes and
  // starts over after any release, so a report never names a wave that a
  // release has already cleared. An allocation clears the slot's request,
  // which keeps a reused slot from being reported with a stale page.
  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_COMPUTE,
    WALK_WRITE
  } walk_state_t;

  walk_state_t          walk_state_q;
  logic [SLOTS-1:0]     reissue_q;
  logic [SLOTS-1:0]     reissue_next;
  logic [SLOT_BITS-1:0] walk_slot_q;
  logic [SLOTS-1:0]     walk_select_q;    // walk_slot_q, one-hot
  logic                 walk_any_q;
  logic [WAVE_BITS-1:0] walk_wave_q;
  logic [WAVES-1:0]     walk_column;
  logic [WAVE_BITS-1:0] walk_lowest;
  logic [SLOT_BITS-1:0] reissue_lowest;
  logic [SLOTS-1:0]     reissue_first;
  logic                 reissue_below;
  logic                 walk_clear;

  always_comb begin
    for (int w = 0; w < WAVES; w++) begin
      walk_column[w] = |(mask[w] & walk_select_q);
    end
    reissue_below = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      reissue_first[s] = reissue_q[s] && !reissue_below;
      reissue_below = reissue_below || reissue_q[s];
    end
    walk_lowest = '0;
    for (int w = WAVES - 1; w >= 0; w--) begin
      if (walk_column[w]) begin
        walk_lowest = WAVE_BITS'(w);
      end
    end
    reissue_lowest = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (reissue_q[s]) begin
        reissue_lowest = SLOT_BITS'(s);
      end
    end
  end

  assign rereport_req = walk_state_q == WALK_WRITE && !release_active && reissue_q[walk_slot_q] && walk_any_q;
  assign walk_clear = walk_state_q == WALK_WRITE && !release_active && (!walk_any_q || rereport_grant);

  always_comb begin
    reissue_next = reissue_q;
    if (release_wave_valid) begin
      reissue_next = reissue_next | release_mask;
    end
    reissue_next = reissue_next & ~release_slots & ~allocate_slots;
    if (walk_clear) begin
      reissue_next[walk_slot_q] = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      walk_state_q <= WALK_IDLE;
      reissue_q <= '0;
      walk_slot_q <= '0;
      walk_select_q <= '0;
      walk_any_q <= 1'b0;
      walk_wave_q <= '0;
    end else begin
      reissue_q <= reissue_next;
      case (walk_state_q)
        WALK_IDLE: begin
          if (|reissue_q) begin
            walk_slot_q <= reissue_lowest;
            walk_select_q <= reissue_first;
            walk_state_q <= WALK_COMPUTE;
          end
        end
        WALK_COMPUTE: begin
          walk_any_q <= |walk_column;
          walk_wave_q <= walk_lowest;
          if (!release_active) begin
            walk_state_q <= WALK_WRITE;
          end
        end
        default: begin
          if (release_active) begin
            walk_state_q <= WALK_COMPUTE;
          end else if (!reissue_q[walk_slot_q] || walk_clear) begin
            walk_state_q <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  assign rereport_slot = walk_slot_q;
  assign rereport_wave = walk_wave_q;

endmodule

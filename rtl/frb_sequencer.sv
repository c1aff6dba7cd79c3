// Replay sequencer: wave choice, link chase, barrier, replay reads and unpark.
module frb_sequencer
  import frb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,

  // wave choice
  input  logic                  ready_any,
  input  logic [WAVE_BITS-1:0]  ready_wave,
  output logic                  ready_take,
  input  logic [WAVES-1:0]      parked,
  input  logic [WAVES-1:0]      nonempty,
  output logic [WAVE_BITS-1:0]  wave,

  // list of the active wave
  input  logic [ENTRY_BITS-1:0] head,
  input  logic [ENTRY_BITS-1:0] tail,

  // barrier
  input  logic [ENTRIES-1:0]    marked,
  input  logic [WAVES-1:0]      waiting,
  input  logic                  mark_valid,
  input  logic [ENTRY_BITS-1:0] mark_entry,

  // capture of this cycle
  input  logic                  append,
  input  logic [WAVE_BITS-1:0]  append_wave,
  input  logic [ENTRY_BITS-1:0] append_entry,

  // link chase
  input  logic                  link_busy,
  output logic                  chase_valid,
  output logic [ENTRY_BITS-1:0] chase_entry,
  input  logic [ENTRY_BITS-1:0] link_rdata,

  // replay read
  input  logic                  read_allowed,
  output logic                  read_ready,
  input  logic                  read_go,
  output logic [ENTRY_BITS-1:0] read_entry,
  output logic [ENTRY_BITS-1:0] pop_next,

  // unpark
  input  logic [WAVES-1:0]      busy_waves,
  output logic                  unpark_req,
  output logic [WAVE_BITS-1:0]  unpark_wave,
  input  logic                  unpark,
  output logic                  requeue
);

  logic active_q;
  logic [WAVE_BITS-1:0] wave_q;
  logic [WAVE_BITS-1:0] scan_q;
  logic [ENTRY_BITS-1:0] next_q;               // link of the head
  logic next_valid_q;
  logic chase_pending_q;                       // link of the head arrives this cycle

  logic list_nonempty;
  logic head_is_tail;
  logic mark_in_flight;
  logic barrier_clear;
  logic next_known;
  logic blocked;
  logic finished;
  logic drop;
  logic bypass;
  logic scan_hit;
  logic load;
  logic chase_need;
  logic wave_busy;
  logic to_drain;
  logic [WAVES-1:0] drain_q;                   // parked, list empty, lines still in hold buffers
  logic [WAVES-1:0] drain_done;
  logic drain_found;
  logic [WAVE_BITS-1:0] drain_wave;
  logic own_unpark;

  // BARRIER
  // The mark of an entry captured in the previous cycle is not yet in the
  // report map, so it is compared here.
  assign list_nonempty = nonempty[wave_q];
  assign head_is_tail = head == tail;
  assign mark_in_flight = mark_valid & (mark_entry == head);
  assign barrier_clear = ~marked[head] & ~mark_in_flight & ~waiting[wave_q];

  // READ
  assign next_known = head_is_tail | next_valid_q | chase_pending_q;
  assign read_ready = active_q & list_nonempty & barrier_clear & next_known & read_allowed;
  assign read_entry = head;
  assign pop_next = next_valid_q ? next_q : link_rdata;

  // END OF THE WAVE
  // A wave whose list is empty but whose last lines are still held moves to
  // the drain set, so the sequencer can go on with another wave.
  assign wave_busy = busy_waves[wave_q];
  assign blocked = active_q & list_nonempty & ~barrier_clear;
  assign finished = active_q & ~list_nonempty & ~wave_busy;
  assign to_drain = active_q & ~list_nonempty & wave_busy & parked[wave_q] & ~(append & (append_wave == wave_q));
  assign own_unpark = finished & parked[wave_q];
  assign drop = blocked | to_drain | (finished & (~parked[wave_q] | unpark));

  // DRAIN SET
  // An append to a draining wave takes it out of the set and queues it again.
  assign drain_done = drain_q & ~busy_waves;

  frb_find_first #(
    .WIDTH (WAVES)
  ) u_drain (
    .bits  (drain_done),
    .found (drain_found),
    .index (drain_wave)
  );

  assign unpark_req = own_unpark | drain_found;
  assign unpark_wave = own_unpark ? wave_q : drain_wave;
  assign requeue = append & drain_q[append_wave];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drain_q <= '0;
    end else begin
      for (int w = 0; w < WAVES; w++) begin
        if (append && append_wave == WAVE_BITS'(w)) begin
          drain_q[w] <= 1'b0;
        end else if (to_drain && wave_q == WAVE_BITS'(w)) begin
          drain_q[w] <= 1'b1;
        end else if (unpark && unpark_wave == WAVE_BITS'(w)) begin
          drain_q[w] <= 1'b0;
        end
      end
    end
  end

  // An append behind a single-entry list hands the new entry over, because
  // its link is written only in the next cycle.
  assign bypass = append & (append_wave == wave_q) & list_nonempty & head_is_tail;

  // LINK CHASE
  // Only an entry that is not the tail has its link written, and a link write
  // in this cycle holds the port, so a chase never reads a stale link.
  always_comb begin
    if (read_go) begin
      chase_need = ~head_is_tail & (pop_next != tail);
      chase_entry = pop_next;
    end else begin
      chase_need = list_nonempty & ~head_is_tail & ~next_valid_q & ~chase_pending_q;
      chase_entry = head;
    end
  end

  assign chase_valid = active_q & ~drop & chase_need & ~link_busy;

  // WAVE CHOICE
  // With the queue empty, parked waves with entries are visited in turn, so a
  // wave whose barrier cleared without a release still replays.
  assign scan_hit = parked[scan_q] & nonempty[scan_q];
  assign ready_take = ~active_q & ready_any;
  assign load = ~active_q & (ready_any | scan_hit);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      wave_q <= '0;
      scan_q <= '0;
      next_q <= '0;
      next_valid_q <= 1'b0;
      chase_pending_q <= 1'b0;
    end else begin
      if (!active_q) begin
        active_q <= load;
        wave_q <= ready_any ? ready_wave : scan_q;
        next_valid_q <= 1'b0;
        chase_pending_q <= 1'b0;
        if (!ready_any) begin
          scan_q <= scan_q + 1'b1;
        end
      end else if (drop) begin
        active_q <= 1'b0;
        next_valid_q <= 1'b0;
        chase_pending_q <= 1'b0;
      end else begin
        chase_pending_q <= chase_valid;
        if (read_go) begin
          next_valid_q <= 1'b0;
        end else if (bypass) begin
          next_q <= append_entry;
          next_valid_q <= 1'b1;
        end else if (chase_pending_q) begin
          next_q <= link_rdata;
          next_valid_q <= 1'b1;
        end
      end
    end
  end

  assign wave = wave_q;

endmodule

// Page de-duplication table of 32 slots, searched on page and fault kind.
module frb_dedup_table
  import frb_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // look-up
  input  logic                 lookup_valid,
  input  logic [PAGE_BITS-1:0] lookup_page,
  input  logic [KIND_BITS-1:0] lookup_kind,
  output logic                 lookup_done,      // the page was recorded or refused
  output logic                 record_valid,     // the page was recorded
  output logic [SLOTS-1:0]     record_slots,     // one-hot, 0 without a record
  output logic [SLOTS-1:0]     allocate_slots,   // one-hot, the recorded slot is new
  output logic                 report_valid,     // a fault report is due for the new slot
  output logic [SLOT_BITS-1:0] candidate_slot,   // slot that a miss would take
  output logic                 slot_available,

  // occupancy and conditions
  input  logic [SLOTS-1:0]     held,             // from the slot masks, same cycle
  input  logic [SLOTS-1:0]     release_block,    // slots named by a release this cycle
  input  logic                 ring_room,
  input  logic                 ring_port_free,

  // slot contents for re-reports
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [PAGE_BITS-1:0] read_page,
  output logic [KIND_BITS-1:0] read_kind
);

  localparam int TAG_BITS = PAGE_BITS + KIND_BITS;

  logic [TAG_BITS-1:0]          lookup_tag;
  logic [SLOTS-1:0][TAG_BITS-1:0] tag;
  logic [SLOTS-1:0]             held_q;
  logic [SLOTS-1:0]             free;
  logic [SLOTS-1:0]             candidate;
  logic                         free_below;
  logic [SLOTS-1:0]             match;
  logic                         hit;
  logic                         allocate_ok;

  assign lookup_tag = {lookup_kind, lookup_page};

  // FREE SLOTS
  // Allocation sees occupancy one cycle late, so a slot freed at the end of
  // cycle X can be allocated from cycle X+2 and the column ORs stay off the
  // look-up path. A slot allocated in cycle X shows in held_q from X+2, and
  // look-ups are at least four cycles apart, so it is never taken twice. A
  // slot that a release names this cycle is not taken, so the release can
  // never clear a new allocation.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held_q <= '0;
    end else begin
      held_q <= held;
    end
  end

  assign free = ~held_q & ~release_block;

  always_comb begin
    free_below = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      candidate[s] = free[s] && !free_below;
      free_below = free_below || free[s];
    end
  end
  assign slot_available = |free;

  always_comb begin
    candidate_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (candidate[s]) begin
        candidate_slot = candidate_slot | SLOT_BITS'(s);
      end
    end
  end

  // SLOT TAGS
  // The candidate slot is free, so it takes the looked-up tag on every
  // look-up, hit or not, and the gate enable needs no compare result.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                tag_clock;
    logic [TAG_BITS-1:0] tag_q;

    frb_clock_gate u_tag_gate (
      .clk         (core_clk),
      .enable      ((lookup_valid && candidate[s]) || !rst_n),
      .test_enable (scan_en),
      .gclk        (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      tag_q <= lookup_tag;
    end

    assign tag[s] = tag_q;
    assign match[s] = held[s] && tag_q == lookup_tag;
  end

  // LOOK-UP AND RECORD
  // A look-up waits while the ring port is taken, hit or not, so that the
  // engine's next step does not depend on the compare. Without a free slot
  // or ring room a missing page is refused and its lanes stay unreported.
  logic proceed;

  assign proceed = lookup_valid && ring_port_free;
  assign hit = |match;
  assign allocate_ok = slot_available && ring_room;
  assign record_valid = proceed && (hit || allocate_ok);
  assign report_valid = proceed && !hit && allocate_ok;
  assign allocate_slots = report_valid ? candidate : '0;
  assign lookup_done = proceed;

  // At most one held slot matches, so the hit path into the masks needs no
  // select on the compare result.
  assign record_slots = (proceed ? match : '0) | allocate_slots;

  // RE-REPORT READ
  assign read_page = tag[read_slot][PAGE_BITS-1:0];
  assign read_kind = tag[read_slot][TAG_BITS-1:PAGE_BITS];

endmodule

// Report map and the engine that reads marked entries and hands their pages to the look-up.
module frb_report_engine
  import frb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // capture
  input  logic                  mark_valid,
  input  logic [ENTRY_BITS-1:0] mark_entry,
  output logic [ENTRIES-1:0]    marked,

  // report reads
  output logic                  report_req,
  output logic [ENTRY_BITS-1:0] report_entry,
  output logic [LANES-1:0]      report_lanes,
  input  logic                  report_grant,
  input  logic                  report_hdr_valid,
  input  logic [WAVE_BITS-1:0]  report_wave,
  input  logic [KIND_BITS-1:0]  report_kind,
  input  logic [LANES-1:0]      report_faulted,
  input  logic                  ecc_valid,
  input  logic [LANES-1:0]      ecc_double,

  // page pulls
  output logic [QUARTERS-1:0]   page_pull,
  input  logic [QUARTERS-1:0]   page_valid,
  input  logic [QUARTERS*PAGE_BITS-1:0] page_number,
  input  logic [LANES-1:0]      page_lanes,
  input  logic [QUARTERS-1:0]   page_more,

  // look-up
  output logic                  lookup_valid,
  output logic [PAGE_BITS-1:0]  lookup_page,
  output logic [KIND_BITS-1:0]  lookup_kind,
  output logic [WAVE_BITS-1:0]  lookup_wave,
  output logic [ENTRY_BITS-1:0] lookup_entry,
  output logic [4:0]            lookup_lane,      // lowest lane of the page
  input  logic                  lookup_done,
  input  logic                  record_valid,

  // a partly reported entry is read again only when a miss can succeed
  input  logic                  resume_allowed,

  output logic                  finish_valid,     // an entry has no unreported lane left
  output logic [WAVE_BITS-1:0]  finish_wave
);

  typedef enum logic [3:0] {
    ENGINE_IDLE,
    ENGINE_REQUEST,
    ENGINE_HEADER,
    ENGINE_ECC_WAIT,
    ENGINE_ECC_TAKE,
    ENGINE_APPLY,
    ENGINE_PAGE_WAIT,
    ENGINE_PAGE_TAKE,
    ENGINE_LOOKUP,
    ENGINE_FINISH
  } engine_state_t;

  engine_state_t          state_q;
  logic                   partial_q;          // entry_q is partly reported
  logic [ENTRY_BITS-1:0]  entry_q;
  logic [LANES-1:0]       lanes_q;            // lanes still to report
  logic [WAVE_BITS-1:0]   wave_q;
  logic [KIND_BITS-1:0]   kind_q;
  logic [LANES-1:0]       double_q;
  logic [QUARTERS-1:0]    quarters_q;         // quarters not yet pulled
  logic [1:0]             quarter_q;          // quarter being pulled
  logic [QUARTERS-1:0]    pull_q;

  // looked-up page
  logic                   page_found_q;
  logic                   page_more_q;
  logic [PAGE_BITS-1:0]   page_q;
  logic [7:0]             page_lanes_q;

  // REPORT MAP
  logic [ENTRIES-1:0]     marked_q;
  logic [ENTRIES-1:0]     mark_set;
  logic [ENTRIES-1:0]     mark_clear;
  logic [ENTRY_BITS-1:0]  lowest_marked;

  assign finish_valid = state_q == ENGINE_FINISH && lanes_q == '0;
  assign finish_wave = wave_q;

  always_comb begin
    mark_set = '0;
    mark_clear = '0;
    if (mark_valid) begin
      mark_set[mark_entry] = 1'b1;
    end
    if (finish_valid) begin
      mark_clear[entry_q] = 1'b1;
    end
  end

  // The map is loaded in groups of 32 entries, each behind its own clock gate.
  for (genvar g = 0; g < ENTRIES / 32; g++) begin : g_map
    logic        group_clock;
    logic        group_load;
    logic [31:0] group_q;

    assign group_load = |mark_set[32*g +: 32] || |mark_clear[32*g +: 32];

    frb_clock_gate u_map_gate (
      .clk         (core_clk),
      .enable      (group_load || !rst_n),
      .test_enable (scan_en),
      .gclk        (group_clock)
    );

    always_ff @(posedge group_clock) begin
      if (!rst_n) begin
        group_q <= '0;
      end else begin
        group_q <= (group_q & ~mark_clear[32*g +: 32]) | mark_set[32*g +: 32];
      end
    end

    assign marked_q[32*g +: 32] = group_q;
  end

  assign marked = marked_q;

  always_comb begin
    lowest_marked = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (marked_q[e]) begin
        lowest_marked = ENTRY_BITS'(e);
      end
    end
  end

  // QUARTER SELECTION
  logic [QUARTERS-1:0] lane_quarters;
  logic [QUARTERS-1:0] quarters_left;
  logic [1:0]          next_quarter;
  logic                next_any;
  logic [LANES-1:0]    lanes_left;
  logic [LANES-1:0]    page_lanes_full;

  always_comb begin
    lanes_left = lanes_q & ~double_q;
    for (int q = 0; q < QUARTERS; q++) begin
      lane_quarters[q] = |lanes_left[QUARTER_LANES*q +: QUARTER_LANES];
    end
  end

  // quarters_q holds the quarters not yet pulled, so the next one does not
  // depend on the quarter being drained.
  always_comb begin
    quarters_left = state_q == ENGINE_APPLY ? lane_quarters : quarters_q;
    next_any = |quarters_left;
    next_quarter = '0;
    for (int q = QUARTERS - 1; q >= 0; q--) begin
      if (quarters_left[q]) begin
        next_quarter = 2'(q);
      end
    end
  end

  // Each quarter is written through a constant slice. A write at a variable offset becomes a
  // part-select with a negative base in the synthesis netlist, and Verilator reads that from bit 0.
  always_comb begin
    for (int q = 0; q < QUARTERS; q++) begin
      page_lanes_full[QUARTER_LANES*q +: QUARTER_LANES] = quarter_q == 2'(q) ? page_lanes_q : '0;
    end
  end

  // LOOK-UP OUTPUTS
  logic [2:0] page_lowest;

  always_comb begin
    page_lowest = '0;
    for (int l = QUARTER_LANES - 1; l >= 0; l--) begin
      if (page_lanes_q[l]) begin
        page_lowest = 3'(l);
      end
    end
  end

  assign lookup_valid = state_q == ENGINE_LOOKUP && page_found_q;
  assign lookup_page = page_q;
  assign lookup_kind = kind_q;
  assign lookup_wave = wave_q;
  assign lookup_entry = entry_q;
  assign lookup_lane = {quarter_q, page_lowest};

  // PULL DECISION
  // A quarter is pulled again while its answers carry page_more, and left
  // after an answer without a page or without page_more.
  logic pull_again;
  logic lookup_leave;

  assign pull_again = page_found_q && page_more_q;
  assign lookup_leave = !page_found_q || lookup_done;

  // ENGINE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state_q <= ENGINE_IDLE;
      partial_q <= 1'b0;
      entry_q <= '0;
      lanes_q <= '0;
      wave_q <= '0;
      kind_q <= '0;
      double_q <= '0;
      quarters_q <= '0;
      quarter_q <= '0;
      pull_q <= '0;
    end else begin
      pull_q <= '0;
      case (state_q)
        ENGINE_IDLE: begin
          if (partial_q) begin
            if (resume_allowed) begin
              state_q <= ENGINE_REQUEST;
            end
          end else if (|marked_q) begin
            entry_q <= lowest_marked;
            lanes_q <= '1;
            state_q <= ENGINE_REQUEST;
          end
        end
        ENGINE_REQUEST: begin
          if (report_grant) begin
            state_q <= ENGINE_HEADER;
          end
        end
        ENGINE_HEADER: begin
          if (report_hdr_valid) begin
            wave_q <= report_wave;
            kind_q <= report_kind;
            lanes_q <= lanes_q & report_faulted;
            state_q <= ENGINE_ECC_WAIT;
          end
        end
        ENGINE_ECC_WAIT: begin
          state_q <= ENGINE_ECC_TAKE;
        end
        ENGINE_ECC_TAKE: begin
          // At 16 lanes per cycle the second half of the quarter is read a cycle later, so wait for the result.
          if (ecc_valid) begin
            double_q <= ecc_double;
            state_q <= ENGINE_APPLY;
          end
        end
        ENGINE_APPLY: begin
          // Lanes with an uncorrectable word count as reported.
          lanes_q <= lanes_left;
          double_q <= '0;
          quarters_q <= quarters_left;
          quarters_q[next_quarter] <= 1'b0;
          quarter_q <= next_quarter;
          if (next_any) begin
            pull_q[next_quarter] <= 1'b1;
            state_q <= ENGINE_PAGE_WAIT;
          end else begin
            state_q <= ENGINE_FINISH;
          end
        end
        ENGINE_PAGE_WAIT: begin
          if (!pull_q[quarter_q]) begin
            state_q <= ENGINE_PAGE_TAKE;
          end
        end
        ENGINE_PAGE_TAKE: begin
          state_q <= ENGINE_LOOKUP;
        end
        ENGINE_LOOKUP: begin
          if (lookup_leave) begin
            if (record_valid) begin
              lanes_q <= lanes_q & ~page_lanes_full;
            end
            if (pull_again) begin
              pull_q[quarter_q] <= 1'b1;
              state_q <= ENGINE_PAGE_WAIT;
            end else begin
              quarters_q[next_quarter] <= 1'b0;
              quarter_q <= next_quarter;
              if (next_any) begin
                pull_q[next_quarter] <= 1'b1;
                state_q <= ENGINE_PAGE_WAIT;
              end else begin
                state_q <= ENGINE_FINISH;
              end
            end
          end
        end
        default: begin
          // ENGINE_FINISH
          partial_q <= lanes_q != '0;
          state_q <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // PAGE CAPTURE
  // The answer to a pull in cycle c is on the ports in c+2, taken in
  // ENGINE_PAGE_TAKE, and looked up from registers in c+3.
  logic page_clock;

  frb_clock_gate u_page_gate (
    .clk         (core_clk),
    .enable      (state_q == ENGINE_PAGE_TAKE || !rst_n),
    .test_enable (scan_en),
    .gclk        (page_clock)
  );

  always_ff @(posedge page_clock) begin
    page_found_q <= page_valid[quarter_q];
    page_more_q <= page_more[quarter_q];
    page_q <= page_number[PAGE_BITS*quarter_q +: PAGE_BITS];
    page_lanes_q <= page_lanes[QUARTER_LANES*quarter_q +: QUARTER_LANES];
  end

  // REPORT REQUEST
  assign report_req = state_q == ENGINE_REQUEST;
  assign report_entry = entry_q;
  assign report_lanes = lanes_q;
  assign page_pull = pull_q;

endmodule

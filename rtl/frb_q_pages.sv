// Hands over the distinct pages of a report read, lowest lane first, one per pull.
module frb_q_pages
  import frb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              load,          // lanes of a new report read
  input  logic [QUARTER_LANES-1:0]          load_lanes,
  input  logic [QUARTER_LANES*PAGE_BITS-1:0] pages,
  input  logic                              page_pull,
  output logic                              page_valid,
  output logic [PAGE_BITS-1:0]              page_number,
  output logic [QUARTER_LANES-1:0]          page_lanes,
  output logic                              page_more
);

  logic [QUARTER_LANES-1:0] held_q;
  logic                     pull_q;
  logic [QUARTER_LANES-1:0] lowest;
  logic [PAGE_BITS-1:0]     lowest_page;
  logic [PAGE_BITS-1:0]     lowest_page_q;
  logic [QUARTER_LANES-1:0] same_page;
  logic                     next_valid_q;
  logic [PAGE_BITS-1:0]     next_page_q;
  logic [QUARTER_LANES-1:0] next_lanes_q;
  logic                     next_more_q;

  // PULL INPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_q <= 1'b0;
    end else begin
      pull_q <= page_pull;
    end
  end

  // NEXT RESPONSE
  // The answer is prepared over two cycles from the held lanes, so a pull must come at least two
  // cycles after the lanes were loaded and three cycles after the previous pull.
  assign lowest = held_q & -held_q;

  always_comb begin
    lowest_page = '0;
    for (int lane = 0; lane < QUARTER_LANES; lane++) begin
      lowest_page = lowest_page | (pages[lane*PAGE_BITS +: PAGE_BITS] & {PAGE_BITS{lowest[lane]}});
    end
    for (int lane = 0; lane < QUARTER_LANES; lane++) begin
      same_page[lane] = held_q[lane] && (pages[lane*PAGE_BITS +: PAGE_BITS] == lowest_page_q);
    end
  end

  always_ff @(posedge clk) begin
    lowest_page_q <= lowest_page;
    next_valid_q  <= held_q != '0;
    next_page_q   <= lowest_page_q;
    next_lanes_q  <= same_page;
    next_more_q   <= (held_q & ~same_page) != '0;
  end

  // HELD LANES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
    end else if (load) begin
      held_q <= load_lanes;
    end else if (pull_q) begin
      held_q <= held_q & ~next_lanes_q;
    end
  end

  // RESPONSE, TWO CYCLES AFTER THE PULL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_valid  <= 1'b0;
      page_number <= '0;
      page_lanes  <= '0;
      page_more   <= 1'b0;
    end else if (pull_q && next_valid_q) begin
      page_valid  <= 1'b1;
      page_number <= next_page_q;
      page_lanes  <= next_lanes_q;
      page_more   <= next_more_q;
    end else begin
      page_valid  <= 1'b0;
      page_number <= '0;
      page_lanes  <= '0;
      page_more   <= 1'b0;
    end
  end

endmodule

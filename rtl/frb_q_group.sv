// Regrouping of a quarter's hold buffer lanes by cache line, with its queue of grouped parts.
module frb_q_group
  import frb_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // LANES OF A FILLED HOLD BUFFER
  input  logic                               load_valid,
  input  logic [1:0]                         load_buffer,
  input  logic [QUARTER_LANES-1:0]           load_lanes,

  // LINES OF THE HOLD BUFFER WORDS
  output logic [1:0]                         group_buffer,
  input  logic [QUARTER_LANES*LINE_BITS-1:0] group_lines,
  input  logic [QUARTER_LANES*LINE_BITS-1:0] fill_lines,     // lines of the buffer filled last

  // ISSUE
  input  logic                               issue,          // t+3
  output logic [QUARTER_LANES*HOLD_BUFFERS-1:0] issue_select,

  // TO THE REGROUPING LINK
  output logic                               grp_line_valid,
  output logic [LINE_BITS-1:0]               grp_line,
  output logic [QUARTER_LANES-1:0]           grp_part,
  output logic [HOLD_BUFFERS-1:0]            grp_holds,
  output logic                               grp_room,
  output logic                               grp_load_valid,
  output logic [1:0]                         grp_load_buffer,
  output logic [QUARTER_LANES-1:0]           grp_load_lanes,
  output logic                               grp_load_single,
  output logic [LINE_BITS-1:0]               grp_load_line,

  // FROM THE REGROUPING LINK
  input  logic                               grp_step_valid,
  input  logic                               grp_step_take,
  input  logic [LINE_BITS-1:0]               grp_step_line,
  input  logic                               grp_take,
  input  logic                               grp_lead,
  input  logic [1:0]                         grp_buffer
);

  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int OWN_DEPTH = 4;
  localparam int OWN_BITS = $clog2(OWN_DEPTH);
  localparam int TAKE_ROOM = 4;                          // steps the link can have in flight

  // LINK INPUT REGISTERS
  logic                   step_valid_q;
  logic                   step_take_q;
  logic [LINE_BITS-1:0]   step_line_q;
  logic                   take_q;
  logic                   lead_q;
  logic [1:0]             buffer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid_q <= 1'b0;
      step_take_q  <= 1'b0;
      take_q       <= 1'b0;
      lead_q       <= 1'b0;
      buffer_q     <= '0;
    end else begin
      step_valid_q <= grp_step_valid;
      step_take_q  <= grp_step_take;
      take_q       <= grp_take;
      lead_q       <= grp_lead;
      buffer_q     <= grp_buffer;
    end
  end

  always_ff @(posedge clk) begin
    step_line_q <= grp_step_line;
  end

  assign group_buffer = buffer_q;

  // STATE
  logic [QUARTER_LANES-1:0] remaining_q [HOLD_BUFFERS];
  logic                     leading_q;
  logic [QUARTER_LANES-1:0] own_q [OWN_DEPTH];           // parts this quarter sent, not yet returned
  logic [OWN_BITS-1:0]      own_head_q;
  logic [OWN_BITS-1:0]      own_tail_q;
  logic [OWN_BITS:0]        own_count_q;
  logic [1:0]               queue_buffer_q [QUEUE_DEPTH];
  logic [QUARTER_LANES-1:0] queue_part_q [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0]    queue_head_q;
  logic [QUEUE_BITS-1:0]    queue_tail_q;
  logic [QUEUE_BITS:0]      queue_count_q;

  // SAME-LINE MATRIX
  // Lanes of one buffer that share a line are found once at load, so a leader's pick needs no compare.
  localparam int PAIRS = QUARTER_LANES * (QUARTER_LANES - 1) / 2;

  logic [PAIRS-1:0]         pair_same_q [HOLD_BUFFERS];
  logic [PAIRS-1:0]         summary_pairs;
  logic [QUARTER_LANES-1:0] same_row [QUARTER_LANES];  // rows of the current buffer

  function automatic int pair_index(int lane, int other);
    int low;
    int high;
    int index;
    low = (lane < other) ? lane : other;
    high = (lane < other) ? other : lane;
    index = 0;
    for (int row = 0; row < low; row++) begin
      index += QUARTER_LANES - 1 - row;
    end
    return index + high - low - 1;
  endfunction

  always_comb begin
    for (int lane = 0; lane < QUARTER_LANES; lane++) begin
      for (int other = 0; other < QUARTER_LANES; other++) begin
        if (lane == other) begin
          same_row[lane][other] = 1'b1;
        end else begin
          same_row[lane][other] = pair_same_q[buffer_q][pair_index(lane, other)];
        end
      end
    end
  end

  // LEADER PICK
  logic [QUARTER_LANES-1:0] current;
  logic                     leading;
  logic                     pick_room;
  logic                     pick;
  logic [QUARTER_LANES-1:0] lowest;
  logic [LINE_BITS-1:0]     picked_line;
  logic [QUARTER_LANES-1:0] picked_lanes;

  assign current = remaining_q[buffer_q];
  assign leading = leading_q || lead_q;
  assign pick_room = (queue_count_q + (QUEUE_BITS+1)'(own_count_q)) < (QUEUE_BITS+1)'(QUEUE_DEPTH);
  assign pick = leading && (current != '0) && pick_room;
  assign lowest = current & -current;

  always_comb begin
    picked_line = '0;
    picked_lanes = '0;
    for (int lane = 0; lane < QUARTER_LANES; lane++) begin
      picked_line = picked_line | (group_lines[lane*LINE_BITS +: LINE_BITS] & {LINE_BITS{lowest[lane]}});
      picked_lanes = picked_lanes | (same_row[lane] & {QUARTER_LANES{lowest[lane]}});
    end
    picked_lanes = picked_lanes & current;
  end

  // BROADCAST COMPARE
  // The current buffer's lines are copied into flops every cycle, so the compare starts from them.
  // A buffer becomes current at least two cycles before another quarter's line of it arrives.
  logic [QUARTER_LANES*LINE_BITS-1:0] line_copy_q;
  logic [QUARTER_LANES-1:0]           same_line;

  always_ff @(posedge clk) begin
    line_copy_q <= group_lines;
  end

  always_comb begin
    for (int lane = 0; lane < QUARTER_LANES; lane++) begin
      same_line[lane] = current[lane] && (line_copy_q[lane*LINE_BITS +: LINE_BITS] == step_line_q);
    end
  end

  // STEP FROM THE LINK
  logic                     own_step;
  logic [QUARTER_LANES-1:0] part;
  logic [QUARTER_LANES-1:0] cleared;

  assign own_step = step_valid_q && !step_take_q && (own_count_q != '0);

  always_comb begin
    part = '0;
    cleared = pick ? picked_lanes : '0;
    if (step_valid_q) begin
      if (step_take_q) begin
        part = take_q ? current : '0;
        cleared = cleared | part;
      end else if (own_step) begin
        part = own_q[own_head_q];
      end else begin
        part = same_line;
        cleared = cleared | same_line;
      end
    end
  end

  // REMAINING LANES
  logic [QUARTER_LANES-1:0] remaining_next [HOLD_BUFFERS];

  always_comb begin
    for (int buffer = 0; buffer < HOLD_BUFFERS; buffer++) begin
      remaining_next[buffer] = remaining_q[buffer];
      if (load_valid && (load_buffer == 2'(buffer))) begin
        remaining_next[buffer] = load_lanes;
      end else if (buffer_q == 2'(buffer)) begin
        remaining_next[buffer] = remaining_q[buffer] & ~cleared;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int buffer = 0; buffer < HOLD_BUFFERS; buffer++) begin
        remaining_q[buffer] <= '0;
      end
      leading_q <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < HOLD_BUFFERS; buffer++) begin
        remaining_q[buffer] <= remaining_next[buffer];
      end
      leading_q <= leading && ((current & ~cleared) != '0);
    end
  end

  // OWN PARTS IN FLIGHT
  always_ff @(posedge clk) begin
    if (pick) begin
      own_q[own_tail_q] <= picked_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_head_q  <= '0;
      own_tail_q  <= '0;
      own_count_q <= '0;
    end else begin
      if (pick) begin
        own_tail_q <= own_tail_q + 1'b1;
      end
      if (own_step) begin
        own_head_q <= own_head_q + 1'b1;
      end
      own_count_q <= own_count_q + (OWN_BITS+1)'(pick) - (OWN_BITS+1)'(own_step);
    end
  end

  // PART QUEUE
  logic pop;

  assign pop = issue && (queue_count_q != '0);

  always_ff @(posedge clk) begin
    if (step_valid_q) begin
      queue_buffer_q[queue_tail_q] <= buffer_q;
      queue_part_q[queue_tail_q]   <= part;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
    end else begin
      if (step_valid_q) begin
        queue_tail_q <= queue_tail_q + 1'b1;
      end
      if (pop) begin
        queue_head_q <= queue_head_q + 1'b1;
      end
      queue_count_q <= queue_count_q + (QUEUE_BITS+1)'(step_valid_q) - (QUEUE_BITS+1)'(pop);
    end
  end

  // ISSUE SELECT
  always_comb begin
    for (int lane = 0; lane < QUARTER_LANES; lane++) begin
      for (int buffer = 0; buffer < HOLD_BUFFERS; buffer++) begin
        issue_select[lane*HOLD_BUFFERS + buffer] = pop
          && queue_part_q[queue_head_q][lane]
          && (queue_buffer_q[queue_head_q] == 2'(buffer));
      end
    end
  end

  // LOAD SUMMARY
  logic                     summary_valid_q;
  logic [1:0]               summary_buffer_q;
  logic [QUARTER_LANES-1:0] summary_lanes;
  logic [QUARTER_LANES-1:0] summary_lowest;
  logic [LINE_BITS-1:0]     summary_line;
  logic                     summary_single;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_valid_q  <= 1'b0;
      summary_buffer_q <= '0;
    end else begin
      summary_valid_q  <= load_valid;
      summary_buffer_q <= load_buffer;
    end
  end

  assign summary_lanes = remaining_q[summary_buffer_q];
  assign summary_lowest = summary_lanes & -summary_lanes;

  always_comb begin
    for (int lane = 0; lane < QUARTER_LANES; lane++) begin
      for (int other = lane + 1; other < QUARTER_LANES; other++) begin
        summary_pairs[pair_index(lane, other)] = fill_lines[lane*LINE_BITS +: LINE_BITS]
          == fill_lines[other*LINE_BITS +: LINE_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (summary_valid_q) begin
      pair_same_q[summary_buffer_q] <= summary_pairs;
    end
  end

  // All lanes to send share one line when every pair of them does
  always_comb begin
    summary_line = '0;
    summary_single = 1'b1;
    for (int lane = 0; lane < QUARTER_LANES; lane++) begin
      summary_line = summary_line | (fill_lines[lane*LINE_BITS +: LINE_BITS] & {LINE_BITS{summary_lowest[lane]}});
      for (int other = lane + 1; other < QUARTER_LANES; other++) begin
        if (summary_lanes[lane] && summary_lanes[other] && !summary_pairs[pair_index(lane, other)]) begin
          summary_single = 1'b0;
        end
      end
    end
  end

  // OUTPUT REGISTERS
  logic [QUEUE_BITS:0] queue_count_next;

  assign queue_count_next = queue_count_q + (QUEUE_BITS+1)'(step_valid_q) - (QUEUE_BITS+1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_line_valid  <= 1'b0;
      grp_line        <= '0;
      grp_part        <= '0;
      grp_holds       <= '0;
      grp_room        <= 1'b0;
      grp_load_valid  <= 1'b0;
      grp_load_buffer <= '0;
      grp_load_lanes  <= '0;
      grp_load_single <= 1'b0;
      grp_load_line   <= '0;
    end else begin
      grp_line_valid <= pick;
      grp_line       <= pick ? picked_line : '0;
      grp_part       <= part;
      for (int buffer = 0; buffer < HOLD_BUFFERS; buffer++) begin
        grp_holds[buffer] <= remaining_next[buffer] != '0;
      end
      grp_room        <= queue_count_next <= (QUEUE_BITS+1)'(QUEUE_DEPTH - TAKE_ROOM);
      grp_load_valid  <= summary_valid_q;
      grp_load_buffer <= summary_buffer_q;
      grp_load_lanes  <= summary_valid_q ? summary_lanes : '0;
      grp_load_single <= summary_valid_q && summary_single;
      grp_load_line   <= summary_valid_q ? summary_line : '0;
    end
  end

endmodule

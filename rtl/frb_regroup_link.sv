// Regrouping link in the top: hands the lead between quarters and reports grouped transfers.
module frb_regroup_link
  import frb_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,

  // FROM THE QUARTERS
  input  logic [QUARTERS-1:0]               quarter_line_valid,
  input  logic [QUARTERS*LINE_BITS-1:0]     quarter_line,
  input  logic [LANES-1:0]                  quarter_part,
  input  logic [QUARTERS*HOLD_BUFFERS-1:0]  quarter_holds,
  input  logic [QUARTERS-1:0]               quarter_room,
  input  logic [QUARTERS-1:0]               quarter_load_valid,
  input  logic [QUARTERS*2-1:0]             quarter_load_buffer,
  input  logic [LANES-1:0]                  quarter_load_lanes,
  input  logic [QUARTERS-1:0]               quarter_load_single,
  input  logic [QUARTERS*LINE_BITS-1:0]     quarter_load_line,

  // TO THE QUARTERS
  output logic                              link_step_valid,
  output logic                              link_step_take,
  output logic [LINE_BITS-1:0]              link_step_line,
  output logic [1:0]                        link_buffer,
  output logic [QUARTERS-1:0]               link_take,
  output logic [QUARTERS-1:0]               link_lead,

  // TO THE REPLAY PARTITION
  output logic                              xfer_valid,
  output logic [LANES-1:0]                  xfer_mask,
  output logic                              xfer_last
);

  localparam int FIFO_BITS = $clog2(HOLD_BUFFERS);
  localparam int DELAY = 3;                              // link step to its parts at the link

  /* verilator lint_off UNUSEDSIGNAL */
  logic [QUARTERS-1:1]   unused_load_valid;
  logic [QUARTERS*2-1:2] unused_load_buffer;
  assign unused_load_valid = quarter_load_valid[QUARTERS-1:1];
  assign unused_load_buffer = quarter_load_buffer[QUARTERS*2-1:2];
  /* verilator lint_on UNUSEDSIGNAL */

  // LOAD REPORTS
  // Every quarter reports a filled buffer in the same cycle, so quarter 0 gives the event.
  logic                 load_valid_q;
  logic [1:0]           load_buffer_q;
  logic [LANES-1:0]     load_lanes_q;
  logic [QUARTERS-1:0]  load_single_q;
  logic [LINE_BITS-1:0] load_line_q [QUARTERS];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= quarter_load_valid[0];
    end
  end

  always_ff @(posedge core_clk) begin
    load_buffer_q <= quarter_load_buffer[1:0];
    load_lanes_q  <= quarter_load_lanes;
    load_single_q <= quarter_load_single;
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      load_line_q[quarter] <= quarter_load_line[quarter*LINE_BITS +: LINE_BITS];
    end
  end

  // Quarters whose lanes share one line
  logic [QUARTERS*QUARTERS-1:0] load_same;

  always_comb begin
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      for (int other = 0; other < QUARTERS; other++) begin
        load_same[quarter*QUARTERS + other] = load_line_q[quarter] == load_line_q[other];
      end
    end
  end

  // ENTRY ORDER
  // An entry is simple when each quarter's lanes lie on at most one line, so the link groups it alone.
  // The newest load report stands in for the head while the queue is empty.
  logic [1:0]                   fifo_buffer_q [HOLD_BUFFERS];
  logic                         fifo_simple_q [HOLD_BUFFERS];
  logic [LANES-1:0]             fifo_lanes_q [HOLD_BUFFERS];
  logic [QUARTERS*QUARTERS-1:0] fifo_same_q [HOLD_BUFFERS];
  logic [FIFO_BITS-1:0]         fifo_head_q;
  logic [FIFO_BITS-1:0]         fifo_tail_q;
  logic [FIFO_BITS:0]           fifo_count_q;
  logic                         pop;

  always_ff @(posedge core_clk) begin
    if (load_valid_q) begin
      fifo_buffer_q[fifo_tail_q] <= load_buffer_q;
      fifo_simple_q[fifo_tail_q] <= load_single_q == '1;
      fifo_lanes_q[fifo_tail_q]  <= load_lanes_q;
      fifo_same_q[fifo_tail_q]   <= load_same;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fifo_head_q  <= '0;
      fifo_tail_q  <= '0;
      fifo_count_q <= '0;
    end else begin
      if (load_valid_q) begin
        fifo_tail_q <= fifo_tail_q + 1'b1;
      end
      if (pop) begin
        fifo_head_q <= fifo_head_q + 1'b1;
      end
      fifo_count_q <= fifo_count_q + (FIFO_BITS+1)'(load_valid_q) - (FIFO_BITS+1)'(pop);
    end
  end

  logic                         head_valid;
  logic [1:0]                   head_buffer;
  logic                         head_simple;
  logic [LANES-1:0]             head_lanes;
  logic [QUARTERS-1:0]          head_any;
  logic [QUARTERS*QUARTERS-1:0] head_same;
  logic [QUARTERS-1:0]          head_holds;

  always_comb begin
    if (fifo_count_q == '0) begin
      head_valid  = load_valid_q;
      head_buffer = load_buffer_q;
      head_simple = load_single_q == '1;
      head_lanes  = load_lanes_q;
      head_same   = load_same;
    end else begin
      head_valid  = 1'b1;
      head_buffer = fifo_buffer_q[fifo_head_q];
      head_simple = fifo_simple_q[fifo_head_q];
      head_lanes  = fifo_lanes_q[fifo_head_q];
      head_same   = fifo_same_q[fifo_head_q];
    end
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      head_any[quarter] = head_lanes[quarter*QUARTER_LANES +: QUARTER_LANES] != '0;
      head_holds[quarter] = quarter_holds[quarter*HOLD_BUFFERS + int'(head_buffer)];
    end
  end

  // LEAD AND TAKE DECISION
  logic                 leading_q;
  logic [1:0]           leader_q;
  logic [1:0]           handover_q;                      // a hand-over was given one and two cycles ago
  logic                 started_q;
  logic [QUARTERS-1:0]  left_q;
  logic [1:0]           recent_q;                        // a broadcast left the link one and two cycles ago
  logic                 pipe_valid_q [DELAY];

  logic                 forward;
  logic                 leader_done;
  logic                 confirm_failed;
  logic                 decide;
  logic [QUARTERS-1:0]  next_holds;
  logic [QUARTERS-1:0]  next_lowest;
  logic                 do_handover;
  logic [QUARTERS-1:0]  take_set;
  logic [QUARTERS-1:0]  take_lowest;
  logic [QUARTERS-1:0]  take_quarters;
  logic [QUARTERS-1:0]  take_left;
  logic [LANES-1:0]     take_lanes;
  logic [QUARTERS-1:0]  lead_lowest;
  logic                 do_take;
  logic                 do_lead;
  logic                 do_end;

  assign forward = leading_q && quarter_line_valid[leader_q];

  // A leader that has sent its last line hands over at once to the lowest quarter that held lanes
  // before that line. Holds are exact two cycles later; if the new leader then holds none, the
  // lead is decided again from them.
  assign leader_done = leading_q && (handover_q == '0) && !quarter_line_valid[leader_q] && !head_holds[leader_q];
  assign next_holds = head_holds & ~(QUARTERS'(1) << leader_q);
  assign next_lowest = next_holds & -next_holds;
  assign do_handover = leader_done && (next_holds != '0);
  assign confirm_failed = leading_q && handover_q[1] && !head_holds[leader_q];
  assign decide = (!leading_q || confirm_failed) && head_valid && (recent_q == '0);

  assign take_set = started_q ? left_q : head_any;
  assign take_lowest = take_set & -take_set;

  always_comb begin
    take_quarters = '0;
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      if (take_lowest[quarter]) begin
        take_quarters = take_set & head_same[quarter*QUARTERS +: QUARTERS];
      end
    end
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      take_lanes[quarter*QUARTER_LANES +: QUARTER_LANES] = take_quarters[quarter]
        ? head_lanes[quarter*QUARTER_LANES +: QUARTER_LANES] : '0;
    end
  end

  assign take_left = take_set & ~take_quarters;
  assign lead_lowest = head_holds & -head_holds;

  assign do_take = decide && head_simple && (take_set != '0) && (quarter_room == '1);
  assign do_lead = decide && !head_simple && (head_holds != '0);
  assign do_end = decide && ((head_simple && (take_set == '0)) || (!head_simple && (head_holds == '0)));
  assign pop = do_end || (do_take && (take_left == '0));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      leading_q  <= 1'b0;
      leader_q   <= '0;
      handover_q <= '0;
      started_q  <= 1'b0;
      left_q     <= '0;
      recent_q   <= '0;
    end else begin
      if (do_lead || do_handover) begin
        leading_q <= 1'b1;
        for (int quarter = QUARTERS - 1; quarter >= 0; quarter--) begin
          if ((do_lead ? lead_lowest[quarter] : next_lowest[quarter])) begin
            leader_q <= 2'(quarter);
          end
        end
      end else if ((leader_done && !do_handover) || confirm_failed) begin
        leading_q <= 1'b0;
      end
      handover_q <= {handover_q[0], do_handover};
      if (do_take) begin
        started_q <= take_left != '0;
        left_q    <= take_left;
      end else if (do_end) begin
        started_q <= 1'b0;
      end
      recent_q <= {recent_q[0], forward};
    end
  end

  // COMMANDS TO THE QUARTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      link_step_valid <= 1'b0;
      link_step_take  <= 1'b0;
      link_step_line  <= '0;
      link_buffer     <= '0;
      link_take       <= '0;
      link_lead       <= '0;
    end else begin
      link_step_valid <= forward || do_take;
      link_step_take  <= do_take;
      link_take       <= do_take ? take_quarters : '0;
      link_lead       <= do_lead ? lead_lowest : (do_handover ? next_lowest : '0);
      if (forward) begin
        link_step_line <= quarter_line[leader_q*LINE_BITS +: LINE_BITS];
      end
      if (forward || do_take || do_lead || do_handover) begin
        link_buffer <= head_buffer;
      end
    end
  end

  // TRANSFER REPORTS
  // A broadcast's transfer is known when its parts come back, a take's at once. A take never meets
  // a returning broadcast, because an entry's end waits for its last broadcast to come back, and
  // that broadcast's parts arrive in the very cycle the end is found, so it carries xfer_last.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < DELAY; stage++) begin
        pipe_valid_q[stage] <= 1'b0;
      end
      xfer_valid <= 1'b0;
      xfer_mask  <= '0;
      xfer_last  <= 1'b0;
    end else begin
      pipe_valid_q[0] <= forward;
      for (int stage = 1; stage < DELAY; stage++) begin
        pipe_valid_q[stage] <= pipe_valid_q[stage-1];
      end
      xfer_valid <= pipe_valid_q[DELAY-1] || do_take || do_end;
      xfer_mask  <= pipe_valid_q[DELAY-1] ? quarter_part : (do_take ? take_lanes : '0);
      xfer_last  <= do_end || (do_take && (take_left == '0));
    end
  end

endmodule

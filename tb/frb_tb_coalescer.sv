module frb_tb_coalescer
  import frb_pkg::*;
  import frb_tb_traffic::*;
(
  input logic core_clk,
  input logic west_slot_req,
  output logic west_valid,
  output logic [HEADER_BITS-1:0] west_header,
  output logic [LANES*LANE_BITS-1:0] west_lane
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_HANDLES = 8192;

  int cycle = 0;
  bit background = '0;                 // fill free slots with background traffic
  int noise_percent = 10;         // fault bits outside the lane mask on requests that do not fault
  bit hold_idle = '0;                  // idle cycles keep the last request on the pins

  // Requests from the test, sent in order
  west_t queue_request [$];
  int queue_at [$];               // exact cycle, or -1 for the first free slot
  int queue_handle [$];
  int next_handle = 0;
  int sent_id [MAX_HANDLES] = '{default: 0};
  int sent_cycle [MAX_HANDLES] = '{default: 0};

  bit slot_request_previous = '0;      // west_slot_req one cycle back, outside core reset
  int last_sent = -10;

  initial begin
    west_valid = 1'b0;
    west_header = '0;
    west_lane = '0;
  end

  function automatic int push(west_t request, int at_cycle);
    int handle;
    handle = next_handle % MAX_HANDLES;
    next_handle++;
    sent_id[handle] = -1;
    sent_cycle[handle] = -1;
    queue_request.push_back(request);
    queue_at.push_back(at_cycle);
    queue_handle.push_back(handle);
    return handle;
  endfunction

  function automatic bit idle();
    return queue_request.size() == 0;
  endfunction

  // The micro-TLB translates as the request leaves, against the page table of that moment.
  function automatic west_t translate(west_t request);
    logic [3:0] kind;
    logic [31:0] fault_mask;
    logic [31:0] lane_mask;
    frb_tb_page_table::translate(request.header, request.lanes, kind, fault_mask);
    lane_mask = request.header[HDR_MASK_LSB +: 32];
    if (fault_mask == 0 && $urandom_range(99) < noise_percent) begin
      fault_mask = $urandom & ~lane_mask;
      kind = 4'($urandom);
    end
    request.header[HDR_KIND_LSB +: KIND_BITS] = kind;
    request.header[HDR_FAULT_LSB +: 32] = fault_mask;
    return request;
  endfunction

  task automatic drive(west_t request, int handle);
    int id;
    request = translate(request);
    west_valid <= 1'b1;
    west_header <= request.header;
    west_lane <= request.lanes;
    id = frb_ref_model::present(cycle + 1, $realtime, request.header, request.lanes);
    if (handle >= 0) begin
      sent_id[handle] = id;
      sent_cycle[handle] = cycle + 1;
    end
    last_sent = cycle + 1;
  endtask

  task automatic drive_idle();
    west_t filler;
    west_valid <= 1'b0;
    if (!hold_idle) begin
      filler = junk();
      west_header <= filler.header;
      west_lane <= filler.lanes;
    end
  endtask

  // Each edge decides the slot of the next cycle. A slot request in cycle k empties slot k+2.
  always @(posedge core_clk) begin
    bit blocked;
    bit spaced;
    int next;
    west_t filler;
    cycle++;
    next = cycle + 1;
    blocked = slot_request_previous;
    slot_request_previous = (west_slot_req === 1'b1) && !core_reset_at(cycle);
    spaced = (LANES_PER_CYCLE == LANES) || (next - last_sent >= BEATS);

    if (core_reset_at(next)) begin
      // the coalescer is in reset as well; junk on the pins must not be taken
      filler = junk();
      if (junk_in_reset && $urandom_range(1)) begin
        west_valid <= 1'b1;
        west_header <= filler.header;
        west_lane <= filler.lanes;
        void'(frb_ref_model::present(next, $realtime, filler.header, filler.lanes));
      end else begin
        drive_idle();
      end
    end else if (queue_request.size() > 0 && queue_at[0] >= 0 && queue_at[0] < next) begin
      frb_ref_model::fail($sformatf("cycle %0d: the coalescer missed the cycle planned for a directed request", next));
    end else if (queue_request.size() > 0 && queue_at[0] == next) begin
      if (blocked || !spaced) begin
        frb_ref_model::fail($sformatf("cycle %0d: a directed request is planned in a slot that must stay empty", next));
      end
      drive(queue_request.pop_front(), queue_handle.pop_front());
      void'(queue_at.pop_front());
    end else if (blocked || !spaced) begin
      drive_idle();
    end else if (queue_request.size() > 0 && queue_at[0] < 0) begin
      drive(queue_request.pop_front(), queue_handle.pop_front());
      void'(queue_at.pop_front());
    end else if (background && (queue_request.size() == 0 || queue_at[0] > next + BEATS) &&
                 $urandom_range(99) < background_percent) begin
      drive(background_request(), -1);
    end else begin
      drive_idle();
    end
  end

endmodule

module frb_tb_scoreboard
  import frb_pkg::*;
(
  input logic core_clk,
  input logic core_rst_n,
  input logic west_slot_req,
  input logic east_valid,
  input logic east_replay,
  input logic [HEADER_BITS-1:0] east_header,
  input logic [LANES*LANE_BITS-1:0] east_lane,
  input logic south_park_valid,
  input logic [5:0] south_park_wave,
  input logic south_release_valid,
  input logic [5:0] south_release_wave
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 50000;
  localparam int PROGRESS_LIMIT = 1000;
  localparam int WAVE_PROGRESS_LIMIT = 12000;

  int cycle = 0;
  int judge_from = 1 << 30;       // first checked cycle, set once the power-up reset has acted
  int reset_first = -1;           // first cycle of the core reset in progress
  bit slot_request_forbidden = '0;     // pass-through traffic alone gives no reason for a slot request
  bit slot_request_full_check = '0;    // the log is full and nothing is released
  bit progress_check = '0;
  int unblocked_since [WAVES] = '{default: 0};

  // Running totals by cycle, for the figures
  int total_pass [MAX_CYCLES] = '{default: 0};
  int total_replay [MAX_CYCLES] = '{default: 0};
  int total_offered [MAX_CYCLES] = '{default: 0};
  int total_slot_request [MAX_CYCLES] = '{default: 0};

  initial begin
    for (int wave = 0; wave < WAVES; wave++) begin
      unblocked_since[wave] = -1;
    end
  end

  // RESET CYCLES
  task automatic check_reset_outputs();
    if (east_valid !== 1'b0 || east_replay !== 1'b0 || east_header !== '0 || east_lane !== '0) begin
      frb_ref_model::fail($sformatf("cycle %0d: east outputs not 0 during core reset (valid %b)", cycle, east_valid));
    end
    if (south_park_valid !== 1'b0 || south_park_wave !== '0 || south_release_valid !== 1'b0 || south_release_wave !== '0) begin
      frb_ref_model::fail($sformatf("cycle %0d: south outputs not 0 during core reset", cycle));
    end
    if (west_slot_req !== 1'b1) begin
      frb_ref_model::fail($sformatf("cycle %0d: west_slot_req is %b during core reset", cycle, west_slot_req));
    end
  endtask

  // PROGRESS
  // The order among released waves is free, so a single wave may wait behind others under load, but some
  // replay must go on while any wave has all of its logged faults released.
  int last_replay_count = 0;
  int last_replay_cycle = 0;

  task automatic check_progress();
    bit unblocked;
    if (frb_ref_model::replay_transfer_count != last_replay_count) begin
      last_replay_count = frb_ref_model::replay_transfer_count;
      last_replay_cycle = cycle;
    end
    unblocked = 1'b0;
    for (int wave = 0; wave < WAVES; wave++) begin
      if (frb_ref_model::wave_unblocked(6'(wave))) begin
        unblocked = 1'b1;
        if (unblocked_since[wave] < 0 || frb_ref_model::last_transfer[wave] > unblocked_since[wave]) begin
          unblocked_since[wave] = cycle;
        end else if (cycle - unblocked_since[wave] > WAVE_PROGRESS_LIMIT) begin
          frb_ref_model::fail($sformatf("cycle %0d: wave %0d has every logged fault released but no replay for %0d cycles",
                                        cycle, wave, cycle - unblocked_since[wave]));
        end
      end else begin
        unblocked_since[wave] = -1;
      end
    end
    if (!unblocked) begin
      last_replay_cycle = cycle;
    end else if (cycle - last_replay_cycle > PROGRESS_LIMIT) begin
      frb_ref_model::fail($sformatf("cycle %0d: no replay transfer for %0d cycles while waves have every logged fault released",
                                    cycle, cycle - last_replay_cycle));
    end
  endtask

  // The first cycle of a core reset shows the outputs of the edge before it. In the second, west_slot_req is
  // high and a request or transfer accepted before the reset may still leave. From the third on, east and south
  // are 0.
  always @(posedge core_clk) begin
    bit passed;
    bit second;
    cycle++;
    if (cycle == 1) begin
      frb_ref_model::first_edge_ns = $realtime;
    end
    frb_ref_model::reset_low[cycle % frb_ref_model::HISTORY] = (core_rst_n !== 1'b1);

    // reset edges
    if (core_rst_n === 1'b1 && reset_first >= 0) begin
      if (cycle == reset_first + 1) begin
        frb_ref_model::core_reset_drop(cycle);
      end
      reset_first = -1;
      frb_ref_model::core_reset_end($realtime);
    end
    second = (reset_first >= 0 && cycle == reset_first + 1);

    if (reset_first >= 0 && !second) begin
      if (cycle >= judge_from) begin
        check_reset_outputs();
      end
      frb_ref_model::finalize(cycle - 5);
      if (cycle < MAX_CYCLES) begin
        total_pass[cycle] = total_pass[cycle - 1];
        total_replay[cycle] = total_replay[cycle - 1];
        total_offered[cycle] = total_offered[cycle - 1];
        total_slot_request[cycle] = total_slot_request[cycle - 1] + 1;
      end
    end else begin
      passed = 1'b0;
      if (cycle >= judge_from) begin
        if ($isunknown({west_slot_req, east_valid, east_replay, south_park_valid, south_park_wave, south_release_valid,
                        south_release_wave})) begin
          frb_ref_model::fail($sformatf("cycle %0d: unknown core-domain control output", cycle));
        end
        frb_ref_model::check_park(cycle, south_park_valid, south_park_wave, second);
        frb_ref_model::check_release(cycle, south_release_valid, south_release_wave);
      end
      frb_ref_model::finalize(cycle - 5);
      if (cycle >= judge_from) begin
        passed = frb_ref_model::check_east(cycle, east_valid, east_replay, east_header, east_lane, second);
        if (second && west_slot_req !== 1'b1) begin
          frb_ref_model::fail($sformatf("cycle %0d: west_slot_req is %b in the second cycle of a core reset", cycle,
                                        west_slot_req));
        end
        if (slot_request_forbidden && west_slot_req !== 1'b0) begin
          frb_ref_model::fail($sformatf("cycle %0d: west_slot_req is high with pass-through traffic alone", cycle));
        end
        if (slot_request_full_check && frb_ref_model::captured_live >= ENTRIES && west_slot_req !== 1'b1) begin
          frb_ref_model::fail($sformatf("cycle %0d: west_slot_req is low with all %0d log entries in use", cycle, ENTRIES));
        end
        if (progress_check && cycle % 64 == 0) begin
          check_progress();
        end
      end
      if (cycle < MAX_CYCLES) begin
        total_pass[cycle] = total_pass[cycle - 1] + (passed ? 1 : 0);
        total_replay[cycle] = total_replay[cycle - 1] + ((east_valid === 1'b1 && east_replay === 1'b1) ? 1 : 0);
        total_offered[cycle] = total_offered[cycle - 1] + (passed ? 0 : 1);
        total_slot_request[cycle] = total_slot_request[cycle - 1] + (west_slot_req === 1'b1 ? 1 : 0);
      end
      if (second) begin
        frb_ref_model::core_reset_drop(cycle);
      end else if (core_rst_n !== 1'b1) begin
        reset_first = cycle;
        frb_ref_model::core_reset_begin($realtime);
        frb_ref_registers::core_reset_begin($realtime);
      end
    end
  end

endmodule

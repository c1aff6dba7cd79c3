module frb_tb_scheduler (
  input logic core_clk,
  input logic core_rst_n,
  input logic south_park_valid,
  input logic [5:0] south_park_wave,
  input logic south_release_valid,
  input logic [5:0] south_release_wave
);

  timeunit 1ns;
  timeprecision 1ps;

  int cycle = 0;
  int judge_from = 1 << 30;
  bit parked [64] = '{default: '0};
  int last_release [64] = '{default: 0};

  // The scheduler is reset with the core, so a core reset drops its parked waves as well.
  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n !== 1'b1) begin
      for (int wave = 0; wave < 64; wave++) begin
        parked[wave] = 1'b0;
      end
    end else if (cycle >= judge_from) begin
      if (south_release_valid === 1'b1) begin
        if (!parked[south_release_wave]) begin
          frb_ref_model::fail($sformatf("cycle %0d: scheduler receives a release of wave %0d, which it never parked", cycle,
                                        south_release_wave));
        end
        parked[south_release_wave] = 1'b0;
        last_release[south_release_wave] = cycle;
      end
      if (south_park_valid === 1'b1) begin
        if (parked[south_park_wave]) begin
          frb_ref_model::fail($sformatf("cycle %0d: scheduler receives a second park of wave %0d", cycle, south_park_wave));
        end
        parked[south_park_wave] = 1'b1;
      end
    end
  end

endmodule

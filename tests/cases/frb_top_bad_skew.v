module frb_quarter (core_clk);
  input core_clk;
  wire clock_leaf;
  wire clock_sram;

  BUFx4_ASAP7_75t_R clock_root (.A(core_clk), .Y(clock_leaf));
  DFFHQNx1_ASAP7_75t_R stage_q_0 (.CLK(clock_leaf));
  DFFHQNx1_ASAP7_75t_R stage_q_1 (.CLK(clock_leaf));

  // the SRAM a delay cell behind the flops
  HB4xp67_ASAP7_75t_R sram_delay (.A(clock_leaf), .Y(clock_sram));
  fakeram_256x128 log_ram (.clk(clock_sram));
endmodule

module frb_replay (core_clk);
  input core_clk;
  wire clock_leaf;
  wire clock_late;

  BUFx4_ASAP7_75t_R clock_root (.A(core_clk), .Y(clock_leaf));
  DFFHQNx1_ASAP7_75t_R header_q_0 (.CLK(clock_leaf));
  DFFHQNx1_ASAP7_75t_R header_q_1 (.CLK(clock_leaf));

  // one flop a delay cell behind the others
  HB4xp67_ASAP7_75t_R clock_delay (.A(clock_leaf), .Y(clock_late));
  DFFHQNx1_ASAP7_75t_R park_q (.CLK(clock_late));
endmodule

module frb_top (core_clk);
  input core_clk;
  wire trunk;
  wire tap;
  wire tap_delayed;
  wire tap_late;

  BUFx12f_ASAP7_75t_R trunk_root (.A(core_clk), .Y(trunk));
  BUFx12f_ASAP7_75t_R trunk_tap (.A(trunk), .Y(tap));

  // quarter 1 two delay cells behind its neighbours
  HB4xp67_ASAP7_75t_R quarter1_delay_0 (.A(tap), .Y(tap_delayed));
  HB4xp67_ASAP7_75t_R quarter1_delay_1 (.A(tap_delayed), .Y(tap_late));

  frb_quarter u_quarter0 (.core_clk(tap));
  frb_quarter u_quarter1 (.core_clk(tap_late));
  frb_replay u_replay (.core_clk(tap));
  frb_quarter u_quarter2 (.core_clk(tap));
  frb_quarter u_quarter3 (.core_clk(tap));
  DFFHQNx1_ASAP7_75t_R column_q (.CLK(tap));
endmodule

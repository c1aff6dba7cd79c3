VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 266112 643680 ) ;
COMPONENTS 22 ;
- u_quarter0 frb_quarter + FIXED ( 7344 510816 ) N ;
- u_quarter1 frb_quarter + FIXED ( 7344 372576 ) FS ;
- u_replay frb_replay + FIXED ( 62208 275376 ) N ;
- u_quarter2 frb_quarter + FIXED ( 7344 143616 ) N ;
- u_quarter3 frb_quarter + FIXED ( 7344 5376 ) FS ;
- trunk_root BUFx12f_ASAP7_75t_R + PLACED ( 3024 322380 ) N ;
- trunk_north BUFx12f_ASAP7_75t_R + PLACED ( 120960 505440 ) N ;
- trunk_south BUFx12f_ASAP7_75t_R + PLACED ( 120960 138240 ) N ;
- trunk_replay BUFx12f_ASAP7_75t_R + PLACED ( 56484 331560 ) N ;
- trunk_column BUFx12f_ASAP7_75t_R + PLACED ( 3024 551880 ) N ;
- column_delay[0] HB4xp67_ASAP7_75t_R + PLACED ( 3024 554040 ) N ;
- column_delay[1] HB4xp67_ASAP7_75t_R + PLACED ( 3024 556200 ) N ;
- column_delay[2] HB4xp67_ASAP7_75t_R + PLACED ( 3024 558360 ) N ;
- column_delay[3] HB4xp67_ASAP7_75t_R + PLACED ( 3024 560520 ) N ;
- column_delay[4] HB4xp67_ASAP7_75t_R + PLACED ( 3024 562680 ) N ;
- column_delay[5] HB4xp67_ASAP7_75t_R + PLACED ( 3024 564840 ) N ;
- column_delay[6] HB4xp67_ASAP7_75t_R + PLACED ( 3024 567000 ) N ;
- column_delay[7] HB4xp67_ASAP7_75t_R + PLACED ( 3024 569160 ) N ;
- column_delay[8] HB4xp67_ASAP7_75t_R + PLACED ( 3024 571320 ) N ;
- column_delay[9] HB4xp67_ASAP7_75t_R + PLACED ( 3024 573480 ) N ;
- west_q[0] DFFHQNx1_ASAP7_75t_R + PLACED ( 3024 575640 ) N ;
- west_q[1] DFFHQNx1_ASAP7_75t_R + PLACED ( 5184 575640 ) N ;
END COMPONENTS
PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -192 -12 ) ( 192 12 ) + FIXED ( 192 322188 ) N ;
END PINS
NETS 16 ;
- core_clk ( PIN core_clk ) ( trunk_root A ) ;
- trunk_middle ( trunk_root Y ) ( trunk_north A ) ( trunk_south A ) ( trunk_replay A ) ( trunk_column A ) ;
- trunk_tap_north_net_0 ( trunk_north Y ) ( u_quarter0 core_clk ) ( u_quarter1 core_clk ) ;
- trunk_tap_south_net_0 ( trunk_south Y ) ( u_quarter2 core_clk ) ( u_quarter3 core_clk ) ;
- trunk_tap_replay_net_0 ( trunk_replay Y ) ( u_replay core_clk ) ;
- trunk_tap_west_column_u_quarter0_net_0 ( trunk_column Y ) ( column_delay[0] A ) ;
- column_delay_0 ( column_delay[0] Y ) ( column_delay[1] A ) ;
- column_delay_1 ( column_delay[1] Y ) ( column_delay[2] A ) ;
- column_delay_2 ( column_delay[2] Y ) ( column_delay[3] A ) ;
- column_delay_3 ( column_delay[3] Y ) ( column_delay[4] A ) ;
- column_delay_4 ( column_delay[4] Y ) ( column_delay[5] A ) ;
- column_delay_5 ( column_delay[5] Y ) ( column_delay[6] A ) ;
- column_delay_6 ( column_delay[6] Y ) ( column_delay[7] A ) ;
- column_delay_7 ( column_delay[7] Y ) ( column_delay[8] A ) ;
- column_delay_8 ( column_delay[8] Y ) ( column_delay[9] A ) ;
- column_delay_9 ( column_delay[9] Y ) ( west_q[0] CLK ) ( west_q[1] CLK ) ;
END NETS
END DESIGN

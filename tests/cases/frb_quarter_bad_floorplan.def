VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frb_quarter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 251424 127440 ) ;
ROW ROW_0 asap7sc7p5t 864 1080 FS DO 4624 BY 1 STEP 54 0 ;
ROW ROW_463 asap7sc7p5t 864 126090 N DO 4624 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- g_lane[0].u_lane.u_sram.u_macro fakeram_256x128 + FIXED ( 15336 42336 ) N ;
- g_lane[1].u_lane.u_sram.u_macro fakeram_256x128 + FIXED ( 40000 30000 ) W ;
- g_lane[2].u_lane.u_sram.u_macro fakeram_256x128 + FIXED ( 77760 1080 ) N ;
- g_lane[3].u_lane.u_sram.u_macro fakeram_256x128 + FIXED ( 108972 42336 ) N ;
- g_lane[4].u_lane.u_sram.u_macro fakeram_256x128 + FIXED ( 140184 42336 ) FS ;
- g_lane[5].u_lane.u_sram.u_macro fakeram_256x128 + FIXED ( 171396 42336 ) N ;
- g_lane[6].u_lane.u_sram.u_macro fakeram_256x128 + FIXED ( 202608 42336 ) N ;
- g_lane[7].u_lane.u_sram.u_macro fakeram_256x128 + FIXED ( 233820 42336 ) N ;
- stage1_q DFFHQNx1_ASAP7_75t_R + PLACED ( 32400 60210 ) N ;
- stage2_q SDFHx1_ASAP7_75t_R + PLACED ( 100008 20250 ) N ;
END COMPONENTS
PINS 5 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -192 ) ( 12 192 ) + FIXED ( 120012 192 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -192 ) ( 12 192 ) + FIXED ( 121932 192 ) N ;
- lane_in[0] + NET lane_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -192 ) ( 12 192 ) + FIXED ( 5004 127248 ) N ;
- lane_in[1] + NET lane_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -192 -16 ) ( 192 16 ) + FIXED ( 2028 192 ) N ;
- lane_out[0] + NET lane_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -192 ) ( 12 192 ) + FIXED ( 1068 192 ) N ;
END PINS
NETS 5 ;
- core_clk ( PIN core_clk ) ( stage1_q CLK ) ( stage2_q CLK ) ;
- scan_en ( PIN scan_en ) ;
- lane_in[0] ( PIN lane_in[0] ) ( stage1_q D ) ;
- lane_in[1] ( PIN lane_in[1] ) ;
- lane_out[0] ( PIN lane_out[0] ) ( stage2_q QN ) ;
END NETS
END DESIGN

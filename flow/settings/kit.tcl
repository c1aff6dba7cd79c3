# KIT
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set site asap7sc7p5t
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_R

# LIBERTY
set liberty_dir $platform/lib/NLDM
set vt_tags {R L SL}
proc kit_liberty {corner} {
  global liberty_dir vt_tags
  set files {}
  foreach vt $vt_tags {
    lappend files \
      $liberty_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $liberty_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $liberty_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $liberty_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      $liberty_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# SRAMS
# The SRAM views are typical only, so the same file serves every corner.
set sram_masters {fakeram_256x128 fakeram7_256x32 fakeram7_128x64}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $platform/lef/$master.lef
  lappend sram_libs $liberty_dir/$master.lib
}

# CELLS KEPT OUT OF REPAIR
# Scan flops and clock gates come only from the netlist and the scan swap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# SCAN TWINS
# ASAP7 has no scan flop with Q or with an asynchronous reset, so only the QN flops have twins.
set scan_twins {
  {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} SDFH
  {^DFFLQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} SDFL
}
set scan_enable_port scan_en

# TIMING
set derate_cells 0.05
set derate_srams 0.10
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# GRID
# Pin rows and macro origins snap to these so that every copy of a partition lands on the top's tracks.
set grid_x 0.432
set grid_y 2.16

# CORE MARGIN
# Pins sit in the margin, clear of the supply straps, which end at the core.
set margin_x 0.864
set margin_y 1.08

# CLOCK TREE
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M5 at 19.
# SLVT buffers of x12 and up took a quarter's tree from 430 to 275 ps at SS, for a few hundred cells.
set clock_wire_layer M5
set clock_bottom_layer M4
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set sram_clock_buffer BUFx4_ASAP7_75t_R
set sram_clock_corner ff            ;# corner at which sram_clock_lead is measured
set clock_skew_limit 60            ;# ps, within a partition
set clock_tree_options {}
set eco_sized_firm_placed 1         ;# a FIRM cell that the ECO sizes up turns PLACED, so that the legaliser may move it
set mend_top_layer M7               ;# highest layer of the functional ECO's new wires (flow/eco_mend.tcl)
set eco_split_reach 0               ;# um; a split buffer legalised further from its wire's middle is taken out (0: none)
set keep_clock_tree 0
set fence_reach 0                  ;# um; repair buffers this near a fence join it (0: only clock and hold cells join)
set spread_registers {}             ;# registers whose wide fan-out is shared out among buffers before repair
set spread_buffer BUFx12f_ASAP7_75t_R
set spread_size 120
set enable_buffer ""               ;# gives the scan enable's loads in each fence a buffer of this cell
set setup_margin 10                ;# ps, for the wires still to come
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone, so the block keeps 10 ps.
set hold_margin 10
set routed_repair_hold_cells 1       ;# hold cells free to the repair on the routed database
set hold_reach 20.0                 ;# um from a hold cell to its loads, beyond which the final summary counts it
# The delay cells are barred from repair by the *xp* pattern, but they are the cheapest hold cells.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTING
# Buffer sizes that the ECO on the routed database steps through, smallest first.
set eco_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set eco_slew_limit 295
set eco_rounds 5
set eco_setup_margin ""              ;# ps at SS; a setup repair on the routes after the slew rounds, none by default
set extraction_from_def 0            ;# the ECO and final stages extract the layout as sign-off does
set eco_clock_slew_limit ""           ;# ps at SS on clock pins, none by default
set eco_split_buffer ""               ;# splits a wire whose driver has no larger size, none by default
set eco_clock_sink_slew_limit ""     ;# ps at SS on registers' clock pins, none by default
set eco_clock_split_buffer ""         ;# buffer halfway along such a register's clock wire
# Hold at FF in a session of that corner alone, as sign-off reads it, on paths from these ports.
set eco_hold_ports {}
set eco_hold_margin 5
set signal_bottom_layer M2
set route_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
# Each Vt has its own implant, so every row gap is filled with the fillers of its neighbours' Vt.
set fill_cells {}
foreach vt $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

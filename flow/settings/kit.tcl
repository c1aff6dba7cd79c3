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

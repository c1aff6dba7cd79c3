source flow/load.tcl
open_stage 4_tap

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

if {[llength $partitions] > 0} {
  # M8 and M9 over everything, joined down to the columns' M5 straps and the partitions' M5 pins.
  # The via arrays above M6 need a wider cut pitch than pdngen gives, or they break the via spacing rules.
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch [list $upper_cut_pitch $upper_cut_pitch]
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $upper_cut_pitch $upper_cut_pitch]

  define_pdn_grid -name partitions -macro -cells $partitions -voltage_domains CORE
  add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch [list $upper_cut_pitch $upper_cut_pitch]
} else {
  # SRAM supply pins are M4 rails across each macro, joined to the M5 straps above them.
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set masters [[$inst getMaster] getName] 1
    }
  }
  define_pdn_grid -name srams -macro -cells [dict keys $masters] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid srams -layers {M4 M5}
}

pdngen

save_stage 5_pdn

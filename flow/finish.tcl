source flow/load.tcl

# CORNERS
define_corners ss ff
foreach corner {ss ff} {
  set files [concat [kit_liberty [string toupper $corner]] $sram_libs]
  foreach partition $partitions {
    lappend files $build/$partition/pnr/${partition}_$corner.lib
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_db $results/10_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
# Both are written ahead of extraction, which drops the router's patches.
write_db $results/11_final.odb
write_def $results/final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results/final.v

# PARASITICS
# The platform's rules hold a single model, so the SS and FF files carry the same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss ff} {
  write_spef $results/final_$corner.spef
  read_spef -corner $corner $results/final_$corner.spef
}

# REPORTS
set summary [open $results/reports/11_final_summary.txt w]
puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\nhold_tns_ps %.1f" \
  [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] \
  [worst_slack -min -scene ff] [total_negative_slack -min -scene ff]]

# register clock pins, SRAMs and clock gates left out
foreach clock_object [all_clocks] {
  if {[$clock_object is_virtual]} {
    continue
  }
  set name [get_name $clock_object]
  set registers [lmap pin [all_registers -clock $name -clock_pins] {
    if {![regexp {^(DFF|SDF)} [get_property [get_property $pin instance] ref_name]]} continue
    set pin
  }]
  foreach corner {ss ff} {
    set times [lmap pin $registers {clock_arrival $name $pin $corner}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $summary [format "%s_insertion_%s_ps %.1f\n%s_skew_%s_ps %.1f\n%s_mean_%s_ps %.1f" \
      $name $corner $high $name $corner [expr {$high - $low}] $name $corner $mean]
  }
}

# Hold repair names its cells hold*.
set cells 0
set area 0.0
set hold_count 0
set hold_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $cell_area}]
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $summary [format "cells %d\ncell_area_um2 %.1f\nhold_cells %d\nhold_area_pct %.2f\nslvt_pct %.2f" \
  $cells $area $hold_count [expr {100.0 * $hold_area / $area}] [expr {100.0 * $slvt / $cells}]]
close $summary

set report $results/reports/11_final.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 >> $report
foreach corner {ss ff} {
  report_clock_skew -scenes $corner -digits 1 >> $report
  report_clock_latency -scenes $corner -digits 1 >> $report
}
report_design_area >> $report
puts [format "FINAL setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, extracted" \
  [worst_slack -max -scene ss] [worst_slack -min -scene ff]]

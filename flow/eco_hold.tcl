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
read_db $results/10_route.odb
set ::clock_tree_built 1
read_constraints_on_tree extraction
set_dont_use [repair_dont_use]
unset_dont_use $hold_cells
set_routing_layers -signal $signal_bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
keep_lanes 1
keep_trunk_routes

# PORT HOLD ON THE ROUTES
# Hold on the paths from the ports that eco_hold_ports names is repaired with both corners loaded.
# A session of FF alone that repaired every path or every port took setup at SS to -69 and -28 ps.

# REPAIR
# A level that names no port, or whose paths from them clear the margin, is left as it is.
set_false_path -hold -from [all_registers -clock_pins]
set macros [get_cells -quiet -filter "is_macro == true" *]
if {[llength $macros] > 0} {
  set_false_path -hold -from [get_pins -of_objects $macros]
}
set named [dict create]
foreach port [get_ports -quiet $eco_hold_ports] {
  dict set named [get_full_name $port] 1
}
set others {}
foreach port [all_inputs] {
  if {![dict exists $named [get_full_name $port]]} {
    lappend others $port
  }
}
set_false_path -hold -from $others
set drc_report $results/reports/10_hold_drc.rpt
file delete $drc_report
set worst [worst_slack -min -scene ff]
puts [format "HOLD before: worst %.1f ps at FF from the named ports" $worst]
if {[llength $eco_hold_ports] > 0 && $worst < $eco_hold_margin} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin -skip_size_down
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer $signal_bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    if {$violations > 0} {
      write_db $results/10_hold_failed.odb
      error "$violations router DRC violations after the hold repair, listed in $drc_report"
    }
  }
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  puts [format "HOLD after: worst %.1f ps at FF from the named ports, setup %.1f ps at SS" \
    [worst_slack -min -scene ff] [worst_slack -max -scene ss]]
}

save_stage 10_hold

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
read_db $results/8_cts.odb
set ::clock_tree_built 1
read_constraints_on_tree -placement
set_dont_use [repair_dont_use]

# LAYERS
set_routing_layers -signal $signal_bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
regexp {\d+} $top_layer top_index
foreach {layer adjustment} $route_adjustments {
  regexp {\d+} $layer index
  if {$index <= $top_index} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# GLOBAL ROUTE
# Without -allow_congestion the stage stops on any overflow, and the report shows where.
keep_lanes 1
keep_trunk_routes
global_route -congestion_iterations 100 -congestion_report_file $results/reports/9_congestion.rpt

# ANTENNAS
# The ASAP7 LEFs carry no antenna rules and the kit has no diode, so any violation stops the stage.
set antennas [check_antennas -report_file $results/reports/9_antennas.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations on the global routes"
}

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
keep_lanes 0
repair_timing -hold -hold_margin $hold_margin -skip_size_down

# SHIFT HOLD
# The functional constraints hold scan_en at 0, so they time no scan input. Hold is repaired once
# more under the shift constraints with the enable free, and then the functional ones come back.
# The shift budgets of the functional ports are looser than their own, so only the scan inputs
# and enables of the flops are repaired here, to keep delay off the functional paths.
set functional_sdc $::env(SDC)
unset_case_analysis [get_ports $scan_enable_port]
read_sdc [file rootname $functional_sdc]_shift.sdc
set_propagated_clock [all_clocks]
set scan_pins {}
foreach pin [get_pins -quiet */SI] {
  dict set scan_pins [get_full_name $pin] 1
}
foreach pin [get_pins -quiet */SE] {
  dict set scan_pins [get_full_name $pin] 1
}
set functional_ends {}
foreach pin [all_registers -data_pins] {
  if {![dict exists $scan_pins [get_full_name $pin]]} {
    lappend functional_ends $pin
  }
}
set_false_path -hold -to $functional_ends
set_false_path -hold -to [all_outputs]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -skip_size_down
read_sdc $functional_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $hold_cells
keep_lanes 1

join_fences
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/reports/9_congestion_final.rpt

# REPORTS
estimate_parasitics -global_routing
set report $results/reports/9_groute.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $report
report_design_area >> $report
set summary [open $results/reports/9_groute_summary.txt w]
puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\nantennas %d" \
  [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] [worst_slack -min -scene ff] $antennas]
close $summary
puts [format "GROUTE setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" [worst_slack -max -scene ss] [worst_slack -min -scene ff]]

save_stage 9_groute

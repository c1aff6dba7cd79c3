source flow/load.tcl

# FAST CORNER ALONE
# Input and output budgets count from the register whose clock arrival is nearest the mean, and
# the constraints pick it among the corners loaded. Sign-off times each corner in a session of its
# own, where the pick differs from that of the stages that load both corners: hold at the west
# lane ports read 10 ps worse there. This stage repairs hold with the fast corner alone, on the
# extracted routes, and routes the touched nets again.
define_corners ff
set files [concat [kit_liberty FF] $sram_libs]
foreach partition $partitions {
  lappend files $build/$partition/pnr/${partition}_ff.lib
}
foreach file $files {
  read_liberty -corner ff $file
}
read_db $results/10_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use [repair_dont_use]
unset_dont_use $hold_cells
set_routing_layers -signal $signal_bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
keep_lanes 1
keep_trunk_routes

# REPAIR
# Only the paths from and to the ports count from that register, so only they are repaired here,
# with hold cells alone. A first version repaired every path at FF and took setup at SS to -69 ps.
# A level whose port paths already clear the margin is left as it is.
set_false_path -hold -from [all_registers -clock_pins] -to [all_registers -data_pins]
set drc_report $results/reports/10_hold_drc.rpt
file delete $drc_report
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set worst [worst_slack -min]
puts [format "HOLD before: worst %.1f ps at FF on port paths" $worst]
if {$worst < $eco_hold_margin} {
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
  puts [format "HOLD after: worst %.1f ps at FF on port paths" [worst_slack -min]]
}

save_stage 10_hold

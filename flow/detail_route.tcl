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
read_db $results/9_groute.odb
set ::clock_tree_built 1
read_constraints_on_tree -placement
set_dont_use [repair_dont_use]
if {$routed_repair_hold_cells} {
  unset_dont_use $hold_cells
}
set_routing_layers -signal $signal_bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
keep_lanes 1
keep_trunk_routes

# DETAILED ROUTE
# A call that ends with a few knots left can be followed by another, which goes on from its
# wires. Two more calls are allowed, and a route with any violation left after them is kept
# for a look while the stage fails.
set drc_report $results/reports/10_route_drc.rpt
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

for {set call 1} {$call <= 3} {incr call} {
  file delete $drc_report
  detailed_route \
    -output_drc $drc_report \
    -bottom_routing_layer $signal_bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1
  set violations [route_violations $drc_report]
  puts "ROUTE call $call: $violations router DRC violations"
  if {$violations == 0} {
    break
  }
}
if {$violations > 0} {
  write_db $results/10_route_failed.odb
  error "$violations router DRC violations, listed in $drc_report"
}

# REPAIR ON THE ROUTED DATABASE
# The estimates before routing miss a few long nets: on extracted wires a BUFx2 in the quarter
# drove four hold-buffer flops at 0.42 ns against the 0.32 ns limit. Each round repairs slew,
# capacitance, setup and hold on the extraction, routes the touched nets again and keeps the
# round only if it gains.
# Here the lane wires, their drivers and their repeaters are open to it: on the routes a few of
# them are the only places where a limit is missed.
keep_lanes 0
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set lane_cells [get_cells -quiet {drive_buffer* lane_repeater*}]
if {[llength $lane_cells] > 0} {
  unset_dont_touch $lane_cells
}
repair_on_routes $platform/rcx_patterns.rules $hold_margin \
  [list -output_drc $drc_report -bottom_routing_layer $signal_bottom_layer -top_routing_layer $top_layer]
set violations [route_violations $drc_report]
puts "ROUTE after repair: $violations router DRC violations"
if {$violations > 0} {
  write_db $results/10_route_failed.odb
  error "$violations router DRC violations after the repair, listed in $drc_report"
}

# REPORTS
set summary [open $results/reports/10_route_summary.txt w]
puts $summary "router_violations $violations"
close $summary
puts "ROUTE $violations router DRC violations"

save_stage 10_route

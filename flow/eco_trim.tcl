# Not in the build: the flow of commit acd9109 ran this script as the top's stage 10_trim after the ECO, for
# layout T10. The top's present layout (release 1.0's with the functional ECO of 10_mend) needs no such stage.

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
read_constraints_on_tree routes
set_routing_layers -signal $signal_bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set block [ord::get_db_block]
set drc_report $results/reports/10_trim_drc.rpt

proc route_again {} {
  # A call that ends with a few knots left goes on from its wires in the next one.
  global drc_report signal_bottom_layer top_layer results
  for {set call 1} {$call <= 3} {incr call} {
    file delete $drc_report
    detailed_route -output_drc $drc_report -bottom_routing_layer $signal_bottom_layer \
      -top_routing_layer $top_layer -verbose 1
    set violations 0
    if {[file exists $drc_report]} {
      set file [open $drc_report]
      set violations [regexp -all -line {^\s*violation type:} [read $file]]
      close $file
    }
    puts "TRIM route call $call: $violations router DRC violations"
    if {$violations == 0} {
      return
    }
  }
  write_db $results/10_trim_failed.odb
  error "$violations router DRC violations, listed in $drc_report"
}

# Arrival at each pin of a path, by pin name.
proc point_arrivals {path} {
  set arrivals {}
  foreach point [get_property $path points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return $arrivals
}

# HOLD CELLS THAT HOLD NO LONGER NEEDS
# The port budgets count from the register nearest the mean clock arrival, and that register
# changes as the tree is routed. Hold cells put on a path against an earlier choice can then
# cost setup: on the top's east outputs eight BUFx2 in a row took 235 ps at SS where hold at FF
# had 117 ps to spare. On each path under the setup margin, the hold cells in its stretch of
# single loads before the endpoint are taken out, nearest the endpoint first, while the endpoint
# keeps eco_hold_margin of hold at FF. The cell that drives the endpoint stays.
set removed {}
set trimmed_ends 0
if {$eco_setup_margin ne ""} {
  set paths [find_timing_paths -path_delay max -scene ss -slack_max $eco_setup_margin \
    -group_path_count 5000 -endpoint_path_count 1]
  puts "TRIM [llength $paths] paths under the setup margin of $eco_setup_margin ps"
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set need [expr {$eco_setup_margin - [get_property $path slack]}]
    set spare [expr {[get_property $endpoint slack_min] - $eco_hold_margin}]
    if {$spare <= 0} {
      continue
    }
    set min_path [lindex [find_timing_paths -path_delay min -scene ff -to $endpoint] 0]
    set late [point_arrivals $path]
    set early [point_arrivals $min_path]

    # cells of the stretch of single loads before the endpoint, nearest first
    set pins [lreverse [lmap point [get_property $path points] {get_property $point pin}]]
    set stretch {}
    for {set index 1} {$index + 1 < [llength $pins]} {incr index 2} {
      set output [lindex $pins $index]
      set input [lindex $pins $index+1]
      set net [get_nets -of_objects $output]
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] != 1} {
        break
      }
      set cell [get_cells -of_objects $output]
      lappend stretch [list $cell [get_full_name $input] [get_full_name $output] \
        [get_full_name [lindex $pins $index-1]]]
    }

    set gain 0.0
    foreach entry [lrange $stretch 1 end] {
      lassign $entry cell input output load
      set name [get_full_name $cell]
      if {![string match hold* $name] || ![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        continue
      }
      if {![dict exists $early $input] || ![dict exists $early $load]} {
        continue
      }
      set cost [expr {[dict get $early $load] - [dict get $early $input]}]
      if {$cost > $spare} {
        continue
      }
      set spare [expr {$spare - $cost}]
      set gain [expr {$gain + [dict get $late $load] - [dict get $late $input]}]
      lappend removed $name
      if {$gain >= $need} {
        break
      }
    }
    if {$gain > 0} {
      incr trimmed_ends
    }
  }
}
set removed [lsort -unique $removed]
puts "TRIM [llength $removed] hold cells taken out on $trimmed_ends paths"

if {[llength $removed] > 0} {
  global_route -start_incremental
  foreach name $removed {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
    }
  }
  remove_buffers {*}$removed
  detailed_placement
  global_route -end_incremental
  route_again
  extract_routes {ss ff}
  set_case_analysis 0 [get_ports $scan_enable_port]
}
puts [format "TRIM after the hold cells: setup %.1f ps at SS, hold %.1f ps at FF" \
  [worst_slack -max -scene ss] [worst_slack -min -scene ff]]

# SETUP ON THE ROUTES
if {$eco_setup_margin ne "" && [worst_slack -max -scene ss] < $eco_setup_margin} {
  set_dont_use [repair_dont_use]
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_pin_swap -skip_last_gasp
  detailed_placement
  global_route -end_incremental
  route_again
  extract_routes {ss ff}
  set_case_analysis 0 [get_ports $scan_enable_port]
}
puts [format "TRIM end: setup %.1f ps at SS, hold %.1f ps at FF" [worst_slack -max -scene ss] \
  [worst_slack -min -scene ff]]
report_check_types -max_slew -violators

save_stage 10_trim

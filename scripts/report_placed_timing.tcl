source flow/load.tcl
open_stage 7_placed
estimate_parasitics -placement
set report $results/reports/placed_timing.rpt

proc register_of {pin} {
  # The RTL register behind a pin: instance name without bit indices and the flop suffix.
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    regsub {\[\d+\]$} $name {} name
    return "port $name"
  }
  set name [get_full_name [get_property $pin instance]]
  regsub {\$.*$} $name {} name
  regsub -all {\\?\[\d+\\?\]} $name {[]} name
  return $name
}

# SUMMARY
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
set summary [open $results/reports/placed_summary.txt w]
puts $summary [format "wns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f\ncells %d\narea_um2 %.1f" $wns $tns $hold $cells $area]
close $summary

# CRITICAL REGISTERS
# Endpoints within a tenth of the period of failing, grouped by the RTL registers at both ends.
set period [get_property [lindex [all_clocks] 0] period]
set margin [expr {0.1 * $period}]
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $margin] {
  set key [list [register_of [get_property $path startpoint]] [register_of [get_property $path endpoint]]]
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0]
  }
  lassign [dict get $groups $key] worst count
  dict set groups $key [list [expr {min($worst, $slack)}] [incr count]]
}

set out [open $report w]
puts $out [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (ideal clocks)" $wns $tns $hold]
puts $out [format "%d cells, %.1f um2\n" $cells $area]
puts $out [format "Endpoints with under %.0f ps of slack, by register (worst slack, endpoints, start -> end):" $margin]
set rows {}
dict for {key value} $groups {
  lappend rows [concat $value $key]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 39] {
  lassign $row worst count start end
  puts $out [format "%8.1f ps %6d  %s -> %s" $worst $count $start $end]
}
close $out

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_design_area >> $report
puts [format "PLACED setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps, %d cells" $wns $tns $hold $cells]

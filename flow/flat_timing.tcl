source flow/settings/kit.tcl
set top $::env(TOP)
set mode $::env(MODE)
set corner $::env(CORNER)
set parasitics $::env(PARASITICS)
set reports $::env(REPORTS)
set_thread_count $::env(THREADS)
set session ${mode}_[string tolower $corner]
set started [clock milliseconds]

# INPUTS
# SPEFS pairs each module with its parasitics, which are read once for every instance of the module.
set netlists $::env(NETLISTS)
set spefs $::env(SPEFS)
if {$parasitics eq "none"} {
  set spefs {}
} elseif {![dict exists $spefs $top]} {
  error "no parasitics for $top"
}
foreach file [concat $netlists [dict values $spefs] $::env(SDC)] {
  if {![file isfile $file]} {
    error "missing $file"
  }
}
file mkdir $reports
foreach name [list $session.figures ${session}_replay_quarter.summary ${session}_hold.summary] {
  file delete $reports/$name
}

# DESIGN
foreach file [concat [kit_liberty $corner] $sram_libs] {
  read_liberty $file
}
foreach file $netlists {
  read_verilog $file
}
if {![link_design -no_black_boxes $top]} {
  error "$top does not link from [join $netlists {, }]"
}

set instances {}
foreach cell [get_cells * -filter "is_hierarchical == true"] {
  dict set instances [get_full_name $cell] [get_property $cell ref_name]
}
if {[dict size $instances] == 0} {
  error "$top links with no partition instance"
}

# CONNECTIONS ACROSS THE LEVELS
# A port that only one level has gives just a warning at link, and leaves a top net undriven or a partition input open.
set undriven {}
foreach net [get_nets *] {
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
    [get_ports -quiet -of_objects $net -filter "direction == input"]]
  if {[llength $loads] > 0 && [llength $drivers] == 0} {
    lappend undriven [get_full_name $net]
  }
}
set open {}
dict for {instance module} $instances {
  foreach pin [get_pins $instance/* -filter "direction == input"] {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
      lappend open [get_full_name $pin]
    }
  }
}
set failures {}
if {[llength $undriven] > 0 || [llength $open] > 0} {
  lappend failures "levels disagree, [llength $undriven] top nets undriven ([lrange $undriven 0 4])\
    and [llength $open] partition inputs open ([lrange $open 0 4])"
}

# PARASITICS
proc read_parasitics {} {
  global parasitics spefs top instances
  if {$parasitics eq "none"} {
    return
  }
  read_spef [dict get $spefs $top]
  dict for {instance module} $instances {
    if {![dict exists $spefs $module]} {
      error "no parasitics for $module ($instance)"
    }
    read_spef -path $instance [dict get $spefs $module]
  }
}
read_parasitics

# PORT BUDGET REFERENCE
# The top's sign-off times the partitions as macros, so its port budgets count from the register
# nearest the mean clock arrival of the top's own registers. Flat, the SDC's helper would take the
# partitions' flops into that mean too, so each at_mean_arrival that the SDC calls is answered here
# by the helper's rule over the top's registers alone. A register counts at the midpoint of its
# early and late arrival, and ties go to the first name.
set references {}
proc top_reference {clock} {
  global instances references
  if {!$::clock_tree_built} {
    return [list -clock $clock]
  }
  foreach other [all_clocks] {
    if {![$other is_virtual] && ![$other is_propagated]} {
      set_propagated_clock $other
    }
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $instances [lindex [split [get_full_name $pin] /] 0]]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      dict set times $pin [expr {($early + $late) / 2.0 - $rise}]
    }
  }
  if {[dict size $times] == 0} {
    error "no register of the top is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set ranked [lmap {pin time} $times { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin $time }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin time
  dict set references $clock [list $name $time $mean [dict size $times]]
  return [list -clock $clock -reference_pin $pin]
}

# The helper defines at_mean_arrival each time it is sourced, so the procedure is put in its place
# after every source that the SDC runs.
proc use_top_reference {args} {
  if {[info procs ::at_mean_arrival] ne ""} {
    proc ::at_mean_arrival {clock} { top_reference $clock }
  }
}

# CONSTRAINTS
# The clock tree is in the layout from CTS on, and the SDC's helper then refers port delays to the tree.
# The helper needs the parasitics, and the SDC's port loads count only once they are read again.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
trace add execution source leave use_top_reference
read_sdc $::env(SDC)
trace remove execution source leave use_top_reference
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  foreach clock {core_clk fabric_clk} {
    if {![dict exists $references $clock]} {
      error "the port budgets of $clock do not count from a register of the top"
    }
  }
}
read_parasitics

# OCV
# The top's SDC has no SRAM of its own, so the SRAM derate is set here, next to the others.
set_timing_derate -early -cell_delay [expr {1.0 - $derate_cells}]
set_timing_derate -late -cell_delay [expr {1.0 + $derate_cells}]
set_timing_derate -early -net_delay [expr {1.0 - $derate_cells}]
set_timing_derate -late -net_delay [expr {1.0 + $derate_cells}]
foreach master $sram_masters {
  set_timing_derate -early -cell_delay [expr {1.0 - $derate_srams}] [get_lib_cells */$master]
  set_timing_derate -late -cell_delay [expr {1.0 + $derate_srams}] [get_lib_cells */$master]
}

# PARASITICS CHECK
if {$parasitics ne "none"} {
  report_parasitic_annotation -report_unannotated > $reports/${session}_annotation.rpt
  set annotation [open $reports/${session}_annotation.rpt]
  set lines [split [read $annotation] "\n"]
  close $annotation

  # The estimate leaves out nets without loads, constant nets and, before the tree, ideal clock nets.
  # Such a net carries no timed path, so only nets that carry one must have parasitics.
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set counts {}
  set missing {}
  foreach line $lines {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partial]} {
      lappend counts $count
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 1} {
      set on_clock [expr {[llength [get_property $driver clocks]] > 0}]
    } else {
      set driver [get_ports -quiet $name]
      set on_clock [expr {$name in $clock_sources}]
    }
    if {[llength $driver] != 1} {
      lappend missing $name
      continue
    }
    if {$on_clock} {
      if {$::clock_tree_built} {
        lappend missing $name
      }
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0
        && [llength [find_timing_paths -path_delay max -group_path_count 1 -through $loads]] > 0} {
      lappend missing $name
    }
  }
  if {[llength $counts] != 2} {
    error "no count of annotated drivers in ${session}_annotation.rpt"
  }
  if {[llength $missing] > 0} {
    lappend failures "[llength $missing] loaded nets lack parasitics in full or in part ([lrange $missing 0 4]),\
      see ${session}_annotation.rpt"
  }
}

# SUMMARY
# Failing endpoints are counted by the level that holds them.
proc figures {delay instances} {
  set paths [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  set levels {}
  foreach path $paths {
    set owner [lindex [split [get_full_name [get_property $path endpoint]] /] 0]
    if {![dict exists $instances $owner]} {
      set owner top
      foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
        set name [get_full_name $end]
        if {[string first / $name] < 0 && [llength [get_ports -quiet $name]] == 1} {
          set owner "top ports"
        }
      }
    }
    dict incr levels $owner
  }
  set where [join [lmap {owner count} $levels { string cat "$owner $count" }] {, }]
  if {$where ne ""} {
    set where " ($where)"
  }
  return [list [worst_slack -$delay] [total_negative_slack -$delay] [llength $paths] $where]
}
lassign [figures max $instances] setup_wns setup_tns setup_failing setup_levels
lassign [figures min $instances] hold_wns hold_tns hold_failing hold_levels
foreach check {setup hold} {
  if {[set ${check}_failing] > 0} {
    lappend failures [format "%s fails at %d endpoints, WNS %.1f ps%s" $check [set ${check}_failing] \
      [set ${check}_wns] [set ${check}_levels]]
  }
}
set cells [llength [get_cells -hierarchical * -filter "is_hierarchical == false"]]

# CONSTRAINTS CHECK
# Run after the first timing update, whose warnings would otherwise land in the report.
check_setup -verbose > $reports/${session}_check_setup.rpt
if {[file size $reports/${session}_check_setup.rpt] > 0} {
  lappend failures "check_setup is not clean, see ${session}_check_setup.rpt"
}

# INTERFACES
# Worst path of each kind that crosses between the levels, found by the partition pins it passes.
set interfaces {
  frb_quarter input  {cmd_* mask_* page_pull}                        "replay partition to"
  frb_quarter output {ecc_* page_valid page_number* page_lanes* page_more} "to replay partition"
  frb_quarter output {grp_*}                                          "to regrouping link"
  frb_quarter input  {grp_*}                                          "regrouping link to"
  frb_quarter input  {lane_in*}                                       "west column to"
  frb_quarter output {lane_out*}                                      "to east column"
  frb_quarter input  {inject_*}                                       "register block to"
  frb_quarter input  {rst_n}                                          "reset copy to"
  frb_quarter input  {scan_in*}                                       "scan chain to"
  frb_replay  input  {in_*}                                           "west column to"
  frb_replay  output {out_* slot_req}                                 "to columns"
  frb_replay  output {park_* release_*}                               "to south registers"
  frb_replay  input  {xfer_*}                                         "regrouping link to"
  frb_replay  input  {reg_*}                                          "register block to"
  frb_replay  output {reg_done reg_rdata* ring_nonempty}              "to register block"
  frb_replay  input  {rst_n}                                          "reset copy to"
  frb_replay  input  {scan_in*}                                       "scan chain to"
}

set table {}
set worst_paths {}
foreach {module direction patterns label} $interfaces {
  foreach instance [lsort [dict keys [dict filter $instances value $module]]] {
    set name [expr {[string match to* $label] ? "$instance $label" : "$label $instance"}]
    set pins [get_pins -quiet [lmap pattern $patterns { string cat $instance/$pattern }] \
      -filter "direction == $direction"]
    if {[llength $pins] == 0} {
      error "$instance has no $direction pin named $patterns"
    }
    set row [list $name]
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -through $pins] 0]
      if {$path eq ""} {
        lappend row - -
        continue
      }
      lappend row [format %.1f [get_property $path slack]]
      lappend row "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
      lappend worst_paths [list $name $delay $pins]
    }
    lappend table $row
  }
}

# REPORT
set report [open $reports/$session.rpt w]
puts $report "Flat timing of $top, mode $mode, corner $corner, parasitics: $parasitics"
puts $report "Netlists: [join $netlists {, }]"
dict for {module file} $spefs {
  puts $report "Parasitics of $module at $corner: $file"
}
puts $report "Instances: [join [dict keys $instances] {, }]"
puts $report [format "%d cells, clock tree built: %s" $cells $::clock_tree_built]
dict for {clock reference} $references {
  lassign $reference name time mean count
  puts $report [format "Port budgets of %s count from %s at %.1f ps, mean %.1f ps over %d registers of the top" \
    $clock $name $time $mean $count]
}
puts $report ""
puts $report [format "setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints%s" \
  $setup_wns $setup_tns $setup_failing $setup_levels]
puts $report [format "hold WNS %.1f ps, TNS %.1f ps, %d failing endpoints%s\n" \
  $hold_wns $hold_tns $hold_failing $hold_levels]
puts $report "Worst slack across the partition boundaries (ps):"
puts $report [format "%-40s %9s %9s  %s" interface setup hold "worst setup path"]
foreach row $table {
  lassign $row name setup setup_path hold hold_path
  puts $report [format "%-40s %9s %9s  %s" $name $setup $hold $setup_path]
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 10 -format end >> $reports/$session.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/$session.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $reports/$session.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $reports/$session.rpt

set interface_report $reports/${session}_interfaces.rpt
file delete $interface_report
foreach entry $worst_paths {
  lassign $entry name delay pins
  set heading [open $interface_report a]
  puts $heading "\n=== $name, [expr {$delay eq {max} ? {setup} : {hold}}]"
  close $heading
  report_checks -path_delay $delay -group_path_count 1 -through $pins \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $interface_report
}

# REPLAY PARTITION TO QUARTERS
# These paths launch and capture on different taps, so each row gives the clock arrival at the
# launching and the capturing register beside the slack.
proc clock_pin_arrival {pin delay} {
  set register [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet -of_objects $register -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} {
    return -
  }
  with_output_to_variable text {report_arrival -digits 1 $clock_pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return -
  }
  return [expr {$delay eq "max" ? $late : $early}]
}

set replay [lindex [dict keys [dict filter $instances value frb_replay]] 0]
set replay_outputs [get_pins -quiet [lmap name {cmd_* mask_* page_pull*} { string cat $replay/$name }] \
  -filter "direction == output"]
if {$replay eq "" || [llength $replay_outputs] == 0} {
  error "no replay partition outputs to the quarters"
}
set crossing_report $reports/${session}_replay_quarter.rpt
set crossing [open $crossing_report w]
puts $crossing "Replay partition to quarters, mode $mode, corner $corner\n"
puts $crossing [format "%-12s %-5s %9s %6s %9s %9s  %s" quarter check slack failing launch capture path]
close $crossing
set crossing_rows {}
foreach quarter [lsort [dict keys [dict filter $instances value frb_quarter]]] {
  set inputs [get_pins -quiet [lmap name {cmd_* mask_* page_pull} { string cat $quarter/$name }] \
    -filter "direction == input"]
  if {[llength $inputs] == 0} {
    error "$quarter has no input from the replay partition"
  }
  foreach delay {max min} check {setup hold} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 \
      -through $replay_outputs -through $inputs] 0]
    if {$path eq ""} {
      error "no $check path from $replay to $quarter"
    }
    set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1 -through $replay_outputs -through $inputs]]
    set slack [get_property $path slack]
    set startpoint [get_property $path startpoint]
    set endpoint [get_property $path endpoint]
    set crossing [open $crossing_report a]
    puts $crossing [format "%-12s %-5s %9.1f %6d %9s %9s  %s -> %s" $quarter $check $slack $failing \
      [clock_pin_arrival $startpoint $delay] [clock_pin_arrival $endpoint [expr {$delay eq "max" ? "min" : "max"}]] \
      [get_full_name $startpoint] [get_full_name $endpoint]]
    close $crossing
    dict set crossing_rows $quarter $check [format %.1f $slack]
  }
}
foreach quarter [dict keys $crossing_rows] {
  foreach delay {max min} {
    set inputs [get_pins [lmap name {cmd_* mask_* page_pull} { string cat $quarter/$name }] -filter "direction == input"]
    report_checks -path_delay $delay -group_path_count 1 -through $replay_outputs -through $inputs \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $crossing_report
  }
}

# The summary gives setup at SS and hold at FF, where each is judged.
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set row [format "%-6s %-3s %-5s" $mode $corner $check]
foreach quarter [dict keys $crossing_rows] {
  append row [format " %s %8s" $quarter [dict get $crossing_rows $quarter $check]]
}
set summary [open $reports/${session}_replay_quarter.summary w]
puts $summary $row
close $summary

# HOLD AT FF
# Endpoints within 20 ps of a hold miss, by the level that holds them. A level that has none
# shows as above 20 ps.
if {$corner eq "FF"} {
  set near [find_timing_paths -path_delay min -slack_max 20 -group_path_count 1000000 -endpoint_path_count 1]
  set levels [dict create top {}]
  foreach instance [lsort [dict keys $instances]] {
    dict set levels $instance {}
  }
  foreach path $near {
    set owner [lindex [split [get_full_name [get_property $path endpoint]] /] 0]
    if {![dict exists $instances $owner]} {
      set owner top
    }
    dict lappend levels $owner [get_property $path slack]
  }
  set hold_report [open $reports/${session}_hold.rpt w]
  puts $hold_report "Hold at FF, mode $mode, endpoints within 20 ps of a miss\n"
  puts $hold_report [format "%-12s %9s %8s %8s" level "worst" failing "near"]
  set row [format "%-6s %-3s" $mode $corner]
  dict for {owner slacks} $levels {
    if {[llength $slacks] == 0} {
      set worst "> 20"
      set failing 0
    } else {
      set worst [format %.1f [tcl::mathfunc::min {*}$slacks]]
      set failing 0
      foreach slack $slacks {
        if {$slack < 0} {
          incr failing
        }
      }
    }
    puts $hold_report [format "%-12s %9s %8d %8d" $owner $worst $failing [llength $slacks]]
    append row [format " %s %s (%d)" $owner $worst $failing]
  }
  puts $hold_report ""
  close $hold_report
  report_checks -path_delay min -group_path_count 20 -format end >> $reports/${session}_hold.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $reports/${session}_hold.rpt
  set summary [open $reports/${session}_hold.summary w]
  puts $summary $row
  close $summary
}

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set line [format "%-6s %-3s %9.1f %11.1f %6d %9.1f %11.1f %6d %6.0f s" $mode $corner \
  $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing $seconds]
set figures [open $reports/$session.figures w]
puts $figures $line
close $figures
puts [format "FLAT %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %.0f s" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $seconds]

if {[llength $failures] > 0} {
  error "flat timing $session: [join $failures {; }]"
}
set summary [open $reports/$session.summary w]
puts $summary $line
close $summary

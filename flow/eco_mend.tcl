source flow/load.tcl

# FUNCTIONAL ECO
# The top's routed layout up to 10_eco is the release's (flow/flow.mk). This stage brings it to
# the current netlist: flow/eco_patch.py compares the layout's netlist with the current synthesized
# one on random values of their registers, ports and partition pins, and writes the least logic
# that makes every register input, output port and partition input agree, checked again on other
# values. The patch is applied here, its cells are legalised beside their pins, the touched nets
# are routed again, and the layout is timed with the partitions' current views; paths that then
# miss setup or hold are repaired as the ECO stage repairs them, and the paths through the top's
# ports get a margin that holds whichever register their budgets count from.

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
# The patch's nets are short, and their new wires keep to the layers below mend_top_layer, since
# wires of the patch beside the clock trunk's M6 and M7 at the fabric registers added 0.5 fF to its
# north branch and clocked the quarters beside it 1 ps later.
set_routing_layers -signal $signal_bottom_layer-$mend_top_layer -clock $clock_bottom_layer-$top_layer
set db [ord::get_db]
set block [ord::get_db_block]
set drc_report $results/reports/10_mend_drc.rpt
set work $results/mend
file mkdir $work
set mend_prefix eco_mend
set mend_fanout 8
set mend_buffer BUFx4f_ASAP7_75t_R
set port_setup_margin 12   ;# ps at SS, with no common-path credit, on paths through the top's ports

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
    puts "MEND route call $call: $violations router DRC violations"
    if {$violations == 0} {
      return
    }
  }
  write_db $results/10_mend_failed.odb
  error "$violations router DRC violations, listed in $drc_report"
}

# Each cell's master and place, to find what a step changed.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set states [$inst getName] "[[$inst getMaster] getName] $x $y [$inst getOrient]"
  }
  return $states
}

# The nets that a step changed are routed with every other net's wires held where they are, since
# the router otherwise moves sound wires to make way: on a first trial it moved 665 nets of the
# release's layout, lane wires among them.
proc route_changed {before} {
  global block
  set changed [dict create]
  foreach name $::mend_nets {
    dict set changed $name 1
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set state "[[$inst getMaster] getName] $x $y [$inst getOrient]"
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set changed [$net getName] 1
        }
      }
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isDoNotTouch] && ![dict exists $changed [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "MEND routing [dict size $changed] changed nets with [llength $held] nets held"
  route_again
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# THE LAYOUT'S NETLIST, AND WHERE ITS CELLS AND PORTS STAND
write_verilog $work/layout.v
set file [open $work/positions.txt w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $file [format "%s %.3f %.3f" [$inst getName] \
    [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $file [format "%s %.3f %.3f" [$bterm getName] \
    [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $file

# THE PATCH
set libraries [kit_liberty SS]
foreach partition $partitions {
  lappend libraries $build/$partition/pnr/${partition}_ss.lib
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
if {[catch {exec $python flow/eco_patch.py --old $work/layout.v --new $::env(BUILD)/$level/synth.v \
      --top $level --positions $work/positions.txt --liberty {*}$libraries \
      --tcl $work/patch.tcl --report $work/patch.txt --ignore-port {scan_out*} --work $work 2>@1} output]} {
  puts $output
  error "the patch could not be made"
}
puts [join [lrange [split $output "\n"] 0 3] "\n"]

set ::mend_added {}
set ::mend_nets {}
proc eco_add_cell {name master x y} {
  # at the middle of its loads, where the legaliser finds it a site
  global db block
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master for $name"
  }
  set inst [odb::dbInst_create $block $cell $name]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  puts [format "MEND %s (%s) at %.2f %.2f" $name $master $x $y]
  lappend ::mend_added $inst
}

# The database escapes brackets in names where they are not a bus index; the netlist does not.
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc eco_connect {inst_name pin net_name} {
  global block
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $inst_name/$pin"
  }
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend ::mend_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::mend_nets [$net getName]
}

proc eco_remove_cell {inst_name} {
  global block
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend ::mend_nets [$net getName]
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}

set before [cell_states]
global_route -start_incremental
source $work/patch.tcl
global_connect

# A new net with more loads than mend_fanout gets a buffer for each group of that many loads,
# grouped along the rows, at the group's middle.
set buffered 0
foreach net [$block getNets] {
  if {![string match "${mend_prefix}_*" [$net getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $y $x [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] <= $mend_fanout} {
    continue
  }
  set sta_pins {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    dict set sta_pins [get_full_name $pin] $pin
  }
  set loads [lsort -real -index 0 [lsort -real -index 1 $loads]]
  for {set first 0} {$first < [llength $loads]} {incr first $mend_fanout} {
    set group [lrange $loads $first [expr {$first + $mend_fanout - 1}]]
    set pins [lmap load $group {dict get $sta_pins "[[lindex $load 2] getName]/[lindex $load 3]"}]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set buffer [insert_buffer -buffer_cell $mend_buffer -load_pins $pins -location [list [micron $x] [micron $y]] \
      -buffer_name ${mend_prefix}_fanout -net_name ${mend_prefix}_fanout_net]
    lappend ::mend_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
    incr buffered
  }
  puts "MEND [$net getName]: [llength $loads] loads in groups of $mend_fanout"
}
puts "MEND $buffered fan-out buffers"

# Nets left with no pin lose their wires.
set emptied 0
foreach name [lsort -unique $::mend_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "MEND [llength $::mend_added] cells added, $emptied nets left empty and taken out"
detailed_placement
check_placement
global_route -end_incremental
route_changed $before

# TIMING WITH THE PARTITIONS' CURRENT VIEWS
set ::clock_tree_built 1
read_constraints_on_tree routes
puts [format "MEND after the patch: setup %.1f ps at SS, hold %.1f ps at FF" \
  [worst_slack -max -scene ss] [worst_slack -min -scene ff]]
report_checks -path_delay max -scene ss -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scene ff -group_path_count 3 -digits 1

# SLEW AND LOAD OF THE TOUCHED NETS
# A net that the patch gave a far load can be slow: an index decode of the AHB slave read 406 ps
# of slew and 195 ps of delay on its way to an output. The nets whose pins the patch changed are
# repaired for slew and load against the ECO's limit, and every other net is left alone.
set touched {}
foreach name [lsort -unique $::mend_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name 1
  }
}
set frozen {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend frozen $net
  }
}
set_max_transition $eco_slew_limit [current_design]
set_dont_use [repair_dont_use]
set before [cell_states]
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
foreach net $frozen {
  $net setDoNotTouch 0
}
puts "MEND [dict size $touched] touched nets repaired for slew and load, [llength $frozen] left alone"
route_changed $before
extract_routes {ss ff}
set_case_analysis 0 [get_ports $scan_enable_port]
puts [format "MEND after the slew repair: setup %.1f ps at SS, hold %.1f ps at FF" \
  [worst_slack -max -scene ss] [worst_slack -min -scene ff]]

set repaired 0
if {[worst_slack -min -scene ff] < 0} {
  set_dont_use [repair_dont_use]
  set before [cell_states]
  global_route -start_incremental
  repair_timing -hold -hold_margin 0 -skip_gate_cloning -skip_pin_swap
  detailed_placement
  global_route -end_incremental
  route_changed $before
  extract_routes {ss ff}
  set_case_analysis 0 [get_ports $scan_enable_port]
  incr repaired
}
if {$eco_setup_margin ne "" && [worst_slack -max -scene ss] < $eco_setup_margin} {
  set_dont_use [repair_dont_use]
  set before [cell_states]
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_pin_swap -skip_last_gasp
  detailed_placement
  global_route -end_incremental
  route_changed $before
  extract_routes {ss ff}
  set_case_analysis 0 [get_ports $scan_enable_port]
  incr repaired
}

# PORT PATHS WITHOUT COMMON-PATH CREDIT
# The port budgets count from the register whose clock arrives nearest the mean, and a fraction of
# a picosecond decides which register that is: one on the other branch of the trunk shares only the
# trunk's root with a launching register, and one beside it shares most of its clock path. A path
# through a port is therefore timed here with no clock reconvergence credit, as against the worst
# such register, and the cells of a path that then has less than port_setup_margin of setup slack
# move to SLVT. The SLVT cells have the outline and pins of their LVT and RVT twins, so no wire
# changes. Hold is not repaired this way, since the hold cells would add area; the count of port
# paths that would miss hold with no credit is logged.
sta::set_crpr_enabled 0
proc port_paths {path_delay scene margin} {
  concat \
    [find_timing_paths -path_delay $path_delay -scene $scene -to [all_outputs] -slack_max $margin \
       -group_path_count 5000 -endpoint_path_count 1] \
    [find_timing_paths -path_delay $path_delay -scene $scene -from [all_inputs] -slack_max $margin \
       -group_path_count 5000 -endpoint_path_count 1]
}
set swapped [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set paths [port_paths max ss $port_setup_margin]
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {[dict exists $swapped $name] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
        continue
      }
      set twin [get_lib_cells -quiet */${stem}SL]
      if {[llength $twin] == 0} {
        continue
      }
      replace_cell $inst [get_full_name [lindex $twin 0]]
      dict set swapped $name [list $master ${stem}SL]
      incr count
    }
  }
  puts "MEND port round $round: [llength $paths] port paths under $port_setup_margin ps with no credit, $count cells to SLVT"
  if {$count == 0} {
    break
  }
}
set left [port_paths max ss $port_setup_margin]
set worst [expr {[llength $left] > 0 ? [format %.1f [get_property [lindex $left 0] slack]] : "none under the margin"}]
set held [llength [port_paths min ff 0]]
puts "MEND ports with no credit: [dict size $swapped] cells to SLVT, [llength $left] setup paths left under the margin (worst $worst), $held hold paths under 0 at FF"
set file [open $results/reports/10_mend_port_cells.rpt w]
puts $file "# Cells moved to SLVT on the port paths with no common-path credit (flow/eco_mend.tcl): cell, old master, new master"
dict for {name masters} $swapped {
  puts $file "$name [join $masters { }]"
}
close $file
sta::set_crpr_enabled 1

puts [format "MEND end: setup %.1f ps at SS, hold %.1f ps at FF, %d repairs" \
  [worst_slack -max -scene ss] [worst_slack -min -scene ff] $repaired]
report_check_types -max_slew -max_capacitance -violators

set_routing_layers -signal $signal_bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
save_stage 10_mend

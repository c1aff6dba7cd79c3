source flow/load.tcl

# CORNERS
# Repair sees setup at SS and hold at FF in one session, each corner with its own libraries.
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
read_db $results/7_placed.odb
read_constraints
keep_lanes 1
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use [repair_dont_use]
set_routing_layers -signal $signal_bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set block [ord::get_db_block]

# INPUT BUFFERS
# An input that meets a gate, rather than a register or a buffer, gets a buffer of its own.
set input_buffer BUFx4_ASAP7_75t_R
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  dict set data_inputs [get_full_name $port] 1
}
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![dict exists $data_inputs [$bterm getName]]} {
    continue
  }
  set gates [lmap iterm [$net getITerms] {
    if {[regexp {^(BUF|DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  if {[llength $gates] > 0} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $input_buffer -buffer_name input_buffer -net_name input_net
    incr buffered
  }
}
puts "INPUTS $buffered ports given a buffer"

# SCAN ENABLE
# Each fence's enable pins get a buffer of their own inside the fence, so that repair builds
# each column stretch's tree beside its registers. Left as one net, the tree took 2,700 buffers,
# half of them in the pair channels.
if {$enable_buffer ne ""} {
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set fenced [dict create]
  set tree {}
  set front [list $enable_net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend tree $inst
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[$inst getGroup] ne "NULL"} {
          dict lappend fenced [[$inst getGroup] getName] $iterm
        }
      }
    }
    set front $next
  }
  dict for {name iterms} $fenced {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $enable_buffer] enable_buffer_$name]
    set net [odb::dbNet_create $block enable_net_$name]
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    [$block findGroup $name] addInst $buffer
  }

  # The old tree's buffers that are left without loads go.
  set removed 0
  foreach inst [lreverse $tree] {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]] == 0 && [llength [lmap iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {set iterm} else continue
    }]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  puts "ENABLE [dict size $fenced] fences given an enable buffer, $removed buffers of the old tree removed"
}

# The functional SDC holds scan_en at 0, so repair would leave its fan-out too slow for shift.
# The case is lifted while the design is repaired.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
join_fences
detailed_placement

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, far from their registers.
# They are taken off the clock here and hung on the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set net [[[$inst findITerm clk] getNet] getName]
    disconnect_pin $net [get_pins [$inst getName]/clk]
    lappend sram_clocks [list [$inst getName] $net]
  }
}
puts "SRAMS [llength $sram_clocks] clock pins taken off the clock"

# CLOCK TREE
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew_limit \
  {*}$clock_tree_options]
if {[llength $partitions] > 0} {
  source flow/clock_$clock_distribution.tcl
  lappend tree_options -clk_nets $::trunk_nets
}
# The tree builder keeps a fence's buffers inside it only where the fence is exclusive. Elsewhere
# it put a column's buffers at the column's ends, 60 um from their registers, with 50 to 100 ps of
# skew. Cells of no group are kept out of a fence by the legaliser in either case.
foreach region [$block getRegions] {
  $region setRegionType EXCLUSIVE
}
clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]

# FENCES
join_fences
estimate_parasitics -placement

# Port delays count from the registers' mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# TREES OF THE TOP'S OWN REGISTERS
# The port delays count from the register nearest the mean arrival, so the constraints are read
# again once the trees are matched.
if {[llength $partitions] > 0} {
  match_trees -placement
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# SRAM CLOCK LEVEL
# Each SRAM gets a buffer beside its clock pin, fed from the tree net whose arrival, with the
# wire to the buffer, comes nearest to sram_clock_lead ahead of the registers' mean at the corner
# sram_clock_corner. Near nets are preferred. The choice is then corrected by the measured arrival
# until it is within 5 ps.
if {[llength $sram_clocks] > 0} {
  if {[llength [all_clocks]] != 1} {
    error "the SRAM clock level needs exactly one clock, not [llength [all_clocks]]"
  }
  estimate_parasitics -placement
  set clock [get_name [lindex [all_clocks] 0]]
  set target [expr {[mean_clock_arrival $clock $sram_clock_corner] - $sram_clock_lead}]

  # tree nets below the SRAMs' own clock net, through buffers only, with their drivers' arrival
  set tree_nets {}
  set queue [lmap name [lsort -unique [lmap sram $sram_clocks {lindex $sram 1}]] {$block findNet $name}]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lassign [$inst getLocation] x y
        dict set tree_nets [$next getName] [list [clock_arrival $clock [get_pins [$inst getName]/Y] $sram_clock_corner] [micron $x] [micron $y]]
        lappend queue $next
      }
    }
  }
  puts [format "SRAM CLOCK target %.1f ps at %s, %d tree nets" $target [string toupper $sram_clock_corner] \
    [dict size $tree_nets]]

  set wire_delay [dict get {ff 0.3 ss 0.5} $sram_clock_corner]     ;# ps per um from the tree net to the buffer
  set distance_weight 0.2            ;# ps of cost per um, so that a near net wins a close call
  set buffer_delay [dict get {ff 35.0 ss 58.0} $sram_clock_corner]  ;# ps, buffer and wire up to the SRAM clock pin
  set sram_buffers {}
  foreach sram $sram_clocks {
    set name [lindex $sram 0]
    set inst [$block findInst $name]
    set box [[$inst findITerm clk] getBBox]
    set pin_x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
    set outline [$inst getBBox]
    set away [expr {$pin_x < [micron [expr {([$outline xMin] + [$outline xMax]) / 2}]] ? -1 : 1}]
    set x [expr {$pin_x + $away * ($macro_halo + 1.0)}]

    # estimated arrival at the buffer's input and distance, for every tree net
    set reach {}
    dict for {net data} $tree_nets {
      lassign $data arrival net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $pin_y)}]
      dict set reach $net [list [expr {$arrival + $wire_delay * $distance}] $distance]
    }
    dict set sram_reach $name $reach
    set best [lindex [lsort -real -index 1 [lmap {net data} $reach {
      lassign $data arrival distance
      list $net [expr {abs($arrival + $buffer_delay - $target) + $distance_weight * $distance}]
    }]] 0 0]
    connect_pin $best [get_pins $name/clk]
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $name/clk] \
      -location [list $x $pin_y] -buffer_name sram_clock -net_name sram_clock]
    lappend sram_buffers [list $name [get_full_name $buffer]]
  }
  detailed_placement

  for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    set moved 0
    foreach pair $sram_buffers {
      lassign $pair name buffer
      set miss [expr {[clock_arrival $clock [get_pins $name/clk] $sram_clock_corner] - $target}]
      set input [get_pins $buffer/A]
      set current [get_full_name [get_nets -of_objects $input]]
      puts [format "SRAM CLOCK pass %d %s on %s, %+.1f ps from target" $pass $name $current $miss]
      if {abs($miss) <= 5.0} {
        continue
      }
      set reach [dict get $sram_reach $name]
      set wanted [expr {[lindex [dict get $reach $current] 0] - $miss}]
      set best [lindex [lsort -real -index 1 [lmap {net data} $reach {
        lassign $data arrival distance
        list $net [expr {abs($arrival - $wanted) + $distance_weight * $distance}]
      }]] 0 0]
      if {$best ne $current} {
        disconnect_pin $current $input
        connect_pin $best $input
        incr moved
      }
    }
    if {$moved == 0} {
      break
    }
  }
  set_dont_touch [get_cells [lmap pair $sram_buffers {lindex $pair 1}]]
}

# TREE KEPT FROM REPAIR
# Setup repair sizes every cell, the tree's own buffers too. At the top that undid the matching of
# the column trees (their skew rose from 30 to 74 ps at SS), so there every cell that drives a clock
# net is kept. In a partition the same repair mends setup through the tree (-38 ps without it).
if {$keep_clock_tree} {
  set tree_cells {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      lappend tree_cells [$inst getName]
    }
  }
  set_dont_touch [get_cells $tree_cells]
  foreach name $tree_cells {
    [$block findInst $name] setPlacementStatus FIRM
  }
  puts "TREE [llength $tree_cells] clock cells kept from repair and from the legaliser"
}

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

unset_dont_use $hold_cells
keep_lanes 0
repair_timing -hold -hold_margin $hold_margin -skip_size_down
keep_lanes 1
set_dont_use $hold_cells
join_fences
detailed_placement

check_placement -verbose

# REPORTS
estimate_parasitics -placement
set summary [open $results/reports/8_cts_summary.txt w]
puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f" \
  [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] [worst_slack -min -scene ff]]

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

# Hold repair names its cells hold*, in this stage and the later ones.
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

set report $results/reports/8_cts.rpt
set out [open $report w]
if {[llength $sram_clocks] > 0} {
  set mean [mean_clock_arrival $clock $sram_clock_corner]
  puts $out [format "SRAM clock pins at %s, registers' mean %.1f ps:" [string toupper $sram_clock_corner] $mean]
  foreach sram $sram_clocks {
    set arrival [clock_arrival $clock [get_pins [lindex $sram 0]/clk] $sram_clock_corner]
    puts $out [format "  %-50s %7.1f ps, %5.1f ps ahead" [lindex $sram 0] $arrival [expr {$mean - $arrival}]]
  }
}
close $out
foreach corner {ss ff} {
  report_clock_skew -scenes $corner -digits 1 >> $report
  report_clock_latency -scenes $corner -digits 1 >> $report
}
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $report
report_cts -out_file $results/reports/8_cts_tree.rpt
puts [format "CTS setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" [worst_slack -max -scene ss] [worst_slack -min -scene ff]]

save_stage 8_cts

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
read_db $results/10_hold.odb
set ::clock_tree_built 1
read_constraints_on_tree routes
set_routing_layers -signal $signal_bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set block [ord::get_db_block]

# SLEW ON THE ROUTES
# The partitions' inputs are held to 319.9 ps at TT, which no stage times, and sign-off extracts
# the routes afresh, so the ECO aims under a tighter limit than the cells' 320 ps.
set_max_transition $eco_slew_limit [current_design]
# Sign-off holds clock pins to 60 ps at TT, which no stage here times, so where the level names a
# limit at SS for them, a clock buffer over it is stepped up like any other driver.
if {$eco_clock_slew_limit ne ""} {
  set_max_transition -clock_path $eco_clock_slew_limit [all_clocks]
}
# With scan_en held at 0 the scan paths are not timed and their nets get no slew, though sign-off
# holds them to the limit in every mode.
unset_case_analysis [get_ports $scan_enable_port]

# The repair on the routed database keeps to the cells' own limits, and left a few partition
# inputs, whose limits come from the partition's view, over 320 ps at SS. The buffer that drives
# each such pin is made one size larger, and the touched nets are routed again.
set drc_report $results/reports/10_eco_drc.rpt
set ::eco_unsplit {}
proc slew_rounds {rounds} {
  global eco_split_buffer eco_sizes hold_cells drc_report signal_bottom_layer top_layer results \
    eco_clock_sink_slew_limit eco_clock_split_buffer eco_split_reach eco_sized_firm_placed
  set block [ord::get_db_block]
  set upsized 0
  for {set round 1} {$round <= $rounds} {incr round} {
    extract_routes {ss ff}
    with_output_to_variable text {report_check_types -max_slew -violators}
    set drivers {}
    set driven {}
    set ports {}
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)/(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      # A port that drives a pin over its limit gets a buffer of its own beside it.
      foreach port [[$iterm getNet] getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          dict set ports [$port getName] [[$iterm getNet] getName]
        }
      }
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          dict set drivers [[$other getInst] getName] [$other getInst]
          dict set driven [[$other getInst] getName] [[$iterm getNet] getName] 1
        }
      }
    }
    # A register whose clock leaf buffer stands far from it sees the slew of the long wire, which
    # a larger leaf buffer does not mend; sign-off judges the registers' clock pins, not the tree's
    # own inputs, so only those are held to the sink limit.
    set sinks {}
    if {$eco_clock_sink_slew_limit ne ""} {
      foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
        if {[get_property $pin slew_max] > $eco_clock_sink_slew_limit} {
          lappend sinks $pin
        }
      }
    }
    puts "ECO round $round: [dict size $drivers] drivers, [dict size $ports] ports and [llength $sinks] register clock pins over their slew limits"
    if {[dict size $drivers] + [dict size $ports] + [llength $sinks] == 0} {
      break
    }
    global_route -start_incremental
    set changed 0
    set splits {}
    # Such a clock wire gets a buffer halfway between its leaf buffer and the register.
    foreach pin $sinks {
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      set x 0
      set y 0
      set ends 0
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        # The database escapes the brackets of a name that the timer gives plain.
        set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] || [get_full_name $pin] eq $name} {
          set x [expr {$x + $pin_x / 2.0}]
          set y [expr {$y + $pin_y / 2.0}]
          incr ends
        }
      }
      if {$ends != 2} {
        error "clock pin [get_full_name $pin]: $ends ends found on [$net getName], 2 expected"
      }
      set middle [list [micron $x] [micron $y]]
      $net setDoNotTouch 0
      set buffer [insert_buffer -buffer_cell $eco_clock_split_buffer -load_pins [list $pin] -location $middle \
        -buffer_name eco_clock_split -net_name eco_clock_split_net]
      set inst [$block findInst [get_full_name $buffer]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getNet] setSigType CLOCK
        }
      }
      puts "ECO clock pin [get_full_name $pin] ([format %.1f [get_property $pin slew_max]] ps): [$net getName] split by [get_full_name $buffer] at $middle"
      incr changed
    }
    dict for {port_name net_name} $ports {
      if {$eco_split_buffer eq ""} {
        continue
      }
      set net [$block findNet $net_name]
      if {[$net getSigType] eq "CLOCK"} {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      set box [[$block findBTerm $port_name] getBBox]
      set place [list [micron [$box xCenter]] [micron [$box yCenter]]]
      $net setDoNotTouch 0
      set buffer [insert_buffer -buffer_cell $eco_split_buffer -load_pins $loads -location $place \
        -buffer_name eco_port -net_name eco_port_net]
      puts "ECO port $port_name: [get_full_name $buffer] at $place"
      incr changed
    }
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      # A hold cell that drives a pin over its limit is too weak for its wire, and takes the least
      # buffer of its family, which the rounds after may step up.
      if {$master in $hold_cells} {
        set buffer [[ord::get_db] findMaster [lindex $eco_sizes 0][regsub {^[^_]*} $master {}]]
        $inst setDoNotTouch 0
        $inst swapMaster $buffer
        puts "ECO $name: $master to [$buffer getName]"
        incr changed
        continue
      }
      set index [lsearch -exact $eco_sizes [regsub {_ASAP7_75t_.*$} $master {}]]
      if {$index < 0 || $index == [llength $eco_sizes] - 1} {
        # A driver with no larger size, a partition's output among them, has a wire too long for it,
        # which a buffer halfway to its loads splits in two.
        if {$eco_split_buffer eq ""} {
          puts "ECO $name ($master) has no larger size"
          continue
        }
        if {[dict exists $::eco_unsplit $name]} {
          puts "ECO $name ($master) has no larger size, and its wire found no site for a split"
          continue
        }
        foreach net_name [dict keys [dict get $driven $name]] {
          set net [$block findNet $net_name]
          if {[$net getSigType] eq "CLOCK"} {
            puts "ECO $name ($master) has no larger size"
            continue
          }
          set loads {}
          set x 0
          set y 0
          set source_x 0
          set source_y 0
          set block_loads 0
          foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {[$iterm isOutputSignal]} {
              set source_x $pin_x
              set source_y $pin_y
            } elseif {[$iterm isInputSignal]} {
              lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
              set x [expr {$x + $pin_x}]
              set y [expr {$y + $pin_y}]
              incr block_loads [[$iterm getInst] isBlock]
            }
          }
          if {[llength $loads] == 0} {
            continue
          }
          set x [expr {$x / [llength $loads]}]
          set y [expr {$y / [llength $loads]}]
          # Halfway to a partition's pin often lies over the partition, and the legaliser then put the
          # buffer beside the far edge, 130 um from the pin. A buffer for a partition's pin stands at it.
          if {$block_loads == 0} {
            set x [expr {($source_x + $x) / 2}]
            set y [expr {($source_y + $y) / 2}]
          }
          set middle [list [micron $x] [micron $y]]
          $net setDoNotTouch 0
          set buffer [insert_buffer -buffer_cell $eco_split_buffer -load_pins $loads -location $middle \
            -buffer_name eco_split -net_name eco_split_net]
          puts "ECO $name ($master): $net_name split by [get_full_name $buffer] at $middle"
          dict set splits [get_full_name $buffer] [list $name {*}$middle]
          incr changed
        }
        continue
      }
      set larger [[ord::get_db] findMaster [lindex $eco_sizes $index+1][regsub {^[^_]*} $master {}]]
      $inst setDoNotTouch 0
      $inst swapMaster $larger
      # A larger clock buffer can overlap its neighbour, and the legaliser moves no FIRM cell.
      if {$eco_sized_firm_placed && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
      }
      puts "ECO $name: $master to [$larger getName]"
      incr changed
    }
    if {$changed == 0} {
      global_route -end_incremental
      break
    }
    incr upsized $changed
    detailed_placement

    # A split buffer that the legaliser put far from its wire's middle, as where the middle lies
    # over a partition, splits nothing: round after round it can stack up beside the last one and
    # lengthen the path by up to 700 ps. Where eco_split_reach is set, such a buffer is taken out
    # again, and its driver is not split anew.
    set far {}
    dict for {buffer_name split} $splits {
      lassign $split driver middle_x middle_y
      lassign [[$block findInst $buffer_name] getLocation] x y
      set distance [expr {abs([micron $x] - $middle_x) + abs([micron $y] - $middle_y)}]
      if {$eco_split_reach > 0 && $distance > $eco_split_reach} {
        lappend far $buffer_name
        dict set ::eco_unsplit $driver 1
        puts "ECO $buffer_name stands [format %.1f $distance] um from its wire's middle and is taken out"
      }
    }
    if {[llength $far] > 0} {
      remove_buffers {*}$far
    }
    global_route -end_incremental
    file delete $drc_report
    detailed_route -output_drc $drc_report -bottom_routing_layer $signal_bottom_layer \
      -top_routing_layer $top_layer -verbose 1
    if {[file exists $drc_report]} {
      set file [open $drc_report]
      set violations [regexp -all -line {^\s*violation type:} [read $file]]
      close $file
      if {$violations > 0} {
        write_db $results/10_eco_failed.odb
        error "$violations router DRC violations after the ECO, listed in $drc_report"
      }
    }
  }

  return $upsized
}

set upsized [slew_rounds $eco_rounds]
puts "ECO $upsized drivers made larger"
extract_routes {ss ff}
set_case_analysis 0 [get_ports $scan_enable_port]

# SETUP ON THE ROUTES
# Paths under the margin get larger or faster cells and buffers, and the clock tree is left alone.
# A new buffer's wires have no parasitics until the extraction after the route.
if {$eco_setup_margin ne ""} {
  set worst [worst_slack -max -scene ss]
  puts [format "ECO setup %.1f ps at SS" $worst]
  if {$worst < $eco_setup_margin} {
    set_dont_use [repair_dont_use]
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_pin_swap -skip_last_gasp
    puts [format "ECO setup %.1f ps at SS after the repair" [worst_slack -max -scene ss]]
    detailed_placement
    global_route -end_incremental
    file delete $drc_report
    detailed_route -output_drc $drc_report -bottom_routing_layer $signal_bottom_layer \
      -top_routing_layer $top_layer -verbose 1
    if {[file exists $drc_report]} {
      set file [open $drc_report]
      set violations [regexp -all -line {^\s*violation type:} [read $file]]
      close $file
      if {$violations > 0} {
        write_db $results/10_eco_failed.odb
        error "$violations router DRC violations after the setup repair, listed in $drc_report"
      }
    }
    # The cells that the repair sized up load their own drivers, and one such pin ended at 329 ps
    # with the slew rounds all before the repair, so they run again after it.
    unset_case_analysis [get_ports $scan_enable_port]
    incr upsized [slew_rounds $eco_rounds]
    extract_routes {ss ff}
    set_case_analysis 0 [get_ports $scan_enable_port]
  }
}
puts [format "ECO end: setup %.1f ps at SS, hold %.1f ps at FF" [worst_slack -max -scene ss] [worst_slack -min -scene ff]]
report_check_types -max_slew -violators

save_stage 10_eco

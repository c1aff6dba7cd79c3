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
read_constraints_on_tree extraction
set_routing_layers -signal $signal_bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set block [ord::get_db_block]

# SLEW ON THE ROUTES
# The partitions' inputs are held to 319.9 ps at TT, which no stage times, and sign-off extracts
# the routes afresh, so the ECO aims under a tighter limit than the cells' 320 ps.
set_max_transition $eco_slew_limit [current_design]
# With scan_en held at 0 the scan paths are not timed and their nets get no slew, though sign-off
# holds them to the limit in every mode.
unset_case_analysis [get_ports $scan_enable_port]

# The repair on the routed database keeps to the cells' own limits, and left a few partition
# inputs, whose limits come from the partition's view, over 320 ps at SS. The buffer that drives
# each such pin is made one size larger, and the touched nets are routed again.
set drc_report $results/reports/10_eco_drc.rpt
set upsized 0
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  with_output_to_variable text {report_check_types -max_slew -violators}
  set drivers {}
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
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        dict set drivers [[$other getInst] getName] [$other getInst]
      }
    }
  }
  puts "ECO round $round: [dict size $drivers] drivers of pins over their slew limit"
  if {[dict size $drivers] == 0} {
    break
  }
  global_route -start_incremental
  set changed 0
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
      puts "ECO $name ($master) has no larger size"
      continue
    }
    set larger [[ord::get_db] findMaster [lindex $eco_sizes $index+1][regsub {^[^_]*} $master {}]]
    $inst setDoNotTouch 0
    $inst swapMaster $larger
    puts "ECO $name: $master to [$larger getName]"
    incr changed
  }
  if {$changed == 0} {
    break
  }
  incr upsized $changed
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
      error "$violations router DRC violations after the ECO, listed in $drc_report"
    }
  }
}
puts "ECO $upsized drivers made larger"

save_stage 10_eco

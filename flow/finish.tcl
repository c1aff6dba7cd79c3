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
if {![info exists final_input]} {
  set final_input 10_eco
}
read_db $results/$final_input.odb
set ::clock_tree_built 1
read_constraints_on_tree routes
set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# SUPPLY VIA STACKS
# pdngen fills each crossing of an M5 strap and an M8 strap with a via stack as tall as the M8
# strap, and its M6 pads then break the 640 nm limit on M6 height (M6.W.2). Once the signal wires
# are in, each via of those stacks keeps only its middle rows of cuts, with its metal cut back to
# them, so place and route still work around the full stacks.
proc shorten_via_stacks {rows} {
  set block [ord::get_db_block]
  set short {}
  set changed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} {
          continue
        }
        if {[[$via getBottomLayer] getName] ni {M5 M6 M7}} {
          continue
        }
        set name [$via getName]
        if {![dict exists $short $name]} {
          dict set short $name [shorter_via $block $via $rows]
        }
        set shorter [dict get $short $name]
        if {$shorter eq ""} {
          continue
        }
        lassign [$box getViaXY] x y
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $shorter $x $y $type
        incr changed
      }
    }
  }

  # The M6 pads between the vias of a stack are wires of their own, cut back to the vias' M6.
  set m6_limit 640
  set pads 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set spans {}
      foreach box [$swire getWires] {
        if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} {
          continue
        }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getName] eq "M6"} {
            dict lappend spans $x [list [expr {$y + [$shape yMin]}] [expr {$y + [$shape yMax]}]]
          }
        }
      }
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box getDY] <= $m6_limit} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set low ""
        set high ""
        foreach span [expr {[dict exists $spans $x] ? [dict get $spans $x] : {}}] {
          lassign $span bottom top
          if {$top < [$box yMin] || $bottom > [$box yMax]} {
            continue
          }
          set low [expr {$low eq "" ? $bottom : min($low, $bottom)}]
          set high [expr {$high eq "" ? $top : max($high, $top)}]
        }
        if {$low eq "" || $high - $low > $m6_limit} {
          continue
        }
        set layer [$box getTechLayer]
        set x_min [$box xMin]
        set x_max [$box xMax]
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x_min $low $x_max $high $type
        incr pads
      }
    }
  }
  puts "SUPPLY $changed stack vias cut to $rows rows of cuts, $pads M6 pads cut back"
  return $changed
}

# A copy of a via whose cuts are stacked along y, with its middle rows only; "" if it has no more.
proc shorter_via {block via rows} {
  global via_enclosure
  set cuts {}
  set metals {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      lappend cuts [list [$box yMin] [$box yMax]]
    } else {
      lappend metals $box
    }
  }
  set levels [lsort -unique -integer [lmap cut $cuts {lindex $cut 0}]]
  if {[llength $levels] <= $rows} {
    return ""
  }
  set first [expr {([llength $levels] - $rows) / 2}]
  set kept [lrange $levels $first [expr {$first + $rows - 1}]]
  set low [lindex $kept 0]
  set high {}
  foreach cut $cuts {
    if {[lindex $cut 0] in $kept} {
      lappend high [lindex $cut 1]
    }
  }
  set high [tcl::mathfunc::max {*}$high]
  set cut_low [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 0}]]
  set cut_high [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 1}]]
  # Each metal keeps its own enclosure of the kept cuts, at least via_enclosure, since the vias of
  # one stack can keep different rows and the next via's metal then does not cover them.
  set least [expr {round($via_enclosure * [$block getDbUnitsPerMicron])}]
  set copy [odb::dbVia_create $block "[$via getName]_rows$rows"]
  foreach metal $metals {
    set below [expr {max($cut_low - [$metal yMin], $least)}]
    set above [expr {max([$metal yMax] - $cut_high, $least)}]
    set bottom [expr {max($low - $below, [$metal yMin])}]
    set top [expr {min($high + $above, [$metal yMax])}]
    odb::dbBox_create $copy [$metal getTechLayer] [$metal xMin] $bottom [$metal xMax] $top
  }
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT" && [$box yMin] in $kept} {
      odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $copy
}

if {[llength $partitions] > 0} {
  shorten_via_stacks $stack_rows
}

# DATABASE, DEF AND NETLIST
# Both are written ahead of extraction, which drops the router's patches.
write_db $results/11_final.odb
write_def $results/final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results/final.v

# PARASITICS
# The platform's rules hold a single model, so the SS and FF files carry the same extraction.
if {$extraction_from_def} {
  extract_routes {ss ff}
  foreach corner {ss ff} {
    file copy -force $results/extract.spef $results/final_$corner.spef
  }
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach corner {ss ff} {
    write_spef $results/final_$corner.spef
    read_spef -corner $corner $results/final_$corner.spef
  }
}

# REPORTS
set summary [open $results/reports/11_final_summary.txt w]
puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\nhold_tns_ps %.1f" \
  [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] \
  [worst_slack -min -scene ff] [total_negative_slack -min -scene ff]]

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

# Hold repair names its cells hold*.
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
set far [far_hold_cells $hold_reach]
puts $summary "hold_cells_far [llength $far]"
if {[llength $far] > 0} {
  puts "FINAL hold cells more than $hold_reach um from a load: [lrange $far 0 19]"
}
close $summary

set report $results/reports/11_final.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 >> $report
foreach corner {ss ff} {
  report_clock_skew -scenes $corner -digits 1 >> $report
  report_clock_latency -scenes $corner -digits 1 >> $report
}
report_design_area >> $report
puts [format "FINAL setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, extracted" \
  [worst_slack -max -scene ss] [worst_slack -min -scene ff]]

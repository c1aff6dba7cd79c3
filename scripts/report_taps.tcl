source flow/load.tcl

# VIEWS OF ONE CORNER
# One corner a session, as the sign-off timing runs it, so that no view borrows another corner's delays.
set corner [string toupper $::env(CORNER)]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "8_cts"}]
foreach file [concat [kit_liberty $corner] $sram_libs] {
  read_liberty $file
}
set views {}
foreach partition $partitions {
  set view $build/$partition/pnr/${partition}_[string tolower $corner].lib
  read_liberty $view
  dict set views $partition $view
}
read_db $results/$stage.odb
read_constraints
set_propagated_clock [all_clocks]

# Arrivals are nominal, as the clock targets are judged, so the SDC's derates are taken off.
unset_timing_derate

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated"
}

# ARRIVALS
# Nominal rising arrival of the clock, early and late, read from the arrival report.
proc arrivals {pin} {
  with_output_to_variable text {report_arrival -digits 2 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival of core_clk at [get_full_name $pin]"
  }
  return [list $early $late]
}

# FLOPS BELOW A TAP
# The flops below a tap span from the tap's late arrival plus the earliest early latency below it,
# to the tap's late arrival plus the latest late latency. A partition takes the two latencies from
# its timing view (min_clock_tree_path and max_clock_tree_path at the pin's rising slew), which
# gives them from its own clock pin, as its final layout has them. The view counts the SRAM clock
# pins among the sinks, so where the SRAMs are clocked ahead of the flops (the replay partition)
# its earliest figure is theirs.
proc window {tap flops} {
  lassign [arrivals $tap] tap_early tap_late
  set low 1e9
  set high -1e9
  foreach pin $flops {
    lassign [arrivals $pin] early late
    set low [expr {min($low, $early - $tap_early)}]
    set high [expr {max($high, $late - $tap_late)}]
  }
  return [list [expr {$tap_late + $low}] [expr {$tap_late + $high}]]
}

proc view_latency {file pin kind slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0} {
    error "$file has no pin $pin"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
  if {$at < 0 || ($end >= 0 && $at > $end)} {
    error "$file gives no ${kind}_clock_tree_path on $pin"
  }
  if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
    error "$file gives no rising ${kind}_clock_tree_path on $pin"
  }
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0 || ![regexp -start $at {index_1\("([^"]*)"\)} $text -> slews]} {
    error "$file has no template $template"
  }
  set slews [split [string map {" " ""} $slews] ,]
  set values [split [string map {" " ""} $values] ,]
  if {[llength $slews] != [llength $values]} {
    error "$file: ${kind}_clock_tree_path on $pin does not fit its template"
  }
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }

  # Linear between the two neighbouring slews, and along the end segments outside the table.
  set i 1
  while {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {
    incr i
  }
  set x0 [lindex $slews $i-1]
  set x1 [lindex $slews $i]
  set y0 [lindex $values $i-1]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc view_window {pin view} {
  lassign [arrivals $pin] tap_early tap_late
  set name [lindex [split [get_full_name $pin] /] end]
  set low [view_latency $view $name min [get_property $pin slew_min_rise]]
  set high [view_latency $view $name max [get_property $pin slew_max_rise]]
  return [list [expr {$tap_late + $low}] [expr {$tap_late + $high}]]
}

# Clock pins of the flops that a net feeds, through the buffers, inverters and clock gates of its tree.
proc tree_flops {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(DFF|SDF|DHL|DLL)} $master] && [get_property $pin is_register_clock]} {
        lappend flops $pin
      } elseif {[regexp {^(BUF|INV|HB|ICG)} $master]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend nets [get_nets -of_objects $output]
        }
      }
    }
  }
  return $flops
}

# TAPS
set block [ord::get_db_block]
set rows {}
set treeless {}
foreach inst [$block getInsts] {
  if {![string match trunk_tap_* [$inst getName]]} {
    continue
  }
  set name [string range [$inst getName] [string length trunk_tap_] end]
  regsub {_[0-9]+$} $name {} name
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set partition ""
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set partition [[$iterm getInst] getName]
      set pin_name [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
    }
  }
  lassign [$inst getLocation] x y
  set trunk [lindex [arrivals [get_pins [$inst getName]/A]] 1]
  if {$partition ne ""} {
    set point [get_pins $partition/$pin_name]
    set tap [lindex [arrivals $point] 1]
    lassign [view_window $point [dict get $views $master]] early late
    if {$late == $tap} {
      dict set treeless $partition 1
    }
    set count "view"
    set key $partition
  } else {
    set point [get_pins [$inst getName]/Y]
    set tap [lindex [arrivals $point] 1]
    set flops [tree_flops [get_nets [$output getName]]]
    if {[llength $flops] == 0} {
      error "tap $name reaches no flop"
    }
    lassign [window $point $flops] early late
    set count [llength $flops]
    set key $name
  }
  lappend rows [list $key [micron $x] [micron $y] $trunk $tap $early $late $count]
}
if {[llength $rows] == 0} {
  error "no trunk taps in $stage"
}

# NEIGHBOURS
# Partitions next to each other in the stack, and each column stretch with the strip beside it.
set names [dict keys $strips]
set pairs {}
for {set i 0} {$i < [llength $names] - 1} {incr i} {
  lappend pairs [list [lindex $names $i] [lindex $names $i+1]]
}
foreach row $rows {
  set key [lindex $row 0]
  if {[regexp {^(west|east)_column_(.*)$} $key -> side strip]} {
    lappend pairs [list $key $strip]
  } elseif {[regexp {^(west|east)_flank$} $key]} {
    lappend pairs [list $key $link_beside]
  }
}
set by_key {}
foreach row $rows {
  dict set by_key [lindex $row 0] $row
}

set trunks [lmap row $rows {lindex $row 3}]
set taps [lmap row $rows {lindex $row 4}]
set trunk_spread [expr {[tcl::mathfunc::max {*}$trunks] - [tcl::mathfunc::min {*}$trunks]}]
set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
set insertion [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 6}]]
file mkdir $results/reports
set out [open $results/reports/taps_[string tolower $corner].rpt w]
puts $out [format "Tap arrivals at %s from %s, with %s parasitics, nominal (ps)\n" $corner $stage $parasitics]
puts $out "The trunk ends at each tap buffer's input. The tap is the partition's clock pin, or the"
puts $out "tap buffer's output, which drives the tree of the top's own registers.\n"
puts $out [format "%-26s %8s %8s %8s %8s %9s %9s %8s" tap x y trunk tap "flops min" "flops max" flops]
foreach row [lsort -index 0 $rows] {
  lassign $row key x y trunk tap early late count
  puts $out [format "%-26s %8.1f %8.1f %8.1f %8.1f %9.1f %9.1f %8s" $key $x $y $trunk $tap $early $late $count]
}
puts $out ""
puts $out [format "trunk spread %.1f ps, tap spread %.1f ps, latest flop %.1f ps" $trunk_spread $spread $insertion]
if {[dict size $treeless] > 0} {
  puts $out "The views of [lsort [dict keys $treeless]] have no clock tree: each clock pin carries all the partition's"
  puts $out "registers, and its figures here do not stand for the finished design."
}
puts $out "\nSkew between flops of neighbours (latest of one less earliest of the other):"
foreach pair $pairs {
  lassign $pair first second
  if {![dict exists $by_key $first] || ![dict exists $by_key $second]} {
    continue
  }
  set a [dict get $by_key $first]
  set b [dict get $by_key $second]
  set skew [expr {max([lindex $a 6] - [lindex $b 5], [lindex $b 6] - [lindex $a 5])}]
  puts $out [format "  %-26s %-26s %8.1f" $first $second $skew]
}
puts $out "\nFlops span the tap's late arrival plus the earliest early and the latest late latency below"
puts $out "the tap. A partition's latencies are the clock tree paths of its timing view at the pin's slew,"
puts $out "which count its SRAM clock pins too."
close $out
puts [format "TAPS %s: trunk spread %.1f ps, tap spread %.1f ps, latest flop %.1f ps" $corner $trunk_spread $spread $insertion]

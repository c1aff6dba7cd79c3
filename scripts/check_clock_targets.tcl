source flow/settings/kit.tcl
set scope $::env(SCOPE)
set corner $::env(CORNER)
set targets $::env(TARGETS)
set_thread_count $::env(THREADS)
set failures 0

proc verdict {ok message} {
  global failures scope
  puts [format "%-4s %s: %s" [expr {$ok ? "ok" : "FAIL"}] $scope $message]
  if {!$ok} {
    incr failures
  }
}

proc need {file} {
  if {![file isfile $file]} {
    error "missing $file"
  }
}

# LIMITS
set tap_spread_limit 15.0
set insertion_limit 650.0
set skew_limit 60.0
set neighbour_skew_limit 120.0

# DESIGN
foreach file [kit_liberty $corner] {
  read_liberty $file
}
foreach file $sram_libs {
  read_liberty $file
}

if {$scope eq "flat"} {
  # Both levels linked under their instance names, each partition copy with its own parasitics.
  set top $::env(TOP)
  source flow/settings/$top.tcl
  set netlists $::env(NETLISTS)
  set spefs $::env(SPEFS)
  foreach file [concat $netlists [dict values $spefs] $::env(SDC)] {
    need $file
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
  foreach {instance orientation} $strips {
    if {![dict exists $instances $instance]} {
      error "$top has no partition $instance"
    }
  }
  if {[llength $spefs] == 0} {
    if {$::env(PARASITICS) ne "none"} {
      error "no parasitics given"
    }
  } else {
    read_spef [dict get $spefs $top]
    dict for {instance module} $instances {
      if {![dict exists $spefs $module]} {
        error "no parasitics for $module ($instance)"
      }
      read_spef -path $instance [dict get $spefs $module]
    }
  }
} else {
  # One level from its database, with its partitions as abstracts and slow views.
  set level $scope
  source flow/settings/$level.tcl
  set design $::env(DESIGN)
  need $design
  set views {}
  foreach partition $partitions {
    need $::env(BUILD)/$partition/pnr/$partition.lef
    set view $::env(BUILD)/$partition/pnr/${partition}_[string tolower $corner].lib
    read_liberty $view
    dict set views $partition $view
  }
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs] {
      read_lef $lef
    }
    foreach partition $partitions {
      read_lef $::env(BUILD)/$partition/pnr/$partition.lef
    }
    read_def $design
  }
  if {[[ord::get_db_block] getName] ne $level} {
    error "$design holds [[ord::get_db_block] getName], not $level"
  }
}

# CLOCK
# Arrivals are nominal, without the timing derates, and count from the clock port through its driver.
set ::clock_tree_built 0
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
set clock [get_clocks core_clk]

if {$scope ne "flat"} {
  source $platform/setRC.tcl
  switch $::env(PARASITICS) {
    placement {
      set_wire_rc -clock -layer $clock_wire_layer
      estimate_parasitics -placement
    }
    extraction {
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    }
    default {
      need $::env(PARASITICS)
      read_spef $::env(PARASITICS)
    }
  }
}

# CLOCK PINS
# Flops and SRAMs by their clock pins, partitions (at a level) by theirs. Clock gates are not sinks.
set flops {}
set srams {}
set blocks {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell in $sram_masters} {
    lappend srams $pin
  } elseif {$scope ne "flat" && $cell in $partitions} {
    lappend blocks $pin
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    lappend flops $pin
  }
}
if {[llength $flops] == 0} {
  error "no flop is clocked by core_clk"
}

set port_loads [get_pins -quiet -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"]
set direct 0
foreach pin $port_loads {
  if {[get_property $pin is_register_clock]} {
    incr direct
  }
}
if {$direct > 0} {
  error "core_clk drives $direct register clock pins directly, so no clock tree is built"
}

# EARLY AND LATE ARRIVALS
# Nominal rising arrival of core_clk at a pin, early and late. The pin property can hold arrivals
# that are not the clock's, so the figures are read from the arrival report.
proc arrivals {pin} {
  with_output_to_variable text {report_arrival -digits 2 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival of core_clk at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc late_arrival {pin} {
  return [lindex [arrivals $pin] 1]
}

# Latest and earliest late arrival of a list of pins, with the pins where they occur.
proc spread {pins} {
  set late -1e9
  set early 1e9
  foreach pin $pins {
    set value [late_arrival $pin]
    if {$value > $late} {
      set late $value
      set late_pin [get_full_name $pin]
    }
    if {$value < $early} {
      set early $value
      set early_pin [get_full_name $pin]
    }
  }
  return [list $early $early_pin $late $late_pin]
}

proc owner {pin} {
  return [lindex [split [get_full_name $pin] /] 0]
}

# FLOPS BELOW A TAP
# The flops below a tap span from the tap's late arrival plus the earliest early latency below it,
# to the tap's late arrival plus the latest late latency. The path above the tap is common to them
# all and is counted once. A partition timed by its view takes the latencies from the view's
# min_clock_tree_path and max_clock_tree_path, which are these same two figures from its own clock
# pin, read at the pin's rising slew. The view counts the SRAM clock pins among the sinks, so where
# the SRAMs are clocked ahead of the flops (the replay partition) its earliest figure is theirs.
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

set flops_by_owner {}
foreach pin $flops {
  dict lappend flops_by_owner [owner $pin] $pin
}

# TAPS OF THE TOP
# The H-tree ends in tap nets: those that reach a partition's clock pin, and those that the trunk
# script names for the top's own registers. The tap is the partition's clock pin or, for the top's
# own registers, the tap buffer's output.
set partition_taps {}
set own_taps {}
if {$scope eq "flat"} {
  foreach {instance orientation} $strips {
    dict set partition_taps $instance [get_pins $instance/core_clk]
  }
} else {
  foreach pin $blocks {
    dict set partition_taps [owner $pin] $pin
  }
}
if {[info exists ::env(TAP_NETS)] && $::env(TAP_NETS) ne ""} {
  foreach net [get_nets -quiet $::env(TAP_NETS)] {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [llength [get_property $driver clocks]] == 0} {
      error "tap net [get_full_name $net] carries no clock"
    }
    set feeds_partition 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[dict exists $partition_taps [owner $load]]} {
        set feeds_partition 1
      }
    }
    if {$feeds_partition} {
      continue
    }
    if {![regexp {^trunk_tap_(.*)_net_[0-9]+$} [get_full_name $net] -> name]} {
      error "tap net [get_full_name $net] is not named trunk_tap_NAME_net_N"
    }
    dict set own_taps $name [list $driver [tree_flops $net]]
  }
}

foreach target $targets {
  switch $target {
    taps {
      # TAP SPREAD
      if {[dict size $partition_taps] == 0} {
        error "$scope has no partition clock pin on core_clk"
      }
      if {[dict size $own_taps] == 0} {
        error "no tap net of the top's own registers matches $::env(TAP_NETS)"
      }
      set taps [concat [dict values $partition_taps] [lmap {name tap} $own_taps { lindex $tap 0 }]]
      lassign [spread $taps] early early_pin late late_pin
      set width [expr {$late - $early}]
      verdict [expr {$width <= $tap_spread_limit}] [format \
        "tap spread %.1f ps at %s (limit %.0f ps) over %d taps, from %.1f ps (%s) to %.1f ps (%s)" \
        $width $corner $tap_spread_limit [llength $taps] $early $early_pin $late $late_pin]
    }

    insertion {
      # INSERTION DELAY
      # At the top, a partition's latest flop is its tap plus the latest latency of its view.
      lassign [spread [concat $flops $srams]] early early_pin late late_pin
      set note ""
      if {$scope ne "flat" && [llength $blocks] > 0} {
        foreach pin $blocks {
          set module [get_property [get_cells -of_objects $pin] ref_name]
          set partition_late [lindex [view_window $pin [dict get $views $module]] 1]
          if {$partition_late > $late} {
            set late $partition_late
            set late_pin "[owner $pin] by its view"
          }
        }
        set note [format " and %d partitions by their views" [llength $blocks]]
      }
      verdict [expr {$late <= $insertion_limit}] [format \
        "insertion %.1f ps at %s (limit %.0f ps) over %d flops and %d SRAMs%s, latest at %s" \
        $late $corner $insertion_limit [llength $flops] [llength $srams] $note $late_pin]
    }

    skew {
      # SKEW WITHIN A PARTITION
      # Every clock sink below the partition's clock pin, or below the clock port at its own level:
      # flops and each SRAM clock pin. The SRAM pins' own window is printed beside the figure,
      # since they come from an earlier tree level.
      if {$scope eq "flat"} {
        set groups $flops_by_owner
        set names [dict keys $partition_taps]
      } else {
        set groups [dict create $scope $flops]
        set names [list $scope]
      }
      set sram_groups {}
      foreach pin $srams {
        dict lappend sram_groups [expr {$scope eq "flat" ? [owner $pin] : $scope}] $pin
      }
      foreach name $names {
        if {![dict exists $groups $name]} {
          error "no flop of $name is clocked by core_clk"
        }
        set tap [expr {$scope eq "flat" ? [dict get $partition_taps $name] : [get_ports core_clk]}]
        set group_flops [dict get $groups $name]
        set group_srams [expr {[dict exists $sram_groups $name] ? [dict get $sram_groups $name] : {}}]
        lassign [window $tap [concat $group_flops $group_srams]] early late
        set note ""
        if {[llength $group_srams] > 0} {
          lassign [window $tap $group_srams] sram_early sram_late
          set note [format ", SRAM clock pins from %.1f to %.1f ps" $sram_early $sram_late]
        }
        verdict [expr {$late - $early <= $skew_limit}] [format \
          "skew of %s %.1f ps at %s (limit %.0f ps) over %d flops and %d SRAM clock pins, from %.1f to %.1f ps%s" \
          $name [expr {$late - $early}] $corner $skew_limit [llength $group_flops] [llength $group_srams] \
          $early $late $note]
      }
    }

    neighbours {
      # SKEW BETWEEN NEIGHBOURS
      # Strips that share a channel, north to south, each stretch of the boundary columns with the
      # strip beside it, and each flank of the replay strip with the partition that it borders.
      # The skew of a pair is the latest flop of one less the earliest flop of the other.
      if {[dict size $partition_taps] == 0} {
        error "$scope has no partitions, so no neighbours"
      }
      if {$scope ne "flat" && [dict size $own_taps] == 0} {
        error "no tap net of the top's own registers matches $::env(TAP_NETS)"
      }
      set bounds {}
      foreach {instance orientation} $strips {
        set pin [dict get $partition_taps $instance]
        if {$scope eq "flat"} {
          dict set bounds $instance [window $pin [dict get $flops_by_owner $instance]]
        } else {
          set module [get_property [get_cells -of_objects $pin] ref_name]
          dict set bounds $instance [view_window $pin [dict get $views $module]]
        }
      }
      dict for {name tap} $own_taps {
        lassign $tap driver tree
        if {[llength $tree] == 0} {
          error "tap $name reaches no flop"
        }
        dict set bounds $name [window $driver $tree]
      }

      set pairs {}
      set instances [lmap {instance orientation} $strips { set instance }]
      foreach north [lrange $instances 0 end-1] south [lrange $instances 1 end] {
        lappend pairs $north $south
      }
      foreach name [lsort [dict keys $own_taps]] {
        if {[regexp {^(west|east)_column_(.*)$} $name -> side strip]} {
          lappend pairs $name $strip
        } elseif {[regexp {^(west|east)_flank$} $name]} {
          lappend pairs $name $link_beside
        }
      }
      foreach {first second} $pairs {
        if {![dict exists $bounds $second]} {
          error "tap $first borders $second, which is not a partition"
        }
        lassign [dict get $bounds $first] first_early first_late
        lassign [dict get $bounds $second] second_early second_late
        set width [expr {max($first_late - $second_early, $second_late - $first_early)}]
        verdict [expr {$width <= $neighbour_skew_limit}] [format \
          "skew between flops of %s and %s %.1f ps at %s (limit %.0f ps), %.1f to %.1f ps and %.1f to %.1f ps" \
          $first $second $width $corner $neighbour_skew_limit $first_early $first_late $second_early $second_late]
      }
    }

    default {
      error "unknown target $target"
    }
  }
}

if {$failures > 0} {
  exit 1
}

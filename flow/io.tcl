source flow/load.tcl
open_stage 1_floorplan

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set die [$block getDieArea]
set width [micron [$die xMax]]
set height [micron [$die yMax]]
set core [$block getCoreArea]
set core_left [micron [$core xMin]]
set core_bottom [micron [$core yMin]]
set core_right [micron [$core xMax]]
set core_top [micron [$core yMax]]
set core_width [expr {$core_right - $core_left}]

proc place_block {inst x y orientation} {
  # Macro and partition pins are on the M4 and M5 pitch of 48 nm, so origins keep to it, inward.
  global core_bottom
  set step 0.048
  set y [expr {$y - $core_bottom < 0.001 ? ceil($y / $step - 0.001) * $step : floor($y / $step + 0.001) * $step}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# MACROS
if {$level eq "frb_quarter"} {
  # Lane l owns the window from l/8 to (l+1)/8 of the width: its logic to the west, its SRAM at the east end.
  set window [expr {$core_width / $sram_count}]
  set lanes {}
  foreach inst [macros_of $sram_master] {
    if {![regexp {(\d+)} [$inst getName] -> lane]} {
      error "SRAM [$inst getName] names no lane"
    }
    dict set lanes $lane $inst
  }
  set expected {}
  for {set lane 0} {$lane < $sram_count} {incr lane} {
    lappend expected $lane
  }
  if {[lsort -integer [dict keys $lanes]] ne $expected} {
    error "expected the SRAMs of lanes $expected, found [dict keys $lanes]"
  }
  dict for {lane inst} $lanes {
    set master [$inst getMaster]
    set macro_width [micron [$master getWidth]]
    set x [expr {min($core_right - $macro_width, $core_left + [snap [expr {($lane + 1) * $window - $macro_width}] 0.054])}]
    set y [expr {$sram_edge eq "south" ? $core_bottom : $core_top - [micron [$master getHeight]]}]
    place_block $inst $x $y $sram_orientation
  }
} elseif {$level eq "frb_replay"} {
  foreach {master_name side end orientation} $macro_plan {
    set found [macros_of $master_name]
    if {[llength $found] != 1} {
      error "expected one $master_name, found [llength $found]"
    }
    set inst [lindex $found 0]
    set master [$inst getMaster]
    set x [expr {$side eq "west" ? $core_left : $core_right - [micron [$master getWidth]]}]
    set y [expr {$end eq "south" ? $core_bottom : $core_top - [micron [$master getHeight]]}]
    place_block $inst $x $y $orientation
  }
} else {
  # Stacked from the south band up, each partition centred between the columns.
  set y [expr {$core_bottom + $band_south}]
  set gaps [list $channel_pair $channel_middle $channel_middle $channel_pair 0.0]
  foreach {orientation name} [lreverse $strips] gap $gaps {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no partition $name"
    }
    set master [$inst getMaster]
    set x [expr {floor(($width - [micron [$master getWidth]]) / 2.0 / $grid_x + 1e-6) * $grid_x}]
    place_block $inst $x $y $orientation
    set y [expr {$y + [micron [$master getHeight]] + $gap}]
  }
}

# COLUMN FENCES
# The boundary registers would drift toward the partition pins that they drive or read, and leave
# their port wires to cross the die. Each strip's registers and their buffers are held in the
# stretch of its column level with that strip, from the middle of the gap below it to the middle
# of the gap above, so that every lane wire starts and ends beside its own quarter.
source flow/pin_plan.tcl
set rows [pin_rows $pin_plan]

if {[llength $partitions] > 0} {
  set strip_left [micron [[[$block findInst u_quarter0] getBBox] xMin]]
  set strip_right [micron [[[$block findInst u_quarter0] getBBox] xMax]]
  set units [$tech getDbUnitsPerMicron]
  set stacked {}
  foreach name [dict keys $strips] {
    set box [[$block findInst $name] getBBox]
    lappend stacked [list $name [micron [$box yMin]] [micron [$box yMax]]]
  }
  set stacked [lsort -real -index 1 $stacked]
  set stretches {}
  for {set i 0} {$i < [llength $stacked]} {incr i} {
    lassign [lindex $stacked $i] name bottom top
    set low [expr {$i == 0 ? $core_bottom : ([lindex $stacked $i-1 2] + $bottom) / 2.0}]
    set high [expr {$i == [llength $stacked] - 1 ? $core_top : ($top + [lindex $stacked $i+1 1]) / 2.0}]
    dict set stretches $name [list [snap $low $row_height] [snap $high $row_height]]
  }

  foreach {side direction pattern left right} [list \
      west INPUT west_* $core_left [expr {$strip_left - $macro_halo}] \
      east OUTPUT east_* [expr {$strip_right + $macro_halo}] $core_right] {
    dict for {name stretch} $stretches {
      if {![dict exists $rows [list $side $name]]} {
        continue
      }
      lassign $stretch low high
      set region [odb::dbRegion_create $block ${side}_column_$name]
      odb::dbBox_create $region [expr {round($left * $units)}] [expr {round($low * $units)}] [expr {round($right * $units)}] [expr {round($high * $units)}]
      set group [odb::dbGroup_create $region ${side}_column_$name]
      set registers 0
      set buffers 0
      dict for {inst role} [boundary_cells $direction $pattern [dict get $rows [list $side $name]]] {
        if {[$inst getGroup] ne "NULL"} {
          continue
        }
        $group addInst $inst
        if {$role eq "register"} {
          incr registers
        } else {
          incr buffers
        }
      }
      puts [format "FENCE %s column beside %-10s %.2f to %.2f um, %d registers and %d buffers" $side $name $low $high $registers $buffers]
    }
  }

  # RESET COPIES
  # A register whose loads, through at most one inverter, all lie in one fence joins it, so that a
  # column stretch's reset copy stands among the registers that it resets.
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set groups {}
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set other [$load getInst]
        set onward [list $other]
        if {[string match INV* [[$other getMaster] getName]]} {
          set onward [lmap next [[[$other findITerm Y] getNet] getITerms] {
            if {[$next isInputSignal]} {$next getInst} else continue
          }]
        }
        foreach cell $onward {
          lappend groups [$cell getGroup]
          incr loads
        }
      }
    }
    set groups [lsort -unique $groups]
    if {$loads >= 16 && [llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
      [lindex $groups 0] addInst $inst
      puts "FENCE [$inst getName] joins [[lindex $groups 0] getName] with its $loads loads"
    }
  }
}

# REGROUPING LINK
# The link reads the grouping pins of all four quarters and drives the replay partition's transfer
# pins. Left to the placer, its cells split between the pair channels and the middle channel, and its
# deepest path (head of the entry queue to the transfer mask) crossed a quarter four times. Its
# registers and the logic that serves only them are fenced beside the replay partition, level with
# its centre, which lies halfway between the two pair channels.
proc feeds_only {inst members} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
        return 0
      }
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      return 0
    }
  }
  return 1
}

if {[llength $partitions] > 0} {
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $link_registers [$inst getName]]} {
      dict set members [$inst getName] $inst
    }
  }
  if {[dict size $members] == 0} {
    error "no register matches $link_registers"
  }
  set registers [dict size $members]

  # Grow the set backwards by every cell whose loads all lie in it, up to registers and partitions.
  set grown 1
  while {$grown} {
    set grown 0
    dict for {name inst} $members {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach source [$net getITerms] {
          set cell [$source getInst]
          set master [$cell getMaster]
          if {![$source isOutputSignal] || [dict exists $members [$cell getName]] ||
              [$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]} {
            continue
          }
          if {[feeds_only $cell $members]} {
            dict set members [$cell getName] $cell
            set grown 1
          }
        }
      }
    }
  }

  set area 0.0
  dict for {name inst} $members {
    set area [expr {$area + [scan_size_area [$inst getMaster]]}]
  }
  set replay_box [[$block findInst $link_beside] getBBox]
  set flank_left [expr {[micron [$replay_box xMax]] + $macro_halo}]
  set flank_right [expr {$strip_right - $macro_halo}]
  if {$link_side eq "west"} {
    set flank_right [expr {[micron [$replay_box xMin]] - $macro_halo}]
    set flank_left [expr {$strip_left + $macro_halo}]
  }
  set site_width [micron [[[lindex [$block getRows] 0] getSite] getWidth]]
  set fence_area [expr {$area / $link_utilisation}]
  set fence_width [expr {min(ceil(sqrt($fence_area) / $site_width) * $site_width, $flank_right - $flank_left)}]
  set fence_height [expr {ceil($fence_area / $fence_width / $row_height) * $row_height}]
  set middle [expr {([micron [$replay_box yMin]] + [micron [$replay_box yMax]]) / 2.0}]
  set fence_low [snap [expr {$middle - $fence_height / 2.0}] $row_height]
  set fence_left [expr {$link_side eq "west" ? $flank_right - $fence_width : $flank_left}]
  set fence_left [expr {ceil(($fence_left - $core_left) / $site_width - 1e-6) * $site_width + $core_left}]

  set region [odb::dbRegion_create $block regroup_link]
  odb::dbBox_create $region [expr {round($fence_left * $units)}] [expr {round($fence_low * $units)}] \
    [expr {round(($fence_left + $fence_width) * $units)}] [expr {round(($fence_low + $fence_height) * $units)}]
  set group [odb::dbGroup_create $region regroup_link]
  dict for {name inst} $members {
    $group addInst $inst
  }
  puts [format "FENCE regrouping link %.2f x %.2f um at (%.2f, %.2f), %d registers and %d other cells, %.1f um2" \
    $fence_width $fence_height $fence_left $fence_low $registers [expr {[dict size $members] - $registers}] $area]
}

proc free_intervals {edge span} {
  # Stretches of an edge within the span, less the macros flush with it and their halo.
  global width height macro_halo core_left core_bottom core_right core_top
  set block [ord::get_db_block]
  set along_x [expr {$edge in {north south}}]
  if {$span eq "all"} {
    set intervals [list [list 0.0 [expr {$along_x ? $width : $height}]]]
  } else {
    set box [[$block findInst $span] getBBox]
    set intervals [list [expr {$along_x ? [list [micron [$box xMin]] [micron [$box xMax]]] : [list [micron [$box yMin]] [micron [$box yMax]]]}]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set flush [dict create \
      north [expr {[micron [$box yMax]] >= $core_top - 0.001}] \
      south [expr {[micron [$box yMin]] <= $core_bottom + 0.001}] \
      west [expr {[micron [$box xMin]] <= $core_left + 0.001}] \
      east [expr {[micron [$box xMax]] >= $core_right - 0.001}]]
    if {![dict get $flush $edge]} {
      continue
    }
    if {$along_x} {
      set cut_low [expr {[micron [$box xMin]] - $macro_halo}]
      set cut_high [expr {[micron [$box xMax]] + $macro_halo}]
    } else {
      set cut_low [expr {[micron [$box yMin]] - $macro_halo}]
      set cut_high [expr {[micron [$box yMax]] + $macro_halo}]
    }
    set next {}
    foreach interval $intervals {
      lassign $interval low high
      if {$cut_high <= $low || $cut_low >= $high} {
        lappend next $interval
        continue
      }
      if {$cut_low > $low} {
        lappend next [list $low $cut_low]
      }
      if {$cut_high < $high} {
        lappend next [list $cut_high $high]
      }
    }
    set intervals $next
  }
  return $intervals
}

# PIN ROWS
# Each row is spread evenly over its free stretches of the edge.

set units [$tech getDbUnitsPerMicron]
dict for {key names} $rows {
  lassign $key edge span
  set vertical_edge [expr {$edge in {west east}}]
  set layer_name [expr {$vertical_edge ? $pin_layer_horizontal : $pin_layer_vertical}]
  set layer [$tech findLayer $layer_name]
  set tracks [$block findTrackGrid $layer]
  set coordinates [expr {$vertical_edge ? [$tracks getGridY] : [$tracks getGridX]}]
  set origin [micron [lindex $coordinates 0]]
  set step [micron [expr {[lindex $coordinates 1] - [lindex $coordinates 0]}]]
  set spacing [expr {int(round($pin_pitch / $step))}]

  set intervals [free_intervals $edge $span]
  if {$vertical_edge} {
    set intervals [lreverse [lmap interval $intervals {lreverse $interval}]]
  }
  set total 0.0
  foreach interval $intervals {
    set total [expr {$total + abs([lindex $interval 1] - [lindex $interval 0])}]
  }
  set count [llength $names]
  set share [expr {$total / $count}]
  if {$share < $pin_pitch} {
    error [format "%d pins on the %s edge (%s) need %.1f um, %.1f um is free" $count $edge $span [expr {$count * $pin_pitch}] $total]
  }

  set previous ""
  set index 0
  set interval_index 0
  set passed 0.0
  foreach name $names {
    set target [expr {($index + 0.5) * $share}]
    while {1} {
      lassign [lindex $intervals $interval_index] start end
      set length [expr {abs($end - $start)}]
      if {$target - $passed <= $length || $interval_index == [llength $intervals] - 1} {
        break
      }
      set passed [expr {$passed + $length}]
      incr interval_index
    }
    set direction [expr {$end >= $start ? 1 : -1}]
    set position [expr {$start + $direction * ($target - $passed)}]
    set track [expr {int(round(($position - $origin) / $step))}]
    if {$previous ne "" && $direction * ($track - $previous) < $spacing} {
      set track [expr {$previous + $direction * $spacing}]
    }
    set previous $track
    set along [expr {$origin + $track * $step}]
    set half [expr {$pin_length / 2.0}]
    switch $edge {
      north {set location [list $along [expr {$height - $half}]]}
      south {set location [list $along $half]}
      west {set location [list $half $along]}
      east {set location [list [expr {$width - $half}] $along]}
    }
    set thickness [micron [$layer getWidth]]
    set size [expr {$vertical_edge ? [list $pin_length $thickness] : [list $thickness $pin_length]}]
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr index
  }
  puts [format "PINS %-5s %-10s %4d pins on %s, %.3f um apart" $edge $span $count $layer_name $share]
}

save_stage 2_io

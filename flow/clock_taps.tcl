set block [ord::get_db_block]

proc centre_of {box} {
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc span_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}

proc place_trunk_buffer {name cell loads location} {
  # A buffer in front of the given load pins, at its computed place. One that falls in a fence
  # joins it, since the legaliser keeps every other cell out of a fence.
  set inst [get_full_name [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
    -buffer_name ${name}_ -net_name ${name}_net_]]
  set block [ord::get_db_block]
  lassign $location x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [micron [$box xMin]] && $x <= [micron [$box xMax]] && $y >= [micron [$box yMin]] && $y <= [micron [$box yMax]]} {
        [$block findGroup [$region getName]] addInst [$block findInst $inst]
        return $inst
      }
    }
  }
  return $inst
}

proc output_net {inst} {
  return [get_full_name [get_nets -of_objects [get_pins $inst/Y]]]
}

proc match_taps {estimate} {
  # Taps are matched at their buffers' inputs, where the arrival does not depend on the load that
  # the clock tree hangs on each tap. The latest tap without delay sets the aim. An early tap gets
  # a delay cell in front of it, which then steps up the ladder of delay cells, and a new one once
  # the last is at the top. A tap that overshoots steps back down once and stays there, or loses
  # its last cell if that is the least one. A tap gets no new cell, and loses none, for less than
  # half the measured delay of the first rung. Cells already in front of a tap count as its
  # own, so the matching can run again once the routes are known.
  global trunk_delay_cells trunk_tolerance trunk_rounds
  set block [ord::get_db_block]
  set tap_buffers {}
  set tap_places {}
  set added {}
  set rungs {}
  foreach inst [$block getInsts] {
    if {![regexp {^trunk_tap_(.*)_[0-9]+$} [$inst getName] -> name]} {
      continue
    }
    dict set tap_buffers $name [$inst getName]
    lassign [$inst getLocation] x y
    dict set tap_places $name [list [micron $x] [micron $y]]
    set chain {}
    set pin [$inst findITerm A]
    while 1 {
      set driver ""
      foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match trunk_delay_* [[$iterm getInst] getName]]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set chain [linsert $chain 0 [$driver getName]]
      set pin [$driver findITerm A]
    }
    if {[llength $chain] > 0} {
      dict set added $name $chain
      dict set rungs $name [lsearch $trunk_delay_cells [[[$block findInst [lindex $chain end]] getMaster] getName]]
    }
    unset_dont_touch [get_cells [concat [list [$inst getName]] $chain]]
    unset_dont_touch [get_nets -of_objects [get_pins [$inst getName]/A]]
  }

  set settled {}
  set last_miss {}
  set fresh {}
  set least_step 20.0
  for {set round 0} {$round < $trunk_rounds} {incr round} {
    estimate_parasitics $estimate
    set arrivals {}
    dict for {name inst} $tap_buffers {
      dict set arrivals $name [get_property [get_pins $inst/A] arrival_max_rise]
    }
    set undelayed [lmap name [dict keys $arrivals] {expr {[dict exists $added $name] ? [continue] : [dict get $arrivals $name]}}]
    set aim [tcl::mathfunc::max {*}$undelayed]
    set gains [lmap name $fresh {expr {[dict get $arrivals $name] - [dict get $before $name]}}]
    if {[llength $gains] > 0} {
      set least_step [expr {max(1.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
    }
    set fresh {}
    set before $arrivals
    set changes 0
    dict for {name arrival} $arrivals {
      set miss [expr {$aim - $arrival}]
      if {[dict exists $settled $name]} {
        continue
      }
      set rung [expr {[dict exists $rungs $name] ? [dict get $rungs $name] : -1}]
      set top [expr {$rung < 0 || $rung == [llength $trunk_delay_cells] - 1}]
      if {$miss > ($top ? max($trunk_tolerance, $least_step / 2.0) : $trunk_tolerance)} {
        dict set last_miss $name $miss
        if {$top} {
          set tap [dict get $tap_buffers $name]
          set inst [place_trunk_buffer trunk_delay_$name [lindex $trunk_delay_cells 0] [get_pins $tap/A] [dict get $tap_places $name]]
          dict lappend added $name $inst
          dict set rungs $name 0
          lappend fresh $name
        } else {
          replace_cell [lindex [dict get $added $name] end] [lindex $trunk_delay_cells [incr rung]]
          dict set rungs $name $rung
        }
        incr changes
      } elseif {$miss < -$trunk_tolerance && $rung > 0} {
        # An overshoot is taken back only where the tap lay nearer the aim before the last step.
        if {![dict exists $last_miss $name] || [dict get $last_miss $name] < -$miss} {
          replace_cell [lindex [dict get $added $name] end] [lindex $trunk_delay_cells [incr rung -1]]
          dict set rungs $name $rung
          incr changes
        }
        dict set settled $name 1
      } elseif {$miss < -$trunk_tolerance && [dict exists $added $name] && \
          ([dict exists $last_miss $name] ? [dict get $last_miss $name] < -$miss : -$miss > $least_step / 2.0)} {
        # The last cell is the least one and overshoots by more than the miss before it, so it comes out again.
        set chain [dict get $added $name]
        remove_buffers [list [lindex $chain end]]
        set chain [lrange $chain 0 end-1]
        if {[llength $chain] > 0} {
          dict set added $name $chain
          dict set rungs $name [lsearch $trunk_delay_cells [[[$block findInst [lindex $chain end]] getMaster] getName]]
        } else {
          set added [dict remove $added $name]
          set rungs [dict remove $rungs $name]
        }
        dict set settled $name 1
        incr changes
      }
    }
    puts [format "TRUNK round %d: taps from %.1f to %.1f ps at their inputs, aim %.1f ps, %d changes" \
      $round [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $aim $changes]
    if {$changes == 0} {
      break
    }
  }

  # Every trunk cell is legalised and fixed, and repair leaves the taps and delay cells alone.
  detailed_placement
  set cells [concat [dict values $tap_buffers] {*}[dict values $added]]
  foreach inst $cells {
    [$block findInst $inst] setPlacementStatus FIRM
  }
  set_dont_touch [get_cells $cells]
  foreach inst [concat {*}[dict values $added]] {
    set_dont_touch [get_nets [output_net $inst]]
  }
  return [list $tap_buffers $added]
}

proc tree_registers {net} {
  # Register clock pins below a net, through buffers, inverters, delay cells and clock gates.
  set pins {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[regexp {^(BUF|INV|HB|ICG)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $pins
}

proc mean_arrival {clock pins corner} {
  # Mean clock arrival over at most 200 of the pins, spread evenly, in ps.
  set step [expr {max(1, [llength $pins] / 200)}]
  set total 0.0
  set count 0
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    set total [expr {$total + [clock_arrival $clock [get_pins [lindex $pins $i]] $corner]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc match_trees {estimate} {
  # The top's own registers are clocked as late as the partitions' flops, so that paths between
  # them see the same clock on both sides. The aim is the mean over the partitions of their pin's
  # arrival plus the mean register latency inside them, both at SS, moved by the tap's offset in
  # tree_offsets. Each tap of the top's own
  # registers gets delay cells between its buffer and its tree, on the same ladder as the trunk,
  # until the mean arrival at its registers lies within tree_tolerance of the aim.
  global partitions build trunk_clock trunk_delay_cells tree_driver tree_tolerance tree_rounds tree_offsets
  set block [ord::get_db_block]
  set partition_means {}
  foreach partition $partitions {
    set summary [open $build/$partition/pnr/reports/11_final_summary.txt]
    if {![regexp "${trunk_clock}_mean_ss_ps (\[-0-9.\]+)" [read $summary] -> mean]} {
      error "no mean clock latency of $trunk_clock at SS in $partition's final summary"
    }
    close $summary
    dict set partition_means $partition $mean
  }

  set partition_pins {}
  set tap_buffers {}
  set chains {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin [get_pins -quiet [$inst getName]/$trunk_clock]
      if {[llength $pin] > 0} {
        lappend partition_pins [list $pin [dict get $partition_means [$master getName]]]
      }
    } elseif {[regexp {^trunk_tap_(.*)_[0-9]+$} [$inst getName] -> name]} {
      set net [[$inst findITerm Y] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
      if {[llength $loads] == 1 && [[[lindex $loads 0] getMaster] isBlock]} {
        continue
      }
      dict set tap_buffers $name [$inst getName]
      set chain {}
      while {[llength $loads] == 1 && [string match trunk_tree_* [[lindex $loads 0] getName]]} {
        set cell [lindex $loads 0]
        lappend chain [$cell getName]
        set net [[$cell findITerm Y] getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
      }
      dict set chains $name $chain
      unset_dont_touch [get_cells [concat [list [$inst getName]] $chain]]
      foreach cell $chain {
        unset_dont_touch [get_nets [output_net $cell]]
      }
    }
  }
  if {[llength $partition_pins] == 0} {
    error "no partition clock pin named $trunk_clock"
  }

  set registers {}
  dict for {name inst} $tap_buffers {
    dict set registers $name [tree_registers [[[$block findInst $inst] findITerm Y] getNet]]
  }

  set settled {}
  set last_miss {}
  for {set round 0} {$round < $tree_rounds} {incr round} {
    estimate_parasitics $estimate
    set aim 0.0
    foreach pair $partition_pins {
      lassign $pair pin mean
      set aim [expr {$aim + [clock_arrival $trunk_clock $pin ss] + $mean}]
    }
    set aim [expr {$aim / [llength $partition_pins]}]
    set changes 0
    set report {}
    dict for {name inst} $tap_buffers {
      set chain [dict get $chains $name]
      set offset 0.0
      foreach {pattern value} $tree_offsets {
        if {[string match $pattern $name]} {
          set offset $value
        }
      }
      set miss [expr {$aim + $offset - [mean_arrival $trunk_clock [dict get $registers $name] ss]}]
      lappend report [format "%s %+.1f" $name $miss]
      if {[dict exists $settled $name]} {
        continue
      }
      # The chain runs from the tap to a fixed driver in front of the tree. New delay cells join it at the
      # tap's end, where each drives only the small input of the next, so every rung adds a like step.
      set head [expr {[llength $chain] > 0 ? [lindex $chain 0] : ""}]
      set rung [expr {$head eq "" ? -1 : [lsearch $trunk_delay_cells [[[$block findInst $head] getMaster] getName]]}]
      if {$miss > $tree_tolerance} {
        dict set last_miss $name $miss
        if {$rung < 0 || $rung == [llength $trunk_delay_cells] - 1} {
          set net [get_nets -of_objects [get_pins $inst/Y]]
          set loads [get_pins -of_objects $net -filter "direction == input"]
          set cell_type [expr {$head eq "" ? $tree_driver : [lindex $trunk_delay_cells 0]}]
          # The tree below may be kept from repair, which also bars a buffer in front of it.
          set kept [lmap pin $loads {
            set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            expr {[$load isDoNotTouch] ? $load : [continue]}
          }]
          foreach load $kept {
            $load setDoNotTouch 0
          }
          lassign [[$block findInst $inst] getLocation] x y
          set cell [get_full_name [insert_buffer -buffer_cell $cell_type -load_pins $loads \
            -location [list [micron $x] [micron $y]] -buffer_name trunk_tree_${name}_ -net_name trunk_tree_${name}_net_]]
          foreach load $kept {
            $load setDoNotTouch 1
          }
          set group [[$block findInst $inst] getGroup]
          if {$group ne "NULL"} {
            $group addInst [$block findInst $cell]
          }
          dict set chains $name [linsert $chain 0 $cell]
        } else {
          replace_cell $head [lindex $trunk_delay_cells [expr {$rung + 1}]]
        }
        incr changes
      } elseif {$miss < -$tree_tolerance && $rung >= 0} {
        # An overshoot is taken back only where the tap lay nearer the aim before the last step.
        if {![dict exists $last_miss $name] || [dict get $last_miss $name] < -$miss} {
          if {$rung > 0} {
            replace_cell $head [lindex $trunk_delay_cells [expr {$rung - 1}]]
          } else {
            remove_buffers [list $head]
            dict set chains $name [lrange $chain 1 end]
          }
          incr changes
        }
        dict set settled $name 1
      }
    }
    puts [format "TREES round %d: aim %.1f ps at SS, misses %s, %d changes" $round $aim [join $report ", "] $changes]
    if {$changes == 0} {
      break
    }
  }

  detailed_placement
  set cells [concat {*}[dict values $chains]]
  foreach cell $cells {
    [$block findInst $cell] setPlacementStatus FIRM
    set_dont_touch [get_nets [output_net $cell]]
  }
  if {[llength $cells] > 0} {
    set_dont_touch [get_cells $cells]
  }
  return $chains
}

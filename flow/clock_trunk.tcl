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

# CLOCK AND SINKS
# Every load of the clock port is a partition pin, a register or a clock gate. A buffer there
# would mean that the net was repaired before, and the trunk would sit behind it.
set clock_bterm [$block findBTerm $trunk_clock]
set clock_net [$clock_bterm getNet]
set port_xy [centre_of [$clock_bterm getBBox]]
set partition_pins {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin_name [$inst getName]/[[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    dict set partition_pins [$inst getName] [list $pin_name [centre_of [$iterm getBBox]]]
  } elseif {[regexp {^(DFF|SDF|ICG)} [$master getName]]} {
    lassign [$inst getLocation] x y
    lappend sinks [list $pin_name [micron $x] [micron $y]]
  } else {
    error "$trunk_clock already drives [$master getName] [$inst getName]; the trunk must start at the port"
  }
}

# GEOMETRY
# Strips from north to south, and the channel between each pair of them.
set names [dict keys $strips]
set channels {}
for {set i 0} {$i < [llength $names] - 1} {incr i} {
  set upper [span_of [lindex $names $i]]
  set lower [span_of [lindex $names $i+1]]
  lappend channels [expr {([lindex $upper 1] + [lindex $lower 3]) / 2.0}]
}
lassign $channels pair_north middle_north middle_south pair_south
set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [micron [expr {([$die xMin] + [$die xMax]) / 2}]]
set north_strip [span_of [lindex $names 0]]
set strip_left [lindex $north_strip 0]
set strip_right [lindex $north_strip 2]
set strip_top [lindex $north_strip 3]
set strip_bottom [lindex [span_of [lindex $names end]] 1]
lassign [span_of $link_beside] replay_left replay_bottom replay_right replay_top
set replay_middle [expr {($replay_bottom + $replay_top) / 2.0}]
set west_flank [list [expr {($strip_left + $replay_left) / 2.0}] $replay_middle]
set east_flank [list [expr {($replay_right + $strip_right) / 2.0}] $replay_middle]

# TAP POINTS
# One tap for each stretch of the boundary columns, one for each flank of the replay strip and
# one for each band. A register joins the tap nearest to it.
set taps {}
foreach region [$block getRegions] {
  if {[regexp {^(west|east)_column_} [$region getName]]} {
    dict set taps [$region getName] [centre_of [lindex [$region getBoundaries] 0]]
  }
}
dict set taps west_flank $west_flank
dict set taps east_flank $east_flank
dict set taps north_band [list $centre_x [expr {($strip_top + [micron [$core yMax]]) / 2.0}]]
dict set taps south_band [list $centre_x [expr {([micron [$core yMin]] + $strip_bottom) / 2.0}]]

# A tap with fewer than tap_least_sinks registers would get no tree of its own, so it is dropped
# and its registers go to the next nearest tap.
while 1 {
  set members {}
  foreach sink $sinks {
    lassign $sink pin x y
    set best ""
    dict for {name xy} $taps {
      set distance [expr {abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    dict lappend members $best $pin
  }
  set small [lmap name [dict keys $members] {expr {[llength [dict get $members $name]] < $tap_least_sinks ? $name : [continue]}}]
  if {[llength $small] == 0} {
    break
  }
  foreach name $small {
    set taps [dict remove $taps $name]
  }
}

# TREE
# Each node is a buffer with its parent and place. The root stands at the port and drives the block
# centre on M6. The centre buffers stand in the middle channels straight north and south of it and
# drive the M7 trunks over quarters 1 and 2 to the pair channels. There a split buffer feeds the two
# quarters and the band, and an arm on each side runs along the channel to the columns. Each centre
# buffer also feeds one flank of the replay strip, whose taps the matching below delays to the others.
# Buffer delay is most of the trunk's time at SS, so no stage stands where x24 cells meet their slew
# limit without it.
lassign $port_xy port_x port_y
set west_x [lindex [centre_of [lindex [[$block findRegion west_column_$link_beside] getBoundaries] 0]] 0]
set east_x [lindex [centre_of [lindex [[$block findRegion east_column_$link_beside] getBoundaries] 0]] 0]
set nodes [dict create \
  root         [list {} [list [expr {max($port_x, [micron [$core xMin]] + 1.0)}] $port_y]] \
  centre_north [list root [list $centre_x $middle_north]] \
  centre_south [list root [list $centre_x $middle_south]] \
  pair_north   [list centre_north [list $centre_x $pair_north]] \
  pair_south   [list centre_south [list $centre_x $pair_south]] \
  split_north  [list pair_north [list $centre_x $pair_north]] \
  split_south  [list pair_south [list $centre_x $pair_south]] \
  arm_west_north [list pair_north [list $west_x $pair_north]] \
  arm_east_north [list pair_north [list $east_x $pair_north]] \
  arm_west_south [list pair_south [list $west_x $pair_south]] \
  arm_east_south [list pair_south [list $east_x $pair_south]] \
  strip_west   [list centre_north $west_flank] \
  strip_east   [list centre_south $east_flank]]

proc parent_of {x y column} {
  # The node that feeds a tap at (x, y): a column stretch from its arm, anything else beside the
  # quarters from the split, and the replay strip from its own branch.
  global replay_top replay_bottom centre_x
  set side [expr {$x < $centre_x ? "west" : "east"}]
  if {$y > $replay_top || $y < $replay_bottom} {
    set half [expr {$y > $replay_top ? "north" : "south"}]
    return [expr {$column ? "arm_${side}_$half" : "split_$half"}]
  }
  return strip_$side
}

# TAPS OF THE TOP'S OWN REGISTERS
set tap_buffers {}
set tap_places {}
set children {}
dict for {name pins} $members {
  lassign [dict get $taps $name] x y
  set inst [place_trunk_buffer trunk_tap_$name $tap_buffer [get_pins $pins] [list $x $y]]
  dict set tap_buffers $name $inst
  dict set tap_places $name [list $x $y]
  dict lappend children [parent_of $x $y [string match *_column_* $name]] [get_pins $inst/A]
}

# TAPS OF THE PARTITIONS
# Each partition's tap buffer stands just off the partition edge nearest its clock pin.
dict for {name value} $partition_pins {
  lassign $value pin xy
  lassign $xy x y
  lassign [span_of $name] left bottom right top
  set offset [expr {$macro_halo + 1.0}]
  set moves [list \
    [expr {$x - $left}] [list [expr {$left - $offset}] $y] \
    [expr {$right - $x}] [list [expr {$right + $offset}] $y] \
    [expr {$y - $bottom}] [list $x [expr {$bottom - $offset}]] \
    [expr {$top - $y}] [list $x [expr {$top + $offset}]]]
  set nearest ""
  foreach {distance place} $moves {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set xy $place
    }
  }
  set inst [place_trunk_buffer trunk_tap_$name $tap_buffer [get_pins $pin] $xy]
  dict set tap_buffers $name $inst
  dict set tap_places $name $xy
  dict lappend children [parent_of {*}$xy 0] [get_pins $inst/A]
}

# TRUNK BUFFERS
# Built from the leaves up, each node in front of its children's inputs. A node without
# children is left out.
set trunk_buffers {}
set pending [dict keys $nodes]
while {[llength $pending] > 0} {
  set next {}
  foreach node $pending {
    set waiting 0
    foreach {other value} $nodes {
      if {[lindex $value 0] eq $node && $other in $pending} {
        set waiting 1
      }
    }
    if {$waiting} {
      lappend next $node
      continue
    }
    if {[dict exists $children $node]} {
      lassign [dict get $nodes $node] parent xy
      set inst [place_trunk_buffer trunk_$node $trunk_buffer [dict get $children $node] $xy]
      dict set trunk_buffers $node $inst
      dict lappend children $parent [get_pins $inst/A]
    }
  }
  set pending $next
}

# RULES
# The nets between trunk buffers route on M6 and M7 at twice the width and spacing. They get the
# rule before the matching, so that the estimates see it, and the trunk is legalised first.
if {[$block findNonDefaultRule trunk_rule] eq "NULL"} {
  set layers [string map {- :} $trunk_layers]
  create_ndr -name trunk_rule -width [list $layers *2] -spacing [list $layers *2]
}
foreach inst [dict values $trunk_buffers] {
  assign_ndr -ndr trunk_rule -net [output_net $inst]
}
detailed_placement

# TAP MATCHING
set_propagated_clock [get_clocks $trunk_clock]
set estimate -placement
if {$trunk_match_routes} {
  # The placement estimate prices these long nets far from their routes, so the trunk is matched
  # on a trial global route. The few nets of new delay cells are too short to matter unrouted.
  keep_trunk_routes
  global_route -allow_congestion
  set estimate -global_routing
}
lassign [match_taps $estimate] tap_buffers added

# PLACES
# The trunk buffers are fixed and kept from repair, with their nets and the partitions' tap nets.
foreach inst [dict values $trunk_buffers] {
  [$block findInst $inst] setPlacementStatus FIRM
  set_dont_touch [get_nets [output_net $inst]]
}
set_dont_touch [get_cells [dict values $trunk_buffers]]
dict for {name inst} $tap_buffers {
  if {[dict exists $partition_pins $name]} {
    set_dont_touch [get_nets [output_net $inst]]
  }
}

# TAP NETS
# The tree builder runs on the nets of the top's own taps, on the nets behind their clock gates,
# which would otherwise get no tree, and on the nets of the other clocks' ports.
set ::trunk_nets {}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port] && [get_full_name $source] ne $trunk_clock} {
      lappend nets [get_full_name [get_nets -of_objects $source]]
    }
  }
}
dict for {name inst} $tap_buffers {
  if {![dict exists $partition_pins $name]} {
    lappend nets [output_net $inst]
  }
}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lappend ::trunk_nets $net
  foreach iterm [[$block findNet $net] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [[$out getNet] getName]
        }
      }
    }
  }
}

estimate_parasitics $estimate
puts [format "%-28s %8s %8s %6s %6s" tap x y sinks delays]
dict for {name inst} $tap_buffers {
  lassign [[$block findInst $inst] getLocation] x y
  set count [expr {[dict exists $members $name] ? [llength [dict get $members $name]] : 1}]
  set delays [expr {[dict exists $added $name] ? [llength [dict get $added $name]] : 0}]
  puts [format "%-28s %8.2f %8.2f %6d %6d  %.1f ps at the input" $name [micron $x] [micron $y] $count $delays \
    [get_property [get_pins $inst/A] arrival_max_rise]]
}
puts "TRUNK [dict size $tap_buffers] taps, [llength [dict values $trunk_buffers]] trunk buffers, [llength [concat {*}[dict values $added]]] delay buffers, [llength $::trunk_nets] nets for the tree builder"

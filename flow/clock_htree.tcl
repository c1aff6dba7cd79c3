source flow/clock_taps.tcl

proc placeable {x y} {
  # Inside the core and clear of every partition and its halo.
  global keepouts core_box
  lassign $core_box left bottom right top
  if {$x < $left + 1.0 || $x > $right - 1.0 || $y < $bottom + 1.0 || $y > $top - 1.0} {
    return 0
  }
  foreach box $keepouts {
    lassign $box box_left box_bottom box_right box_top
    if {$x > $box_left && $x < $box_right && $y > $box_bottom && $y < $box_top} {
      return 0
    }
  }
  return 1
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc fold {start end lengths} {
  # Places after each length but the last, walking from start, so that the last length ends at
  # end. Where end lies nearer than the lengths add up to, the walk turns back through the
  # channels and columns, which keeps every branch as long as the column branches. The miss of
  # the last length, in um, comes with the places.
  set points {}
  set here $start
  for {set k 0} {$k < [llength $lengths] - 1} {incr k} {
    set radius [lindex $lengths $k]
    set rest [lrange $lengths $k+1 end]
    set far [tcl::mathop::+ {*}$rest]
    set near [expr {max(0.0, 2 * [tcl::mathfunc::max {*}$rest] - $far)}]
    set best ""
    set least 0.0
    for {set t [expr {-$radius}]} {$t <= $radius} {set t [expr {$t + 0.25}]} {
      foreach sign {1 -1} {
        set point [list [expr {[lindex $here 0] + $t}] [expr {[lindex $here 1] + $sign * ($radius - abs($t))}]]
        if {![placeable {*}$point]} {
          continue
        }
        set reach [distance $point $end]
        set cost [expr {100.0 * (max(0.0, $reach - $far) + max(0.0, $near - $reach)) + 0.01 * ($far - $reach)}]
        if {$best eq "" || $cost < $least} {
          set best $point
          set least $cost
        }
      }
    }
    if {$best eq ""} {
      return [list {} 1e9]
    }
    lappend points $best
    set here $best
  }
  return [list $points [expr {abs([distance $here $end] - [lindex $lengths end])}]]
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
    set group [expr {[$inst getGroup] eq "NULL" ? "" : [[$inst getGroup] getName]}]
    lappend sinks [list $pin_name [micron $x] [micron $y] $group]
  } else {
    error "$trunk_clock already drives [$master getName] [$inst getName]; the trunk must start at the port"
  }
}

# GEOMETRY
set names [dict keys $strips]
set channels {}
for {set i 0} {$i < [llength $names] - 1} {incr i} {
  set upper [span_of [lindex $names $i]]
  set lower [span_of [lindex $names $i+1]]
  lappend channels [expr {([lindex $upper 1] + [lindex $lower 3]) / 2.0}]
}
set middle_north [lindex $channels 1]
set middle_south [lindex $channels 2]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_box [list [micron [$core xMin]] [micron [$core yMin]] [micron [$core xMax]] [micron [$core yMax]]]
set centre_x [micron [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [micron [expr {([$die yMin] + [$die yMax]) / 2}]]
set north_strip [span_of [lindex $names 0]]
set strip_left [lindex $north_strip 0]
set strip_right [lindex $north_strip 2]
lassign [span_of $link_beside] replay_left replay_bottom replay_right replay_top
set replay_middle [expr {($replay_bottom + $replay_top) / 2.0}]
set column_x [dict create \
  west [lindex [centre_of [lindex [[$block findRegion west_column_$link_beside] getBoundaries] 0]] 0] \
  east [lindex [centre_of [lindex [[$block findRegion east_column_$link_beside] getBoundaries] 0]] 0]]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [span_of [$inst getName]] left bottom right top
    set halo [expr {$macro_halo + 0.5}]
    lappend keepouts [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
  }
}

# LEVELS
# The centre level stands in the middle channels straight north and south of the block centre,
# which lies over the replay partition. A root buffer for each half stands at the port, so that
# the two halves are fed by mirrored wires and not by one Steiner tree of the router's choice. Each
# centre buffer drives one branch to the middle of a column half, where the half splits in two at
# every level down to column_leaves evenly spaced leaves. The partitions and flanks are reached
# through branches of the same buffers and first length, folded where their taps lie nearer.
set half_height [expr {[lindex $core_box 3] - $centre_y}]
set depth [expr {round(log($column_leaves) / log(2))}]
if {2 ** $depth != $column_leaves} {
  error "column_leaves must be a power of two, not $column_leaves"
}
set steps {}
for {set level 1} {$level <= $depth} {incr level} {
  lappend steps [expr {$half_height / 2 ** ($level + 1)}]
}
set centre_levels [dict create \
  north [list $centre_x $middle_north] \
  south [list $centre_x $middle_south]]
set branch 0.0
dict for {half xy} $centre_levels {
  dict for {side x} $column_x {
    set middle [expr {$centre_y + ($half eq "north" ? 1 : -1) * $half_height / 2}]
    set branch [expr {max($branch, [distance $xy [list $x $middle]])}]
  }
}
puts [format "HTREE branch %.2f um, then %s um to the leaves" $branch [join [lmap step $steps {format %.2f $step}] ", "]]

# COLUMN LEAVES
set root_xy [list [expr {max([lindex $port_xy 0], [lindex $core_box 0] + 1.0)}] [lindex $port_xy 1]]
set nodes [dict create root_north [list {} $root_xy] root_south [list {} $root_xy]]
set leaves {}
dict for {half xy} $centre_levels {
  set sign [expr {$half eq "north" ? 1 : -1}]
  dict for {side x} $column_x {
    dict set nodes centre_${half}_$side [list root_$half $xy]
    set bottom [expr {$sign > 0 ? $centre_y : $centre_y - $half_height}]
    for {set level 0} {$level <= $depth} {incr level} {
      set count [expr {2 ** $level}]
      for {set i 0} {$i < $count} {incr i} {
        set y [expr {$bottom + ($i + 0.5) * $half_height / $count}]
        set parent [expr {$level == 0 ? "centre_${half}_$side" : "column_${side}_${half}_[expr {$level - 1}]_[expr {$i / 2}]"}]
        if {$level < $depth} {
          dict set nodes column_${side}_${half}_${level}_$i [list $parent [list $x $y]]
          continue
        }
        set region ""
        foreach candidate [$block getRegions] {
          set box [lindex [$candidate getBoundaries] 0]
          if {[string match ${side}_column_* [$candidate getName]] && $y >= [micron [$box yMin]] && $y <= [micron [$box yMax]]} {
            set region [$candidate getName]
          }
        }
        if {$region eq ""} {
          error "no column fence at the leaf ($x, $y)"
        }
        dict set leaves ${region}_$half$i [list $parent [list $x $y] $region $side]
      }
    }
  }
}

# FLANK TAPS
set flanks [dict create \
  west_flank [list [expr {($strip_left + $replay_left) / 2.0}] $replay_middle] \
  east_flank [list [expr {($replay_right + $strip_right) / 2.0}] $replay_middle]]

# REGISTERS
# A column register joins the nearest leaf in its own fence. Every other register joins the nearest
# tap of the top's own, so the bands hang on the column ends and the link on the east flank.
set members {}
foreach sink $sinks {
  lassign $sink pin x y group
  set best ""
  set candidates {}
  dict for {name leaf} $leaves {
    if {$group eq "" || ![string match *_column_* $group] || [lindex $leaf 2] eq $group} {
      lappend candidates $name [lindex $leaf 1]
    }
  }
  if {$group eq "" || ![string match *_column_* $group]} {
    dict for {name xy} $flanks {
      lappend candidates $name $xy
    }
  }
  foreach {name xy} $candidates {
    set reach [distance $xy [list $x $y]]
    if {$best eq "" || $reach < $best_reach} {
      set best $name
      set best_reach $reach
    }
  }
  dict lappend members $best $pin
}

# TAP PLACES
# A partition's tap buffer stands just off the partition edge nearest its clock pin.
set taps {}
dict for {name leaf} $leaves {
  if {[dict exists $members $name]} {
    dict set taps $name [list [lindex $leaf 0] [lindex $leaf 1] [dict get $members $name]]
  }
}
set partition_taps {}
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
  foreach {reach place} $moves {
    if {$nearest eq "" || $reach < $nearest} {
      set nearest $reach
      set xy $place
    }
  }
  dict set partition_taps $name [list $xy $pin]
}

# FOLDED BRANCHES
# The quarters of each half share one branch, whose last buffer forks to both quarter taps. The
# replay partition shares its branch with the flank on its side, and the other flank takes a
# branch from the other half.
set replay_pin_y [lindex [dict get $partition_pins $link_beside] 1 1]
set replay_half [expr {$replay_pin_y >= $centre_y ? "north" : "south"}]
set replay_side [expr {[lindex [dict get $partition_taps $link_beside] 0 0] < $centre_x ? "west" : "east"}]
set groups {}
dict for {name value} $partition_taps {
  if {$name eq $link_beside} {
    continue
  }
  set half [expr {[lindex $value 0 1] >= $centre_y ? "north" : "south"}]
  dict lappend groups quarters_$half $half $name [lindex $value 0] [lindex $value 1]
}
dict lappend groups middle_$replay_half $replay_half $link_beside {*}[dict get $partition_taps $link_beside]
set other_half [expr {$replay_half eq "north" ? "south" : "north"}]
dict for {name xy} $flanks {
  if {![dict exists $members $name]} {
    continue
  }
  set half [expr {[string match ${replay_side}_* $name] ? $replay_half : $other_half}]
  dict lappend groups middle_$half $half $name $xy {}
}
set last_step [lindex $steps end]
dict for {group entries} $groups {
  set half [lindex $entries 0]
  set start [dict get $centre_levels $half]
  set ends [lmap {half name xy pin} $entries {set xy}]

  # The last buffer of the branch stands one step from each of its taps, on the side from which the
  # folded branch turns back least. Folded so, the quarters' branches run beside the column branches,
  # and the router treated them alike. Taken from the far side, where the lengths fitted exactly, a
  # branch over the whole pair channel was routed 50 ps late.
  set first [lindex $ends 0]
  set lengths [concat [list $branch] [lrange $steps 0 end-1]]
  set total [tcl::mathop::+ {*}$lengths]
  set fork ""
  for {set t [expr {-$last_step}]} {$t <= $last_step} {set t [expr {$t + 0.25}]} {
    foreach sign {1 -1} {
      set point [list [expr {[lindex $first 0] + $t}] [expr {[lindex $first 1] + $sign * ($last_step - abs($t))}]]
      if {![placeable {*}$point]} {
        continue
      }
      set miss 0.0
      foreach end $ends {
        set miss [expr {$miss + abs([distance $point $end] - $last_step)}]
      }
      set cost [expr {$miss + 0.01 * abs([distance $start $point] - $total)}]
      if {$fork eq "" || $cost < $fork_cost} {
        set fork $point
        set fork_cost $cost
      }
    }
  }
  if {$fork eq ""} {
    error "no place for the last buffer of $group"
  }
  set points [lindex [fold $start $fork $lengths] 0]
  if {[llength $points] != [llength $lengths] - 1} {
    error "no folded branch for $group"
  }
  set path [concat $points [list $fork]]
  dict set nodes centre_${half}_$group [list root_$half $start]
  set parent centre_${half}_$group
  set previous $start
  set level 0
  foreach point $path {
    dict set nodes ${group}_$level [list $parent $point]
    puts [format "HTREE %-14s %s at (%.2f, %.2f), %.2f um from its parent" $group $level {*}$point [distance $previous $point]]
    set parent ${group}_$level
    set previous $point
    incr level
  }
  foreach {half name xy pin} $entries {
    set loads [expr {$pin ne "" ? [list $pin] : [dict get $members $name]}]
    dict set taps $name [list $parent $xy $loads]
  }
}

# TAP BUFFERS
set tap_buffers {}
set children {}
dict for {name tap} $taps {
  lassign $tap parent xy loads
  set inst [place_trunk_buffer trunk_tap_$name $tap_buffer [get_pins $loads] $xy]
  dict set tap_buffers $name $inst
  dict lappend children $parent [get_pins $inst/A]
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
# The nets between trunk buffers route on M6 and M7, at twice the width and spacing where
# trunk_wide is set. They get the rule before the matching, so that the estimates see it, and the
# trunk is legalised first.
if {$trunk_wide} {
  if {[$block findNonDefaultRule trunk_rule] eq "NULL"} {
    set layers [string map {- :} $trunk_layers]
    create_ndr -name trunk_rule -width [list $layers *2] -spacing [list $layers *2]
  }
  foreach inst [dict values $trunk_buffers] {
    assign_ndr -ndr trunk_rule -net [output_net $inst]
  }
}
detailed_placement

# TAP MATCHING
# The placement estimate prices the trunk on its routing layers as built, where every tap input lies
# within about 9 ps. The router lengthens single branches by up to a tenth, and more where a branch
# crosses a crowded channel, so the taps are matched on a trial global route, and the delay cells
# take up what the routes add.
set_propagated_clock [get_clocks $trunk_clock]
set estimate -placement
estimate_parasitics $estimate
foreach node [lsort [dict keys $trunk_buffers]] {
  set pin [get_pins [dict get $trunk_buffers $node]/A]
  puts [format "HTREE %-26s %7.1f ps at SS, %7.1f ps at FF at the input" $node \
    [clock_arrival $trunk_clock $pin ss] [clock_arrival $trunk_clock $pin ff]]
}
dict for {name inst} $tap_buffers {
  set pin [get_pins $inst/A]
  puts [format "HTREE tap %-34s %7.1f ps at SS, %7.1f ps at FF at the input" $name \
    [clock_arrival $trunk_clock $pin ss] [clock_arrival $trunk_clock $pin ff]]
}
if {$trunk_match_routes} {
  keep_trunk_routes
  global_route -allow_congestion
  set estimate -global_routing
  estimate_parasitics $estimate
  dict for {name inst} $tap_buffers {
    set pin [get_pins $inst/A]
    puts [format "HTREE trial route %-26s %7.1f ps at SS, %7.1f ps at FF at the input" $name \
      [clock_arrival $trunk_clock $pin ss] [clock_arrival $trunk_clock $pin ff]]
  }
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

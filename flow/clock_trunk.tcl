source flow/clock_taps.tcl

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

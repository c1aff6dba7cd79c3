source flow/load.tcl
open_stage 6_global
set_dont_use [repair_dont_use]
set_routing_layers -signal M2-$top_layer

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT DRIVERS
# A partition's output ports drive wires that cross whole partitions at the top, where no repeater
# can stand. A strong buffer at each port lets repair there leave the wire whole. Repair here must
# not shrink it to the port's 4 fF, so it is kept as placed. The top puts its own drivers in before placement.
if {[llength $partitions] == 0} {
  set block [ord::get_db_block]
  set drivers {}
  buffer_ports -outputs -buffer_cell $drive_buffer
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [get_cells [[$iterm getInst] getName]]
        }
      }
    }
  }
  set_dont_touch $drivers
  puts "DRIVERS [llength $drivers] buffers kept at the partition's output ports"

  # An input that fans out into logic would load the top's wire with every gate it reaches.
  buffer_ports -inputs
  detailed_placement
}

# LANE REPEATERS
# A lane wire longer than lane_reach would break the slew limit even from a strong driver. It gets
# one repeater in the channel or band beside the wire's column end, where its path turns onto or
# off the column's row, placed so that it splits the wire into halves.
if {[llength $partitions] > 0} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set spans {}
  foreach name [dict keys $strips] {
    set box [[$block findInst $name] getBBox]
    lappend spans [list [micron [$box yMin]] [micron [$box yMax]]]
  }
  set edges [list [micron [$core yMin]]]
  foreach span [lsort -real -index 0 $spans] {
    lappend edges {*}$span
  }
  lappend edges [micron [$core yMax]]

  set repeaters {}
  foreach pin [get_pins $lane_pins] {
    set dbnet [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    set column_end ""
    set block_end ""
    foreach iterm [$dbnet getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set block_end $iterm
      } else {
        set column_end $iterm
      }
    }
    if {$column_end eq "" || $block_end eq ""} {
      continue
    }
    set box [$block_end getBBox]
    set pin_x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [[$column_end getInst] getLocation] column_x column_y
    set column_x [micron $column_x]
    set column_y [micron $column_y]
    if {abs($pin_x - $column_x) + abs($pin_y - $column_y) <= $lane_reach} {
      continue
    }

    # the gap beside the quarter that lies nearest the column end
    set strip [[$block_end getInst] getBBox]
    set best ""
    foreach {low high} $edges {
      if {abs($high - [micron [$strip yMin]]) < 0.01 || abs($low - [micron [$strip yMax]]) < 0.01} {
        set middle [expr {($low + $high) / 2.0}]
        if {$best eq "" || abs($middle - $column_y) < abs($best - $column_y)} {
          set best $middle
        }
      }
    }
    set near [expr {abs($best - $column_y)}]
    set far [expr {abs($pin_y - $best)}]
    set x [expr {($column_x + $pin_x + ($pin_x > $column_x ? 1 : -1) * ($far - $near)) / 2.0}]
    set x [expr {min(max($x, min($column_x, $pin_x)), max($column_x, $pin_x))}]

    set net [get_nets [$dbnet getName]]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    unset_dont_touch $net
    set repeater [insert_buffer -buffer_cell $drive_buffer -load_pins $loads -location [list $x $best] \
      -buffer_name lane_repeater -net_name lane_net]
    set_dont_touch $repeater
    foreach iterm [[$block findInst [get_full_name $repeater]] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        set_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
    lappend repeaters $repeater
  }
  puts "LANES [llength $repeaters] repeaters on lane wires over $lane_reach um"
  detailed_placement
}

# RESET COPIES
# The reset of each column stretch reaches up to 960 registers through a tree of inverters that
# synthesis built without places. The tree is taken out, and the loads are shared out among
# buffers standing among them before repair builds the rest.
set spread 0
set copies {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach pattern $spread_registers {
    if {[string match $pattern [$inst getName]]} {
      lappend copies $inst
    }
  }
}
foreach inst $copies {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach net [gather_loads $output] {
      incr spread [spread_loads $net $spread_buffer $spread_size reset_buffer]
    }
  }
}
if {$spread > 0} {
  puts "RESETS $spread buffers share out the reset copies' loads"
  detailed_placement
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# Clocks are still ideal, so hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 7_placed

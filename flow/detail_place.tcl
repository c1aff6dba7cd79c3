source flow/load.tcl
open_stage 6_global
set_dont_use [repair_dont_use]
set_routing_layers -signal M2-$top_layer

# DRIVERS OF THE WIRES BETWEEN LEVELS
# These wires cross whole partitions, where no repeater can stand, and repeaters placed for them
# crowd the channels. A strong buffer at each driver lets repair leave the wire whole: on each
# output port of a partition, and after each top cell that drives a partition's input. Repair
# must not shrink them to the port's 4 fF, so they are kept as placed.
set block [ord::get_db_block]
set drivers {}
if {[llength $partitions] == 0} {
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
} else {
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend drivers [insert_buffer -buffer_cell $drive_buffer -net [get_nets $name] \
          -location [list [micron $x] [micron $y]] -buffer_name drive_buffer -net_name drive_net]
      }
    }
  }
}
set_dont_touch $drivers
puts "DRIVERS [llength $drivers] buffers kept at the drivers of wires between levels"
detailed_placement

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

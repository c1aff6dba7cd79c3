source flow/load.tcl
open_stage 5_pdn

set_dont_use [repair_dont_use]
set_routing_layers -signal M2-$top_layer

# GLOBAL PLACEMENT
set options [list -routability_driven -density $place_density]
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options

save_stage 6_global

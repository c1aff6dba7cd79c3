source flow/load.tcl

# TIMING VIEW
# One corner a session: with several corners loaded, the fast view takes the slow clock-to-output.
# The port driver is left out, since the timing model would count it into every arc.
set corner $::env(CORNER)
set files [concat [kit_liberty $corner] $sram_libs]
foreach partition $partitions {
  lappend files $build/$partition/pnr/${partition}_[string tolower $corner].lib
}
foreach file $files {
  read_liberty $file
}
read_db $results/11_final.odb

# Each corner's session writes its own copy, since the three run side by side: with one shared
# file a session read it while another was writing it, and the replay partition's fast view came
# out with no clock and no arcs.
set view_sdc $results/${level}_view_[string tolower $corner].sdc
set source [open $::env(SDC)]
set constraints [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# The extraction rules hold a single model, so every corner's view takes the same parasitics.
read_spef $results/final_ss.spef

set name ${level}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $level $results/$name.lib

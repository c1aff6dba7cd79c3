source flow/load.tcl

# TIMING VIEW
# One corner a session: with several corners loaded, the fast view takes the slow clock-to-output.
# The port driver is left out, since the timing model would count it into every arc.
set corner $::env(CORNER)
foreach file [concat [kit_liberty $corner] $sram_libs] {
  read_liberty $file
}
read_db $results/7_placed.odb

set source [open $::env(SDC)]
set constraints [open $results/${level}_view.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $results/${level}_view.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set name ${level}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $level $results/$name.lib

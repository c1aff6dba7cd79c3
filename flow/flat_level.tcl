source flow/settings/kit.tcl
set level $::env(LEVEL)
set def $::env(DEF)
set out $::env(OUT)
set parasitics $::env(PARASITICS)
set_thread_count $::env(THREADS)
source flow/settings/$level.tcl

# INPUTS
set partition_lefs {}
foreach partition $partitions {
  lappend partition_lefs $::env(BUILD)/$partition/pnr/$partition.lef
}
foreach file [concat $def $::env(SDC) $partition_lefs] {
  if {![file isfile $file]} {
    error "$level: missing $file"
  }
}
file mkdir $out

# LAYOUT
read_lef $tech_lef
foreach file [concat $cell_lefs $sram_lefs $partition_lefs] {
  read_lef $file
}
foreach file [concat [kit_liberty SS] $sram_libs] {
  read_liberty $file
}
read_def $def

set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$def holds [$block getName], not $level"
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$def: $unplaced instances are not placed"
}

# NETLIST
# Taps, fillers and decaps have no Liberty view and would stand as empty boxes in the flat link.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/netlist.v

# PARASITICS
# The level's own constraints mark its clock nets, which take the clock wire values once the tree is built.
# Before that the estimate leaves ideal clock nets out.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
switch $parasitics {
  placement {
    estimate_parasitics -placement -spef_file $out/parasitics.spef
  }
  extraction {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/parasitics.spef
  }
  default {
    error "PARASITICS must be placement or extraction, not $parasitics"
  }
}

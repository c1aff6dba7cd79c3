lassign $argv level out
set defines [lrange $argv 2 end]

# STANDARD CELLS
# RVT comes first, so it gives the units and the flops and clock buffers.
# LVT and SLVT are there for the late paths.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $kit/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
  }
}

# Flops are kept to those with an ASAP7 scan twin (DFFHQN to SDFH), which the
# layout swaps in after the floorplan. DFFHQx4 has none, and no scan flop has
# an asynchronous reset. Clock gates come only from the RTL, since none is
# inferred without a weight on power.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*}

# MACROS
# Macro views are in ns and pF, so they are read after the cells.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $kit/$macro.lib
}

# DESIGN RULES
# Registers keep their names and polarity, and equal or constant ones stay, so
# that the sign-off proofs against the RTL pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

if {$level eq "frb_top"} {
  set_reset_inputs {core_rst_n fabric_rst_n}
} else {
  set_reset_inputs {rst_n}
}

# RTL
# RTL_DIR names another copy of the RTL, as for the release's netlist that the top's layout starts from.
set rtl [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set sources [list $rtl/frb_pkg.sv]
foreach file [lsort [glob $rtl/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}

set options [list -top $level]
foreach define $defines {
  lappend options -define $define
}
# The partitions are black boxes at the top. Their ports are taken as due at
# 0.6 of the period and driven at 0.4, which matches the hop budgets, and the
# top's netlist does not wait for their layout.
if {$level eq "frb_top"} {
  foreach partition {frb_quarter frb_replay} {
    lappend options -blackbox $partition
  }
}
read_rtl {*}$options {*}$sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Port delays count from the registers' mean clock arrival, as at sign-off, so
# the estimate puts no clock tree between a port and its register.
set_layout_estimate -figures {latency 0}

# Clock gates stay as instantiated, also those that are always enabled.
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

# SYNTHESIS
synthesize -stages $out/synth/stages

# REPORTS
file mkdir $out/synth/reports
report_results > $out/synth/reports/results.txt
report_cell_usage > $out/synth/reports/cells.txt
report_estimate -path_count 4 > $out/synth/reports/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/synth/reports/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/synth/reports/electrical.txt

write_netlist $out/synth.v

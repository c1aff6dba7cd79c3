source flow/load.tcl
set mode $::env(MODE)
set source_sdc $::env(SDC)
set output $::env(OUTPUT)

# CORNERS
# The reference register is chosen with the three corners loaded, so that it lies nearest the
# registers' mean arrival at all of them.
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
  set files [concat [kit_liberty [string toupper $corner]] $sram_libs]
  foreach partition $partitions {
    lappend files $::env(VIEW_BUILD)/$partition/pnr/${partition}_$corner.lib
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_db $results/11_final.odb

# The extraction rules hold a single model, so one file serves every corner.
foreach corner $corners {
  read_spef -corner $corner $results/final_ss.spef
}
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SESSION_SDC)

# PORT REFERENCES
# Each clock that the constraints measure, with the register that at_mean_arrival picks on this layout.
set source [open $source_sdc]
set text [read $source]
close $source
set references {}
foreach {line variable clock_name} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $text] {
  set words [at_mean_arrival $clock_name]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "$clock_name has no reference register on the final layout of $level: $words"
  }
  set pin [lindex $words 3]
  set pin_name [get_full_name $pin]
  set arrivals {}
  set spread 0.0
  foreach corner $corners {
    set mean [mean_clock_arrival $clock_name $corner]
    set arrival [clock_arrival $clock_name $pin_name $corner]
    lappend arrivals [format %.1f $arrival]
    set spread [expr {max($spread, abs($arrival - $mean))}]
  }
  dict set references $variable [list $clock_name $pin_name $arrivals $spread]
  puts [format "HANDOFF %s %s: %s from %s, %s ps at SS, TT and FF, within %.1f ps of the mean" \
    $level $mode $clock_name $pin_name [join $arrivals {, }] $spread]
}
if {[dict size $references] == 0} {
  error "$source_sdc measures no clock"
}

# PLAIN CONSTRAINTS
# The words of at_mean_arrival become plain options, and a block that reads an environment
# variable keeps only what the mode's value selects. The comments right above such a block speak
# of the flow, so they go, except a section's label.
set lines [split [string trimright $text "\n"] "\n"]
set kept [list "# Written by flow/handoff_sdc.tcl from $source_sdc on the final layout of $level ($mode mode)." ""]
set index 0
while {$index < [llength $lines]} {
  set line [lindex $lines $index]
  incr index
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]} $line -> variable]} {
    lassign [dict get $references $variable] clock_name pin_name arrivals spread
    lappend kept [format "# Ports on %s count from %s, whose clock arrives %s ps after the clock port at SS, TT and FF, within %.1f ps of the registers' mean." \
      $clock_name $pin_name [join $arrivals {, }] $spread]
    continue
  }
  if {[regexp {^\s*if\s+\{\[info exists ::env\((\w+)\)\]\}\s+\{\s*$} $line -> name]} {
    while {[llength $kept] > 0 && [string match "#*" [lindex $kept end]] && ![regexp {^# [A-Z0-9 ,]+$} [lindex $kept end]]} {
      set kept [lrange $kept 0 end-1]
    }
    set body {}
    while {$index < [llength $lines] && ![regexp {^\}\s*$} [lindex $lines $index]]} {
      lappend body [lindex $lines $index]
      incr index
    }
    incr index
    if {[info exists ::env($name)]} {
      foreach inner $body {
        regsub {^  } $inner {} inner
        lappend kept [string map [list "\$::env($name)" $::env($name)] $inner]
      }
    }
    continue
  }
  dict for {variable reference} $references {
    lassign $reference clock_name pin_name
    regsub -all "\\{\\*\\}\\\$${variable}\\M" $line "-clock $clock_name -reference_pin \[get_pins {$pin_name}\]" line
  }
  lappend kept $line
}

# Nothing may be left that needs sign-off's procedures or the flow's environment.
foreach line $kept {
  if {![string match "#*" [string trim $line]] && [regexp {\{\*\}|::env|at_mean_arrival|mean_clock_arrival|^\s*source\M} $line]} {
    error "left in the hand-off constraints: $line"
  }
}
set file [open $output w]
puts $file [join $kept "\n"]
close $file
puts "HANDOFF wrote $output"

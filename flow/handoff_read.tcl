source flow/settings/kit.tcl
set top $::env(TOP)
set label $::env(LABEL)
set failures {}

# Constraint lines of a written SDC, with what two sessions may write differently taken out:
# library names, number formats, line breaks, repeats and the propagated clocks.
proc constraint_lines {file} {
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set lines [dict create]
  foreach line [split $text "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "set_propagated_clock *" $line]} {
      continue
    }
    regsub -all {\-library \S+ } $line {} line
    set words [lmap word [regexp -all -inline {\S+} $line] {
      if {[string is double -strict $word]} {format %.3f $word} else {set word}
    }]
    dict set lines [join $words " "] 1
  }
  return $lines
}

# Messages of a step, printed, and those that fail the check.
proc failing_messages {text} {
  puts -nonewline $text
  return [lmap message [split [string trim $text] "\n"] {
    expr {[regexp {^(Warning|Error)} $message] ? $message : [continue]}
  }]
}

# LIBRARIES AND NETLIST
# Only names are checked, so the slow corner serves. A partition read as a cell has its own view.
set block_liberty [expr {[info exists ::env(BLOCK_LIBERTY)] ? $::env(BLOCK_LIBERTY) : {}}]
foreach file [concat [kit_liberty SS] $sram_libs $block_liberty] {
  read_liberty $file
}
foreach file $::env(NETLISTS) {
  read_verilog $file
}

# LINK
# A port that the module lacks is only a warning, so every message fails the check.
sta::redirect_string_begin
set linked [link_design -no_black_boxes $top]
foreach message [failing_messages [sta::redirect_string_end]] {
  lappend failures "link: $message"
}
if {!$linked} {
  puts "READ BACK FAIL $label: $top does not link"
  exit 1
}
set leaves 0
set unresolved {}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
  incr leaves
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend unresolved [get_full_name $cell]
  }
}
puts "READ BACK $label: $top links with $leaves leaf cells, [llength $unresolved] without a Liberty cell"
if {[llength $unresolved] > 0} {
  lappend failures "[llength $unresolved] cells without a Liberty cell: [lrange $unresolved 0 9]"
}

# CONSTRAINTS
# An object that matches nothing is only a warning too.
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
  sta::redirect_string_begin
  set read_failed [catch {read_sdc $sdc} error_message]
  foreach message [failing_messages [sta::redirect_string_end]] {
    lappend failures "$sdc: $message"
  }
  if {$read_failed} {
    lappend failures "$sdc: $error_message"
  }

  set channel [open $sdc]
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $channel]]]
  close $channel
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
      lappend failures "$sdc: reference pin $name matches [llength $pins] pins"
    }
  }
  puts "READ BACK $label: $sdc gives [llength [all_clocks]] clocks and [llength $references] reference pins"

  # The constraints that this session holds must be those that the layout session held after
  # reading the committed file.
  if {[info exists ::env(SESSION_SDC)]} {
    set held $::env(SESSION_SDC).$label
    write_sdc -no_timestamp $held
    set expected [constraint_lines $::env(SESSION_SDC)]
    set found [constraint_lines $held]
    set missing [lmap line [dict keys $expected] {expr {[dict exists $found $line] ? [continue] : $line}}]
    set extra [lmap line [dict keys $found] {expr {[dict exists $expected $line] ? [continue] : $line}}]
    puts "READ BACK $label: [dict size $found] constraints, [llength $missing] missing and [llength $extra]\
      more than in the layout session"
    foreach line [concat [lrange $missing 0 4] [lrange $extra 0 4]] {
      puts "  $line"
    }
    if {[llength $missing] + [llength $extra] > 0} {
      lappend failures "$sdc differs from the layout session's constraints in $::env(SESSION_SDC)"
    }
  }
}

foreach failure $failures {
  puts "READ BACK FAIL $label: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "READ BACK PASS $label"

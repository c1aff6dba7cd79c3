proc port_name {base index} {
  return [expr {$index eq "" ? $base : "$base\[$index\]"}]
}

proc take_ports {token ports assigned_name} {
  # Ports of one token of the pin plan, in bit order, each port only once.
  global quarter_buses
  upvar $assigned_name assigned
  set names {}
  if {[regexp {^(.*)\[(\d+):(\d+)\]$} $token -> base low high]} {
    for {set index $low} {$index <= $high} {incr index} {
      lappend names [port_name $base $index]
    }
  } elseif {[regexp {^quarters:(\d)-(\d)$} $token -> first last]} {
    foreach base $quarter_buses {
      if {![dict exists $ports $base]} {
        continue
      }
      set indices [lsort -integer [dict get $ports $base]]
      set slice [expr {[llength $indices] / 4}]
      foreach index $indices {
        set quarter [expr {$index / $slice}]
        if {$quarter >= $first && $quarter <= $last} {
          lappend names [port_name $base $index]
        }
      }
    }
  } else {
    foreach base [lsort [dict keys $ports]] {
      if {![string match $token $base]} {
        continue
      }
      set indices [dict get $ports $base]
      if {[llength $indices] == 0} {
        lappend names $base
      }
      foreach index [lsort -integer $indices] {
        lappend names [port_name $base $index]
      }
    }
  }
  set taken {}
  foreach name $names {
    if {[dict exists $assigned $name] || [[ord::get_db_block] findBTerm $name] eq "NULL"} {
      continue
    }
    dict set assigned $name 1
    lappend taken $name
  }
  return $taken
}

proc pin_rows {pin_plan} {
  # The plan as rows of port names, keyed by edge and span, in plan order: west to east on the
  # north and south edges, north to south on the west and east edges. A bare * takes what the
  # other tokens left, wherever it stands.
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend ports $base $index
    } elseif {[$bterm getSigType] ni {POWER GROUND}} {
      dict set ports $name {}
    }
  }
  set assigned {}
  set pieces {}
  foreach {edge span tokens} $pin_plan {
    foreach token $tokens {
      lappend pieces [list $edge $span $token [expr {$token eq "*" ? {} : [take_ports $token $ports assigned]}]]
    }
  }
  set rows {}
  foreach piece $pieces {
    lassign $piece edge span token names
    if {$token eq "*"} {
      set names [take_ports * $ports assigned]
    }
    foreach name $names {
      dict lappend rows [list $edge $span] $name
    }
  }
  set left_over {}
  dict for {base indices} $ports {
    foreach index [expr {[llength $indices] ? $indices : {""}}] {
      if {![dict exists $assigned [port_name $base $index]]} {
        lappend left_over [port_name $base $index]
      }
    }
  }
  if {[llength $left_over] > 0} {
    error "the pin plan leaves out [llength $left_over] ports, such as [lrange $left_over 0 4]"
  }
  return $rows
}

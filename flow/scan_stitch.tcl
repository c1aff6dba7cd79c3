set block [ord::get_db_block]
set db [ord::get_db]

# CHAIN CLOCKS
# Chains 0 to 3 run on core_clk at every level. Chain 4 is only at the top and holds the fabric registers.
set chain_clocks {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 fabric_clk}
set link_master BUFx4f_ASAP7_75t_R

proc scan_port_index {name} {
  if {[regexp {^scan_in\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return ""
}

proc pin_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Repair in timing-driven placement buffers with inverter pairs as well.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# CLOCK ROOTS
# A flop's clock is followed back through buffers and clock gates to its port. An inverter on the
# way would put the flop on the other edge, which one chain can't mix, so it stops the stage.
set clock_roots {}
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[dict exists $clock_roots $name]} {
    return [dict get $clock_roots $name]
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "clock net $name has no driver"
  }
  if {[$driver getTypeName] eq "dbBTerm"} {
    set root [$driver getName]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[is_buffer $inst]} {
      set root [clock_root [[input_iterm $inst] getNet]]
    } else {
      error "clock net $name is driven by [$inst getName] ($master)"
    }
  }
  dict set clock_roots $name $root
  return $root
}

# DANGLING CELLS
# Removes the repeaters and tie cells that drive nothing any more, and then their nets, repeating up the cone.
proc remove_unloaded {candidates} {
  global block
  set removed 0
  while {[llength $candidates] > 0} {
    set next {}
    foreach name [lsort -unique $candidates] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![regexp {^(BUF|HB|INV|TIE)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [output_iterm $inst]
      set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
        continue
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      foreach input $inputs {
        set driver [net_driver $input]
        if {$driver ne "" && [$driver getTypeName] eq "dbITerm"} {
          lappend next [[$driver getInst] getName]
        }
      }
      incr removed
    }
    set candidates $next
  }
  return $removed
}

# SERPENTINE ORDER
# A unit is a list of flops (one, or a synchroniser's two stages) with its x and y. The units are cut
# into bands across the sweep, of the width that balances the wire along the bands against the wire
# between them, and taken band by band, turning at each end.
proc serpentine {units axis forward start} {
  global row_dbu
  if {[llength $units] < 2} {
    return $units
  }
  set along [expr {$axis eq "y" ? 2 : 1}]
  set across [expr {$axis eq "y" ? 1 : 2}]
  set low_along [lindex [lsort -integer -index $along $units] 0 $along]
  set high_along [lindex [lsort -integer -index $along -decreasing $units] 0 $along]
  set low_across [lindex [lsort -integer -index $across $units] 0 $across]
  set high_across [lindex [lsort -integer -index $across -decreasing $units] 0 $across]
  set length [expr {max($high_along - $low_along, 1)}]
  set width [expr {max($high_across - $low_across, 1)}]
  set band [expr {max($row_dbu, sqrt(2.0 * $length * $width / [llength $units]))}]

  set bands {}
  foreach unit $units {
    set offset [expr {$forward ? [lindex $unit $along] - $low_along : $high_along - [lindex $unit $along]}]
    dict lappend bands [expr {int($offset / $band)}] $unit
  }
  set rising [expr {abs($start - $low_across) <= abs($start - $high_across)}]
  set order {}
  foreach index [lsort -integer [dict keys $bands]] {
    set members [lsort -integer -index $across [dict get $bands $index]]
    if {!$rising} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set rising [expr {!$rising}]
  }
  return $order
}

# A chain whose ends lie on the same half of its stripe goes out along one half and comes back along
# the other, so that it ends near where it starts. Otherwise it sweeps once from its input to its output.
proc chain_order {units from to} {
  if {[llength $units] < 2} {
    return $units
  }
  set xs [lsort -integer -index 1 $units]
  set ys [lsort -integer -index 2 $units]
  set width [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
  set height [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
  if {$height >= $width} {
    set axis y
    set along 2
    set across 1
    set sorted $ys
  } else {
    set axis x
    set along 1
    set across 2
    set sorted $xs
  }
  set middle [expr {([lindex $sorted 0 $along] + [lindex $sorted end $along]) / 2.0}]
  set from_along [lindex $from [expr {$along - 1}]]
  set to_along [lindex $to [expr {$along - 1}]]
  set from_across [lindex $from [expr {$across - 1}]]
  set forward [expr {$from_along <= $middle}]
  if {($from_along <= $middle) != ($to_along <= $middle)} {
    return [serpentine $units $axis $forward $from_across]
  }

  set halves [lsort -integer -index $across $units]
  set cut [expr {[llength $halves] / 2}]
  set near [lrange $halves 0 [expr {$cut - 1}]]
  set far [lrange $halves $cut end]
  set middle_across [expr {([lindex $halves 0 $across] + [lindex $halves end $across]) / 2.0}]
  if {$from_across > $middle_across} {
    lassign [list $far $near] near far
  }
  set out [serpentine $near $axis $forward $from_across]
  set turn [lindex $out end $across]
  return [concat $out [serpentine $far $axis [expr {!$forward}] $turn]]
}

set row_dbu [expr {round($row_height * [[ord::get_db_tech] getDbUnitsPerMicron])}]

# SCAN FLOPS BY CLOCK
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend flops $root $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  error "flops without scan: [lrange $plain 0 9]"
}

# SYNCHRONISERS
# A synchroniser's first stage is followed in its chain by its own second stage, so no chain ends on
# it and its output reaches no other flop.
set units {}
dict for {clock members} $flops {
  set names {}
  foreach inst $members {
    dict set names [$inst getName] $inst
  }
  set clock_units {}
  dict for {name inst} $names {
    if {[string match *stage2_q* $name] && [dict exists $names [string map {stage2_q stage1_q} $name]]} {
      continue
    }
    lassign [pin_center $inst] x y
    set group [list $inst]
    if {[string match *stage1_q* $name]} {
      set partner [string map {stage1_q stage2_q} $name]
      if {![dict exists $names $partner]} {
        error "synchroniser stage $name has no second stage on $clock"
      }
      lappend group [dict get $names $partner]
    }
    lappend clock_units [list $group $x $y]
  }
  dict set units $clock $clock_units
}

# CHAIN ENDS
# A chain starts at its scan input. Where that input fed a partition pin, the RTL continues the chain
# through the partitions, so the scan input keeps its own wire to that pin, as in the RTL, and the
# level's own flops follow the partition pin that fed the scan output. The repeaters and tie cells on
# the old connections go.
proc upstream {net} {
  set repeaters {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [$driver getTypeName] ne "dbITerm" || ![is_repeater [$driver getInst]]} {
      return [list $driver $repeaters]
    }
    lappend repeaters [[$driver getInst] getName]
    set net [[input_iterm [$driver getInst]] getNet]
  }
}

set chains {}
foreach bterm [$block getBTerms] {
  set index [scan_port_index [$bterm getName]]
  if {$index eq ""} {
    continue
  }
  if {![dict exists $chain_clocks $index]} {
    error "scan chain $index has no clock"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }

  set partition_pin ""
  set repeaters {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach hop $front {
      foreach iterm [$hop getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          set partition_pin $iterm
        } elseif {[is_repeater $inst]} {
          lappend repeaters [$inst getName]
          lappend next [[output_iterm $inst] getNet]
        } else {
          error "scan input [$bterm getName] already drives [$inst getName]"
        }
      }
    }
    set front $next
  }
  set segments {}
  if {$partition_pin ne ""} {
    $partition_pin disconnect
    remove_unloaded $repeaters
    lappend segments [list $net [pin_center $bterm] $partition_pin [pin_center $partition_pin] [$bterm getName]]
  }

  # The port keeps a buffer as its driver, which takes the chain's last flop.
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} {
    error "scan chain $index has no scan output"
  }
  set port_net [$port getNet]
  lassign [upstream $port_net] source repeaters
  set driver [net_driver $port_net]
  if {[llength $repeaters] > 0 && [is_buffer [$driver getInst]]} {
    set buffer [$driver getInst]
    [input_iterm $buffer] disconnect
    remove_unloaded [lrange $repeaters 1 end]
  } else {
    if {$driver ne ""} {
      $port disconnect
      set port_net [odb::dbNet_create $block "scan_out_net$index"]
      $port connect $port_net
      remove_unloaded $repeaters
    }
    set buffer [odb::dbInst_create $block [$db findMaster $link_master] "scan_out_buffer$index"]
    [output_iterm $buffer] connect $port_net
    $buffer setLocation {*}[pin_center $port]
    $buffer setPlacementStatus PLACED
  }
  if {[llength $segments] > 0} {
    if {$source eq "" || [$source getTypeName] ne "dbITerm" || ![[[$source getInst] getMaster] isBlock]} {
      error "scan output [$port getName] is not fed by a partition"
    }
    set from [$source getNet]
    set from_point [pin_center $source]
    set from_name "[[$source getInst] getName]/[[$source getMTerm] getName]"
  } else {
    set from $net
    set from_point [pin_center $bterm]
    set from_name [$bterm getName]
    if {$source ne "" && [$source getTypeName] eq "dbITerm"} {
      remove_unloaded [list [[$source getInst] getName]]
    }
  }
  lappend segments [list $from $from_point $buffer [pin_center $port] $from_name]
  dict set chains $index [list [dict get $chain_clocks $index] $segments]
}

# LAST FLOPS
# Each chain ends on the flop nearest its scan output, so that the functional path to the port is short.
set last_flops {}
dict for {index chain} [lsort -stride 2 -integer -index 0 $chains] {
  lassign $chain clock segments
  lassign [lindex $segments end 3] port_x port_y
  if {![dict exists $units $clock]} {
    error "no flop on $clock for scan chain $index"
  }
  set pool [dict get $units $clock]
  set best ""
  set position 0
  foreach unit $pool {
    if {[llength [lindex $unit 0]] == 1} {
      set distance [expr {abs([lindex $unit 1] - $port_x) + abs([lindex $unit 2] - $port_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $position
      }
    }
    incr position
  }
  if {$best eq ""} {
    error "no flop on $clock to end scan chain $index"
  }
  dict set last_flops $index [lindex $pool $nearest]
  dict set units $clock [lreplace $pool $nearest $nearest]
}

# STRIPES
# The chains of one clock take vertical stripes of equal flop count, from west to east in the
# order of their scan inputs. A chain that runs through the partitions takes its stripe and its
# last flop after it returns from them.
proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 0]]
  }
  return $count
}

set orders {}
foreach clock [lsort -unique [dict values $chain_clocks]] {
  set members {}
  dict for {index chain} $chains {
    if {[lindex $chain 0] eq $clock} {
      lappend members [list $index [lindex $chain 1 0 1 0]]
    }
  }
  if {![dict exists $units $clock]} {
    if {[llength $members] > 0} {
      error "no flop on $clock for chains [lmap member $members {lindex $member 0}]"
    }
    continue
  }
  if {[llength $members] == 0} {
    error "[flop_count [dict get $units $clock]] flops on $clock and no chain for them"
  }
  set members [lsort -integer -index 1 [lsort -integer -index 0 $members]]
  set pool [lsort -integer -index 1 [dict get $units $clock]]
  set total [flop_count $pool]
  set taken 0
  set position 0
  for {set stripe 0} {$stripe < [llength $members]} {incr stripe} {
    set share [expr {($total * ($stripe + 1)) / [llength $members]}]
    set stripe_units {}
    while {$position < [llength $pool] && $taken < $share} {
      set unit [lindex $pool $position]
      lappend stripe_units $unit
      incr taken [llength [lindex $unit 0]]
      incr position
    }
    set index [lindex $members $stripe 0]
    set segment [lindex [dict get $chains $index] 1 end]
    dict set orders $index [list [chain_order $stripe_units [lindex $segment 1] [lindex $segment 3]]]
  }
}
dict for {clock members} $units {
  if {$clock ni [dict values $chain_clocks]} {
    error "[flop_count $members] flops on $clock, which no chain takes"
  }
}
dict for {index chain} $chains {
  set last [dict get $last_flops $index]
  if {[llength [lindex $chain 1]] > 1} {
    dict set orders $index [list {} [concat [lindex [dict get $orders $index] 0] [list $last]]]
  } else {
    dict set orders $index [list [concat [lindex [dict get $orders $index] 0] [list $last]]]
  }
}

# STITCHING
# SDFH has only QN, so every flop inverts the chain's data.
set report [open $results/reports/scan_chains.rpt w]
puts $report "chain clock flops segments"
foreach index [lsort -integer [dict keys $orders]] {
  lassign [dict get $chains $index] clock segments
  set length 0
  set ends {}
  foreach segment $segments order [dict get $orders $index] {
    lassign $segment net from output target start
    set last ""
    foreach unit $order {
      foreach inst [lindex $unit 0] {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set data [$inst findITerm QN]
        set net [$data getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
          $data connect $net
        }
        set last $inst
        incr length
      }
    }
    if {$last ne "" && [string match *stage1_q* [$last getName]]} {
      error "scan chain $index ends on synchroniser stage [$last getName]"
    }
    if {[$output getTypeName] eq "dbITerm"} {
      # The wire to a partition pin runs like the other wires between levels, from a strong buffer kept as placed.
      set buffer [odb::dbInst_create $block [$db findMaster $drive_buffer] "scan_link_buffer$index"]
      set link [odb::dbNet_create $block "scan_link$index"]
      [input_iterm $buffer] connect $net
      [output_iterm $buffer] connect $link
      $output connect $link
      if {$last eq ""} {
        $buffer setLocation {*}$from
      } else {
        $buffer setLocation {*}[$last getLocation]
        if {[$last getGroup] ne "NULL"} {
          [$last getGroup] addInst $buffer
        }
      }
      $buffer setPlacementStatus PLACED
      set_dont_touch [get_cells [$buffer getName]]
      lappend ends "$start to [[$output getInst] getName]/[[$output getMTerm] getName]"
    } else {
      [input_iterm $output] connect $net
      lappend ends "$start to scan_out\[$index\]"
    }
  }
  puts [format "SCAN chain %d on %s: %d flops, %s" $index $clock $length [join $ends ", "]]
  puts $report "$index $clock $length [join [lmap end $ends {string map {" to " ">"} $end}]]"
}
close $report

# SCAN ENABLE TREE
# Repair in global placement has already buffered the enable, and repair after stitching keeps it so.
set widest 0
set enables 0
set inverted 0
set front [list [[$block findBTerm $scan_enable_port] getNet] 0]
while {[llength $front] > 0} {
  set next {}
  foreach {net parity} $front {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend next [[output_iterm $inst] getNet] [expr {$parity ^ [string match INV* [[$inst getMaster] getName]]}]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr enables
        incr inverted $parity
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set front $next
}
if {$inverted > 0} {
  error "$inverted scan enable pins see scan_en inverted"
}
puts "SCAN enable reaches $enables scan enable pins through buffers, largest fanout $widest"

# SETTINGS
set level $::env(LEVEL)
set results $::env(RESULTS)
set build $::env(BUILD)
source flow/settings/kit.tcl
source flow/settings/$level.tcl
# A trial run, or the release build of flow/release, may name a file of its own whose settings take
# the place of the level's.
if {[info exists ::env(SETTINGS_TRIAL)]} {
  source $::env(SETTINGS_TRIAL)
}
# The top's stages up to its ECO read the partitions' views of the release (flow/flow.mk).
if {[info exists ::env(PARTITION_BUILD)]} {
  set build $::env(PARTITION_BUILD)
}
file mkdir $results $results/reports
set_thread_count $::env(THREADS)

# The router's own commands, which some steps need, come as procedures from the tool's folder.
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# VIEWS OF THE PARTITIONS
set block_lefs {}
set block_libs {}
foreach partition $partitions {
  lappend block_lefs $build/$partition/pnr/$partition.lef
  lappend block_libs $build/$partition/pnr/${partition}_ss.lib
}

proc read_libraries {} {
  global sram_libs block_libs
  foreach file [concat [kit_liberty SS] $sram_libs $block_libs] {
    read_liberty $file
  }
}

proc read_constraints {} {
  global platform sram_masters derate_cells derate_srams m8_resistance m9_resistance
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance

  # OCV
  # The SRAM views are typical only, so they take twice the derate of the cells.
  set_timing_derate -early [expr {1.0 - $derate_cells}]
  set_timing_derate -late [expr {1.0 + $derate_cells}]
  foreach master $sram_masters {
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells] > 0} {
      set_timing_derate -early -cell_delay [expr {1.0 - $derate_srams}] $cells
      set_timing_derate -late -cell_delay [expr {1.0 + $derate_srams}] $cells
    }
  }
}

proc read_constraints_on_tree {parasitics} {
  # The port budgets count from the register whose clock arrives nearest the mean, which the
  # constraints pick as they are read. Read before the tree is propagated and its wires are
  # estimated, they pick it by latencies without wires, so they are read once more on the tree.
  read_constraints
  set_propagated_clock [all_clocks]
  if {$parasitics eq "extraction"} {
    global platform
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  } elseif {$parasitics eq "routes"} {
    extract_routes {ss ff}
  } else {
    estimate_parasitics $parasitics
  }
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

proc extract_routes {corners} {
  # With extraction_from_def the routes are written as DEF and extracted by OpenROAD in a session
  # of its own, as sign-off extracts them, and each corner takes that file.
  global platform results block_lefs extraction_from_def
  if {!$extraction_from_def} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    return
  }
  set def $results/extract.def
  set spef $results/extract.spef
  write_def $def
  set ::env(DEF) $def
  set ::env(SPEF) $spef
  set ::env(BLOCK_LEFS) $block_lefs
  file delete $spef
  exec $::env(OPENROAD) -no_init -no_splash -exit -threads $::env(THREADS) flow/extract_def.tcl \
    >& $results/logs/extract.log
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc far_hold_cells {reach} {
  # Hold cells whose loads lie further away than reach (um): such a cell drives the wire itself.
  global hold_cells
  set block [ord::get_db_block]
  set far {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hold_cells} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] found out_x out_y
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found load_x load_y
        if {$found && abs($out_x - $load_x) + abs($out_y - $load_y) > $reach * [$block getDbUnitsPerMicron]} {
          lappend far [$inst getName]
          break
        }
      }
    }
  }
  return $far
}

proc repair_dont_use {} {
  # Repair keeps to the Vt families that synthesis chose.
  global dont_use
  set families {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> family]} {
      dict set families $family 1
    }
  }
  set excluded $dont_use
  foreach family {R L SL} {
    if {![dict exists $families $family]} {
      lappend excluded *_ASAP7_75t_$family
    }
  }
  return $excluded
}

proc boundary_cells {direction pattern {names {}}} {
  # The boundary registers of the ports that match, or of the named ports among them, found
  # through at most two buffers or inverters, with those buffers and inverters and the ones that
  # join the registers on to the partitions, and the AND gate of a register's synchronous reset on
  # that side. Inputs are followed downstream and outputs upstream.
  set step [expr {$direction eq "INPUT" ? "INPUT" : "OUTPUT"}]
  set onward [expr {$direction eq "INPUT" ? "QN" : "D"}]
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] eq $direction && [string match $pattern $name] && ([llength $names] == 0 || [dict exists $wanted $name])} {
      lappend nets [$bterm getNet]
    }
  }
  set found {}
  foreach side {port partition} {
    set beyond {}
    for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne $step} {
            continue
          }
          set inst [$iterm getInst]
          set name [[$inst getMaster] getName]
          if {$side eq "port" && [regexp {^(SDF|DFF)} $name]} {
            dict set found $inst register
            set pin [$inst findITerm $onward]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
              lappend beyond [$pin getNet]
            }
          } elseif {$side eq "partition" && [regexp {^AND2} $name]} {
            # the synchronous reset of a register that takes a partition's output
            dict set found $inst buffer
          } elseif {[regexp {^(BUF|INV|HB)} $name]} {
            dict set found $inst buffer
            foreach other [$inst getITerms] {
              if {[$other getSigType] ni {POWER GROUND} && [$other getIoType] ne $step && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
    set nets $beyond
  }
  return $found
}

proc scan_size_area {master} {
  # A plain flop counts at its scan twin's size, since the swap follows the floorplan.
  global scan_twins
  foreach {pattern family} $scan_twins {
    if {[regexp $pattern [$master getName] -> drive vt]} {
      set master [[ord::get_db] findMaster ${family}${drive}_ASAP7_75t_$vt]
    }
  }
  return [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
}

proc open_stage {name} {
  global results
  read_libraries
  read_db $results/$name.odb
  read_constraints
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

proc clock_arrival {clock pin corner} {
  # Mean of the early and late rising arrival of a clock at a pin, in ps.
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc join_fences {} {
  # The legaliser keeps cells that belong to no group out of a fence, so a clock buffer or a hold
  # cell whose loads all lie in one fence joins that fence's group, chains of hold cells included.
  # Any other buffer joins if it stands within fence_reach of the fence. The lane wires' repeaters
  # and drivers are kept out, or a lane wire's whole chain would be drawn into the column.
  global fence_reach
  set block [ord::get_db_block]
  set joined 0
  if {[llength [$block getGroups]] == 0} {
    return $joined
  }
  while 1 {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$output getNet] getBTerms]] > 0 && ![string match hold* [$inst getName]]} {
        continue
      }
      set near_only [expr {[[$output getNet] getSigType] ne "CLOCK" && ![string match hold* [$inst getName]]}]
      if {$near_only && ($fence_reach <= 0 || [$inst isDoNotTouch] || [[$output getNet] isDoNotTouch])} {
        continue
      }
      set groups [lsort -unique [lmap iterm [[$output getNet] getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || ([string match hold* [$other getName]] && [$other getGroup] eq "NULL")} continue
        $other getGroup
      }]]
      # A hold cell at a port joins the fence of the register on its other side.
      if {[llength $groups] == 0 && [string match hold* [$inst getName]]} {
        set input [$inst findITerm A]
        set groups [lsort -unique [lmap iterm [[$input getNet] getITerms] {
          set other [$iterm getInst]
          if {$other eq $inst || ([string match hold* [$other getName]] && [$other getGroup] eq "NULL")} continue
          $other getGroup
        }]]
      }
      # Other buffers join only from beside the fence, so that a repeater halfway along a long wire
      # stays where it is.
      if {$near_only && [llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
        lassign [$inst getLocation] x y
        set near 0
        foreach box [[[lindex $groups 0] getRegion] getBoundaries] {
          set reach [expr {round($fence_reach * [$block getDbUnitsPerMicron])}]
          if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
            set near 1
          }
        }
        if {!$near} {
          continue
        }
      }
      if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
        [lindex $groups 0] addInst $inst
        incr joined
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
  }
  puts "FENCES $joined cells joined the fence of their loads"
  return $joined
}

proc lane_nets {} {
  # The top's lane wires between the columns and the quarters, with their repeaters' nets.
  global lane_pins
  set nets [get_nets -of_objects [get_pins $lane_pins]]
  foreach repeater [get_cells -quiet lane_repeater*] {
    lappend nets {*}[get_nets -of_objects [get_pins -of_objects $repeater]]
  }
  return [lsort -unique [lmap net $nets {get_full_name $net}]]
}

proc keep_lanes {keep} {
  # Repair leaves the lane wires whole, on the layers of lane_layers, except to pad hold. Wires
  # whose pins lie further apart than long_lane_span keep to long_lane_layers.
  global partitions lane_layers long_lane_layers long_lane_span
  if {[llength $partitions] == 0} {
    return
  }
  set names [lane_nets]
  set nets [get_nets $names]
  if {!$keep} {
    unset_dont_touch $nets
    return
  }
  set_dont_touch $nets
  set block [ord::get_db_block]
  set short {}
  set long {}
  foreach name $names {
    set xs {}
    set ys {}
    foreach iterm [[$block findNet $name] getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set span [micron [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$long_lane_layers ne "" && $span > $long_lane_span} {
      lappend long $name
      # Detours around crowded places had taken some of them to twice their span.
      route_within [expr {1.2 * $span + 20.0}] [get_nets $name]
    } else {
      lappend short $name
    }
  }
  if {[llength $short] > 0} {
    route_on_layers $lane_layers [get_nets $short]
  }
  if {[llength $long] > 0} {
    route_on_layers $long_lane_layers [get_nets $long]
  }
}

proc keep_trunk_routes {} {
  # The trunk's nets up to the taps are routed first and kept near their shortest, so that the global
  # and detailed routes keep the delays that the taps were matched on. The taps' own nets are left
  # out: with the rule on them, the tree builder built no trees below the taps. Behind the hold cells and repairs the
  # global route had taken some of them 60 ps longer.
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match trunk_* $name] || [string match trunk_tap_* $name] || [string match trunk_tree_* $name]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set span [micron [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    route_within [expr {1.2 * $span + 20.0}] [get_nets [$net getName]]
    incr count
  }
  return $count
}

proc micron {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc spread_loads {net cell size prefix} {
  # The net's loads, taken in order of height, are shared out among buffers of cell, each with up
  # to size loads and placed at its loads' centre, in their fence if they have one. Repair left to
  # itself chained a column's loads through a dozen buffers.
  set block [ord::get_db_block]
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    list [lindex [[$iterm getInst] getLocation] 1] $iterm
  }]
  set loads [lsort -integer -index 0 $loads]
  set count [expr {int(ceil([llength $loads] / double($size)))}]
  if {$count < 2} {
    return 0
  }
  set share [expr {int(ceil([llength $loads] / double($count)))}]
  for {set index 0} {$index < $count} {incr index} {
    set part [lrange $loads [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
    set x 0
    set y 0
    set groups {}
    foreach load $part {
      set inst [[lindex $load 1] getInst]
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
      lappend groups [$inst getGroup]
    }
    set name ${prefix}_[$net getId]_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach load $part {
      [lindex $load 1] disconnect
      [lindex $load 1] connect $branch
    }
    $buffer setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
    $buffer setPlacementStatus PLACED
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
      [lindex $groups 0] addInst $buffer
    }
  }
  return $count
}

proc gather_loads {output} {
  # Takes the buffers and inverters that synthesis put behind the output iterm out, and hangs
  # their loads on the output's net or, for loads behind an odd number of inverters, on the first
  # inverter. Returns the nets that now hold the loads.
  set block [ord::get_db_block]
  set roots [dict create 0 [$output getNet]]
  set tree {}
  set leaves {}
  set front [list [$output getNet] 0]
  while {[llength $front] > 0} {
    set next {}
    foreach {net parity} $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(INV|BUF)} $master] && ![$inst isDoNotTouch]} {
          set onward [expr {$parity ^ [string match INV* $master]}]
          if {$onward == 1 && ![dict exists $roots 1] && $net eq [$output getNet]} {
            dict set roots 1 [[$inst findITerm Y] getNet]
          } else {
            lappend tree $inst
          }
          lappend next [[$inst findITerm Y] getNet] $onward
        } else {
          lappend leaves $iterm $parity
        }
      }
    }
    set front $next
  }
  foreach {iterm parity} $leaves {
    if {![dict exists $roots $parity]} {
      error "gather_loads: no net of parity $parity behind [[$output getInst] getName]"
    }
    if {[$iterm getNet] ne [dict get $roots $parity]} {
      $iterm disconnect
      $iterm connect [dict get $roots $parity]
    }
  }
  foreach inst [lreverse $tree] {
    set net [[$inst findITerm Y] getNet]
    if {[llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  return [dict values $roots]
}

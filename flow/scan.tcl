source flow/load.tcl
open_stage 2_io

# SCAN FLOP SWAP
# Each plain flop becomes its scan twin with the same drive and Vt. D, CLK and QN keep their
# nets, SE joins the scan enable, SI stays open until the chains are stitched, and a fenced
# flop stays in its fence.
set db [ord::get_db]
set block [ord::get_db_block]
set enable [$block findBTerm $scan_enable_port]
if {$enable eq "NULL"} {
  error "no $scan_enable_port port"
}
set enable_net [$enable getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set twin ""
  foreach {pattern family} $scan_twins {
    if {[regexp $pattern $name -> drive vt]} {
      set twin [$db findMaster ${family}${drive}_ASAP7_75t_$vt]
    }
  }
  if {$twin eq ""} {
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
      dict incr kept $name
    }
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {([$iterm getSigType] ni {POWER GROUND}) && [$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
  incr swapped
}
puts "SCAN $swapped flops swapped to their scan twins"

# Flops without a twin would leave holes in the chains.
if {[dict size $kept] > 0} {
  error "flops without a scan twin: $kept"
}

save_stage 3_scan

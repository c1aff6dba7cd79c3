source flow/settings/kit.tcl
source flow/settings/$::env(LEVEL).tcl
set results $::env(RESULTS)

# VIEWS
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach partition $partitions {
  read_lef $::env(BUILD)/$partition/pnr/$partition.lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "7_placed"}]
read_def $results/$stage.def

# PICTURE
# Cells, macros and pins of a placed stage, since the supply rails and the lowest layers would
# hide the placement. Cells are drawn only where a row is at least a pixel high, hence the fine
# resolution. A routed stage shows its signal wires too.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$stage eq "7_placed"} {
  lappend options -display_option {Layers/M1 false} -display_option {Layers/M2 false}
  set picture placed.png
} else {
  # The routed picture leaves the wires out, so that at a small size the partitions, the SRAMs
  # and the columns stay apart rather than under one colour of metal.
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend options -display_option "Layers/$layer false"
  }
  set picture routed.png
}
save_image -resolution 0.2 {*}$options [file normalize $results/$picture]

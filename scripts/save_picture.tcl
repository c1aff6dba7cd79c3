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
read_def $results/7_placed.def

# PICTURE
# Cells, macros and pins only, since the supply rails would hide the placement. Cells are
# drawn only where a row is at least a pixel high, hence the fine resolution.
save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  [file normalize $results/placed.png]

# The router's own extraction cuts a long straight wire into a ladder of 50 ohm pieces. OpenROAD's,
# which sign-off runs on the layout read back from DEF, makes it one resistor with its capacitance
# at the ends: the same 303 um wire read 420 ps of slew there and 290 ps in the router. The routed
# stages that judge slew and setup extract this way.
source flow/settings/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}

read_def $::env(DEF)

# The via resistances of the platform's RC settings take their unit from the first library read.
read_liberty [lindex [kit_liberty SS] 1]
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)

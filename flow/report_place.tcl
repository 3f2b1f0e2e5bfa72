# Timing and cells of a placed level
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(REPORT_ODB)] 2_floorplan.sdc
estimate_parasitics -placement

set out $::env(REPORT_DIR)
report_wns > $out/place_wns.txt
report_tns >> $out/place_wns.txt
report_worst_slack -min >> $out/place_wns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $out/place_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $out/place_ends.txt
report_design_area > $out/place_area.txt

# Cells by threshold voltage
set block [ord::get_db_block]
set flavours {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^TAPCELL} $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
}
set counts [open $out/place_cells.txt w]
puts $counts "cells $cells"
dict for {flavour count} $flavours {
  puts $counts [format "%sVT %d %.1f%%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $counts

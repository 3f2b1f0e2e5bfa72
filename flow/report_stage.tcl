# Timing, clocks and cells of a level after one stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(REPORT_ODB)] [file tail $::env(REPORT_SDC)]
set stage $::env(REPORT_STAGE)
set out $::env(REPORT_DIR)/$stage
file mkdir $out

# Parasitics of the stage
# Each corner reads its own copy of the extracted wires, since one read
# leaves the fast corner's hold a few ps off.
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(REPORT_SPEF)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
} elseif {$stage in {grt route}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Slack
set summary [open $out/timing.txt w]
puts $summary "stage $stage"
foreach {kind side} {setup max hold min} {
  with_output_to_variable worst {report_worst_slack -$side -digits 1}
  with_output_to_variable total {report_tns -$side -digits 1}
  puts $summary [format "worst_%s_ps %s" $kind [lindex $worst end]]
  puts $summary [format "tns_%s_ps %s" $kind [lindex $total end]]
}
close $summary
foreach corner $::env(CORNERS) {
  report_check_types -scenes $corner -max_delay -min_delay -max_slew -max_capacitance \
    -max_fanout -digits 1 > $out/checks_$corner.txt
  report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $out/setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $out/hold_$corner.txt
}

# Clock tree
if {$stage ne "place"} {
  report_clock_latency -digits 1 > $out/clock.txt
  report_clock_skew -setup -digits 1 >> $out/clock.txt
  report_clock_skew -hold -digits 1 >> $out/clock.txt
}

# Cells and area
report_design_area > $out/area.txt
set block [ord::get_db_block]
set counts {cells 0 buffers 0 clock_buffers 0 LVT 0 RVT 0 SLVT 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  dict incr counts cells
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      dict incr counts clock_buffers
    }
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts [dict get {L LVT R RVT SL SLVT} $flavour]
  }
}
set handle [open $out/cells.txt w]
dict for {kind count} $counts {
  puts $handle "$kind $count"
}
puts $handle [format "SLVT_pct %.1f" [expr {100.0 * [dict get $counts SLVT] / max([dict get $counts cells], 1)}]]
close $handle

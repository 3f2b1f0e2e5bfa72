# Insertion delay and skew of each clock tree of a routed level, at each
# corner alone, from the extracted parasitics
set corner $::env(CORNERS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

proc arrival {pin scene clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return $late
  }
  return ""
}

set report [open $::env(TREE_REPORT) w]
puts $report [format "%-8s %-6s %-22s %6s %8s %8s %8s %8s" clock corner sinks count min mean max skew]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(SDF|DFF)} $ref]} {
      lappend registers $pin
    } elseif {![regexp {^ICG} $ref]} {
      lappend macros $pin
    }
  }
  foreach scene $::env(CORNERS) {
    foreach {kind pins} [list registers $registers macros $macros] {
      set times {}
      foreach pin $pins {
        set time [arrival $pin $scene $clock]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {![llength $times]} {
        continue
      }
      set times [lsort -real $times]
      set low [lindex $times 0]
      set high [lindex $times end]
      puts $report [format "%-8s %-6s %-22s %6d %8.1f %8.1f %8.1f %8.1f" $clock $scene $kind [llength $times] \
        $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
    }
    foreach pin $macros {
      set time [arrival $pin $scene $clock]
      if {$time ne ""} {
        puts $report [format "%-8s %-6s %-22s %6s %8.1f" $clock $scene [get_full_name $pin] "" $time]
      }
    }
  }
}
close $report

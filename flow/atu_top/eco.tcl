# Repair of the routed top on its extracted wires
# Detailed routing leaves some pins over the slew limit that the global
# route's estimate did not show. They are mended here on the routed
# database, timed on its extraction, and only the nets that change are
# routed again. ECO_REPAIR_TCL holds the repair step itself.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PROJECT_DIR)/flow/atu_top/final_pre.tcl
set_propagated_clock [all_clocks]
set out $::env(ECO_DIR)
file mkdir $out

proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc summary {label} {
  set text $label
  foreach corner $::env(CORNERS) {
    with_output_to_variable limits {report_check_types -scenes $corner -max_slew -max_capacitance -violators}
    append text [format " %s limit misses %d," $corner [regexp -all {VIOLATED} $limits]]
  }
  with_output_to_variable setup {report_worst_slack -max -digits 1}
  with_output_to_variable hold {report_worst_slack -min -digits 1}
  append text " setup [lindex $setup end] ps, hold [lindex $hold end] ps"
  puts "ECO $text"
  return $text
}

# Limits hold with some room, for the difference between this extraction
# and sign-off's. The functional constraints hold scan_en at 0, and the timer
# then gives its tree no slew, while sign-off reads that tree in both modes:
# the second top run's 76 slew misses were all on it. Here it is a live net.
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
unset_case_analysis [get_ports scan_en]

# The same holds for the slices' tied cmd_data[4:0], which the constraints
# state constant at the slice pins. Their nets run up to 300 um to the egress
# stations, and the release run's sign-off found eight of their pins at up to
# 329.6 ps.
unset_case_analysis [get_pins {u_slice*/cmd_data[0] u_slice*/cmd_data[1] u_slice*/cmd_data[2]
  u_slice*/cmd_data[3] u_slice*/cmd_data[4]}]

# Before
extract $out/before.spef
set log [open $out/eco.txt w]
puts $log [summary before]
report_check_types -max_slew -max_capacitance -violators -digits 1 > $out/before_limits.txt
set cells_before [llength [[ord::get_db_block] getInsts]]

# Clock gates whose enables still miss setup, on the extracted wires
source $::env(PROJECT_DIR)/flow/atu_top/gate_vt.tcl
set gates_swapped [swap_slow_gates]
puts $log "clock gates swapped to SLVT [llength $gates_swapped]"
foreach line $gates_swapped {
  puts $log "  $line"
}

# Register trees against the slices
remove_fillers
source $::env(PROJECT_DIR)/flow/atu_top/tree_balance.tcl
set balance [::tree_balance::apply]
puts $log "tree balance buffers [llength $balance]"
if {[llength $balance]} {
  detailed_placement
  detailed_route
  extract $out/balanced.spef
  puts $log [summary balanced]
}

# Repair
source $::env(ECO_REPAIR_TCL)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# After
extract $out/after.spef
puts $log [summary after]
puts $log "cells added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] (fillers included)"
report_check_types -max_slew -max_capacitance -violators -digits 1 > $out/after_limits.txt
close $log
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

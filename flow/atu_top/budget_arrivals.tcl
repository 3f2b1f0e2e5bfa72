# Input arrivals of the slice alone at its budgets, for the top's budget view
# The session times the routed slice as the budget check does: its own
# constraints with their driving cells, read after the parasitics, so that the
# budgets count from the mean clock arrival at the registers. Each input's
# arrival is taken at the cells on its net and given from that mean.
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(VIEW_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef [file rootname $::env(VIEW_ODB)].spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Mean clock arrival at the registers, midway between early and late as the
# budget check takes it
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
if {![llength $arrivals]} {
  error "no register clock pins on clk"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set file [open $::env(BUDGET_ARRIVALS) w]
puts $file "# Latest input arrival (ps) at the cells behind each port, from the mean clock arrival of [llength $arrivals] registers"
puts $file [format "mean %.2f" $mean]
foreach port [all_inputs -no_clocks] {
  set latest ""
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
    foreach edge {rise fall} {
      set arrival [get_property $load arrival_max_$edge]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6 && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
      }
    }
  }
  if {$latest ne ""} {
    puts $file [format "%s %.2f" [get_name $port] [expr {$latest - $mean}]]
  }
}
close $file

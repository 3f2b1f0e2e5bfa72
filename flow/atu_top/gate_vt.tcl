# Clock gates whose enables miss setup take the SLVT gate
# A gate's enable is checked at the gate's clock pin, which sits higher in
# the tree than the registers behind it, and the standard-Vt gate takes about
# 70 ps of setup at SS. The crossbars' queue gates take their enables from
# the slices' outputs, which the layout holds to their budgets
# (slice_budgets.tcl): in the first run with those budgets they missed by up
# to 23 ps after the ECO stage's repair. The SLVT gate of the same size gained
# about 30 ps there. It has the same footprint and pins, so placed cells and
# wires stay as they are. Every gate whose enable keeps less than
# ECO_GATE_MARGIN ps of setup slack takes it; the procedure gives the gates
# with their former cell and slack.
proc swap_slow_gates {} {
  set swapped {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set master [get_property $gate ref_name]
    if {![regexp {^(ICG\w+_ASAP7_75t_)(R|L)$} $master -> stem]} {
      continue
    }
    set slack [get_property [get_pins [get_full_name $gate]/ENA] slack_max]
    if {[string is double -strict $slack] && $slack < $::env(ECO_GATE_MARGIN)} {
      lappend swapped [format "%s %s %.1f" [get_full_name $gate] $master $slack]
      replace_cell $gate ${stem}SL
    }
  }
  puts "Clock gates: [llength $swapped] swapped to SLVT"
  return $swapped
}

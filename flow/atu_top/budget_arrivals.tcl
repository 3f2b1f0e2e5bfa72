# Port timing of the slice alone at its budgets, for the top's layout budgets
# The session times the routed slice as the budget check does, at one corner:
# its own constraints with their driving cells, read after the parasitics, so
# that the budgets count from the mean clock arrival at the registers. It
# gives, from that mean,
# - for each input, its latest arrival at the cells on its net;
# - for each output, the latest and earliest required time at the port: until
#   when the budget lets the output switch at the slice's pin, and from when.
#   The budget check compares them at the cell that drives the port, and the
#   wire between that cell and the pin, up to 65 ps on the north feedthrough
#   outputs, is the slice's in both.
foreach lib [concat $::env($::env(VIEW_LIB_CORNER)_NLDM_LIB_FILES) $::env(VIEW_MACRO_LIBS)] {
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

# Insertion delay from the clock pin: the mean less the arrival at the cells
# on the clock port's net, which leaves out the driving cell that the
# constraints put at the port. The top drives the pin with a tree buffer.
set entry {}
foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"] {
  lappend entry [expr {([get_property $load arrival_min_rise] + [get_property $load arrival_max_rise]) / 2.0}]
}
if {![llength $entry]} {
  error "no cell on the clk port's net"
}
set insertion [expr {$mean - [tcl::mathfunc::max {*}$entry]}]

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

set file [open $::env(BUDGET_ARRIVALS) w]
puts $file "# Port timing (ps) of the slice alone at its budgets, $::env(VIEW_LIB_CORNER) corner, from the mean clock arrival of [llength $arrivals] registers"
puts $file "# input PORT latest-arrival; output PORT latest-required earliest-required"
puts $file [format "mean %.2f" $mean]
puts $file [format "insertion %.2f" $insertion]
foreach port [all_inputs -no_clocks] {
  set latest ""
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
    foreach edge {rise fall} {
      set arrival [get_property $load arrival_max_$edge]
      if {[finite $arrival] && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
      }
    }
  }
  if {$latest ne ""} {
    puts $file [format "input %s %.2f" [get_name $port] [expr {$latest - $mean}]]
  }
}
set outputs 0
foreach port [all_outputs] {
  set late ""
  set early ""
  foreach edge {rise fall} {
    set arrival_max [get_property $port arrival_max_$edge]
    set slack_max [get_property $port slack_max_$edge]
    set arrival_min [get_property $port arrival_min_$edge]
    set slack_min [get_property $port slack_min_$edge]
    if {[finite $arrival_max] && [finite $slack_max]} {
      set required [expr {$arrival_max + $slack_max}]
      if {$late eq "" || $required < $late} {
        set late $required
      }
    }
    if {[finite $arrival_min] && [finite $slack_min]} {
      set required [expr {$arrival_min - $slack_min}]
      if {$early eq "" || $required > $early} {
        set early $required
      }
    }
  }
  if {$late ne "" && $early ne ""} {
    puts $file [format "output %s %.2f %.2f" [get_name $port] [expr {$late - $mean}] [expr {$early - $mean}]]
    incr outputs
  }
}
close $file
if {!$outputs} {
  error "no output of the slice has a required time"
}

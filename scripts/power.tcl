# Power of the top and its slices from one window of simulated activity
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)

set instances {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $::env(POWER_BLOCK)} {
    lappend instances [get_full_name $cell]
  }
}
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  foreach instance $instances {
    read_spef -path $instance $::env(POWER_BLOCK_SPEF)
  }
}

set ::clock_tree_built 1
foreach sdc $::env(POWER_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Activity of each net, or of a macro's pin, over the window. The simulator
# gives nets, and the timer takes pins, so every pin of a net gets its
# activity.
set handle [open $::env(POWER_ACTIVITY)]
gets $handle
set nets 0
set unknown 0
while {[gets $handle line] >= 0} {
  lassign $line path density duty
  set pins [get_pins -quiet -of_objects [get_nets -quiet $path] -filter "is_hierarchical == 0"]
  if {![llength $pins]} {
    set pins [get_pins -quiet $path]
  }
  if {[llength $pins]} {
    set_power_activity -pins [lmap pin $pins {get_full_name $pin}] -density $density -duty $duty
    incr nets
  } else {
    incr unknown
  }
}
close $handle

set out [open $::env(POWER_OUT) w]
puts $out "nets $nets $unknown"
set leaf_pins [llength [get_pins -hierarchical -quiet -filter "is_hierarchical == 0" *]]
report_activity_annotation > $::env(POWER_OUT).annotation
report_power -digits 6 > $::env(POWER_OUT).report

# Totals by group, in watts: internal, switching, leakage and total
set handle [open $::env(POWER_OUT).report]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    puts $out "[string tolower $group] $internal $switching $leakage $total"
  }
}
close $handle

# Pins whose activity the window gives, against all leaf pins
set handle [open $::env(POWER_OUT).annotation]
set text [read $handle]
close $handle
if {![regexp {user\s+(\d+)} $text -> annotated]} {
  set annotated 0
}
puts $out "annotated $annotated $leaf_pins"
close $out

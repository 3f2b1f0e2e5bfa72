# Timing view of a routed level at one corner, and its abstract
# The session loads one corner alone, since with several the fast view takes
# the slow clock-to-output. The constraints have no input drivers, because
# the model would add the clock driver's delay to every arc.
set corner $::env(CORNERS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The wires come after the constraints, whose output loads would else be
# timed without them.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The top gives the clock port its own latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

# Clock insertion delay at this corner, from the clock port to the register
# clock pins: the top feeds the slice's clock pin that much ahead of its own
# registers.
set arrivals {}
foreach pin [get_pins */CLK] {
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  with_output_to_variable text {report_arrival $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  lappend arrivals $late
}
if {![llength $arrivals]} {
  error "no register clock pins"
}
set arrivals [lsort -real $arrivals]
set file [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.latency w]
puts $file "# Clock insertion delay (ps) from the clk port to [llength $arrivals] register clock pins, $corner corner"
puts $file [format "mean %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
puts $file [format "min %.1f" [lindex $arrivals 0]]
puts $file [format "max %.1f" [lindex $arrivals end]]
close $file

if {$::env(VIEW_LEF)} {
  # Each shape stays as it is: with its layers bloated whole, the top's
  # router found no access point on any pin of the slice (DRT-0073).
  write_abstract_lef $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}

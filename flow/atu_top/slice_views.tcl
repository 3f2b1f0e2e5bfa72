# Abstract and timing view of the slice, one corner a session
# The constraints come without set_driving_cell, which the timing model would
# otherwise count into every arc of the clock port. The abstract is written
# with the slow view only.
foreach lib [concat $::env($::env(VIEW_LIB_CORNER)_NLDM_LIB_FILES) $::env(VIEW_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(VIEW_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {[regexp {^[4-6]_} [file tail $::env(VIEW_ODB)]]} {
  set_propagated_clock [all_clocks]
}

# The model carries the slice's own clock tree, not the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name atu_slice_$::env(VIEW_CORNER) $::env(VIEW_DIR)/atu_slice_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  # Each shape stays as it is: with its layers bloated whole, the top's
  # router found no access point on any pin of the slice (DRT-0073).
  write_abstract_lef $::env(VIEW_DIR)/atu_slice.lef
}

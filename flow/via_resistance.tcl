# Via resistance for extraction
# The technology LEF gives the vias no resistance, so extraction left them
# out, while the platform's estimates and sign-off's extraction count them.
# Long nets with many vias then read up to 7% slower at sign-off. The
# platform's values (kilohms) go onto the cut layers here.
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $handle]
close $handle
set vias 0
foreach {line layer value} [regexp -all -inline -line {set_layer_rc -via (\S+) -resistance (\S+)} $text] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$value * 1000.0}]
  incr vias
}
if {$vias == 0} {
  error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

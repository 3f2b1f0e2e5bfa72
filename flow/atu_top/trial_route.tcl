# Trial global route of the placed top, before the clock tree
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set out $::env(ROUTE_DIR)
global_route -allow_congestion -verbose \
  -congestion_report_file $out/congestion.rpt \
  -guide_file $out/route.guide
report_wire_length -summary > $out/route_wires.txt

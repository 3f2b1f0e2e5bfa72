# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl

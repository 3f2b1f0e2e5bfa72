# Placement, scan chains and pins
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 2
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PLACE_DENSITY = 0.60
# Spare cells on a grid over the logic below the banks
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/spares.tcl
export SPARE_GRID = 4 5
export SPARE_BELOW = fakeram_256x64
export SPARE_FLOOR_ROWS = 0
export SPARE_HALO = 1.08

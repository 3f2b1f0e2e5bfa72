# Translation slice, a hardened block placed four times at the top
export DESIGN_NAME = atu_slice
export DESIGN_NICKNAME = atu_slice
export PLATFORM = asap7

FLOW_DIR = $(PROJECT_DIR)/flow/atu_slice

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/atu_slice/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/atu_slice_func.sdc

# Libraries: slow corner, LVT first for the taps, ties and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SLICE_UTILIZATION = 54
export SLICE_ASPECT = 1.4
export SLICE_MIN_CHANNEL = 20
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing layers; the block's supply pins are its M6 straps
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 2
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PLACE_DENSITY = 0.60
export SKIP_REPORT_METRICS = 1

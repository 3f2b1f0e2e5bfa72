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
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# Corners: setup is repaired at the slow one and hold at both. The SRAM
# views are typical only and stand in every corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)

# Repair margins
# Hold inside the block reads up to 6 ps worse in flat timing at the top, so
# hold is repaired to 15 ps here, which leaves about 10 ps after routing.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Routing layers; the block's supply pins are its M6 straps
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# The stage reports of flow/report_stage.tcl replace the stock metrics.
export SKIP_REPORT_METRICS = 1

# Stages
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk

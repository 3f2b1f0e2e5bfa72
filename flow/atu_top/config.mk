# Translator top, with the four slices as hardened blocks
export DESIGN_NAME = atu_top
export DESIGN_NICKNAME = atu_top
export PLATFORM = asap7

FLOW_DIR = $(PROJECT_DIR)/flow/atu_top

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/atu_top/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/atu_top_func.sdc

# Libraries: slow corner, LVT first for the taps, ties and clock buffers.
# The slices come as their abstract and a timing view for each corner.
export SLICE_VIEWS ?= $(PROJECT_DIR)/build/atu_top/slice_views
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
STAGING_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(SLICE_VIEWS)/atu_slice.lef
export ADDITIONAL_LIBS = $(STAGING_LIB) $(SLICE_VIEWS)/atu_slice_slow.lib
SLICE_GDS ?= $(PROJECT_DIR)/build/atu_slice/final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)

# Corners: setup is repaired at the slow one and hold at both. The staging
# macro's view is typical only and stands in every corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(STAGING_LIB) $(SLICE_VIEWS)/atu_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(STAGING_LIB) $(SLICE_VIEWS)/atu_slice_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(STAGING_LIB) $(SLICE_VIEWS)/atu_slice_typical.lib

# Layout budgets
# The layout reads sign-off's constraints through layout.sdc, which holds the
# clk outputs OUTPUT_MARGIN ps short of their budgets. In every stage the
# slices' output arcs are set to their budgets (slice_budgets.tcl, from the
# slice alone's port timing in SLICE_BUDGETS), with SLICE_BUDGET_MARGIN ps in
# hand for setup and for hold, divided by the constraints' early and late
# derates. With 2 ps for setup the top's layout met the outputs' budgets with
# 11.1 ps in its own extraction, and the budget check on sign-off's missed by
# 0.6 ps at slice 3's flt_data[33]: the last wire to the clock gate's enable
# took 19 ps more there, and the gate's setup 16 ps more at its slower slew.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl
export OUTPUT_MARGIN = 40
export SLICE_BUDGETS ?=
export SLICE_BUDGET_MARGIN = 12 2
export LAYOUT_DERATES = 0.95 1.05

# Repair margins
# The first routed top missed setup by 10.6 ps on three port paths and the
# slew limit by up to 40 ps on 31 pins after extraction, so repairs keep that
# much in hand.
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 15
export CAP_MARGIN = 10

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/atu_slice/scan_swap.tcl
export SLICE_CHANNEL = 4
export SIDE_MARGIN = 2
# The strip's height is the specification's 73 um. Release 1.1's flow did not
# route below 135 um. The pin stations, the read registers' clock arrivals and
# the scan order took the routed top's hold cells from about 15,800 to 7,700
# at 135 um (9,900 at 73 um), and the detailed route is then clean down to
# 73 um.
export STRIP_HEIGHT ?= 73
export NORTH_ROWS = 8
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
# REGION_KINDS = staging holds the staging buffer's registers in a column
# beside their macro. It cut the overflow at 90 um from 1,105 to 943 tracks,
# and at 110 um it cost about 2,300 hold cells. The top routes clean without
# it, so the registers are left to the placer.
export REGION_KINDS ?= none
export REGION_DENSITY ?= 0.5
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing layers; M8 and M9 carry the supply grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pin_registers.tcl
# The port buffers are made and placed at their pins by that hook.
export DONT_BUFFER_PORTS = 1
export PIN_BUFFER_ROWS = 5
export PIN_REGISTER_ROWS = 60
export PIN_REGISTER_SPREAD = 2
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
# Spare cells on a grid over the strip, between the staging macros and above
# the pin register rows (placed at the end of pin_registers.tcl)
export SPARE_GRID = 13 6
export SPARE_BELOW = atu_slice
export SPARE_BETWEEN = fakeram7_64x256
export SPARE_FLOOR_ROWS = $(shell expr $(PIN_BUFFER_ROWS) + $(PIN_REGISTER_ROWS))
export SPARE_HALO = 1.08
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# The top's cells fill about a quarter of the core. At a density of 0.60 the
# placer packed them around the south pins, where detailed routing failed.
export PLACE_DENSITY = 0.45
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
# As in the slice: SLVT cells up to BUFx12f and SLVT ICGx2 gates, a skew
# bound, and the constraints read again on the built tree. The slices get an
# H-tree of their own from a BUFx16f at the port, with at most
# SLICE_TRUNK_SPAN um between its BUFx16f buffers, on M6 and M7. The register
# tree is delayed at its root until it trails them by the slices' insertion
# delay. The staging macros join the register tree 40 ps ahead of their
# registers, and the axi_clk tree is delayed at its root to the clk arrival at
# the control bridge. Each channel's media read registers then hang, through
# their gate, on a buffer of their own higher up the tree, at most
# PORT_CLOCK_SPAN ahead of the registers' mean. Where no branch within
# SLICE_CLOCK_SPAN um leads by PORT_CLOCK_LEAD, the gate gets a chain of its
# own from the port. Sign-off allows 44.4 ps, and the rest is kept for
# routing. Before hold repair the scan chains are strung again leaf by leaf of
# the built tree, so that few shift paths cross between its branches.
# Hold repair may use the kit's delay cells, which take a third of the cells
# that buffers do for the same delay.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = $(FLOW_DIR)/layout.sdc
export TREE_BUFFERS ?= BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL \
  BUFx4f_ASAP7_75t_SL
export TREE_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_SL
export TRUNK_BUFFER ?= BUFx16f_ASAP7_75t_SL
export CLOCK_GATE_CELL ?= ICGx2_ASAP7_75t_SL
export TREE_EXTRA_ARGS ?=
export CTS_ARGS = -buf_list {$(TREE_BUFFERS)} -root_buf $(TREE_ROOT_BUFFER) \
  -tree_buf $(TREE_ROOT_BUFFER) -max_skew 20 -max_slew 50 \
  -sink_clustering_enable -repair_clock_nets $(TREE_EXTRA_ARGS)
export SRAM_CLOCK_ADVANCE = 40
export SLICE_CLOCK_SPAN = 80
export SLICE_TRUNK_SPAN ?= 120
export SLICE_TRUNK_LAYERS ?= M6-M7
export SRAM_CLOCK_SCENES = slow fast
export HOLD_DELAY_CELLS ?= HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
export MEDIA_INPUTS = med*_rd_data* med*_rd_valid med*_cmd_ready med*_wr_ready
export MEDIA_OUTPUTS = med*_cmd_valid med*_cmd_data* med*_wr_valid med*_wr_data* med*_rd_ready
export PORT_CLOCK_SPAN ?= 38
export PORT_CLOCK_LEAD ?= 20
export PORT_CLOCK_TRIMS ?= 16
export PORT_CLOCK_TRIM_BUFFER = BUFx2_ASAP7_75t_L
export AXI_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export AXI_BALANCE_STEP = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export TOP_LAYER_ADJUSTMENTS ?= M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
# The slices' supply shapes beyond their outlines are obstructions, stretched
# this far (um) away from the slice for the deck's M5 line-end spacing
# (grt_pre.tcl).
export SLICE_EDGE_KEEPOUT = 0.045

# ECO stage
# The second top run missed the 320 ps slew limit by up to 22.5 ps at 76 pins
# of sign-off's extraction, with 15% kept in hand at global route. The ECO
# session extracts with the vias' resistance as sign-off does, and holds pins
# to 304 ps (5% in hand).
export ECO_SLEW_LIMIT = 304
export ECO_SLEW_MARGIN = 5
export ECO_CAP_MARGIN = 10
# Clock gates whose enable keeps less setup slack than this take the SLVT
# gate of the same size (gate_vt.tcl), before the repair after global routing
# and in the ECO stage.
export ECO_GATE_MARGIN = 20
# The register trees trail the slices' flops by at most this much at SS once
# routed (tree_balance.tcl).
export TREE_BALANCE_STEP = 10

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl

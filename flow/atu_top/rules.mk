.PHONY: synth-top early-top equiv-top
.PHONY: slice-views-top floorplan-top place-top trial-route-top image-top
# Top, with the slices as black boxes
TOP_BUILD := $(BUILD)/atu_top
TOP_SDC := constraints/atu_top_func.sdc

synth-top: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/sources.txt: SOURCES = $(TOP_RTL)

$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_BUILD)/sources.txt $(TOP_SDC) tools/synth.tcl
	$(call synthesize,atu_top,$(TOP_BUILD),$(TOP_SDC),$(TOP_RTL),atu_slice,rst_n axi_rst_n)

early-top: synth-top
	signoff run signoff/atu_top.toml --early $(TOP_BUILD)/synth.v

equiv-top: synth-top
	$(call equivalence,atu_top,$(TOP_BUILD)/equiv,$(TOP_RTL),$(TOP_BUILD)/synth.v,atu_slice,,clk axi_clk)

# Slice views
# The top is laid out on the slice's abstract and timing views. It takes the
# slice's own views once they are written, and until then views of its own
# from the slice's latest placed or routed database.
SLICE_OWN_VIEWS := $(BUILD)/atu_slice/views
INTERIM_VIEWS := $(TOP_BUILD)/slice_views
TOP_SLICE_VIEWS := $(if $(wildcard $(SLICE_OWN_VIEWS)/atu_slice.lef),$(SLICE_OWN_VIEWS),$(INTERIM_VIEWS))
SLICE_VIEW_ODB = $(lastword $(wildcard $(addprefix $(SLICE_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
VIEW_MACRO_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib fakeram7_256x32.lib)

# Budget view
# With the slice's own views the layout times the slices' inputs against
# their port budgets, not against the slack that the slice leaves inside,
# which the top would otherwise spend (scripts/budget_view.py). The sign-off,
# the top's own views and the hand-off keep the slice's views.
BUDGET_VIEWS := $(TOP_BUILD)/budget_views
TOP_FLOW_VIEWS := $(if $(wildcard $(SLICE_OWN_VIEWS)/atu_slice.lef),$(BUDGET_VIEWS),$(INTERIM_VIEWS))
# The slices' outputs are held to their budgets as well, by the port timing
# of the slice alone at each of the layout's corners (slice_budgets.tcl).
TOP_FLOW_BUDGETS := $(if $(wildcard $(SLICE_OWN_VIEWS)/atu_slice.lef),$(BUDGET_VIEWS))
TOP_LAYOUT_SDC := flow/atu_top/layout.sdc
TOP_BUDGET_SCRIPTS := $(TOP_LAYOUT_SDC) flow/atu_top/slice_budgets.tcl flow/atu_top/set_rc.tcl

# Layout of the top: one run a strip height, each in a flow variant of its own
STRIP_HEIGHT ?= 73
TOP_VARIANT ?= base
TOP_RUN = $(TOP_BUILD)/$(TOP_VARIANT)
TOP_RESULTS = $(TOP_BUILD)/orfs/results/asap7/atu_top/$(TOP_VARIANT)
TOP_FLOORPLAN_SCRIPTS := flow/atu_top/config.mk flow/atu_top/sizes.tcl flow/atu_top/outline.tcl \
  flow/atu_slice/scan_swap.tcl flow/atu_top/macros.tcl flow/atu_top/regions.tcl flow/atu_top/tapcell.tcl \
  flow/atu_top/pdn.tcl
TOP_PLACE_SCRIPTS := flow/atu_top/pins.tcl flow/atu_top/pin_registers.tcl flow/atu_top/global_place_post.tcl \
  flow/atu_top/scan_stitch.tcl flow/atu_top/place_repair.tcl flow/spares.tcl

define top_flow
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/atu_top/config.mk PROJECT_DIR=$(CURDIR) \
  WORK_HOME=$(TOP_BUILD)/orfs FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE)" SLICE_VIEWS=$(TOP_FLOW_VIEWS) SLICE_BUDGETS=$(TOP_FLOW_BUDGETS) \
  STRIP_HEIGHT=$(STRIP_HEIGHT) $(TOP_FLOW_TOOLS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
endef

slice-views-top: $(INTERIM_VIEWS)/atu_slice.lef

# One session a corner, from constraints without the driving cells
$(INTERIM_VIEWS)/atu_slice.lef: $(SLICE_VIEW_ODB) $(SLICE_SDC) flow/atu_top/slice_views.tcl
	@test -n "$(SLICE_VIEW_ODB)" || (echo "the slice has no placed database yet"; exit 1)
	mkdir -p $(INTERIM_VIEWS)
	grep -v set_driving_cell $(SLICE_SDC) > $(INTERIM_VIEWS)/atu_slice_views.sdc
	for corner in fast:BC typical:TC slow:WC; do \
	  $(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/atu_top/slice_views.tcl \
	    RUN_LOG_NAME_STEM=slice_views_$${corner%%:*} VIEW_ODB=$(SLICE_VIEW_ODB) \
	    VIEW_SDC=$(INTERIM_VIEWS)/atu_slice_views.sdc VIEW_DIR=$(INTERIM_VIEWS) \
	    VIEW_CORNER=$${corner%%:*} VIEW_LIB_CORNER=$${corner##*:} VIEW_MACRO_LIBS="$(VIEW_MACRO_LIBS)" \
	    > /dev/null || exit 1; \
	done

$(BUDGET_VIEWS)/atu_slice.lef: $(SLICE_OWN_VIEWS)/views.done $(SLICE_SDC) flow/atu_top/budget_arrivals.tcl scripts/budget_view.py \
  flow/atu_top/slice_edges.tcl
	mkdir -p $(BUDGET_VIEWS)
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/atu_top/slice_edges.tcl RUN_LOG_NAME_STEM=slice_edges \
	  VIEW_ODB=$(SLICE_RESULTS)/6_final.odb EDGE_SHAPES=$(BUDGET_VIEWS)/atu_slice.edge > /dev/null
	for corner in slow:WC fast:BC; do \
	  $(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/atu_top/budget_arrivals.tcl RUN_LOG_NAME_STEM=budget_arrivals_$${corner%%:*} \
	    VIEW_ODB=$(SLICE_RESULTS)/6_final.odb VIEW_SDC=$(CURDIR)/$(SLICE_SDC) VIEW_MACRO_LIBS="$(VIEW_MACRO_LIBS)" \
	    VIEW_LIB_CORNER=$${corner##*:} BUDGET_ARRIVALS=$(BUDGET_VIEWS)/atu_slice_$${corner%%:*}.arrivals > /dev/null || exit 1; \
	done
	$(PYTHON) scripts/budget_view.py --lib $(SLICE_OWN_VIEWS)/atu_slice_slow.lib \
	  --arrivals $(BUDGET_VIEWS)/atu_slice_slow.arrivals --latency $(SLICE_OWN_VIEWS)/atu_slice_slow.latency \
	  --sdc $(SLICE_SDC) --out $(BUDGET_VIEWS)/atu_slice_slow.lib
	cp $(SLICE_OWN_VIEWS)/atu_slice_fast.lib $(SLICE_OWN_VIEWS)/atu_slice_typical.lib \
	  $(SLICE_OWN_VIEWS)/atu_slice_slow.latency $(BUDGET_VIEWS)
	cp $(SLICE_OWN_VIEWS)/atu_slice.lef $@

# A new netlist, new constraints or new slice views restart the layout.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/synth.v $(TOP_SDC) $(TOP_FLOW_VIEWS)/atu_slice.lef $(TOP_BUDGET_SCRIPTS)
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[2-6]_*
	cp $(TOP_LAYOUT_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	cp $(TOP_BUILD)/synth.v $@

floorplan-top: $(TOP_RUN)/floorplan.done

$(TOP_RUN)/floorplan.done: $(TOP_RESULTS)/1_2_yosys.v $(TOP_FLOORPLAN_SCRIPTS)
	mkdir -p $(TOP_RUN)
	rm -f $(TOP_RESULTS)/[2-6]_*
	$(top_flow) floorplan
	touch $@

place-top: $(TOP_RUN)/place.done

$(TOP_RUN)/place.done: $(TOP_RUN)/floorplan.done $(TOP_PLACE_SCRIPTS) flow/report_stage.tcl
	rm -f $(TOP_RESULTS)/[3-6]_*
	$(top_flow) place
	$(top_flow) 3_place.odb.def
	cp $(TOP_RESULTS)/3_place.odb.def $(TOP_RUN)/placed.def
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=report_place \
	  REPORT_STAGE=place REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc REPORT_DIR=$(TOP_RUN)
	touch $@

# Trial global route of the placed top, for the congestion of the strip
trial-route-top: $(TOP_RUN)/trial_route.done

$(TOP_RUN)/trial_route.done: $(TOP_RUN)/place.done flow/atu_top/trial_route.tcl
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/atu_top/trial_route.tcl \
	  RUN_LOG_NAME_STEM=trial_route ROUTE_DIR=$(TOP_RUN)
	touch $@

TOP_IMAGE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(TOP_SLICE_VIEWS)/atu_slice.lef

image-top: $(TOP_RUN)/place.done $(TOP_BUILD)/final.done
	mkdir -p doc/images
	IMAGE_DEF=$(TOP_RUN)/placed.def IMAGE_FILE=$(CURDIR)/doc/images/atu_top_place.png \
	IMAGE_LEFS="$(TOP_IMAGE_LEFS)" QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl
	IMAGE_DEF=$(TOP_BUILD)/final.def IMAGE_FILE=$(CURDIR)/doc/images/atu_top_route.png \
	IMAGE_LEFS="$(TOP_IMAGE_LEFS)" QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl
	IMAGE_DEF=$(TOP_BUILD)/final.def IMAGE_FILE=$(CURDIR)/doc/images/atu_top_clock.png IMAGE_WIDTH=900 \
	IMAGE_LEFS="$(TOP_IMAGE_LEFS)" QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/clock_image.tcl

clean-top:
	rm -rf $(TOP_BUILD)

# Clock tree and global routing of the top
.PHONY: cts-top grt-top route-top final-top views-top handoff-top
cts-top: $(TOP_RUN)/cts.done

$(TOP_RUN)/cts.done: $(TOP_RUN)/place.done flow/atu_top/cts_pre.tcl flow/atu_top/cts_post.tcl flow/atu_top/scan_order.tcl \
  flow/atu_slice/cts_post.tcl flow/clock_gates.tcl
	rm -f $(TOP_RESULTS)/[4-6]_*
	$(top_flow) cts
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=report_cts \
	  REPORT_STAGE=cts REPORT_ODB=4_cts.odb REPORT_SDC=4_cts.sdc REPORT_DIR=$(TOP_RUN)
	touch $@

grt-top: $(TOP_RUN)/grt.done

$(TOP_RUN)/grt.done: $(TOP_RUN)/cts.done flow/atu_top/grt_pre.tcl flow/atu_top/gate_vt.tcl
	rm -f $(TOP_RESULTS)/[5-6]_*
	$(top_flow) grt
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=report_grt \
	  REPORT_STAGE=grt REPORT_ODB=5_1_grt.odb REPORT_SDC=5_1_grt.sdc REPORT_DIR=$(TOP_RUN)
	touch $@

route-top: $(TOP_RUN)/route.done

$(TOP_RUN)/route.done: $(TOP_RUN)/grt.done
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_*
	$(top_flow) route
	touch $@

# ECO stage on the routed database, for the limits that extraction shows
.PHONY: eco-top
eco-top: $(TOP_RUN)/eco.done

$(TOP_RUN)/eco.done: $(TOP_RUN)/route.done flow/atu_top/eco.tcl flow/atu_top/gate_vt.tcl \
  flow/atu_top/tree_balance.tcl tools/top_eco.tcl
	rm -f $(TOP_RESULTS)/6_*
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/atu_top/eco.tcl RUN_LOG_NAME_STEM=eco ECO_DIR=$(TOP_RUN)/eco
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc
	touch $@

# Final database, extraction, DEF and GDS at the paths that sign-off reads.
# The GDS takes in the slice's own.
final-top: $(TOP_BUILD)/final.done

$(TOP_BUILD)/final.done: $(TOP_RUN)/eco.done
	rm -f $(TOP_RESULTS)/6_final* $(TOP_RESULTS)/6_report* $(TOP_RESULTS)/6_1_merged*
	$(top_flow) do-6_final.sdc do-6_report do-gds SLICE_GDS=$(SLICE_BUILD)/final.gds
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=report_final \
	  REPORT_STAGE=final REPORT_ODB=6_final.odb REPORT_SDC=6_final.sdc REPORT_DIR=$(TOP_RUN) \
	  REPORT_SPEF=$(TOP_RESULTS)/6_final.spef
	touch $@

# Hand-off views of the top, as for the slice
TOP_VIEWS := $(TOP_BUILD)/views
TOP_CORNERS := slow fast typical

views-top: $(TOP_VIEWS)/views.done

$(TOP_VIEWS)/views.done: $(TOP_BUILD)/final.done $(TOP_SDC) flow/write_views.tcl
	mkdir -p $(TOP_VIEWS)
	grep -v '^set_driving_cell' $(TOP_SDC) > $(TOP_VIEWS)/atu_top_views.sdc
	$(foreach corner,$(TOP_CORNERS),$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(corner) CORNERS=$(corner) VIEW_SDC=$(TOP_VIEWS)/atu_top_views.sdc \
	  VIEW_DIR=$(TOP_VIEWS) VIEW_LEF=$(if $(filter slow,$(corner)),1,0) VIEW_EDGE_BAND=$(VIEW_EDGE_BAND) VIEW_M5_PITCH=$(VIEW_M5_PITCH) \
	  SLICE_VIEWS=$(TOP_SLICE_VIEWS) &&) true
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/atu_top.v
	$(foreach corner,$(TOP_CORNERS),cp $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS)/atu_top_$(corner).spef &&) true
	cp constraints/atu_top_func.sdc constraints/atu_top_scan.sdc $(TOP_VIEWS)
	touch $@

handoff: handoff-top

handoff-top: $(TOP_VIEWS)/views.done
	$(call collect_handoff,atu_top,$(TOP_BUILD)/final.gds,$(TOP_VIEWS))

# Insertion delay and skew of the top's trees, each corner alone
.PHONY: tree-report-top
tree-report-top: $(TOP_BUILD)/final.done flow/tree_report.tcl
	$(foreach corner,slow fast,$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/tree_report.tcl \
	  RUN_LOG_NAME_STEM=tree_$(corner) CORNERS=$(corner) TREE_REPORT=$(TOP_RUN)/final/tree_$(corner).txt TREE_SDC=$(CURDIR)/$(TOP_SDC) \
	  SLICE_VIEWS=$(TOP_SLICE_VIEWS) &&) true

# Hold repair cells of each stage, by the stage that inserted them and by port
# group, for the stages that the variant has reached
.PHONY: hold-cells-top
HOLD_STAGES := tree:4_cts grt:5_1_grt route:5_route eco:6_1_fill

hold-cells-top:
	mkdir -p $(TOP_RUN)/hold
	earlier=""; \
	for pair in $(HOLD_STAGES); do \
	  stage=$${pair%%:*}; odb=$(TOP_RESULTS)/$${pair##*:}.odb; \
	  test -f $$odb || continue; \
	  $(top_flow) run RUN_SCRIPT=$(CURDIR)/scripts/hold_cells.tcl RUN_LOG_NAME_STEM=hold_$$stage \
	    HOLD_STAGE=$$stage HOLD_ODB=$$odb HOLD_LIST=$(TOP_RUN)/hold/$$stage.list \
	    HOLD_TABLE=$(TOP_RUN)/hold/$$stage.txt "HOLD_EARLIER=$$earlier" > /dev/null || exit 1; \
	  cat $(TOP_RUN)/hold/$$stage.txt; \
	  earlier="$$earlier $$stage=$(TOP_RUN)/hold/$$stage.list"; \
	done

# Clock arrivals of the port registers at the tree and global route stages
.PHONY: port-arrivals-top
port-arrivals-top:
	mkdir -p $(TOP_RUN)/arrivals
	for stage in 4_cts 5_1_grt; do \
	  test -f $(TOP_RESULTS)/$$stage.odb || continue; \
	  $(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/atu_top/port_arrivals.tcl RUN_LOG_NAME_STEM=arrivals_$$stage \
	    ARRIVAL_ODB=$(TOP_RESULTS)/$$stage.odb ARRIVAL_SDC=$(TOP_RESULTS)/$$stage.sdc \
	    ARRIVAL_REPORT=$(TOP_RUN)/arrivals/$$stage.txt > /dev/null || exit 1; \
	  cat $(TOP_RUN)/arrivals/$$stage.txt; \
	done
	test ! -f $(TOP_RESULTS)/6_final.spef || $(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/atu_top/port_arrivals.tcl \
	  RUN_LOG_NAME_STEM=arrivals_6_final ARRIVAL_ODB=$(TOP_RESULTS)/6_final.odb ARRIVAL_SDC=$(TOP_RESULTS)/6_final.sdc \
	  ARRIVAL_SPEF=$(TOP_RESULTS)/6_final.spef ARRIVAL_REPORT=$(TOP_RUN)/arrivals/6_final.txt > /dev/null
	test ! -f $(TOP_RESULTS)/6_final.spef || cat $(TOP_RUN)/arrivals/6_final.txt

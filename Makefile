# Manduria-ATU build: synthesis and layout of the slice and the top
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
BUILD := $(CURDIR)/build

include tools/tools.mk

# Sources
PACKAGES := $(wildcard rtl/common/*_pkg.sv rtl/slice/*_pkg.sv rtl/top/*_pkg.sv)
COMMON_RTL := $(filter-out $(PACKAGES),$(wildcard rtl/common/*.sv))
SLICE_ONLY_RTL := $(filter-out $(PACKAGES),$(wildcard rtl/slice/*.sv))
TOP_ONLY_RTL := $(filter-out $(PACKAGES),$(wildcard rtl/top/*.sv))
SLICE_RTL := $(PACKAGES) $(COMMON_RTL) $(SLICE_ONLY_RTL)
TOP_RTL := $(PACKAGES) $(COMMON_RTL) rtl/slice/atu_slice.sv $(TOP_ONLY_RTL)

# Cells the flow must not choose: the platform's own list, and DFFHQx4,
# which has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Flow of one level: $(1) level
define flow_of
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk PROJECT_DIR=$(CURDIR) \
  WORK_HOME=$(BUILD)/$(1)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
  $(FLOW_TOOLS) -o $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v \
  -o $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.sdc
endef

.PHONY: synth-slice floorplan-slice place-slice cts-slice grt-slice route-slice final-slice
.PHONY: views-slice handoff handoff-slice early-slice equiv-slice image-slice
.PHONY: check-floorplan-slice check-floorplan-bad-slice floorplan-case

.PHONY: ci ci-flow model clean-slice clean-top FORCE

# The list of sources is a prerequisite too, so a new file starts synthesis.
%/sources.txt: FORCE
	mkdir -p $(dir $@)
	echo "$(SOURCES)" | cmp -s - $@ || echo "$(SOURCES)" > $@

# Slice
SLICE_BUILD := $(BUILD)/atu_slice
SLICE_RESULTS := $(SLICE_BUILD)/orfs/results/asap7/atu_slice/base
SLICE_REPORTS := $(SLICE_BUILD)/orfs/reports/asap7/atu_slice/base
SLICE_SDC := constraints/atu_slice_func.sdc
SLICE_CONFIG := flow/atu_slice/config.mk
SLICE_FLOORPLAN_SCRIPTS := flow/atu_slice/floorplan.mk flow/atu_slice/outline.tcl \
  flow/atu_slice/scan_swap.tcl flow/atu_slice/macros.tcl flow/atu_slice/tapcell.tcl \
  flow/atu_slice/pdn.tcl flow/atu_slice/pdn_pins.tcl
SLICE_PLACE_SCRIPTS := flow/atu_slice/place.mk flow/atu_slice/scan_stitch.tcl flow/atu_slice/pins.tcl \
  flow/spares.tcl
SLICE_CTS_SCRIPTS := flow/atu_slice/cts.mk flow/atu_slice/cts_pre.tcl flow/atu_slice/cts_post.tcl flow/clock_gates.tcl
SLICE_ROUTE_SCRIPTS := flow/atu_slice/route.mk flow/atu_slice/grt_pre.tcl flow/atu_slice/route_pre.tcl
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_CORNERS := slow fast typical

# Depth of the routing keep-out that an abstract gets along its pin edges, um
VIEW_EDGE_BAND := 0.3
VIEW_M5_PITCH := 0.048

# Report of one stage of the slice: $(1) stage, $(2) database, $(3) constraints,
# $(4) further settings
define report_slice
$(call flow_of,atu_slice) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=report_$(1) \
  REPORT_STAGE=$(1) REPORT_ODB=$(2) REPORT_SDC=$(3) REPORT_DIR=$(SLICE_BUILD)/reports $(4)
endef

synth-slice: $(SLICE_BUILD)/synth.v

$(SLICE_BUILD)/sources.txt: SOURCES = $(SLICE_RTL)

$(SLICE_BUILD)/synth.v: $(SLICE_RTL) $(SLICE_BUILD)/sources.txt $(SLICE_SDC) tools/synth.tcl
	$(call synthesize,atu_slice,$(SLICE_BUILD),$(SLICE_SDC),$(SLICE_RTL),,rst_n)

# A new netlist or new constraints restart the layout at its first stage.
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_BUILD)/synth.v $(SLICE_SDC)
	mkdir -p $(SLICE_RESULTS)
	rm -f $(SLICE_RESULTS)/1_synth.* $(SLICE_RESULTS)/[2-6]_*
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	cp $(SLICE_BUILD)/synth.v $@

# Each stage keeps its database and starts again only when its own scripts
# or an earlier stage change.
floorplan-slice: $(SLICE_BUILD)/floorplan.done

$(SLICE_BUILD)/floorplan.done: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_CONFIG) $(SLICE_FLOORPLAN_SCRIPTS)
	rm -f $(SLICE_RESULTS)/[2-6]_* $(SLICE_BUILD)/*.done
	$(call flow_of,atu_slice) floorplan
	touch $@

place-slice: $(SLICE_BUILD)/place.done

$(SLICE_BUILD)/place.done: $(SLICE_BUILD)/floorplan.done $(SLICE_PLACE_SCRIPTS) flow/report_stage.tcl
	rm -f $(SLICE_RESULTS)/[3-6]_*
	$(call flow_of,atu_slice) place
	$(call flow_of,atu_slice) 3_place.odb.def
	cp $(SLICE_RESULTS)/3_place.odb.def $(SLICE_BUILD)/placed.def
	$(call report_slice,place,3_place.odb,3_place.sdc)
	touch $@

cts-slice: $(SLICE_BUILD)/cts.done

$(SLICE_BUILD)/cts.done: $(SLICE_BUILD)/place.done $(SLICE_CTS_SCRIPTS)
	rm -f $(SLICE_RESULTS)/[4-6]_*
	$(call flow_of,atu_slice) cts
	$(call report_slice,cts,4_cts.odb,4_cts.sdc)
	touch $@

grt-slice: $(SLICE_BUILD)/grt.done

$(SLICE_BUILD)/grt.done: $(SLICE_BUILD)/cts.done $(SLICE_ROUTE_SCRIPTS)
	rm -f $(SLICE_RESULTS)/[5-6]_* $(SLICE_REPORTS)/congestion*
	$(call flow_of,atu_slice) grt
	$(call report_slice,grt,5_1_grt.odb,5_1_grt.sdc)
	touch $@

route-slice: $(SLICE_BUILD)/route.done

$(SLICE_BUILD)/route.done: $(SLICE_BUILD)/grt.done
	rm -f $(SLICE_RESULTS)/5_2_* $(SLICE_RESULTS)/5_3_* $(SLICE_RESULTS)/5_route* $(SLICE_RESULTS)/6_*
	$(call flow_of,atu_slice) route
	touch $@

# Final database, extraction, DEF and GDS at the paths that sign-off reads
final-slice: $(SLICE_BUILD)/final.done

$(SLICE_BUILD)/final.done: $(SLICE_BUILD)/route.done
	rm -f $(SLICE_RESULTS)/6_*
	$(call flow_of,atu_slice) finish
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_BUILD)/final.def
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_BUILD)/final.gds
	$(call report_slice,final,6_final.odb,6_final.sdc,REPORT_SPEF=$(SLICE_RESULTS)/6_final.spef)
	touch $@

# Hand-off views
# Each Liberty view is written in a session with its corner alone, from the
# functional constraints without their input drivers. The kit has one set of
# extraction rules, so every corner's SPEF is the one extraction.
views-slice: $(SLICE_VIEWS)/views.done

$(SLICE_VIEWS)/atu_slice_views.sdc: $(SLICE_SDC)
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(SLICE_VIEWS)/views.done: $(SLICE_BUILD)/final.done $(SLICE_VIEWS)/atu_slice_views.sdc flow/write_views.tcl
	$(foreach corner,$(SLICE_CORNERS),$(call flow_of,atu_slice) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(corner) CORNERS=$(corner) VIEW_SDC=$(SLICE_VIEWS)/atu_slice_views.sdc \
	  VIEW_DIR=$(SLICE_VIEWS) VIEW_LEF=$(if $(filter slow,$(corner)),1,0) VIEW_EDGE_BAND=$(VIEW_EDGE_BAND) VIEW_M5_PITCH=$(VIEW_M5_PITCH) &&) true
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_VIEWS)/atu_slice.v
	$(foreach corner,$(SLICE_CORNERS),cp $(SLICE_RESULTS)/6_final.spef $(SLICE_VIEWS)/atu_slice_$(corner).spef &&) true
	cp constraints/atu_slice_func.sdc constraints/atu_slice_scan.sdc $(SLICE_VIEWS)
	touch $@

# Floorplan check
# The placed slice and the flow's settings against the floorplan and scan
# targets. The bad case, a slice with one bank turned, must fail it. Its
# layout is written at check time from its script in tests/cases.
FLOORPLAN_CASE := $(BUILD)/cases/floorplan
CHECK_FLOORPLAN = $(call flow_of,atu_slice) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl

check-floorplan-slice: $(SLICE_BUILD)/place.done
	$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DEF=$(SLICE_BUILD)/placed.def CHECK_NETLIST=$(SLICE_BUILD)/synth.v

check-floorplan-bad-slice: floorplan-case
	mkdir -p $(SLICE_BUILD)/checks
	! $(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan_bad \
	  CHECK_DEF=$(FLOORPLAN_CASE)/rotated_bank.def \
	  CHECK_NETLIST=$(FLOORPLAN_CASE)/rotated_bank.v > $(SLICE_BUILD)/checks/floorplan_bad.txt
	grep '^FAIL' $(SLICE_BUILD)/checks/floorplan_bad.txt
	grep -q '^FAIL macro orientations' $(SLICE_BUILD)/checks/floorplan_bad.txt
	@echo "The floorplan check fails on the turned bank, as it must."

floorplan-case: $(FLOORPLAN_CASE)/rotated_bank.def

$(FLOORPLAN_CASE)/rotated_bank.def $(FLOORPLAN_CASE)/rotated_bank.v &: tests/cases/floorplan/rotated_bank.tcl
	mkdir -p $(FLOORPLAN_CASE)
	$(call flow_of,atu_slice) run RUN_SCRIPT=$(CURDIR)/tests/cases/floorplan/rotated_bank.tcl \
	  RUN_LOG_NAME_STEM=floorplan_case CASE_DIR=$(FLOORPLAN_CASE)

image-slice: $(SLICE_BUILD)/place.done $(SLICE_BUILD)/final.done
	mkdir -p doc/images
	IMAGE_DEF=$(SLICE_BUILD)/placed.def IMAGE_FILE=$(CURDIR)/doc/images/atu_slice_place.png \
	IMAGE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl
	IMAGE_DEF=$(SLICE_BUILD)/final.def IMAGE_FILE=$(CURDIR)/doc/images/atu_slice_route.png \
	IMAGE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl
	IMAGE_DEF=$(SLICE_BUILD)/final.def IMAGE_FILE=$(CURDIR)/doc/images/atu_slice_clock.png IMAGE_WIDTH=600 \
	IMAGE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/clock_image.tcl

early-slice: $(SLICE_BUILD)/place.done
	signoff run signoff/atu_slice.toml --early $(SLICE_BUILD)/placed.def

equiv-slice: $(SLICE_BUILD)/place.done
	$(call flow_of,atu_slice) run RUN_SCRIPT=$(CURDIR)/flow/scan_free_netlist.tcl \
	  NETLIST_ODB=$(SLICE_RESULTS)/3_place.odb NETLIST_FILE=$(SLICE_BUILD)/placed_func.v
	$(call equivalence,atu_slice,$(SLICE_BUILD)/equiv,$(SLICE_RTL),$(SLICE_BUILD)/placed_func.v,,scan_out,clk)

ci-flow: $(SLICE_BUILD)/place.done
	mkdir -p $(SLICE_BUILD)/checks
	$(call flow_of,atu_slice) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl OR_ARGS="$(CHECK_TOOL_ARGS)" \
	  CHECK_TOOL_TCL=$(CHECK_TOOL_TCL) CHECK_ODB=$(SLICE_RESULTS)/3_place.odb CHECK_SDC=$(CURDIR)/$(SLICE_SDC) \
	  CHECK_REPORTS=$(SLICE_BUILD)/checks
	$(MAKE) --no-print-directory check-floorplan-slice check-floorplan-bad-slice
	$(MAKE) --no-print-directory equiv-slice

# Continuous integration
ci:
	scripts/ci_steps.sh

clean-slice:
	rm -rf $(SLICE_BUILD)

include flow/atu_top/rules.mk

# Protocol models, outside CI
model:
	$(MAKE) -C model model

include scripts/checks.mk

include flow/handoff.mk

# Whole sign-off
# The slice is signed off first, since the top's power, drop and level checks
# read its report. The hand-off set is collected before the own checks'
# verdict, so that a missed target still leaves it. A run compares its
# figures with runs/signoff.csv; recording them there is a step of its own.
.PHONY: signoff signoff-record own-checks
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) views-slice handoff-slice
	signoff run signoff/atu_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) final-top views-top tree-report-top handoff-top
	signoff run signoff/atu_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) handoff
	$(MAKE) own-checks

signoff-record:
	$(MAKE) signoff SIGNOFF_FLAGS=--record

own-checks:
	$(MAKE) -k check-scan check-xprop check-gating check-slvt check-flat-timing check-budgets \
	  check-idle-power check-ir-sum

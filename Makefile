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

.PHONY: synth-slice floorplan-slice place-slice early-slice equiv-slice image-slice

.PHONY: ci-flow clean-slice clean-top FORCE

# The list of sources is a prerequisite too, so a new file starts synthesis.
%/sources.txt: FORCE
	mkdir -p $(dir $@)
	echo "$(SOURCES)" | cmp -s - $@ || echo "$(SOURCES)" > $@

# Slice
SLICE_BUILD := $(BUILD)/atu_slice
SLICE_RESULTS := $(SLICE_BUILD)/orfs/results/asap7/atu_slice/base
SLICE_SDC := constraints/atu_slice_func.sdc
SLICE_FLOORPLAN_SCRIPTS := flow/atu_slice/config.mk flow/atu_slice/outline.tcl \
  flow/atu_slice/scan_swap.tcl flow/atu_slice/macros.tcl flow/atu_slice/tapcell.tcl \
  flow/atu_slice/pdn.tcl
SLICE_PLACE_SCRIPTS := flow/atu_slice/scan_stitch.tcl flow/atu_slice/pins.tcl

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

floorplan-slice: $(SLICE_BUILD)/floorplan.done

$(SLICE_BUILD)/floorplan.done: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_FLOORPLAN_SCRIPTS)
	rm -f $(SLICE_RESULTS)/[2-6]_*
	$(call flow_of,atu_slice) floorplan
	touch $@

place-slice: $(SLICE_BUILD)/place.done

$(SLICE_BUILD)/place.done: $(SLICE_BUILD)/floorplan.done $(SLICE_PLACE_SCRIPTS) flow/report_place.tcl
	rm -f $(SLICE_RESULTS)/[3-6]_*
	$(call flow_of,atu_slice) place
	$(call flow_of,atu_slice) 3_place.odb.def
	cp $(SLICE_RESULTS)/3_place.odb.def $(SLICE_BUILD)/placed.def
	$(call flow_of,atu_slice) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl \
	  REPORT_ODB=$(SLICE_RESULTS)/3_place.odb REPORT_DIR=$(SLICE_BUILD)
	touch $@

image-slice: $(SLICE_BUILD)/place.done
	mkdir -p doc/images
	IMAGE_DEF=$(SLICE_BUILD)/placed.def IMAGE_FILE=$(CURDIR)/doc/images/atu_slice_place.png \
	IMAGE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl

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
	$(MAKE) --no-print-directory equiv-slice

clean-slice:
	rm -rf $(SLICE_BUILD)

include flow/atu_top/rules.mk

# Release 1.3: functional ECO of the slice on release 1.2's routed databases
#
# The frozen design's RTL and bench stay as they are, so the rest of the
# Makefile still rebuilds release 1.2. The change is the patch in this
# folder, applied here to a copy of rtl/ and tb/. The ECO stage starts from
# the slice's routed database as release 1.2 builds it, and the top keeps its
# layout and is signed off again with the ECO slice's views and GDS.

ECO_PATCH := eco/onebank_write_slots.patch
ECO_SRC := $(BUILD)/eco/src
ECO_SLICE := $(BUILD)/atu_slice_eco
ECO_TOP := $(BUILD)/atu_top_eco

.PHONY: eco-sources synth-slice-eco eco-slice views-slice-eco eco-top eco-signoff eco-record

eco-sources: $(ECO_SRC)/applied

# The copy holds every file of rtl/ and tb/, so a new file is copied too.
$(ECO_SRC)/applied: $(ECO_PATCH) $(wildcard rtl/*/*.sv tb/*.sv tb/*.json tb/models/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	rm -f $(ECO_SRC)/tb/pending
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $(ECO_PATCH)
	touch $@

ECO_SLICE_RTL = $(subst rtl/,$(ECO_SRC)/rtl/,$(SLICE_RTL))

# Synthesis of the patched slice, with the release's own script and constraints
synth-slice-eco: $(ECO_SLICE)/synth.v

$(ECO_SLICE)/synth.v: $(ECO_SRC)/applied $(SLICE_SDC) tools/synth.tcl
	$(call synthesize,atu_slice,$(ECO_SLICE),$(SLICE_SDC),$(ECO_SLICE_RTL),,rst_n)

# Netlist patch
# The routed netlist against the patched RTL's synthesis: the patch rebuilds
# the changed logic on the routed nets of the same function and removes what
# it replaces.
ECO_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*) \
  $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib fakeram7_256x32.lib fakeram7_64x256.lib)

$(ECO_SLICE)/patch/patch.tcl: $(SLICE_BUILD)/final.done $(ECO_SLICE)/synth.v scripts/eco_patch.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_patch.py --old $(SLICE_RESULTS)/6_final.v --new $(ECO_SLICE)/synth.v \
	  --liberty $(ECO_LIBS) --constant scan_en=0 --ignore 'scan_out*' \
	  --tcl $@ --report $(ECO_SLICE)/patch/patch.txt

# ECO stage
# A flow of its own, which starts from release 1.2's final database and
# writes the filled database that the flow's last stage reports and streams.
ECO_RESULTS := $(ECO_SLICE)/orfs/results/asap7/atu_slice/base
define eco_flow
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/atu_slice/config.mk PROJECT_DIR=$(CURDIR) \
  WORK_HOME=$(ECO_SLICE)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" $(FLOW_TOOLS)
endef

eco-slice: $(ECO_SLICE)/eco.done

# The top's wiring over the slices, which the ECO's wires keep clear of
$(ECO_SLICE)/top_cover.txt: $(TOP_BUILD)/final.done flow/atu_top/slice_cover.tcl
	mkdir -p $(ECO_SLICE)
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/atu_top/slice_cover.tcl RUN_LOG_NAME_STEM=slice_cover \
	  COVER_ODB=$(TOP_RESULTS)/6_final.odb COVER_SHAPES=$@ > /dev/null

$(ECO_SLICE)/eco.done: $(ECO_SLICE)/patch/patch.tcl $(ECO_SLICE)/top_cover.txt flow/atu_slice/eco.tcl eco/eco.mk
	rm -rf $(ECO_SLICE)/orfs $(ECO_SLICE)/reports $(ECO_SLICE)/views
	mkdir -p $(ECO_RESULTS)
	cp $(SLICE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_start.odb
	cp $(SLICE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_start.sdc
	cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	$(eco_flow) run RUN_SCRIPT=$(CURDIR)/flow/atu_slice/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_PATCH_TCL=$(ECO_SLICE)/patch/patch.tcl ECO_REPORTS=$(ECO_SLICE)/reports ECO_SETUP_MARGIN=20 \
	  ECO_COVER=$(ECO_SLICE)/top_cover.txt ECO_COVER_MARGIN=0.15
	$(eco_flow) do-6_final.sdc do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_SLICE)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_SLICE)/final.gds
	touch $@

# Views of the ECO slice, one session a corner, as for release 1.2's
ECO_SLICE_VIEWS := $(ECO_SLICE)/views

views-slice-eco: $(ECO_SLICE_VIEWS)/views.done

# The abstract is release 1.2's with the ECO's new wires added
# (flow/atu_slice/eco_abstract.tcl).
$(ECO_SLICE_VIEWS)/views.done: $(ECO_SLICE)/eco.done $(SLICE_VIEWS)/views.done flow/write_views.tcl \
  flow/atu_slice/eco_abstract.tcl
	mkdir -p $(ECO_SLICE_VIEWS)
	$(foreach corner,$(SLICE_CORNERS),$(eco_flow) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(corner) CORNERS=$(corner) VIEW_SDC=$(SLICE_VIEWS)/atu_slice_views.sdc \
	  VIEW_DIR=$(ECO_SLICE_VIEWS) VIEW_LEF=0 &&) true
	$(eco_flow) run RUN_SCRIPT=$(CURDIR)/flow/atu_slice/eco_abstract.tcl RUN_LOG_NAME_STEM=eco_abstract \
	  ABSTRACT_ODB=$(ECO_RESULTS)/6_final.odb ABSTRACT_NETS=$(ECO_SLICE)/reports/touched_nets.txt \
	  ABSTRACT_BASE=$(SLICE_VIEWS)/atu_slice.lef ABSTRACT_LEF=$(ECO_SLICE_VIEWS)/atu_slice.lef
	cp $(ECO_RESULTS)/6_final.v $(ECO_SLICE_VIEWS)/atu_slice.v
	$(foreach corner,$(SLICE_CORNERS),cp $(ECO_RESULTS)/6_final.spef $(ECO_SLICE_VIEWS)/atu_slice_$(corner).spef &&) true
	cp constraints/atu_slice_func.sdc constraints/atu_slice_scan.sdc $(ECO_SLICE_VIEWS)
	touch $@

# Top on the ECO slice
# Its layout is release 1.2's. Only the GDS is merged again, with the ECO
# slice's, and the top's views and tree report are written on the ECO
# slice's views.
ECO_TOP_VIEWS := $(ECO_TOP)/views

.PHONY: gds-top-eco views-top-eco tree-report-top-eco

gds-top-eco: $(ECO_TOP)/final.gds

# The top's DEF is its final database written again by the router, so that
# the frozen check compares it with release 1.2's DEF, which it refuses to do
# for the very same file.
$(ECO_TOP)/final.gds: $(TOP_BUILD)/final.done $(ECO_SLICE)/eco.done flow/atu_top/write_def.tcl
	mkdir -p $(ECO_TOP)
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/atu_top/write_def.tcl RUN_LOG_NAME_STEM=write_def_eco \
	  TOP_ODB=$(TOP_RESULTS)/6_final.odb TOP_DEF=$(ECO_TOP)/final.def > /dev/null
	$(top_flow) do-gds-merged SLICE_GDS=$(ECO_SLICE)/final.gds GDS_MERGED_FILE=$@

views-top-eco: $(ECO_TOP_VIEWS)/views.done

$(ECO_TOP_VIEWS)/views.done: $(TOP_BUILD)/final.done $(ECO_SLICE_VIEWS)/views.done $(TOP_SDC) flow/write_views.tcl
	mkdir -p $(ECO_TOP_VIEWS)
	grep -v '^set_driving_cell' $(TOP_SDC) > $(ECO_TOP_VIEWS)/atu_top_views.sdc
	$(foreach corner,$(TOP_CORNERS),$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_eco_$(corner) CORNERS=$(corner) VIEW_SDC=$(ECO_TOP_VIEWS)/atu_top_views.sdc \
	  VIEW_DIR=$(ECO_TOP_VIEWS) VIEW_LEF=$(if $(filter slow,$(corner)),1,0) VIEW_EDGE_BAND=$(VIEW_EDGE_BAND) VIEW_M5_PITCH=$(VIEW_M5_PITCH) \
	  SLICE_VIEWS=$(ECO_SLICE_VIEWS) &&) true
	cp $(TOP_RESULTS)/6_final.v $(ECO_TOP_VIEWS)/atu_top.v
	$(foreach corner,$(TOP_CORNERS),cp $(TOP_RESULTS)/6_final.spef $(ECO_TOP_VIEWS)/atu_top_$(corner).spef &&) true
	cp constraints/atu_top_func.sdc constraints/atu_top_scan.sdc $(ECO_TOP_VIEWS)
	touch $@

tree-report-top-eco: $(TOP_BUILD)/final.done $(ECO_SLICE_VIEWS)/views.done flow/tree_report.tcl
	mkdir -p $(ECO_TOP)/final
	$(foreach corner,slow fast,$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/tree_report.tcl \
	  RUN_LOG_NAME_STEM=tree_eco_$(corner) CORNERS=$(corner) TREE_REPORT=$(ECO_TOP)/final/tree_$(corner).txt \
	  TREE_SDC=$(CURDIR)/$(TOP_SDC) SLICE_VIEWS=$(ECO_SLICE_VIEWS) &&) true

# Own checks and hand-off of release 1.3
# The checks read each level's sign-off folder by the level's name, so a
# folder of links names the ECO configurations' folders so.
ECO_LEVELS := $(BUILD)/signoff-levels
ECO_CHECKS := $(BUILD)/checks-eco
ECO_CHECK_RTL = $(subst rtl/,$(ECO_SRC)/rtl/,$(CHECK_RTL))
ECO_CHECK_SETTINGS = SIGNOFF_OUT=$(ECO_LEVELS) CHECK_BUILD=$(ECO_CHECKS) \
  CHECK_SLICE_DEF=$(ECO_SLICE)/final.def CHECK_SLICE_LEF=$(ECO_SLICE_VIEWS)/atu_slice.lef \
  CHECK_TOP_DEF=$(TOP_BUILD)/final.def CHECK_TOP_CENSUS=$(TOP_BUILD)/final.def \
  "CHECK_RTL=$(ECO_CHECK_RTL)" "CHECK_NETLISTS=$(ECO_SLICE)/synth.v $(TOP_BUILD)/synth.v" \
  POWER_DESIGN=designs/atu_top_eco.json

.PHONY: eco-levels own-checks-eco handoff-eco

eco-levels:
	mkdir -p $(ECO_LEVELS)
	ln -sfn $(BUILD)/signoff/atu_slice_eco $(ECO_LEVELS)/atu_slice
	ln -sfn $(BUILD)/signoff/atu_top_eco $(ECO_LEVELS)/atu_top

own-checks-eco: eco-levels
	$(MAKE) --no-print-directory -k own-checks $(ECO_CHECK_SETTINGS)

handoff-eco: eco-levels $(ECO_SLICE_VIEWS)/views.done $(ECO_TOP_VIEWS)/views.done $(ECO_TOP)/final.gds
	$(call collect_handoff,atu_slice,$(ECO_SLICE)/final.gds,$(ECO_SLICE_VIEWS))
	$(call collect_handoff,atu_top,$(ECO_TOP)/final.gds,$(ECO_TOP_VIEWS))
	$(MAKE) --no-print-directory handoff-reports $(ECO_CHECK_SETTINGS) \
	  HANDOFF_SLICE_ODB=$(ECO_RESULTS)/6_final.odb

# Picture of the routed ECO slice
.PHONY: image-slice-eco
image-slice-eco: $(ECO_SLICE)/eco.done
	mkdir -p doc/images
	IMAGE_DEF=$(ECO_SLICE)/final.def IMAGE_FILE=$(CURDIR)/doc/images/atu_slice_eco_route.png \
	IMAGE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl

# Hand-off to chip integration, for the root Makefile after scripts/checks.mk
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SLICE := $(HANDOFF)/atu_slice
HANDOFF_TOP := $(HANDOFF)/atu_top

.PHONY: handoff handoff-slice handoff-top handoff-reports

# Views of a level in one folder: $(1) level, $(2) its GDS, $(3) its views
define collect_handoff
rm -rf $(BUILD)/handoff/$(1) && mkdir -p $(BUILD)/handoff/$(1)
cp $(2) $(BUILD)/handoff/$(1)/$(1).gds
cp $(3)/$(1).lef $(3)/$(1)_*.lib $(3)/$(1).v $(3)/$(1)_*.spef $(3)/$(1)_func.sdc \
  $(3)/$(1)_scan.sdc $(3)/$(1)_*.latency $(BUILD)/handoff/$(1)
endef

handoff-slice: $(SLICE_VIEWS)/views.done
	$(call collect_handoff,atu_slice,$(SLICE_BUILD)/final.gds,$(SLICE_VIEWS))

# The reports go in after the views, since collecting a level's views
# empties its folder first.
handoff: handoff-slice handoff-top
	$(MAKE) --no-print-directory handoff-reports

# Runs named in the tables
HANDOFF_SLICE_ODB ?= $(SLICE_RESULTS)/6_final.odb
HANDOFF_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
handoff_date = $(shell date -u -r $(1) '+%Y-%m-%d %H:%M UTC' 2>/dev/null)
HANDOFF_RUN ?= the routed slice of $(call handoff_date,$(HANDOFF_SLICE_ODB)) and top of $(call handoff_date,$(HANDOFF_TOP_ODB))
HANDOFF_SIGNOFF_RUN ?= sign-off's extraction of $(call handoff_date,$(SIGNOFF_OUT)/atu_top/layout/final.v) from $(HANDOFF_RUN)

# Results of the project's own checks
# The figures follow sign-off's extraction of both levels. A check runs again
# only when that extraction is newer than its figures, so after a change to
# a check or to the constraints, run the check itself. A check exits 1 on a
# missed target and still leaves its figures, which the hand-off reports
# either way. One that could not run leaves none, and the summaries stop.
HANDOFF_MODES := func scan
HANDOFF_CORNERS := SS FF TT
SIGNOFF_EXTRACTION := $(foreach level,atu_slice atu_top,$(SIGNOFF_OUT)/$(level)/layout/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT)/$(level)/parasitics/$(corner).spef))
FLAT_RESULTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(CHECK_BUILD)/flat-timing/flat_$(mode)_$(corner).txt))
BUDGET_RESULTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(CHECK_BUILD)/budgets/flat_$(mode)_$(corner).txt $(CHECK_BUILD)/budgets/alone_$(mode)_$(corner).txt))
POWER_RESULTS := $(addprefix $(CHECK_BUILD)/idle_power/,workload/power.txt idle/power.txt)
SCAN_RESULTS := $(addprefix $(CHECK_BUILD)/scan/,atu_slice/chains.txt atu_top/chains.txt)

$(SIGNOFF_EXTRACTION):
	@echo "missing $@: the hand-off's timing and power figures read what sign-off extracted (make signoff)"
	@exit 1

$(FLAT_RESULTS) &: $(SIGNOFF_EXTRACTION)
	-$(MAKE) --no-print-directory check-flat-timing

$(BUDGET_RESULTS) &: $(SIGNOFF_EXTRACTION)
	-$(MAKE) --no-print-directory check-budgets

$(POWER_RESULTS) &: $(SIGNOFF_EXTRACTION)
	-$(MAKE) --no-print-directory check-idle-power

# The chains are traced from each level's routed DEF.
$(SCAN_RESULTS) &: $(SLICE_BUILD)/final.def $(TOP_BUILD)/final.def
	-$(MAKE) --no-print-directory check-scan

# Bus plan
# Each level's routed database is read in the router's own session.
$(HANDOFF_WORK)/buses_atu_slice.txt: $(HANDOFF_SLICE_ODB) scripts/bus_plan.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call flow_of,atu_slice) run RUN_SCRIPT=$(CURDIR)/scripts/bus_plan.tcl RUN_LOG_NAME_STEM=bus_plan \
	  BUS_ODB=$(HANDOFF_SLICE_ODB) BUS_LEVEL=atu_slice BUS_OUT=$@ > /dev/null

$(HANDOFF_WORK)/buses_atu_top.txt: $(HANDOFF_TOP_ODB) scripts/bus_plan.tcl
	mkdir -p $(HANDOFF_WORK)
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/scripts/bus_plan.tcl RUN_LOG_NAME_STEM=bus_plan \
	  BUS_ODB=$(HANDOFF_TOP_ODB) BUS_LEVEL=atu_top BUS_OUT=$@ > /dev/null

# Reports
handoff-reports: $(FLAT_RESULTS) $(BUDGET_RESULTS) $(POWER_RESULTS) $(SCAN_RESULTS) \
  $(HANDOFF_WORK)/buses_atu_slice.txt $(HANDOFF_WORK)/buses_atu_top.txt
	mkdir -p $(HANDOFF_SLICE) $(HANDOFF_TOP)/flat_timing
	$(foreach level,atu_slice atu_top,$(PYTHON) scripts/pin_summary.py --lef $(HANDOFF)/$(level)/$(level).lef \
	  --run "$(HANDOFF_RUN)" --csv $(HANDOFF)/$(level)/pins.csv --rst $(HANDOFF)/$(level)/pins.rst &&) true
	$(PYTHON) scripts/handoff_results.py --kind scan --results $(CHECK_BUILD)/scan --run "$(HANDOFF_RUN)" \
	  --csv $(HANDOFF_TOP)/scan_chains.csv --rst $(HANDOFF_TOP)/scan_chains.rst
	$(PYTHON) scripts/budget_table.py --sdc $(HANDOFF_SLICE)/atu_slice_func.sdc --lef $(HANDOFF_SLICE)/atu_slice.lef --sessions $(CHECK_BUILD)/budgets \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --run "$(HANDOFF_SIGNOFF_RUN)" \
	  --csv $(HANDOFF_SLICE)/budgets.csv --rst $(HANDOFF_SLICE)/budgets.rst
	$(PYTHON) scripts/handoff_results.py --kind timing --results $(CHECK_BUILD)/flat-timing \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --run "$(HANDOFF_SIGNOFF_RUN)" \
	  --csv $(HANDOFF_TOP)/flat_timing.csv --rst $(HANDOFF_TOP)/flat_timing.rst
	cp $(FLAT_RESULTS) $(FLAT_RESULTS:.txt=_setup.rpt) $(FLAT_RESULTS:.txt=_hold.rpt) $(HANDOFF_TOP)/flat_timing
	$(PYTHON) scripts/handoff_results.py --kind power --results $(CHECK_BUILD)/idle_power \
	  --run "$(HANDOFF_SIGNOFF_RUN)" --csv $(HANDOFF_TOP)/idle_power.csv --rst $(HANDOFF_TOP)/idle_power.rst
	$(PYTHON) scripts/bus_plan.py --measured $(HANDOFF_WORK)/buses_atu_slice.txt $(HANDOFF_WORK)/buses_atu_top.txt \
	  --run "$(HANDOFF_RUN)" --csv $(HANDOFF_TOP)/bus_plan.csv --rst $(HANDOFF_TOP)/bus_plan.rst

# Tools of the flow, for the root Makefile
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Synthesis of a level: $(1) top, $(2) output folder, $(3) constraints,
# $(4) sources, $(5) black boxes, $(6) reset inputs
define synthesize
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_SOURCES="$(4)" \
	SYNTH_BLACKBOXES="$(5)" SYNTH_RESETS="$(6)" SYNTH_THREADS=$(THREADS) \
	FLOW_HOME=$(FLOW_HOME) $(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || (tail -20 $(2)/synth.log; exit 1)
endef

# The stock flow runs on the router in place of openroad
FLOW_TOOLS = OPENROAD_EXE=$(LAYPNR)

# The top's own settings of the router, which its macro placement hook reads,
# and the repair step of its ECO stage
TOP_FLOW_TOOLS = $(FLOW_TOOLS) TOOL_SETTINGS_TCL=$(CURDIR)/tools/top_settings.tcl \
  ECO_REPAIR_TCL=$(CURDIR)/tools/top_eco.tcl

# The CI checks stop at any warning of the constraints, such as a name that
# matches nothing (STA-0366) or an exception left empty (STA-0471). The run's
# own closing checks are held to placement and grid, as the clocks have no
# tree yet.
CHECK_TOOL_ARGS = --no-guess
CHECK_TOOL_TCL = $(CURDIR)/tools/check_run.tcl

# Equivalence of a netlist with the RTL: $(1) top, $(2) work folder (a real
# folder, inputs one level below it), $(3) sources, $(4) netlist,
# $(5) black boxes, $(6) outputs that the netlist lacks, $(7) clocks
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	cp $(4) $(2)/in/netlist.v
	FLOW_HOME=$(FLOW_HOME) tools/eqcheck_job.sh $(1) $(2) "$(3)" "$(5)" "$(6)" "$(7)"
	cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || (tail -20 eqcheck.log; exit 1)
endef

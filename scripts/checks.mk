# The project's own checks, for the root Makefile
CHECK_BUILD ?= $(CURDIR)/build/checks
SIGNOFF_OUT ?= $(CURDIR)/build/signoff
PYTHON ?= python3 -B

.PHONY: check-scan check-xprop check-gating check-slvt
.PHONY: check-idle-power check-flat-timing check-ir-sum check-budgets
.PHONY: check-scan-bad check-xprop-bad check-gating-bad check-slvt-bad
.PHONY: check-idle-power-bad check-flat-timing-bad check-ir-sum-bad check-budgets-bad checks-bad

# Inputs
# The newest layout of each level, routed or placed, else the last file
# named. The top reads the slice's abstract that it was laid out with.
# Before the top is placed, as in CI, the gating and SLVT counts take its
# synthesized netlist.
newest = $(firstword $(shell ls -t $(1) 2>/dev/null) $(lastword $(1)))
CHECK_SLICE_DEF = $(call newest,build/atu_slice/final.def build/atu_slice/placed.def)
CHECK_TOP_LAYOUTS = build/atu_top/final.def build/atu_top/$(or $(TOP_VARIANT),base)/placed.def
CHECK_TOP_DEF = $(call newest,$(CHECK_TOP_LAYOUTS))
CHECK_TOP_CENSUS = $(if $(wildcard $(CHECK_TOP_LAYOUTS)),$(CHECK_TOP_DEF),build/atu_top/synth.v)
CHECK_SLICE_LEF = $(or $(TOP_SLICE_VIEWS),build/atu_slice/views)/atu_slice.lef
CHECK_PACKAGES := $(wildcard rtl/common/*_pkg.sv rtl/slice/*_pkg.sv rtl/top/*_pkg.sv)
CHECK_RTL := $(CHECK_PACKAGES) $(filter-out $(CHECK_PACKAGES),$(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv))
CHECK_NETLISTS := build/atu_slice/synth.v build/atu_top/synth.v

# Bad cases
# Each check-NAME-bad runs its check on a small case, written under
# build/cases by its generator in tests/cases, and passes only when the
# check fails there on the item named: $(1) check, $(2) command, $(3) the item
define expect_failure
mkdir -p $(CHECK_BUILD)
! $(2) > $(CHECK_BUILD)/$(1)_bad.txt
cat $(CHECK_BUILD)/$(1)_bad.txt
grep -q '^FAIL $(3)' $(CHECK_BUILD)/$(1)_bad.txt
@echo "The $(1) check fails on its bad case, as it must."
endef

CASES := $(CURDIR)/build/cases
SCAN_CASE := $(addprefix $(CASES)/scan/,slice.def slice.lef top.def)
CENSUS_CASE := $(addprefix $(CASES)/census/,slice.def slice.lef top.def)
POWER_CASE := $(addprefix $(CASES)/power/,slice.v top.v)
TIMING_CASE := $(foreach level,slice top,$(CASES)/timing/$(level)/layout/final.v \
  $(foreach corner,SS FF TT,$(CASES)/timing/$(level)/parasitics/$(corner).spef))
IR_SUM_CASE := $(addprefix $(CASES)/ir_sum/,atu_slice_report.json atu_top_report.json)

$(SCAN_CASE) &: tests/cases/scan/make_case.py tests/cases/small_design.py
	$(PYTHON) tests/cases/scan/make_case.py --out $(CASES)/scan

$(CENSUS_CASE) &: tests/cases/census/make_case.py tests/cases/small_design.py
	$(PYTHON) tests/cases/census/make_case.py --out $(CASES)/census

$(POWER_CASE) &: tests/cases/power/make_case.py
	$(PYTHON) tests/cases/power/make_case.py --out $(CASES)/power

$(TIMING_CASE) &: tests/cases/timing/make_case.py
	$(PYTHON) tests/cases/timing/make_case.py --out $(CASES)/timing

$(IR_SUM_CASE) &: tests/cases/ir_sum/make_case.py
	$(PYTHON) tests/cases/ir_sum/make_case.py --out $(CASES)/ir_sum

# Scan shift through every chain of the slice and of the top
SCAN_CHECK = $(PYTHON) scripts/scan_check.py

check-scan:
	$(SCAN_CHECK) --slice $(CHECK_SLICE_DEF) --top $(CHECK_TOP_DEF) --slice-lef $(CHECK_SLICE_LEF) \
	  --out $(CHECK_BUILD)/scan

check-scan-bad: $(SCAN_CASE)
	$(call expect_failure,scan,$(SCAN_CHECK) --slice $(CASES)/scan/slice.def --top $(CASES)/scan/top.def \
	  --slice-lef $(CASES)/scan/slice.lef --out $(CHECK_BUILD)/scan_bad,scan atu_slice chain 1:)

# Control outputs after reset, in four states, on the RTL and the
# synthesized netlists
XPROP_CHECK = $(PYTHON) scripts/xprop_check.py

check-xprop:
	$(XPROP_CHECK) --source rtl/top/atu_top.sv --top atu_top --out $(CHECK_BUILD)/xprop \
	  $(addprefix --netlist ,$(CHECK_NETLISTS)) $(CHECK_RTL) $(wildcard tb/models/*.sv)

check-xprop-bad:
	$(call expect_failure,xprop,$(XPROP_CHECK) --source tests/cases/xprop/gated_valid_top.sv \
	  --top gated_valid_top --out $(CHECK_BUILD)/xprop_bad rtl/common/atu_clock_gate.sv \
	  tb/models/ICGx1_ASAP7_75t_R.sv tests/cases/xprop/gated_valid_top.sv,xprop rtl out_valid:)

# Flops behind clock gates and SLVT cells, in each level and the whole design
CENSUS_CHECK = $(PYTHON) scripts/census_check.py

check-gating check-slvt: check-%:
	$(CENSUS_CHECK) --check $* --slice $(CHECK_SLICE_DEF) --top $(CHECK_TOP_CENSUS) --slice-lef $(CHECK_SLICE_LEF) \
	  --out $(CHECK_BUILD)/$*

check-gating-bad check-slvt-bad: check-%-bad: $(CENSUS_CASE)
	$(call expect_failure,$*,$(CENSUS_CHECK) --check $* --slice $(CASES)/census/slice.def \
	  --top $(CASES)/census/top.def --slice-lef $(CASES)/census/slice.lef --out $(CHECK_BUILD)/$*_bad,$* design:)

# Checks of the routed levels, on what sign-off extracted and wrote for each
# level under $(SIGNOFF_OUT)
POWER_CHECK = $(PYTHON) scripts/power_check.py
TIMING_CHECK = $(PYTHON) scripts/timing_check.py
IR_CHECK = $(PYTHON) scripts/ir_check.py

POWER_DESIGN ?= designs/atu_top.json

check-idle-power:
	$(POWER_CHECK) --design $(POWER_DESIGN) --slice-netlist $(SIGNOFF_OUT)/atu_slice/layout/final.v \
	  --top-netlist $(SIGNOFF_OUT)/atu_top/layout/final.v --slice-spef $(SIGNOFF_OUT)/atu_slice/parasitics/TT.spef \
	  --top-spef $(SIGNOFF_OUT)/atu_top/parasitics/TT.spef --out $(CHECK_BUILD)/idle_power

check-idle-power-bad: $(POWER_CASE)
	$(call expect_failure,idle_power,$(POWER_CHECK) --slice-netlist $(CASES)/power/slice.v \
	  --top-netlist $(CASES)/power/top.v --slice-spef none --top-spef none --design tests/cases/power/design.json \
	  --sdc tests/cases/power/top.sdc --out $(CHECK_BUILD)/idle_power_bad,idle_power share:)

check-flat-timing check-budgets: check-%:
	$(TIMING_CHECK) --check $(if $(filter flat-timing,$*),flat,budgets) --slice-out $(SIGNOFF_OUT)/atu_slice \
	  --top-out $(SIGNOFF_OUT)/atu_top --out $(CHECK_BUILD)/$*

check-flat-timing-bad: $(TIMING_CASE)
	$(call expect_failure,flat_timing,$(TIMING_CHECK) --check flat --slice-out $(CASES)/timing/slice \
	  --top-out $(CASES)/timing/top --config-dir tests/cases/timing --out $(CHECK_BUILD)/flat_timing_bad,flat_timing func SS setup:)

check-budgets-bad: $(TIMING_CASE)
	$(call expect_failure,budgets,$(TIMING_CHECK) --check budgets --slice-out $(CASES)/timing/slice \
	  --top-out $(CASES)/timing/top --config-dir tests/cases/timing --out $(CHECK_BUILD)/budgets_bad,budgets func SS u_slice1 setup:)

check-ir-sum:
	$(IR_CHECK) --slice-report $(SIGNOFF_OUT)/atu_slice/report.json --top-report $(SIGNOFF_OUT)/atu_top/report.json

check-ir-sum-bad: $(IR_SUM_CASE)
	$(call expect_failure,ir_sum,$(IR_CHECK) --slice-report $(CASES)/ir_sum/atu_slice_report.json \
	  --top-report $(CASES)/ir_sum/atu_top_report.json,ir_sum sum:)

checks-bad: check-scan-bad check-xprop-bad check-gating-bad check-slvt-bad check-idle-power-bad \
  check-flat-timing-bad check-ir-sum-bad check-budgets-bad

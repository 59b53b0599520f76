# PROJECT CHECKS
# The checks that sign-off does not make. checks-placed runs them on the placed
# design, and checks on the final layout, where a clock without a tree fails.
# The placed and final views are named by the layout rules, included first.
CHECKS_DIR = $(BUILD)/checks
CHECK_CORNERS = slow typical fast
CHECK_SDC ?= constraints/func.sdc
CHAIN_REPORT ?= $(FLOW_WORK)/reports/asap7/$(TOP)/$(FLOW_VARIANT)/scan_chains.txt
FINAL_SPEF ?= $(FLOW_RESULTS)/6_final.spef

# Inputs of the single checks, the placed design unless given. An empty
# CHECK_SPEF means parasitics estimated from the placement, and a corner
# takes its own SPEF where CHECK_SPEF_<corner> is set.
CHECK_DEF ?= $(PLACED_DEF)
CHECK_SPEF ?=
CHECK_SPEF_slow ?= $(CHECK_SPEF)
CHECK_SPEF_typical ?= $(CHECK_SPEF)
CHECK_SPEF_fast ?= $(CHECK_SPEF)
# 1: the Gray-bus report estimates from the placement each net that the SPEF
# leaves out.
CHECK_ESTIMATE_UNEXTRACTED ?= 0
SCAN_NETLIST ?= $(PLACED_NETLIST)
XCHECK_NETLISTS ?= $(SYNTH_NETLIST)
REQUIRE_TREE ?= 0

CHECK_SESSION = openroad -exit -no_splash -no_init

.PHONY: checks checks-placed gray-bus clock-report slvt-share xcheck scan-shift sdc-check liberty-compare notch-clear

# Every check runs, and the summary line counts them. The checks of the
# hand-off views, and of the notch that the abstract leaves free, run on the
# final layout only.
CHECK_STEPS := gray-bus clock-report slvt-share xcheck scan-shift
VIEW_CHECK_STEPS := sdc-check liberty-compare notch-clear

checks-placed:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "checks: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

checks:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS) $(VIEW_CHECK_STEPS); do \
		if $(MAKE) --no-print-directory $$step REQUIRE_TREE=1 CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) \
			SCAN_NETLIST=$(FINAL_NETLIST) XCHECK_NETLISTS="$(SYNTH_NETLIST) $(FINAL_NETLIST)"; then \
			passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "checks: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(CHECKS_DIR):
	mkdir -p $@

# GRAY BUSES AND CLOCK TREES
# One timing session per corner, the three side by side. Each writes its
# table to a report and its whole log beside it.
gray-bus: CHECK_NAME = gray_bus
gray-bus: CHECK_SCRIPT = scripts/gray_bus_report.tcl
clock-report: CHECK_NAME = clock_report
clock-report: CHECK_SCRIPT = scripts/clock_report.tcl

gray-bus clock-report: | $(CHECKS_DIR)
	@sessions=""; \
	for corner in $(CHECK_CORNERS); do \
		case $$corner in \
			slow) spef="$(CHECK_SPEF_slow)" ;; \
			typical) spef="$(CHECK_SPEF_typical)" ;; \
			fast) spef="$(CHECK_SPEF_fast)" ;; \
		esac; \
		rm -f $(CHECKS_DIR)/$(CHECK_NAME)_$$corner.txt; \
		CORNER=$$corner DEF_FILE=$(CHECK_DEF) SDC_FILE=$(CHECK_SDC) SPEF_FILE=$$spef \
			ESTIMATE_UNEXTRACTED=$(CHECK_ESTIMATE_UNEXTRACTED) REQUIRE_TREE=$(REQUIRE_TREE) REPORT_FILE=$(CHECKS_DIR)/$(CHECK_NAME)_$$corner.txt \
			$(CHECK_SESSION) $(CHECK_SCRIPT) > $(CHECKS_DIR)/$(CHECK_NAME)_$$corner.log 2>&1 & \
		sessions="$$sessions $$!"; \
	done; \
	status=0; \
	for session in $$sessions; do wait $$session || status=1; done; \
	for corner in $(CHECK_CORNERS); do \
		report=$(CHECKS_DIR)/$(CHECK_NAME)_$$corner.txt; \
		if [ -s $$report ]; then cat $$report; \
		else echo "FAIL $@ did not run at $$corner, see $(CHECKS_DIR)/$(CHECK_NAME)_$$corner.log"; status=1; fi; \
	done; \
	exit $$status

# HAND-OFF CONSTRAINTS
# Each written constraint file is read in a timing session of its own on the
# final netlist and the slow corner's parasitics, the two side by side.
SDC_CHECK_FILES ?= $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc

sdc-check: $(VIEWS) | $(CHECKS_DIR)
	@sessions=""; \
	for sdc in $(SDC_CHECK_FILES); do \
		name=sdc_check_$$(basename $$sdc .sdc); \
		rm -f $(CHECKS_DIR)/$$name.txt; \
		SDC_FILE=$$sdc NETLIST_FILE=$(VIEWS_DIR)/$(TOP).v SPEF_FILE=$(VIEWS_DIR)/$(TOP)_slow.spef \
			DESIGN_NAME=$(TOP) REPORT_FILE=$(CHECKS_DIR)/$$name.txt \
			$(CHECK_SESSION) scripts/sdc_check.tcl > $(CHECKS_DIR)/$$name.log 2>&1 & \
		sessions="$$sessions $$!"; \
	done; \
	status=0; \
	for session in $$sessions; do wait $$session || status=1; done; \
	for sdc in $(SDC_CHECK_FILES); do \
		name=sdc_check_$$(basename $$sdc .sdc); \
		if [ -s $(CHECKS_DIR)/$$name.txt ]; then cat $(CHECKS_DIR)/$$name.txt; \
		else echo "FAIL $@ did not run on $$sdc, see $(CHECKS_DIR)/$$name.log"; status=1; fi; \
	done; \
	exit $$status

# TIMING MODELS
# The block's own port timing, one corner a session, against the arcs of the
# Liberty views of each corner.
LIBERTY_VIEWS ?= $(VIEWS_DIR)
LIBERTY_CORNERS = slow fast

liberty-compare: $(VIEWS) | $(CHECKS_DIR)
	@sessions=""; \
	for corner in $(LIBERTY_CORNERS); do \
		rm -f $(CHECKS_DIR)/port_timing_$$corner.txt; \
		CORNER=$$corner DEF_FILE=$(FINAL_DEF) SPEF_FILE=$(VIEWS_DIR)/$(TOP)_$$corner.spef \
			SDC_FILE=$(VIEWS_DIR)/$(TOP)_func.sdc RESULT_FILE=$(CHECKS_DIR)/port_timing_$$corner.txt \
			$(CHECK_SESSION) scripts/port_timing.tcl > $(CHECKS_DIR)/port_timing_$$corner.log 2>&1 & \
		sessions="$$sessions $$!"; \
	done; \
	status=0; \
	for session in $$sessions; do wait $$session || status=1; done; \
	if [ $$status -ne 0 ]; then echo "FAIL $@: a port timing session stopped, see $(CHECKS_DIR)/port_timing_*.log"; exit 1; fi; \
	python3 scripts/liberty_compare.py --sdc $(VIEWS_DIR)/$(TOP)_func.sdc --report $(CHECKS_DIR)/liberty_compare.txt \
		$(foreach corner,$(LIBERTY_CORNERS),--liberty $(corner)=$(LIBERTY_VIEWS)/$(TOP)_$(corner).lib \
		--timing $(corner)=$(CHECKS_DIR)/port_timing_$(corner).txt)

# EMPTY NOTCH
# No wire, via, special wire, pin, fill or instance of CHECK_DEF may cover any
# area of the notch, which the abstract leaves free for the PHY. A session
# that stops before its last line fails.
notch-clear: | $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/notch_clear.txt; \
	status=0; \
	DEF_FILE=$(CHECK_DEF) REPORT_FILE=$(CHECKS_DIR)/notch_clear.txt \
		$(CHECK_SESSION) scripts/check_notch_clear.tcl > $(CHECKS_DIR)/notch_clear.log 2>&1 || status=1; \
	if [ -s $(CHECKS_DIR)/notch_clear.txt ]; then cat $(CHECKS_DIR)/notch_clear.txt; \
	else echo "FAIL $@ did not run, see $(CHECKS_DIR)/notch_clear.log"; status=1; fi; \
	grep -q '^Notch check passed' $(CHECKS_DIR)/notch_clear.txt 2>/dev/null || status=1; \
	exit $$status

# SLVT SHARE
slvt-share: | $(CHECKS_DIR)
	python3 scripts/slvt_share.py $(CHECK_DEF) | tee $(CHECKS_DIR)/slvt_share.txt

# CELL MODELS
# The kit models only its RVT cells. The LVT and SLVT cells have the same
# functions, so their models are the RVT ones renamed, without the second
# copy of the primitives that the INVBUF file defines.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES := $(filter-out %/dff.v,$(wildcard $(CELL_MODEL_DIR)/*.v))
CELL_MODELS = $(CHECKS_DIR)/cells/models.f
MACRO_MODELS = $(foreach macro,$(DESIGN_MACROS),sim/$(macro).v)

$(CELL_MODELS): $(CELL_MODEL_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	for flavour in L SL; do \
		for file in $(CELL_MODEL_FILES); do \
			sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
				$$file > $(@D)/$${flavour}_$$(basename $$file); \
		done; \
	done
	for file in $(CELL_MODEL_FILES) $(@D)/*_*.v; do echo "-v $$(realpath $$file)"; done > $@

# FOUR-STATE SIMULATION
# The RTL, then each netlist with the cell models and without their timing.
SIMULATE = poppy sim --timescale 1ns/1ps --seed 1

xcheck: $(CELL_MODELS) | $(CHECKS_DIR)
	@status=0; \
	echo "xcheck: RTL"; \
	$(SIMULATE) $(DESIGN_FILES) $(MACRO_MODELS) -f $(CELL_MODELS) tests/xcheck_tb.sv --top xcheck_tb \
		> $(CHECKS_DIR)/xcheck_rtl.log 2>&1 || status=1; \
	grep -E '^(UNKNOWN|Four-state|xcheck|ERROR)|error:' $(CHECKS_DIR)/xcheck_rtl.log || true; \
	for netlist in $(XCHECK_NETLISTS); do \
		log=$(CHECKS_DIR)/xcheck_$$(basename $$netlist .v).log; \
		echo "xcheck: $$netlist"; \
		$(SIMULATE) -nospecify $$netlist $(MACRO_MODELS) -f $(CELL_MODELS) tests/xcheck_tb.sv --top xcheck_tb \
			> $$log 2>&1 || status=1; \
		grep -E '^(UNKNOWN|Four-state|xcheck|ERROR)|error:' $$log || true; \
	done; \
	exit $$status

# SCAN SHIFT SIMULATION
scan-shift: $(CELL_MODELS) | $(CHECKS_DIR)
	@status=0; \
	echo "scan-shift: $(SCAN_NETLIST) with $(CHAIN_REPORT)"; \
	$(SIMULATE) -nospecify $(SCAN_NETLIST) $(MACRO_MODELS) -f $(CELL_MODELS) tests/scan_shift_tb.sv \
		--top scan_shift_tb +chains=$(CHAIN_REPORT) > $(CHECKS_DIR)/scan_shift.log 2>&1 || status=1; \
	grep -E '^(chain|FAIL|Scan shift|ERROR)|error:' $(CHECKS_DIR)/scan_shift.log || true; \
	exit $$status

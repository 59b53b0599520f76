# THE 1.1 GHZ GRADE (release 2.0)
# A new synthesis and layout of release 1.3's function, with core_clk at
# 909 ps, in release 1.0's outline and pins. Its RTL is release 1.3's patched
# RTL, plus the grade's own patch where eco/fast/fast_rtl.patch exists. The
# layout runs the flow's stages as the variant $(FAST), with the settings of
# flow/fast/config.mk and the constraints of constraints/fast.
FAST := fast
FAST_DIR = $(BUILD)/$(FAST)
FAST_CONFIG = signoff/$(TOP)_$(FAST).toml
FAST_DESIGN = grade/$(TOP)_$(FAST).json
FAST_RTL_PATCH = eco/$(FAST)/$(FAST)_rtl.patch
FAST_HAS_PATCH := $(wildcard $(FAST_RTL_PATCH))
FAST_SOURCE = $(FAST_DIR)/src
FAST_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_DESIGN)"))["files"]))' 2>/dev/null)
FAST_SYNTH_DIR = $(FAST_DIR)/synth
FAST_SYNTH = $(FAST_SYNTH_DIR)/$(TOP).v
FAST_RESULTS = $(FLOW_WORK)/results/asap7/$(TOP)/$(FAST)
FAST_REPORTS = $(FLOW_WORK)/reports/asap7/$(TOP)/$(FAST)
FAST_FLOORPLAN_DEF = $(FAST_RESULTS)/2_floorplan.def
FAST_PLACED_DEF = $(FAST_RESULTS)/3_place.def
FAST_PLACED_NETLIST = $(FAST_RESULTS)/3_place.v
FAST_FINAL = $(addprefix $(FAST_RESULTS)/6_final,.def .v .gds)
FAST_VIEWS_DIR = $(FAST_DIR)/views
FAST_CHECKS_DIR = $(FAST_DIR)/checks

# CONSTRAINTS
# The flow copies its SDC into its results, where the grade's file could not
# find the speed study's constraints beside it, so the flow reads a one-line
# file that sources the grade's file by its full path. The timing views come
# from a copy without set_driving_cell, as release 1.0's do.
FAST_SDC = constraints/$(FAST)/func.sdc
FAST_SHIFT_SDC = constraints/$(FAST)/shift.sdc
FAST_SDC_INPUTS = $(FAST_SDC) $(FAST_SHIFT_SDC) constraints/speed/func.sdc constraints/speed/shift.sdc
FAST_FLOW_SDC = $(FAST_DIR)/flow.sdc
FAST_UNDRIVEN_SDC = $(FAST_DIR)/func_undriven.sdc

$(FAST_FLOW_SDC): $(FAST_SDC_INPUTS)
	mkdir -p $(@D)
	echo "source $(abspath $(FAST_SDC))" > $@

$(FAST_UNDRIVEN_SDC): $(FAST_SDC_INPUTS)
	mkdir -p $(@D)
	( grep '^set jst_core_period ' $(FAST_SDC); sed '/set_driving_cell/d' constraints/speed/func.sdc ) > $@

# The variant's stages, views and checks run in a make of their own, which
# builds the layout rules for the variant and reads the names below.
FAST_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=$(FAST) \
	FLOW_CONFIG_FILE=flow/$(FAST)/config.mk \
	FLOW_VARIANT_INPUTS="flow/$(FAST)/config.mk $(wildcard flow/$(FAST)/*.tcl) $(FAST_SDC_INPUTS)" \
	SYNTH_NETLIST=$(FAST_SYNTH) FLOW_SDC=$(FAST_FLOW_SDC) DESIGN_FILES="$(FAST_FILES)" \
	VIEWS_DIR=$(FAST_VIEWS_DIR) CHECKS_DIR=$(FAST_CHECKS_DIR) CHECK_SDC=$(FAST_SDC) \
	VIEW_FUNC_SDC=$(FAST_SDC) VIEW_SHIFT_SDC=$(FAST_SHIFT_SDC) VIEW_SDC_INPUTS="$(FAST_SDC_INPUTS)" \
	UNDRIVEN_SDC=$(FLOW_WORK)/objects/asap7/$(TOP)/$(FAST)/func_undriven.sdc UNDRIVEN_SDC_WRITE="cat $(FAST_UNDRIVEN_SDC)" \
	PLACED_PICTURE=runs/$(FAST)/floorplan.png ROUTED_PICTURE=runs/$(FAST)/layout.png

.PHONY: fast-files fast-synth fast-place fast-cts fast-route fast-final fast-views fast-checks \
	fast-check-floorplan fast-equivalence fast-early fast-bench fast-picture fast-views-commit

ifeq ($(FLOW_VARIANT),base)

# SOURCES AND DESIGN FILE
# The design file is written by grade/generate.py from release 1.3's patched
# design file, with the grade's clocks and, where the grade has its own
# patch, its sources; it is committed. Its bench section is release 1.3's.
$(FAST_SOURCE)/.patched: $(SINGLE_RTL) $(FAST_HAS_PATCH)
	rm -rf $(FAST_SOURCE)
	mkdir -p $(FAST_SOURCE)
	cp -r $(SINGLE_SOURCE)/rtl $(FAST_SOURCE)/
	patch -p1 -d $(FAST_SOURCE) < $(FAST_RTL_PATCH)
	touch $@

fast-files: $(SINGLE_DESIGN)
	python3 grade/generate.py --design $(SINGLE_DESIGN) --name $(TOP)_$(FAST) --release 1100 \
		$(if $(FAST_HAS_PATCH),--sources $(SINGLE_SOURCE) $(FAST_SOURCE))

FAST_SOURCES = $(SINGLE_DESIGN) $(if $(FAST_HAS_PATCH),$(FAST_SOURCE)/.patched)

# SYNTHESIS
# Release 1.3's script and constraints, so that the grade starts from release
# 1.3's area; the timing is gained in the layout.
fast-synth: $(FAST_SYNTH)

$(FAST_SYNTH): $(FAST_SOURCES) $(FAST_DESIGN) tools/synth.tcl $(SYNTH_SDC)
	mkdir -p $(FAST_SYNTH_DIR)
	rm -f $@
	gatesyn tools/synth.tcl $(FAST_SYNTH_DIR) $(TOP) $(SYNTH_SDC) "$(SYNTH_LIBS)" $(FAST_FILES) 2>&1 \
		| tee $(FAST_SYNTH_DIR)/synth.log

# LAYOUT
fast-place: $(FAST_SYNTH) $(FAST_FLOW_SDC)
	$(FAST_MAKE) place

fast-cts: fast-place
	$(FAST_MAKE) cts

fast-route: fast-cts
	$(FAST_MAKE) route

fast-final: fast-route
	$(FAST_MAKE) final

fast-views: fast-final $(FAST_UNDRIVEN_SDC)
	$(FAST_MAKE) views

fast-picture: fast-final
	mkdir -p runs/$(FAST)
	$(FAST_MAKE) picture

fast-views-commit: fast-views
	mkdir -p views/$(FAST)
	cp $(addprefix $(FAST_VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/$(FAST)/

# CHECKS
# Release 1.0's own checks on the grade's final layout, and its floorplan
# check on the grade's floorplan and placement.
FAST_CHECK_FLOORPLAN = FLOORPLAN_DEF=$(FAST_FLOORPLAN_DEF) PLACED_DEF=$(FAST_PLACED_DEF) \
	FLOW_CONFIG=flow/config.mk openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

fast-check-floorplan: fast-place
	$(FAST_CHECK_FLOORPLAN)

fast-checks: fast-views
	@status=0; \
	$(FAST_MAKE) checks || status=1; \
	$(FAST_CHECK_FLOORPLAN) || status=1; \
	exit $$status

# EQUIVALENCE
# The flow's last netlist through global placement, against the grade's RTL
fast-equivalence: fast-place
	$(MAKE) --no-print-directory equivalence FLOW_VARIANT=$(FAST) SYNTH_DIR=$(FAST_SYNTH_DIR) \
		SYNTH_NETLIST=$(FAST_SYNTH) DESIGN_FILES="$(FAST_FILES)" EQCHECK_DIR=$(FAST_DIR)/eqcheck \
		EQCHECK_NETLIST=$(FAST_PLACED_NETLIST)

# SIGN-OFF STEPS
fast-early: fast-place
	signoff run $(FAST_CONFIG) --early $(FAST_PLACED_DEF) --out $(BUILD)/signoff-fast-early

FAST_BENCH_CHECKS ?= lock,design,bench

fast-bench: $(SINGLE_DESIGN) $(FAST_SOURCES)
	signoff run $(FAST_CONFIG) --only $(FAST_BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-fast-bench

endif

# THE GRADE AGAINST THE SPEED STUDY
# The study's timing session, at SS in the functional mode with the core at
# 909.0 ps, once on release 1.3's routed layout (the study's prediction, read
# again at the grade's period) and once on the grade's, each with the SPEF of
# its own views. The table compares each of the study's failing classes.
FAST_STUDY_DIR = $(FAST_DIR)/study
FAST_STUDY_PERIOD = 909.0
FAST_STUDY = $(FAST_STUDY_DIR)/compare.txt

fast_study_session = CORNER=slow MODE=func CORE_PERIOD=$(FAST_STUDY_PERIOD) OUTPUT_DIR=$(FAST_STUDY_DIR)/$1 \
	DEF_FILE=$2 SPEF_FILE=$3 SDC_FILE=constraints/speed/func.sdc SLVT_SWAP=$(FAST_STUDY_DIR)/$1_slvt_exchange.tsv \
	$(LAYPNR) -exit -no_init -threads 1 scripts/speed/timing.tcl > $(FAST_STUDY_DIR)/$1.log 2>&1

.PHONY: fast-study

ifeq ($(FLOW_VARIANT),base)

fast-study: $(FAST_STUDY)

$(FAST_STUDY_DIR)/release/endpoints_max.tsv: $(SPEED_SCRIPTS) constraints/speed/func.sdc | single-views
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call fast_study_session,release,$(SPEED_DEF),$(SINGLE_VIEWS_DIR)/$(TOP)_slow.spef)

$(FAST_STUDY_DIR)/grade/endpoints_max.tsv: $(SPEED_SCRIPTS) constraints/speed/func.sdc | fast-views
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call fast_study_session,grade,$(FAST_RESULTS)/6_final.def,$(FAST_VIEWS_DIR)/$(TOP)_slow.spef)

$(FAST_STUDY): $(FAST_STUDY_DIR)/release/endpoints_max.tsv $(FAST_STUDY_DIR)/grade/endpoints_max.tsv \
		scripts/speed/grade_compare.py
	python3 scripts/speed/grade_compare.py --study $(FAST_STUDY_DIR)/release --grade $(FAST_STUDY_DIR)/grade \
		--period $(FAST_STUDY_PERIOD) > $@.tmp
	mv $@.tmp $@
	cat $@

endif

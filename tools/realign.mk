# THE REALIGNMENT REVISION (release 2.2; release 2.1 at commit bcf1d8d)
# Release 1.3's function with the mended realignment after an ingress error,
# laid out anew twice in release 1.0's outline and pins: at 1.0 GHz as the
# flow's variant realign and at 1.1 GHz as the variant fast_realign. Its RTL
# and bench are release 1.3's patched sources with one more patch each. Both
# layouts take one synthesis, by release 1.3's script and constraints.
REALIGN := realign
REALIGN_DIR = $(BUILD)/$(REALIGN)
REALIGN_SOURCE = $(REALIGN_DIR)/src
REALIGN_RTL_PATCH = eco/$(REALIGN)/$(REALIGN)_rtl.patch
REALIGN_BENCH_PATCH = eco/$(REALIGN)/$(REALIGN)_bench.patch
REALIGN_RTL = $(REALIGN_SOURCE)/design.json
REALIGN_DESIGN = $(REALIGN_DIR)/design.json
REALIGN_FILES = $(addprefix $(REALIGN_SOURCE)/,$(DESIGN_FILES))
REALIGN_SYNTH_DIR = $(REALIGN_DIR)/synth
REALIGN_SYNTH = $(REALIGN_SYNTH_DIR)/$(TOP).v
FAST_REALIGN_DESIGN = grade/$(TOP)_fast_$(REALIGN).json

.PHONY: realign-sources realign-files realign-synth

ifeq ($(FLOW_VARIANT),base)

# SOURCES AND DESIGN FILES
# The RTL patch goes on a copy of release 1.3's patched RTL and design file,
# the bench patch on a copy of its patched bench. The grade's design file is
# written by grade/generate.py from the result and committed.
$(REALIGN_RTL): $(SINGLE_RTL) $(REALIGN_RTL_PATCH)
	rm -rf $(REALIGN_SOURCE)/rtl $@
	mkdir -p $(REALIGN_SOURCE)
	cp -r $(SINGLE_SOURCE)/rtl $(SINGLE_SOURCE)/design.json $(REALIGN_SOURCE)/
	patch -p1 -d $(REALIGN_SOURCE) < $(REALIGN_RTL_PATCH)

$(REALIGN_DESIGN): $(REALIGN_RTL) $(SINGLE_DESIGN) $(REALIGN_BENCH_PATCH)
	rm -rf $(REALIGN_SOURCE)/tb
	cp -r $(SINGLE_SOURCE)/tb $(REALIGN_SOURCE)/
	patch -p1 -d $(REALIGN_SOURCE) < $(REALIGN_BENCH_PATCH)
	$(COPY_DESIGN) $(REALIGN_RTL) $(REALIGN_SOURCE) $@

realign-sources: $(REALIGN_DESIGN)

realign-files: $(REALIGN_DESIGN)
	python3 grade/generate.py --design $(REALIGN_DESIGN) --name $(TOP)_fast_$(REALIGN) --release 1100

# SYNTHESIS
realign-synth: $(REALIGN_SYNTH)

$(REALIGN_SYNTH): $(REALIGN_RTL) tools/synth.tcl $(SYNTH_SDC)
	mkdir -p $(REALIGN_SYNTH_DIR)
	rm -f $@
	gatesyn tools/synth.tcl $(REALIGN_SYNTH_DIR) $(TOP) $(SYNTH_SDC) "$(SYNTH_LIBS)" $(REALIGN_FILES) 2>&1 \
		| tee $(REALIGN_SYNTH_DIR)/synth.log

endif

# LAYOUT VARIANTS
# $(1) names the targets and $(2) the flow's variant. Each variant gives its
# design file, settings, the SDC that the flow reads, the functional and shift
# constraints, every constraint file they read and the command that writes the
# views' functional SDC without set_driving_cell, under names that start with
# $(1). Its stages, views and checks run in a make of their own, which builds
# the layout rules for the variant.
define layout_variant
$(1)_DIR = $(BUILD)/$(2)
$(1)_CONFIG = signoff/$(TOP)_$(2).toml
$(1)_RESULTS = $(FLOW_WORK)/results/asap7/$(TOP)/$(2)
$(1)_FLOORPLAN_DEF = $$($(1)_RESULTS)/2_floorplan.def
$(1)_PLACED_DEF = $$($(1)_RESULTS)/3_place.def
$(1)_PLACED_NETLIST = $$($(1)_RESULTS)/3_place.v
$(1)_FINAL_DEF = $$($(1)_RESULTS)/6_final.def
$(1)_VIEWS_DIR = $$($(1)_DIR)/views

$(1)_MAKE = $$(MAKE) --no-print-directory FLOW_VARIANT=$(2) FLOW_CONFIG_FILE=$$($(1)_FLOW_CONFIG) \
	FLOW_VARIANT_INPUTS="$$($(1)_FLOW_CONFIG) $$($(1)_SDC_INPUTS)" SYNTH_NETLIST=$$(REALIGN_SYNTH) \
	FLOW_SDC=$$($(1)_FLOW_SDC) DESIGN_FILES="$$(REALIGN_FILES)" VIEWS_DIR=$$($(1)_VIEWS_DIR) \
	CHECKS_DIR=$$($(1)_DIR)/checks CHECK_SDC=$$($(1)_FUNC_SDC) VIEW_FUNC_SDC=$$($(1)_FUNC_SDC) \
	VIEW_SHIFT_SDC=$$($(1)_SHIFT_SDC) VIEW_SDC_INPUTS="$$($(1)_SDC_INPUTS)" \
	UNDRIVEN_SDC=$$(FLOW_WORK)/objects/asap7/$$(TOP)/$(2)/func_undriven.sdc UNDRIVEN_SDC_WRITE="$$($(1)_UNDRIVEN_WRITE)" \
	PLACED_PICTURE=runs/$(2)/floorplan.png ROUTED_PICTURE=runs/$(2)/layout.png

$(1)_CHECK_FLOORPLAN = FLOORPLAN_DEF=$$($(1)_FLOORPLAN_DEF) PLACED_DEF=$$($(1)_PLACED_DEF) \
	FLOW_CONFIG=flow/config.mk openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

.PHONY: $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-views $(1)-picture $(1)-views-commit \
	$(1)-checks $(1)-check-floorplan $(1)-equivalence $(1)-early $(1)-bench

ifeq ($$(FLOW_VARIANT),base)

$(1)-place: $$(REALIGN_SYNTH) $$($(1)_FLOW_SDC)
	$$($(1)_MAKE) place

$(1)-cts: $(1)-place
	$$($(1)_MAKE) cts

$(1)-route: $(1)-cts
	$$($(1)_MAKE) route

$(1)-final: $(1)-route
	$$($(1)_MAKE) final

$(1)-views: $(1)-final $$($(1)_VIEW_INPUTS)
	$$($(1)_MAKE) views

$(1)-picture: $(1)-final
	mkdir -p runs/$(2)
	$$($(1)_MAKE) picture

$(1)-views-commit: $(1)-views
	mkdir -p views/$(2)
	cp $$(addprefix $$($(1)_VIEWS_DIR)/,$$(COMMITTED_VIEWS)) views/$(2)/

# CHECKS
# Release 1.0's own checks on the final layout, its floorplan check on the
# floorplan and placement, and the abstract's outline and pins against
# release 1.0's
$(1)-check-floorplan: $(1)-place
	$$($(1)_CHECK_FLOORPLAN)

$(1)-checks: $(1)-views
	@status=0; \
	$$($(1)_MAKE) checks || status=1; \
	$$($(1)_CHECK_FLOORPLAN) || status=1; \
	python3 scripts/compare_pins.py views/$$(TOP).lef $$($(1)_VIEWS_DIR)/$$(TOP).lef || status=1; \
	exit $$$$status

# EQUIVALENCE
# The flow's last netlist through global placement, against the RTL
$(1)-equivalence: $(1)-place
	$$(MAKE) --no-print-directory equivalence FLOW_VARIANT=$(2) SYNTH_DIR=$$(REALIGN_SYNTH_DIR) \
		SYNTH_NETLIST=$$(REALIGN_SYNTH) DESIGN_FILES="$$(REALIGN_FILES)" EQCHECK_DIR=$$($(1)_DIR)/eqcheck \
		EQCHECK_NETLIST=$$(abspath $$($(1)_PLACED_NETLIST))

# SIGN-OFF STEPS
$(1)-early: $(1)-place
	signoff run $$($(1)_CONFIG) --early $$($(1)_PLACED_DEF) --out $$(BUILD)/signoff-$(1)-early

$(1)-bench: $$($(1)_DESIGN)
	signoff run $$($(1)_CONFIG) --only $$($(1)_BENCH_CHECKS) -j $$(SIGNOFF_JOBS) --out $$(BUILD)/signoff-$(1)-bench

endif
endef

# 1.0 GHZ
# CI leaves the mutants out of its bench (see the Makefile's CI section).
realign_DESIGN = $(REALIGN_DESIGN)
realign_FLOW_CONFIG = flow/config.mk
realign_FLOW_SDC = constraints/func.sdc
realign_FUNC_SDC = constraints/func.sdc
realign_SHIFT_SDC = constraints/shift.sdc
realign_SDC_INPUTS = constraints/func.sdc constraints/shift.sdc
realign_UNDRIVEN_WRITE = sed '/set_driving_cell/d' constraints/func.sdc
realign_VIEW_INPUTS =
realign_BENCH_CHECKS ?= lock,design,bench,mutants,coverage

# 1.1 GHZ
# The flow reads a one-line SDC that sources the grade's constraints by their
# full path, because it copies the SDC away from the speed study's files that
# they source.
fast-realign_DESIGN = $(FAST_REALIGN_DESIGN) $(REALIGN_DESIGN)
fast-realign_FLOW_CONFIG = flow/$(FAST)/config.mk
fast-realign_FLOW_SDC = $(BUILD)/fast_$(REALIGN)/flow.sdc
fast-realign_FUNC_SDC = $(FAST_SDC)
fast-realign_SHIFT_SDC = $(FAST_SHIFT_SDC)
fast-realign_SDC_INPUTS = $(FAST_SDC_INPUTS)
fast-realign_UNDRIVEN_SDC = $(BUILD)/fast_$(REALIGN)/func_undriven.sdc
fast-realign_UNDRIVEN_WRITE = cat $(fast-realign_UNDRIVEN_SDC)
fast-realign_VIEW_INPUTS = $(fast-realign_UNDRIVEN_SDC)
fast-realign_BENCH_CHECKS ?= lock,design,bench

$(fast-realign_FLOW_SDC): $(FAST_SDC_INPUTS)
	mkdir -p $(@D)
	echo "source $(abspath $(FAST_SDC))" > $@

$(fast-realign_UNDRIVEN_SDC): $(FAST_SDC_INPUTS)
	mkdir -p $(@D)
	( grep '^set jst_core_period ' $(FAST_SDC); sed '/set_driving_cell/d' constraints/speed/func.sdc ) > $@

$(eval $(call layout_variant,realign,$(REALIGN)))
$(eval $(call layout_variant,fast-realign,fast_$(REALIGN)))

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

TOP := jst
CONFIG := signoff/$(TOP).toml
BUILD := build
THREADS ?= 4
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

.PHONY: all test ci bench early check-floorplan signoff model views-commit pin-table grade grade-files clean

all: place

# SYNTHESIS, LAYOUT AND EQUIVALENCE RULES
include tools/synthesis.mk
include tools/layout.mk
include tools/checks.mk
include tools/eco.mk
include tools/single.mk
include tools/speed.mk
include tools/fast.mk

# COMMITTED VIEWS
# The text views are kept under views/, and each whole sign-off run holds them
# equal to the ones just built. The GDS, netlist and parasitics stay in build/.
COMMITTED_VIEWS = $(addprefix $(TOP),.lef _slow.lib _fast.lib _func.sdc _shift.sdc _gray_bus.txt)

views-commit: views pin-table
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/

# The pin and supply tables of the integration notes come from the abstract
PIN_TABLE = doc/pin_table.inc

pin-table: $(PIN_TABLE)

$(PIN_TABLE): $(VIEWS_DIR)/$(TOP).lef scripts/pin_table.py
	python3 scripts/pin_table.py $< > $@.tmp
	mv $@.tmp $@

# CONTINUOUS INTEGRATION
# Every step runs, and the summary line counts them. The bench of release
# 1.3's changed RTL holds every run of release 1.1's, so it stands for it here;
# make signoff still runs release 1.1's whole configuration. The steps run in
# four lanes side by side: the two benches, the speed grades followed by the
# 1.1 GHz grade's lock, design and bench checks, and the flow's steps in
# order, since these share the placed layout, release 1.0's and then the
# 1.1 GHz grade's. Each step's log goes to
# build/ci and its tail is printed. The mutants check of release 1.3's changed
# RTL is left out of CI to keep it within an hour: its bench compiles as one
# large unit and took the longest of all steps; it runs in make single-bench
# and in make signoff's whole run of that configuration.
comma := ,
CI_LANES := bench single-bench grade,fast-bench \
	place,equivalence,early,check-floorplan,fast-place,fast-equivalence,fast-early,fast-check-floorplan
CI_STEPS := $(subst $(comma), ,$(CI_LANES))
CI_DIR = $(BUILD)/ci
CI_JOBS = SIGNOFF_JOBS=4 GRADE_JOBS=2 SINGLE_BENCH_CHECKS=lock,design,bench,coverage

test:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory $(SINGLE_DESIGN) > $(CI_DIR)/sources.log 2>&1 \
		|| { cat $(CI_DIR)/sources.log; echo "ci: patched sources failed"; exit 1; }
	@for lane in $(CI_LANES); do \
		( for step in $${lane//,/ }; do \
			start=$$(date +%s); \
			if $(MAKE) --no-print-directory $(CI_JOBS) $$step > $(CI_DIR)/$$step.log 2>&1; then status=0; else status=1; fi; \
			echo "$$status $$(( $$(date +%s) - start ))" > $(CI_DIR)/$$step.status; \
		done ) & \
	done; wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; tail -n 25 $(CI_DIR)/$$step.log; \
		read status seconds < $(CI_DIR)/$$step.status || status=1; \
		if [ "$$status" = 0 ]; then passed=$$((passed + 1)); echo "ci: $$step passed in $$seconds s"; \
		else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci: test

bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-bench

early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

check-floorplan: place
	$(CHECK_FLOORPLAN)

# RELEASED LAYOUTS
# The final DEFs of releases 1.0 to 1.3 must equal those of release run R6
COMPARE_DEFS = python3 scripts/compare_defs.py runs/release-6.sha256

# The 1.1 GHz grade's abstract keeps release 1.0's outline and pins
COMPARE_PINS = python3 scripts/compare_pins.py views/$(TOP).lef $(FAST_VIEWS_DIR)/$(TOP).lef

.PHONY: compare-defs compare-pins

compare-defs:
	$(COMPARE_DEFS)

compare-pins: fast-views
	$(COMPARE_PINS)

# SPEED GRADES
# Releases 1.0 and 1.3 with the core clock at 1100 and 1200 MHz, the lanes at
# a quarter of it and the ring clock at 100 MHz, through the design and bench
# checks. grade-files writes the design files in grade/ from each release's
# own, and they are committed.
GRADE_SPEEDS := 1100 1200

grade-files: $(SINGLE_DESIGN)
	python3 grade/generate.py --design design.json --name $(TOP)
	python3 grade/generate.py --design $(SINGLE_DESIGN) --name $(TOP)_single

# The four runs go side by side, each on GRADE_JOBS cores
GRADE_JOBS ?= 4
GRADE_RUNS := $(foreach speed,$(GRADE_SPEEDS),grade-$(speed) single-grade-$(speed))

.PHONY: grade grade-files $(GRADE_RUNS)

grade: $(SINGLE_DESIGN)
	$(MAKE) --no-print-directory -k -j 4 $(GRADE_RUNS)

$(addprefix grade-,$(GRADE_SPEEDS)): grade-%:
	signoff run signoff/$(TOP)_grade.toml -D speed=$* --only design,bench -j $(GRADE_JOBS) \
		--out $(BUILD)/signoff-grade-$*

$(addprefix single-grade-,$(GRADE_SPEEDS)): single-grade-%: $(SINGLE_DESIGN)
	signoff run signoff/$(TOP)_single_grade.toml -D speed=$* --only design,bench -j $(GRADE_JOBS) \
		--out $(BUILD)/signoff-single-grade-$*

# FULL SIGN-OFF (outside CI)
# From a clean checkout this rebuilds synthesis, the layout to GDS, the views
# and the own checks of release 1.0, then the holdoff ECO of release 1.1 on
# that layout, then the spare cells of release 1.2 on release 1.1's layout,
# each with its views and checks, then the single-shot trigger of release 1.3
# in the metal of release 1.2's layout, and runs the sign-off command on all
# four, after comparing the four final DEFs with release run R6's. The layouts
# take the patched RTL alone, so the design files of releases 1.1 and 1.3,
# which name the patched bench too, are prerequisites of their own.
# The 1.1 GHz grade of release 2.0 is a layout of its own, built after them,
# with its views and own checks; its abstract is compared with release 1.0's.
# SIGNOFF_FLAGS passes --record or --release to the runs. The five runs go
# SIGNOFF_SIDE at a time, each on SIGNOFF_JOBS cores, the two with the
# largest benches first; each run's log is build/<configuration>.signoff.log.
SIGNOFF_SIDE ?= 2
SIGNOFF_CONFIGS = $(SINGLE_CONFIG) $(FAST_CONFIG) $(CONFIG) $(ECO_CONFIG) $(SPARES_CONFIG)

signoff: final views checks eco eco-checks spares spares-checks single single-checks \
		$(ECO_DESIGN) $(SINGLE_DESIGN) fast-checks
	status=0; \
	$(COMPARE_DEFS) || status=1; \
	$(COMPARE_PINS) || status=1; \
	printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_SIDE) -I CONFIG \
		sh -c 'signoff run CONFIG -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/$$(basename CONFIG .toml).signoff.log 2>&1; \
			status=$$?; tail -n 40 $(BUILD)/$$(basename CONFIG .toml).signoff.log; exit $$status' || status=1; \
	exit $$status

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model


clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/eco $(BUILD)/speed $(BUILD)/signoff*

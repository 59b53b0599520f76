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
include tools/realign.mk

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
# Every step runs, and the summary line counts them. The steps run in three
# lanes side by side: the bench of the realignment revision at 1.0 GHz, its
# bench at the 1.1 GHz grade's clocks, and the flow's steps of both layouts in
# order, since each pair shares a placed layout. Each step's log goes to
# build/ci and its tail is printed. The mutants check of the revision is left
# out of CI to keep it within an hour: its bench compiles as one large unit
# and took the longest of all steps; it runs in make realign-bench and in
# make signoff's whole run. The releases before the revision are built and
# checked at the commits that the README names, not here.
comma := ,
CI_LANES := realign-bench fast-realign-bench \
	realign-place,realign-equivalence,realign-early,realign-check-floorplan,fast-realign-place,fast-realign-equivalence,fast-realign-early,fast-realign-check-floorplan
CI_STEPS := $(subst $(comma), ,$(CI_LANES))
CI_DIR = $(BUILD)/ci
CI_JOBS = SIGNOFF_JOBS=4 realign_BENCH_CHECKS=lock,design,bench,coverage

test:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory $(REALIGN_DESIGN) > $(CI_DIR)/sources.log 2>&1 \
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
# From a clean checkout this rebuilds the realignment revision's sources and
# synthesis, its two layouts to GDS with their views and own checks, and runs
# the sign-off command on both. Releases 1.0 to 2.0, with their ECOs, are
# rebuilt and signed off at the commit that the README names.
# SIGNOFF_FLAGS passes --record or --release to the runs. The two runs go
# SIGNOFF_SIDE at a time, each on SIGNOFF_JOBS cores; each run's log is
# build/<configuration>.signoff.log.
SIGNOFF_SIDE ?= 2
SIGNOFF_CONFIGS = $(realign_CONFIG) $(fast-realign_CONFIG)

signoff: realign-checks fast-realign-checks $(REALIGN_DESIGN)
	status=0; \
	printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_SIDE) -I CONFIG \
		sh -c 'signoff run CONFIG -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/$$(basename CONFIG .toml).signoff.log 2>&1; \
			status=$$?; tail -n 40 $(BUILD)/$$(basename CONFIG .toml).signoff.log; exit $$status' || status=1; \
	exit $$status

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model


clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/eco $(BUILD)/speed $(BUILD)/signoff*

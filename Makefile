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
# make signoff still runs release 1.1's whole configuration.
CI_STEPS := bench single-bench place equivalence early check-floorplan

test:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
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

.PHONY: compare-defs

compare-defs:
	$(COMPARE_DEFS)

# SPEED GRADES (outside CI)
# Releases 1.0 and 1.3 with the core clock at 1100 and 1200 MHz, the lanes at
# a quarter of it and the ring clock at 100 MHz, through the design and bench
# checks. grade-files writes the design files in grade/ from each release's
# own, and they are committed.
GRADE_SPEEDS := 1100 1200

grade-files: $(SINGLE_DESIGN)
	python3 grade/generate.py --design design.json --name $(TOP)
	python3 grade/generate.py --design $(SINGLE_DESIGN) --name $(TOP)_single

grade: $(SINGLE_DESIGN)
	status=0; \
	for speed in $(GRADE_SPEEDS); do \
		signoff run signoff/$(TOP)_grade.toml -D speed=$$speed --only design,bench -j $(SIGNOFF_JOBS) \
			--out $(BUILD)/signoff-grade-$$speed || status=1; \
		signoff run signoff/$(TOP)_single_grade.toml -D speed=$$speed --only design,bench -j $(SIGNOFF_JOBS) \
			--out $(BUILD)/signoff-single-grade-$$speed || status=1; \
	done; \
	exit $$status

# FULL SIGN-OFF (outside CI)
# From a clean checkout this rebuilds synthesis, the layout to GDS, the views
# and the own checks of release 1.0, then the holdoff ECO of release 1.1 on
# that layout, then the spare cells of release 1.2 on release 1.1's layout,
# each with its views and checks, then the single-shot trigger of release 1.3
# in the metal of release 1.2's layout, and runs the sign-off command on all
# four, after comparing the four final DEFs with release run R6's.
# SIGNOFF_FLAGS passes --record or --release to the runs.
signoff: final views checks eco eco-checks spares spares-checks single single-checks
	status=0; \
	$(COMPARE_DEFS) || status=1; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(SINGLE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model


clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/eco $(BUILD)/speed $(BUILD)/signoff*

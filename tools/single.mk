# SINGLE-SHOT TRIGGER ECO
# Release 1.3 wires release 1.2's spare cells into the single-shot trigger by
# metal and vias alone. Its RTL and bench change are two patches on release
# 1.1's patched sources; the synthesis of the result is the reference that the
# mapped netlist is proved against, and no cell of it goes into the layout.
# The layout stages run as the flow's variant $(SINGLE).
SINGLE := single
SINGLE_DIR = $(BUILD)/eco/$(SINGLE)
SINGLE_SOURCE = $(SINGLE_DIR)/src
SINGLE_RTL_PATCH = eco/$(SINGLE)/$(SINGLE)_rtl.patch
SINGLE_BENCH_PATCH = eco/$(SINGLE)/$(SINGLE)_bench.patch
SINGLE_RTL = $(SINGLE_SOURCE)/design.json
SINGLE_DESIGN = $(SINGLE_DIR)/design.json
SINGLE_FILES = $(addprefix $(SINGLE_SOURCE)/,$(DESIGN_FILES))
SINGLE_SYNTH_DIR = $(SINGLE_DIR)/synth
SINGLE_SYNTH = $(SINGLE_SYNTH_DIR)/$(TOP).v
SINGLE_RESULTS = $(FLOW_WORK)/results/asap7/$(TOP)/$(SINGLE)
SINGLE_REPORTS = $(FLOW_WORK)/reports/asap7/$(TOP)/$(SINGLE)
SINGLE_FIX = eco/$(SINGLE)/fix.toml
SINGLE_EDITS = $(SINGLE_DIR)/edits.tsv
SINGLE_NETS = $(SINGLE_DIR)/nets.txt
SINGLE_MAP_REPORT = $(SINGLE_DIR)/map.txt
SINGLE_IN_USE = $(SINGLE_DIR)/in_use.txt
SINGLE_EDITED_ODB = $(SINGLE_RESULTS)/eco_1_edit.odb
SINGLE_EDITED_DEF = $(SINGLE_RESULTS)/eco_1_edit.def
SINGLE_HELD_DEF = $(SINGLE_DIR)/held.def
SINGLE_ROUTED_DEF = $(SINGLE_DIR)/routed.def
SINGLE_ROUTE_DRC = $(SINGLE_REPORTS)/single_route_drc.rpt
SINGLE_ROUTED_ODB = $(SINGLE_RESULTS)/6_1_fill.odb
SINGLE_FINAL = $(addprefix $(SINGLE_RESULTS)/6_final,.def .v .gds .spef)
SINGLE_VIEWS_DIR = $(SINGLE_DIR)/views
SINGLE_CHECKS_DIR = $(SINGLE_DIR)/checks
SINGLE_CONFIG = signoff/$(TOP)_$(SINGLE).toml
SINGLE_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=$(SINGLE) VIEWS_DIR=$(SINGLE_VIEWS_DIR) CHECKS_DIR=$(SINGLE_CHECKS_DIR)

.PHONY: single single-synth single-map single-bench single-views single-checks single-views-commit

ifeq ($(FLOW_VARIANT),base)

single: $(SINGLE_FINAL)

single-synth: $(SINGLE_SYNTH)

# SOURCES
# Release 1.1's RTL patch, then this one, on a copy of rtl/ and design.json,
# and the two bench patches in the same order on a copy of tb/
$(SINGLE_RTL): $(ECO_RTL_PATCH) $(SINGLE_RTL_PATCH) design.json $(DESIGN_FILES)
	rm -rf $(SINGLE_SOURCE)/rtl $@
	mkdir -p $(SINGLE_SOURCE)
	cp -r rtl design.json $(SINGLE_SOURCE)/
	patch -p1 -d $(SINGLE_SOURCE) < $(ECO_RTL_PATCH)
	patch -p1 -d $(SINGLE_SOURCE) < $(SINGLE_RTL_PATCH)

$(SINGLE_DESIGN): $(SINGLE_RTL) $(ECO_BENCH_PATCH) $(SINGLE_BENCH_PATCH) $(wildcard tb/*.sv)
	rm -rf $(SINGLE_SOURCE)/tb
	cp -r tb $(SINGLE_SOURCE)/
	patch -p1 -d $(SINGLE_SOURCE) < $(ECO_BENCH_PATCH)
	patch -p1 -d $(SINGLE_SOURCE) < $(SINGLE_BENCH_PATCH)
	$(COPY_DESIGN) $(SINGLE_RTL) $(SINGLE_SOURCE) $@

# BENCH, COVERAGE AND MUTANTS OF THE CHANGED RTL
# CI leaves out the mutants (see the Makefile's CI section)
SINGLE_BENCH_CHECKS ?= lock,design,bench,mutants,coverage

single-bench: $(SINGLE_DESIGN)
	signoff run $(SINGLE_CONFIG) --only $(SINGLE_BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-single-bench

# SYNTHESIS
# The reference for the proof of the mapped netlist, by release 1.0's script
$(SINGLE_SYNTH): $(SINGLE_RTL) tools/synth.tcl $(SYNTH_SDC)
	mkdir -p $(SINGLE_SYNTH_DIR)
	rm -f $@
	gatesyn tools/synth.tcl $(SINGLE_SYNTH_DIR) $(TOP) $(SYNTH_SDC) "$(SYNTH_LIBS)" $(SINGLE_FILES) 2>&1 \
		| tee $(SINGLE_SYNTH_DIR)/synth.log

# MAPPING AND LAYOUT
# Each cell of the patch takes a free spare of release 1.2, nearest to the
# nets that it taps and drives; the used flops join the scan chains. Stage 1
# makes the pin edits on release 1.2's final database and takes out the
# changed nets' wires. Stage 2 routes those nets alone, on a copy whose other
# nets are special wiring, so that no other wire of release 1.2 moves; the
# changed nets bring their old wires, which the router keeps where their pins
# still need them. Where it
# leaves violations, the spares to blame go on the avoid list and the mapping
# and both stages run again, up to $(SINGLE_TRIES) times. Stage 3 draws the
# routed nets' wires into the edited database. The final report and GDS are
# the flow's own.
SINGLE_AVOID = $(SINGLE_DIR)/avoid.txt
SINGLE_TRIES = 8

SINGLE_MAP_RUN = python3 eco/$(SINGLE)/map.py --fix $(SINGLE_FIX) --def $(SPARES_RESULTS)/6_final.def \
	$(addprefix --lef ,$(SPARES_LEFS)) --chains-in $(SPARES_REPORTS)/scan_chains.txt \
	--chains-out $(SINGLE_DIR)/scan_chains.txt --edits $(SINGLE_EDITS) --nets $(SINGLE_NETS) \
	--in-use $(SINGLE_IN_USE) --avoid $(SINGLE_AVOID) --report $(SINGLE_MAP_REPORT)

SINGLE_EDIT_RUN = rm -rf $(SINGLE_RESULTS) $(SINGLE_REPORTS) && mkdir -p $(SINGLE_RESULTS) $(SINGLE_REPORTS) && \
	$(FLOW) FLOW_VARIANT=$(SINGLE) run RUN_SCRIPT=$(abspath eco/$(SINGLE)/edit.tcl) RUN_LOG_NAME_STEM=eco_1_edit \
		SINGLE_START_ODB=$(SPARES_RESULTS)/6_final.odb SINGLE_EDITS=$(abspath $(SINGLE_EDITS)) \
		SINGLE_NETS=$(abspath $(SINGLE_NETS)) SINGLE_REPORT=$(SINGLE_REPORTS)/eco_edit.txt \
		SINGLE_ODB=$(SINGLE_EDITED_ODB) && \
	cp $(SINGLE_DIR)/scan_chains.txt $(SINGLE_REPORTS)/scan_chains.txt && \
	ODB_FILE=$(SINGLE_EDITED_ODB) DEF_FILE=$(SINGLE_EDITED_DEF) $(LAYPNR) -exit -no_init flow/views.tcl

SINGLE_ROUTE_RUN = python3 eco/spares/hold_wires.py --def $(SINGLE_EDITED_DEF) \
		--tech-lef $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef --output $(SINGLE_HELD_DEF).tmp \
		--route $(SINGLE_DIR)/route_nets.txt && \
	python3 eco/$(SINGLE)/keep_wires.py --held $(SINGLE_HELD_DEF).tmp --start $(SPARES_RESULTS)/6_final.def \
		--nets $(SINGLE_NETS) --output $(SINGLE_HELD_DEF) && \
	rm -f $(SINGLE_ROUTED_DEF) $(SINGLE_ROUTE_DRC) && \
	$(FLOW) FLOW_VARIANT=$(SINGLE) run RUN_SCRIPT=$(abspath eco/$(SINGLE)/route_fix.tcl) RUN_LOG_NAME_STEM=eco_2_route \
		SINGLE_HELD_DEF=$(abspath $(SINGLE_HELD_DEF)) SINGLE_ROUTED_DEF=$(abspath $(SINGLE_ROUTED_DEF)) && \
	test -f $(SINGLE_ROUTE_DRC) && ! test -s $(SINGLE_ROUTE_DRC)

SINGLE_DRAW_RUN = $(FLOW) FLOW_VARIANT=$(SINGLE) run RUN_SCRIPT=$(abspath eco/$(SINGLE)/draw.tcl) RUN_LOG_NAME_STEM=eco_3_draw \
	SINGLE_EDITED_ODB=$(SINGLE_EDITED_ODB) SINGLE_NETS=$(abspath $(SINGLE_NETS)) \
	SINGLE_ROUTED_DEF=$(abspath $(SINGLE_ROUTED_DEF)) SINGLE_REPORT=$(SINGLE_REPORTS)/eco_draw.txt \
	SINGLE_ODB=$(SINGLE_ROUTED_ODB)

single-map: $(SINGLE_EDITS)

$(SINGLE_ROUTED_ODB) $(SINGLE_EDITS) $(SINGLE_EDITED_DEF) &: $(SPARES_FINAL) $(SINGLE_FIX) eco/$(SINGLE)/map.py \
		eco/$(SINGLE)/edit.tcl eco/spares/hold_wires.py eco/$(SINGLE)/keep_wires.py eco/$(SINGLE)/route_fix.tcl eco/spares/route_args.tcl \
		eco/$(SINGLE)/draw.tcl eco/$(SINGLE)/feedback.py
	mkdir -p $(SINGLE_DIR)
	echo "# spares whose pins could not be routed clean around release 1.2's wires, from the tries of make single" > $(SINGLE_AVOID)
	for try in $$(seq $(SINGLE_TRIES)); do \
		$(SINGLE_MAP_RUN); \
		$(SINGLE_EDIT_RUN); \
		if $(SINGLE_ROUTE_RUN); then \
			echo "fix nets routed clean at try $$try" | tee -a $(SINGLE_MAP_REPORT); \
			$(SINGLE_DRAW_RUN); \
			cp $(SPARES_RESULTS)/5_route.sdc $(SINGLE_RESULTS)/5_route.sdc; \
			cp $(SPARES_RESULTS)/5_route.sdc $(SINGLE_RESULTS)/6_1_fill.sdc; \
			exit 0; \
		fi; \
		echo "try $$try: fix nets not routed clean"; \
		python3 eco/$(SINGLE)/feedback.py --drc $(SINGLE_ROUTE_DRC) --def $(SINGLE_EDITED_DEF) \
			--in-use $(SINGLE_IN_USE) >> $(SINGLE_AVOID); \
	done; \
	exit 1

$(SINGLE_FINAL) &: $(SINGLE_ROUTED_ODB) $(FINAL_INPUTS)
	rm -f $(SINGLE_FINAL)
	$(FLOW) FLOW_VARIANT=$(SINGLE) do-6_final.sdc do-6_report
	$(FLOW) FLOW_VARIANT=$(SINGLE) do-gds

# VIEWS AND CHECKS
single-views: $(SINGLE_FINAL)
	$(SINGLE_MAKE) views

# Release 1.0's checks on the mapped netlist against the patched RTL's
# synthesis, the floorplan check on the edited layout, and the spare check,
# which counts the spares in use apart from those still tied.
SINGLE_SPARE_CHECK = python3 scripts/check_spares.py --plan $(SPARES_PLAN) --def $(SINGLE_RESULTS)/6_final.def \
	$(addprefix --lef ,$(SPARES_LEFS)) --in-use $(SINGLE_IN_USE) --report $(SINGLE_CHECKS_DIR)/spares.txt

single-checks: single-views $(SINGLE_SYNTH)
	@status=0; \
	$(SINGLE_MAKE) checks SYNTH_NETLIST=$(SINGLE_SYNTH) DESIGN_FILES="$(SINGLE_FILES)" || status=1; \
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(SINGLE_EDITED_DEF) FLOW_CONFIG=flow/config.mk \
		openroad -exit -no_splash -no_init scripts/check_floorplan.tcl || status=1; \
	mkdir -p $(SINGLE_CHECKS_DIR); \
	$(SINGLE_SPARE_CHECK) || status=1; \
	exit $$status

# Only the Liberty views differ from release 1.2's
single-views-commit: single-views
	mkdir -p views/$(SINGLE)
	cp $(addprefix $(SINGLE_VIEWS_DIR)/,$(filter %.lib,$(COMMITTED_VIEWS))) views/$(SINGLE)/

# RELEASE 1.3'S TIMING VIEWS AGAINST RELEASE 1.2'S
SINGLE_LIBERTY_DIFF = $(SINGLE_DIR)/liberty_diff.txt

.PHONY: single-liberty-diff

single-liberty-diff: single-views eco/spares/liberty_diff.py
	for corner in slow fast; do \
		python3 eco/spares/liberty_diff.py views/spares/$(TOP)_$$corner.lib $(SINGLE_VIEWS_DIR)/$(TOP)_$$corner.lib; \
	done > $(SINGLE_LIBERTY_DIFF).tmp
	mv $(SINGLE_LIBERTY_DIFF).tmp $(SINGLE_LIBERTY_DIFF)
	cat $(SINGLE_LIBERTY_DIFF)

endif

# PICTURE OF RELEASE 1.3
# The fix's area of the final layout, with its spares and nets highlighted
SINGLE_PICTURE = $(SINGLE_DIR)/layout.png

.PHONY: single-picture

single-picture: $(SINGLE_PICTURE)

$(SINGLE_PICTURE): $(SINGLE_FINAL) flow/picture.tcl eco/$(SINGLE)/highlight.tcl
	DEF_FILE=$(SINGLE_RESULTS)/6_final.def PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		PICTURE_HIGHLIGHT=$(abspath eco/$(SINGLE)/highlight.tcl) SINGLE_IN_USE=$(abspath $(SINGLE_IN_USE)) \
		SINGLE_NETS=$(abspath $(SINGLE_NETS)) openroad -exit -no_splash -no_init flow/picture.tcl

# WIRE AND NEW PATHS
# The wire and vias that the fix added and took away, by layer, and the
# worst setup path at the slow corner and hold path at the fast corner
# through each spare in use, with the slack at the nets that it taps.
SINGLE_WIRE = $(SINGLE_DIR)/wire.txt
SINGLE_PATHS = $(SINGLE_DIR)/new_paths_slow.txt $(SINGLE_DIR)/new_paths_fast.txt

.PHONY: single-wire single-paths

single-wire: $(SINGLE_WIRE)

$(SINGLE_WIRE): $(SINGLE_FINAL) eco/$(SINGLE)/wire_layers.py
	python3 eco/$(SINGLE)/wire_layers.py --before $(SPARES_RESULTS)/6_final.def \
		--after $(SINGLE_RESULTS)/6_final.def --nets $(SINGLE_NETS) > $@.tmp
	mv $@.tmp $@
	cat $@

single-paths: $(SINGLE_PATHS)

$(SINGLE_DIR)/new_paths_%.txt: $(SINGLE_FINAL) eco/$(SINGLE)/new_paths.tcl | single-views
	CORNER=$* DEF_FILE=$(SINGLE_RESULTS)/6_final.def SDC_FILE=$(FLOW_SDC) \
		SPEF_FILE=$(SINGLE_VIEWS_DIR)/$(TOP)_$*.spef IN_USE=$(SINGLE_IN_USE) NETS=$(SINGLE_NETS) \
		$(CHECK_SESSION) eco/$(SINGLE)/new_paths.tcl > $@.log 2>&1
	grep -v -e '^\[' -e '^read ' $@.log > $@
	head -40 $@

# READ-BACK SLACK OF RELEASE 1.2
# The slack from which the new bits' positions were chosen
SINGLE_READ_SLACK = $(SINGLE_DIR)/read_slack.txt

.PHONY: single-read-slack

single-read-slack: $(SINGLE_READ_SLACK)

$(SINGLE_READ_SLACK): $(SPARES_FINAL) eco/$(SINGLE)/read_slack.tcl | spares-views
	mkdir -p $(SINGLE_DIR)
	CORNER=slow DEF_FILE=$(SPARES_RESULTS)/6_final.def SDC_FILE=$(FLOW_SDC) \
		SPEF_FILE=$(SPARES_VIEWS_DIR)/$(TOP)_slow.spef \
		$(CHECK_SESSION) eco/$(SINGLE)/read_slack.tcl > $@.log 2>&1
	grep -v -e '^\[' -e '^read ' $@.log > $@
	cat $@

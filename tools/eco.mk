# TRIGGER HOLDOFF ECO
# The change of release 1.1 goes into the routed layout of release 1.0. Its
# RTL and bench change are two patches, applied to a copy of the sources, and
# the synthesis of the changed RTL gives the cones to copy. The layout stages
# run as the flow's variant $(ECO), so its final report, GDS, views and checks
# are made by the same rules as those of release 1.0.
ECO := holdoff
ECO_DIR = $(BUILD)/eco/$(ECO)
ECO_SOURCE = $(ECO_DIR)/src
ECO_RTL_PATCH = eco/$(ECO)/$(ECO)_rtl.patch
ECO_BENCH_PATCH = eco/$(ECO)/$(ECO)_bench.patch
ECO_RTL = $(ECO_SOURCE)/design.json
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_FILES = $(addprefix $(ECO_SOURCE)/,$(DESIGN_FILES))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RESULTS = $(FLOW_WORK)/results/asap7/$(TOP)/$(ECO)
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/$(TOP)/$(ECO)
ECO_EDITS = $(ECO_DIR)/edits.tsv
ECO_NETLIST_ODB = $(ECO_RESULTS)/eco_1_netlist.odb
ECO_PLACED_DEF = $(ECO_RESULTS)/eco_1_netlist.def
ECO_ROUTED_ODB = $(ECO_RESULTS)/6_1_fill.odb
ECO_FINAL = $(addprefix $(ECO_RESULTS)/6_final,.def .v .gds .spef)
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_CHECKS_DIR = $(ECO_DIR)/checks
ECO_CONFIG = signoff/$(TOP)_$(ECO).toml
ECO_FROZEN = $(ECO_DIR)/frozen.toml
ECO_LIBS = $(foreach lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[LRS]*_1x_*.lef) \
	$(foreach macro,$(DESIGN_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef),--lef $(lib))

# The views and checks of the variant run in a make of their own, in which
# the variant's layout files have no rules and are only read.
ECO_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=$(ECO) VIEWS_DIR=$(ECO_VIEWS_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR)

.PHONY: eco eco-synth eco-bench eco-views eco-checks eco-views-commit eco-frozen eco-wire eco-paths eco-picture

ifeq ($(FLOW_VARIANT),base)

eco: $(ECO_FINAL) $(ECO_FROZEN)

eco-synth: $(ECO_SYNTH)

# SOURCES
# The RTL patch goes on a copy of rtl/ and design.json, then the bench patch
# on a copy of tb/. The copy's design file names its sources by their path
# from the project. A bench change leaves the RTL copy, and so synthesis and
# layout, as they are.
COPY_DESIGN = python3 -c 'import json, sys; \
	design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	design["files"] = [prefix + name for name in design["files"]]; \
	design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	design["model"] = prefix + design["model"]; \
	json.dump(design, open(sys.argv[3], "w"), indent=2)'

$(ECO_RTL): $(ECO_RTL_PATCH) design.json $(DESIGN_FILES)
	rm -rf $(ECO_SOURCE)/rtl $@
	mkdir -p $(ECO_SOURCE)
	cp -r rtl design.json $(ECO_SOURCE)/
	patch -p1 -d $(ECO_SOURCE) < $(ECO_RTL_PATCH)

$(ECO_DESIGN): $(ECO_RTL) $(ECO_BENCH_PATCH) $(wildcard tb/*.sv)
	rm -rf $(ECO_SOURCE)/tb
	cp -r tb $(ECO_SOURCE)/
	patch -p1 -d $(ECO_SOURCE) < $(ECO_BENCH_PATCH)
	$(COPY_DESIGN) $(ECO_RTL) $(ECO_SOURCE) $@

# BENCH, COVERAGE AND MUTANTS OF THE CHANGED RTL (in CI)
eco-bench: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-eco-bench

# SYNTHESIS
# The same script and constraints as release 1.0
$(ECO_SYNTH): $(ECO_RTL) tools/synth.tcl $(SYNTH_SDC)
	mkdir -p $(ECO_SYNTH_DIR)
	rm -f $@
	gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(TOP) $(SYNTH_SDC) "$(SYNTH_LIBS)" $(ECO_FILES) 2>&1 \
		| tee $(ECO_SYNTH_DIR)/synth.log

# NETLIST PATCH
$(ECO_EDITS): $(ECO_SYNTH) $(FINAL_NETLIST) eco/$(ECO)/cone_patch.py
	python3 eco/$(ECO)/cone_patch.py --changed $(ECO_SYNTH) --ignore-port "scan_out*" \
		--layout $(FINAL_NETLIST) $(ECO_LIBS) $(addprefix --liberty ,$(SYNTH_LIBS)) \
		--edits $@ --report $(ECO_DIR)/cones.txt

# LAYOUT
# Stage 1 edits the netlist, places the new cells, hangs the new flops on the
# clock trees and the scan chains. Stage 2 routes and fills. The final report
# and GDS are the flow's own.
$(ECO_NETLIST_ODB) $(ECO_PLACED_DEF) &: $(ECO_EDITS) $(FINAL_DEF) eco/$(ECO)/netlist.tcl flow/queries.tcl
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(FLOW) FLOW_VARIANT=$(ECO) run RUN_SCRIPT=$(abspath eco/$(ECO)/netlist.tcl) RUN_LOG_NAME_STEM=eco_1_netlist \
		ECO_START_ODB=$(FLOW_RESULTS)/6_1_fill.odb ECO_EDITS=$(abspath $(ECO_EDITS)) \
		ECO_QUERIES=$(abspath flow/queries.tcl) ECO_CHAINS_IN=$(CHAIN_REPORT) \
		ECO_CHAINS_OUT=$(ECO_REPORTS)/scan_chains.txt ECO_REPORT=$(ECO_REPORTS)/eco_netlist.txt ECO_ODB=$(ECO_NETLIST_ODB) \
		ECO_DEF=$(ECO_PLACED_DEF) ECO_SDC=$(FLOW_RESULTS)/6_final.sdc

$(ECO_ROUTED_ODB): $(ECO_NETLIST_ODB) eco/$(ECO)/route.tcl
	rm -f $@ $(ECO_RESULTS)/6_*
	$(FLOW) FLOW_VARIANT=$(ECO) run RUN_SCRIPT=$(abspath eco/$(ECO)/route.tcl) RUN_LOG_NAME_STEM=eco_2_route \
		ECO_NETLIST_ODB=$(ECO_NETLIST_ODB) ECO_REPORT=$(ECO_REPORTS)/eco_route.txt ECO_ODB=$@
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_FINAL) &: $(ECO_ROUTED_ODB) $(FINAL_INPUTS)
	rm -f $(ECO_FINAL)
	$(FLOW) FLOW_VARIANT=$(ECO) do-6_final.sdc do-6_report
	$(FLOW) FLOW_VARIANT=$(ECO) do-gds

# VIEWS AND CHECKS
# Release 1.0's rules, on the variant's final layout
eco-views: $(ECO_FINAL)
	$(ECO_MAKE) views

# The floorplan check reads the ECO's placed layout, which still holds the
# notch's routing blockages that the final report removes.
eco-checks: eco-views
	@status=0; \
	$(ECO_MAKE) checks SYNTH_NETLIST=$(ECO_SYNTH) DESIGN_FILES="$(ECO_FILES)" || status=1; \
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(ECO_PLACED_DEF) FLOW_CONFIG=flow/config.mk \
		openroad -exit -no_splash -no_init scripts/check_floorplan.tcl || status=1; \
	exit $$status

# The abstract is release 1.0's, and sign-off compares the variant's with it
ECO_COMMITTED_VIEWS = views/$(ECO)

eco-views-commit: eco-views
	mkdir -p $(ECO_COMMITTED_VIEWS)
	cp $(addprefix $(ECO_VIEWS_DIR)/,$(filter-out $(TOP).lef,$(COMMITTED_VIEWS))) $(ECO_COMMITTED_VIEWS)/

# The [frozen] table of the ECO's sign-off configuration names the new flops
# and the removed cells, from the netlist stage's report.
eco-frozen: $(ECO_FROZEN)
	cp $(ECO_FROZEN) signoff/$(TOP)_$(ECO)_frozen.toml

$(ECO_FROZEN): $(ECO_NETLIST_ODB) eco/$(ECO)/frozen_table.py
	python3 eco/$(ECO)/frozen_table.py --report $(ECO_REPORTS)/eco_netlist.txt \
		--start $(patsubst $(CURDIR)/%,%,$(FLOW_RESULTS)/6_final.def) --output $@

# WIRE
# Where the routed wire that the ECO added lies: new nets, removed nets and
# kept nets whose wires changed, from a net table of each final layout.
ECO_WIRE = $(ECO_DIR)/wire.txt
ECO_NEW_REGISTERS = ^(cfg_regs[.]cfg_holdoff|limit[.]holdoff_count|limit[.]strobe_allowed)

eco-wire: $(ECO_WIRE)

$(ECO_DIR)/nets_before.tsv: $(FINAL_DEF) eco/$(ECO)/net_table.tcl
	$(FLOW) run RUN_SCRIPT=$(abspath eco/$(ECO)/net_table.tcl) RUN_LOG_NAME_STEM=eco_net_table \
		NET_TABLE_ODB=$(FLOW_RESULTS)/6_final.odb NET_TABLE=$(abspath $@)

$(ECO_DIR)/nets_after.tsv: $(ECO_FINAL) eco/$(ECO)/net_table.tcl
	$(FLOW) FLOW_VARIANT=$(ECO) run RUN_SCRIPT=$(abspath eco/$(ECO)/net_table.tcl) RUN_LOG_NAME_STEM=eco_net_table \
		NET_TABLE_ODB=$(ECO_RESULTS)/6_final.odb NET_TABLE=$(abspath $@)

$(ECO_WIRE): $(ECO_DIR)/nets_before.tsv $(ECO_DIR)/nets_after.tsv eco/$(ECO)/wire_report.py
	python3 eco/$(ECO)/wire_report.py --before $(ECO_DIR)/nets_before.tsv \
		--after $(ECO_DIR)/nets_after.tsv --new-registers '$(ECO_NEW_REGISTERS)' > $@.tmp
	mv $@.tmp $@
	cat $@

# NEW PATHS
# The worst paths through the new cells, in the router's timing of the
# ECO's final layout, and the slack at the registers that the change feeds.
ECO_PATHS = $(ECO_DIR)/new_paths.txt

eco-paths: $(ECO_PATHS)

$(ECO_PATHS): $(ECO_FINAL) eco/$(ECO)/new_paths.tcl
	rm -f $@
	$(FLOW) FLOW_VARIANT=$(ECO) run RUN_SCRIPT=$(abspath eco/$(ECO)/new_paths.tcl) \
		RUN_LOG_NAME_STEM=eco_new_paths > $@.tmp
	mv $@.tmp $@

# PICTURE
# The final layout with the new cells, the new registers and the trigger
# registers highlighted.
ECO_PICTURE = $(ECO_DIR)/layout.png

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_FINAL) flow/picture.tcl eco/$(ECO)/highlight.tcl
	DEF_FILE=$(ECO_RESULTS)/6_final.def PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		PICTURE_HIGHLIGHT=$(abspath eco/$(ECO)/highlight.tcl) \
		openroad -exit -no_splash -no_init flow/picture.tcl

endif

# SPARE CELLS ECO
# Release 1.2 puts spare clusters into the free sites of release 1.1's routed
# layout and routes their tie nets. It runs as the flow's variant $(SPARES),
# whose final report, GDS, views and checks are made by the same rules as
# those of releases 1.0 and 1.1.
SPARES := spares
SPARES_DIR = $(BUILD)/eco/$(SPARES)
SPARES_RESULTS = $(FLOW_WORK)/results/asap7/$(TOP)/$(SPARES)
SPARES_REPORTS = $(FLOW_WORK)/reports/asap7/$(TOP)/$(SPARES)
SPARES_PLAN = eco/$(SPARES)/plan.toml
SPARES_PLACEMENT = $(SPARES_DIR)/placement.tsv
SPARES_FILL = $(SPARES_DIR)/fill.txt
SPARES_PLAN_REPORT = $(SPARES_DIR)/plan.txt
SPARES_PLACED_ODB = $(SPARES_RESULTS)/eco_1_spares.odb
SPARES_PLACED_DEF = $(SPARES_RESULTS)/eco_1_spares.def
SPARES_ROUTED_ODB = $(SPARES_RESULTS)/6_1_fill.odb
SPARES_FINAL = $(addprefix $(SPARES_RESULTS)/6_final,.def .v .gds .spef)
SPARES_VIEWS_DIR = $(SPARES_DIR)/views
SPARES_CHECKS_DIR = $(SPARES_DIR)/checks
SPARES_CONFIG = signoff/$(TOP)_$(SPARES).toml
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
SPARES_LEFS = $(wildcard $(ASAP7_LEF_DIR)/asap7sc7p5t_28_[LRS]*_1x_*.lef) \
	$(foreach macro,$(DESIGN_MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)
SPARES_TYPICAL_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_LVT_TT_nldm_*.lib*))
SPARES_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=$(SPARES) VIEWS_DIR=$(SPARES_VIEWS_DIR) CHECKS_DIR=$(SPARES_CHECKS_DIR)

.PHONY: spares spares-plan spares-views spares-checks spares-views-commit spares-check-faults

ifeq ($(FLOW_VARIANT),base)

spares: $(SPARES_FINAL)

spares-plan: $(SPARES_PLACEMENT)

# PLAN, PLACEMENT AND ROUTING
# The plan gives the clusters' places from release 1.1's final layout. Stage 1
# places the clusters and ties their inputs; the scan chains are release 1.1's,
# since the spares stay out of them. Stage 2 routes the tie nets alone,
# in a session on a copy of the placed layout whose routed nets are special
# wiring (hold_wires.py), so that laypnr's router moves none of release 1.1's
# wires. Where it can't reach a spare's pins (DRT-0073) or leaves violations,
# spares_feedback.py puts the spares to blame on the avoid list, and the plan,
# placement and routing run again, up to $(SPARES_TRIES) times. Stage 3 draws
# the tie nets' wires into the placed database and fills around the spares.
SPARES_AVOID = $(SPARES_DIR)/avoid.tsv
SPARES_TRIES = 8
SPARES_HELD_DEF = $(SPARES_DIR)/held.def
SPARES_TIES_DEF = $(SPARES_DIR)/ties.def
SPARES_TIES_LOG = $(FLOW_WORK)/logs/asap7/$(TOP)/$(SPARES)/eco_2_ties.log
SPARES_TIES_DRC = $(SPARES_REPORTS)/spares_route_drc.rpt

SPARES_PLAN_RUN = python3 eco/$(SPARES)/plan.py --plan $(SPARES_PLAN) --def $(ECO_RESULTS)/6_final.def \
	$(addprefix --lef ,$(SPARES_LEFS)) $(addprefix --slow ,$(filter $(ASAP7_LIB_DIR)/asap7sc7p5t_%,$(SYNTH_LIBS))) \
	$(addprefix --typical ,$(SPARES_TYPICAL_LIBS)) --avoid $(SPARES_AVOID) \
	--placement $(SPARES_PLACEMENT) --fill $(SPARES_FILL) --report $(SPARES_PLAN_REPORT)

SPARES_PLACE_RUN = rm -rf $(SPARES_RESULTS) $(SPARES_REPORTS) && mkdir -p $(SPARES_RESULTS) $(SPARES_REPORTS) && \
	$(FLOW) FLOW_VARIANT=$(SPARES) run RUN_SCRIPT=$(abspath eco/$(SPARES)/place.tcl) RUN_LOG_NAME_STEM=eco_1_spares \
		SPARES_START_ODB=$(ECO_RESULTS)/6_1_fill.odb SPARES_PLACEMENT=$(abspath $(SPARES_PLACEMENT)) \
		SPARES_FILL=$(abspath $(SPARES_FILL)) SPARES_REPORT=$(SPARES_REPORTS)/eco_spares.txt \
		SPARES_ODB=$(SPARES_PLACED_ODB) && \
	cp $(ECO_REPORTS)/scan_chains.txt $(SPARES_REPORTS)/scan_chains.txt && \
	ODB_FILE=$(SPARES_PLACED_ODB) DEF_FILE=$(SPARES_PLACED_DEF) $(LAYPNR) -exit -no_init flow/views.tcl

SPARES_TIES_RUN = python3 eco/$(SPARES)/hold_wires.py --def $(SPARES_PLACED_DEF) \
		--tech-lef $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef --output $(SPARES_HELD_DEF) \
		--route $(SPARES_DIR)/route_nets.txt && \
	rm -f $(SPARES_TIES_DEF) $(SPARES_TIES_DRC) && \
	$(FLOW) FLOW_VARIANT=$(SPARES) run RUN_SCRIPT=$(abspath eco/$(SPARES)/route_ties.tcl) RUN_LOG_NAME_STEM=eco_2_ties \
		SPARES_HELD_DEF=$(abspath $(SPARES_HELD_DEF)) SPARES_TIES_DEF=$(abspath $(SPARES_TIES_DEF)) && \
	test -f $(SPARES_TIES_DRC) && ! test -s $(SPARES_TIES_DRC)

SPARES_ROUTE_RUN = $(FLOW) FLOW_VARIANT=$(SPARES) run RUN_SCRIPT=$(abspath eco/$(SPARES)/route.tcl) RUN_LOG_NAME_STEM=eco_3_route \
	SPARES_PLACED_ODB=$(SPARES_PLACED_ODB) SPARES_TIES_DEF=$(abspath $(SPARES_TIES_DEF)) \
	SPARES_REPORT=$(SPARES_REPORTS)/eco_route.txt SPARES_ODB=$(SPARES_ROUTED_ODB)

$(SPARES_ROUTED_ODB) $(SPARES_PLACED_DEF) $(SPARES_PLACEMENT) &: $(ECO_FINAL) $(SPARES_PLAN) eco/$(SPARES)/plan.py \
		eco/$(SPARES)/place.tcl eco/$(SPARES)/hold_wires.py eco/$(SPARES)/route_ties.tcl eco/$(SPARES)/route_args.tcl eco/$(SPARES)/route.tcl \
		tools/spares_feedback.py
	mkdir -p $(SPARES_DIR)
	echo "# sites where a spare could not be routed clean around release 1.1's wires: x y master, from the tries of make spares" > $(SPARES_AVOID)
	for try in $$(seq $(SPARES_TRIES)); do \
		$(SPARES_PLAN_RUN); \
		$(SPARES_PLACE_RUN); \
		if $(SPARES_TIES_RUN); then \
			echo "tie nets routed clean at try $$try" | tee -a $(SPARES_PLAN_REPORT); \
			$(SPARES_ROUTE_RUN); \
			cp $(ECO_RESULTS)/5_route.sdc $(SPARES_RESULTS)/5_route.sdc; \
			cp $(ECO_RESULTS)/5_route.sdc $(SPARES_RESULTS)/6_1_fill.sdc; \
			exit 0; \
		fi; \
		echo "try $$try: tie nets not routed clean"; \
		python3 tools/spares_feedback.py --log $(SPARES_TIES_LOG) --drc $(SPARES_TIES_DRC) \
			--placement $(SPARES_PLACEMENT) >> $(SPARES_AVOID); \
	done; \
	exit 1

$(SPARES_FINAL) &: $(SPARES_ROUTED_ODB) $(FINAL_INPUTS)
	rm -f $(SPARES_FINAL)
	$(FLOW) FLOW_VARIANT=$(SPARES) do-6_final.sdc do-6_report
	$(FLOW) FLOW_VARIANT=$(SPARES) do-gds

# VIEWS AND CHECKS
spares-views: $(SPARES_FINAL)
	$(SPARES_MAKE) views

# Release 1.0's checks, the floorplan check on the placed spares, and the
# spare check on the final layout
SPARES_CHECK = python3 scripts/check_spares.py --plan $(SPARES_PLAN) --def $(SPARES_RESULTS)/6_final.def \
	$(addprefix --lef ,$(SPARES_LEFS)) --report $(SPARES_CHECKS_DIR)/spares.txt

spares-checks: spares-views
	@status=0; \
	$(SPARES_MAKE) checks SYNTH_NETLIST=$(ECO_SYNTH) DESIGN_FILES="$(ECO_FILES)" || status=1; \
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(SPARES_PLACED_DEF) FLOW_CONFIG=flow/config.mk \
		openroad -exit -no_splash -no_init scripts/check_floorplan.tcl || status=1; \
	mkdir -p $(SPARES_CHECKS_DIR); \
	$(SPARES_CHECK) || status=1; \
	exit $$status

# The spare check is seen to fail on bad copies of the final layout
spares-check-faults: $(SPARES_FINAL)
	scripts/check_spares_faults.sh $(SPARES_RESULTS)/6_final.def $(SPARES_DIR)/check_faults $(SPARES_LEFS)

# Only the Liberty views differ from release 1.1's
spares-views-commit: spares-views
	mkdir -p views/$(SPARES)
	cp $(addprefix $(SPARES_VIEWS_DIR)/,$(filter %.lib,$(COMMITTED_VIEWS))) views/$(SPARES)/

endif

# METAL-ONLY TRIAL (not released)
# On a copy of release 1.2's final database, a spare inverter and a spare flop
# are wired into a small change by metal alone, and the [frozen] check of
# signoff/jst_spares_trial.toml holds its base layers to release 1.2's.
SPARES_TRIAL_DIR = $(SPARES_DIR)/trial
SPARES_TRIAL_ODB = $(SPARES_TRIAL_DIR)/trial.odb
SPARES_TRIAL_DEF = $(SPARES_TRIAL_DIR)/trial.def
SPARES_TRIAL_BIT = cfg_regs.cfg_holdoff[0]

.PHONY: spares-trial

ifeq ($(FLOW_VARIANT),base)

spares-trial: $(SPARES_FINAL) eco/$(SPARES)/trial.tcl eco/$(SPARES)/route_args.tcl
	rm -rf $(SPARES_TRIAL_DIR)
	mkdir -p $(SPARES_TRIAL_DIR)
	$(FLOW) FLOW_VARIANT=$(SPARES) run RUN_SCRIPT=$(abspath eco/$(SPARES)/trial.tcl) RUN_LOG_NAME_STEM=eco_trial \
		TRIAL_START_ODB=$(SPARES_RESULTS)/6_final.odb TRIAL_BIT='$(SPARES_TRIAL_BIT)' \
		TRIAL_REPORT=$(abspath $(SPARES_TRIAL_DIR))/trial.txt TRIAL_ODB=$(abspath $(SPARES_TRIAL_ODB))
	ODB_FILE=$(SPARES_TRIAL_ODB) DEF_FILE=$(SPARES_TRIAL_DEF) $(LAYPNR) -exit -no_init flow/views.tcl
	cat $(SPARES_TRIAL_DIR)/trial.txt
	signoff run signoff/$(TOP)_$(SPARES)_trial.toml --only frozen --out $(BUILD)/signoff-spares-trial

endif

# PICTURE OF RELEASE 1.2
# The final layout with the spare clusters highlighted
SPARES_PICTURE = $(SPARES_DIR)/layout.png

.PHONY: spares-picture

spares-picture: $(SPARES_PICTURE)

$(SPARES_PICTURE): $(SPARES_FINAL) flow/picture.tcl eco/$(SPARES)/highlight.tcl
	DEF_FILE=$(SPARES_RESULTS)/6_final.def PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		PICTURE_HIGHLIGHT=$(abspath eco/$(SPARES)/highlight.tcl) \
		openroad -exit -no_splash -no_init flow/picture.tcl

# RELEASE 1.2'S TIMING VIEWS AGAINST RELEASE 1.1'S
SPARES_LIBERTY_DIFF = $(SPARES_DIR)/liberty_diff.txt

.PHONY: spares-liberty-diff

spares-liberty-diff: spares-views eco/$(SPARES)/liberty_diff.py
	for corner in slow fast; do \
		python3 eco/$(SPARES)/liberty_diff.py views/holdoff/$(TOP)_$$corner.lib $(SPARES_VIEWS_DIR)/$(TOP)_$$corner.lib; \
	done > $(SPARES_LIBERTY_DIFF).tmp
	mv $(SPARES_LIBERTY_DIFF).tmp $(SPARES_LIBERTY_DIFF)
	cat $(SPARES_LIBERTY_DIFF)

# LAYOUT
LAYPNR ?= /usr/local/bin/laypnr
FLOW_WORK ?= $(abspath $(BUILD)/flow)
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(TOP)/$(FLOW_VARIANT)
SYNTH_NETLIST ?= $(BUILD)/synth/$(TOP).v
FLOW_SDC ?= constraints/func.sdc
FLOW_CONFIG_FILE ?= flow/config.mk

# Each stage's own scripts. The settings and the placement's scripts feed the
# floorplan, so a change there runs every stage again.
CTS_INPUTS = flow/cts.tcl flow/post_cts.tcl flow/reports.tcl
ROUTE_INPUTS = flow/route.tcl flow/overflow.tcl
FINAL_INPUTS = flow/final.tcl flow/reports.tcl
VIEW_INPUTS = flow/abstract.tcl
FLOW_VARIANT_INPUTS ?=
FLOW_INPUTS = flow/config.mk $(FLOW_VARIANT_INPUTS) $(filter-out flow/picture.tcl $(CTS_INPUTS) $(ROUTE_INPUTS) \
	$(FINAL_INPUTS) $(VIEW_INPUTS),$(wildcard flow/*.tcl))

# The router's thread count is pinned, because detailed routing depends on it
# and runs must repeat exactly.
LAYOUT_THREADS = 8

# The tree builder trades skew for slack unless it is bounded. The bound leaves
# the specification's 80 ps room for routing and the macro pins.
CTS_LIMITS = -max_skew 40

# The OpenROAD flow scripts run with laypnr in place of openroad. Their stages
# are called by the do- targets, which rebuild without asking, so the rules
# below decide what is stale. The flow's make runs with -j1, because under
# make -j it would start the do- targets of one call side by side.
FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG_FILE)) \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(LAYOUT_THREADS) \
	CTS_LIMITS="$(CTS_LIMITS)" \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	SDC_FILE=$(abspath $(FLOW_SDC))

FLOORPLAN_DEF = $(FLOW_RESULTS)/2_floorplan.def
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
CTS_ODB = $(FLOW_RESULTS)/4_cts.odb
ROUTED_ODB = $(FLOW_RESULTS)/5_route.odb
PLACED_DEF = $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v
PLACED_PICTURE ?= runs/floorplan.png
ROUTED_PICTURE ?= runs/layout.png

CHECK_FLOORPLAN = FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(PLACED_DEF) \
	FLOW_CONFIG=flow/config.mk \
	openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

.PHONY: floorplan place cts route final views picture

floorplan: $(FLOORPLAN_DEF)

place: $(PLACED_DEF) $(PLACED_NETLIST)

picture: $(PLACED_PICTURE) $(ROUTED_PICTURE)

# The flow's stages build the base variant and the speed grade's variant
# fast and the realignment revision's realign and fast_realign, which have
# settings of their own (FLOW_CONFIG_FILE, FLOW_VARIANT_INPUTS).
# Another variant, such as an ECO, comes from rules of its own, and here its
# stage files are only read, never built.
ifneq ($(filter base fast realign fast_realign,$(FLOW_VARIANT)),)

# The netlist and constraints go in as the flow's synthesis results, so its
# own synthesis never runs.
$(FLOORPLAN_DEF): $(SYNTH_NETLIST) $(FLOW_SDC) $(FLOW_INPUTS)
	rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	ODB_FILE=$(FLOW_RESULTS)/2_floorplan.odb DEF_FILE=$@.tmp \
		$(LAYPNR) -exit -no_init flow/views.tcl
	mv $@.tmp $@

# The placement checks run in a session of their own, so a constraint that
# matches nothing is seen as the SDC is read.
$(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOORPLAN_DEF)
	rm -f $(FLOW_RESULTS)/3_*
	$(FLOW) do-place
	$(FLOW) run RUN_SCRIPT=$(abspath flow/place_checks.tcl) RUN_LOG_NAME_STEM=3_6_place_checks
	ODB_FILE=$(FLOW_RESULTS)/3_place.odb DEF_FILE=$(PLACED_DEF).tmp VERILOG_FILE=$(PLACED_NETLIST) \
		$(LAYPNR) -exit -no_init flow/views.tcl
	mv $(PLACED_DEF).tmp $(PLACED_DEF)

$(PLACED_PICTURE): $(PLACED_DEF) flow/picture.tcl
	DEF_FILE=$(PLACED_DEF) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -no_init flow/picture.tcl

$(ROUTED_PICTURE): $(FINAL_DEF) flow/picture.tcl
	DEF_FILE=$(FINAL_DEF) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -no_init flow/picture.tcl

# CLOCK TREE, ROUTING AND FINAL LAYOUT
cts: $(CTS_ODB)

route: $(ROUTED_ODB)

final: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST)

$(CTS_ODB): $(PLACED_DEF) $(CTS_INPUTS)
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW) do-cts

$(ROUTED_ODB): $(CTS_ODB) $(ROUTE_INPUTS)
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW) do-route

# The final report writes the DEF before it extracts parasitics, which drops
# the router's patches, and then reports each corner on its own SPEF.
$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) &: $(ROUTED_ODB) $(FINAL_INPUTS)
	rm -f $(FLOW_RESULTS)/6_*
	$(FLOW) do-finish
	$(FLOW) do-gds

endif

# HAND-OFF VIEWS
# Each corner and mode is written in a session of its own. The timing views
# come from a copy of the functional constraints without set_driving_cell,
# which would otherwise be counted into every arc of the model.
VIEWS_DIR = $(BUILD)/views
VIEWS = $(addprefix $(VIEWS_DIR)/$(TOP),.lef _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc .v .gds)
GRAY_BUS_VIEW = $(VIEWS_DIR)/$(TOP)_gray_bus.txt
UNDRIVEN_SDC ?= $(FLOW_WORK)/objects/asap7/$(TOP)/base/func_undriven.sdc
VIEW_FUNC_SDC ?= constraints/func.sdc
VIEW_SHIFT_SDC ?= constraints/shift.sdc
VIEW_SDC_INPUTS ?= $(VIEW_FUNC_SDC) $(VIEW_SHIFT_SDC)
UNDRIVEN_SDC_WRITE ?= sed '/set_driving_cell/d' $(VIEW_FUNC_SDC)
VIEW_SESSION = $(FLOW) run RUN_SCRIPT=$(abspath flow/abstract.tcl) VIEW_DIR=$(abspath $(VIEWS_DIR))

# laypnr puts its name and version on the first line of the SDC and Liberty
# that it writes, and lists its libraries in the SDC. Both go, and every text
# view starts with a line that says how it is made.
VIEW_NOTE = Generated by make views from the final layout, copied to views/ by make views-commit

views: $(VIEWS) $(GRAY_BUS_VIEW)

$(VIEWS) &: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(VIEW_INPUTS) $(VIEW_SDC_INPUTS)
	rm -f $(VIEWS)
	mkdir -p $(VIEWS_DIR) $(dir $(UNDRIVEN_SDC))
	$(UNDRIVEN_SDC_WRITE) > $(UNDRIVEN_SDC)
	$(VIEW_SESSION) CORNERS=slow VIEW_MODE=func VIEW_SDC=$(abspath $(VIEW_FUNC_SDC)) \
		VIEW_KINDS="sdc lef" RUN_LOG_NAME_STEM=7_views_slow_func
	$(VIEW_SESSION) CORNERS=slow VIEW_MODE=func VIEW_SDC=$(UNDRIVEN_SDC) \
		VIEW_KINDS=liberty RUN_LOG_NAME_STEM=7_views_slow_liberty
	$(VIEW_SESSION) CORNERS=fast VIEW_MODE=func VIEW_SDC=$(UNDRIVEN_SDC) \
		VIEW_KINDS=liberty RUN_LOG_NAME_STEM=7_views_fast_liberty
	$(VIEW_SESSION) CORNERS=slow VIEW_MODE=shift VIEW_SDC=$(abspath $(VIEW_SHIFT_SDC)) \
		VIEW_KINDS=sdc RUN_LOG_NAME_STEM=7_views_slow_shift
	for sdc in $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc; do \
		sed -i -e '1i # $(VIEW_NOTE)' -e '1{/^# generated-by: laypnr /d}' -e '/^# libraries: /d' $$sdc; \
	done
	for lib in $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib; do \
		sed -i -e '1i /* $(VIEW_NOTE) */' -e '1{/^\/\* generated-by: laypnr /d}' $$lib; \
	done
	sed -i -e '1i # $(VIEW_NOTE)' $(VIEWS_DIR)/$(TOP).lef
	! grep -l 'laypnr' $(filter %.lef %.lib %.sdc,$(VIEWS))
	cp $(FINAL_NETLIST) $(VIEWS_DIR)/$(TOP).v
	cp $(FINAL_GDS) $(VIEWS_DIR)/$(TOP).gds

# The Gray-bus report of the final layout at every corner, from the project's
# own check
$(GRAY_BUS_VIEW): $(FINAL_DEF) scripts/gray_bus_report.tcl scripts/kit.tcl $(VIEW_SDC_INPUTS)
	rm -f $@
	mkdir -p $(VIEWS_DIR)
	$(MAKE) --no-print-directory gray-bus REQUIRE_TREE=1 CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF)
	( echo "$(VIEW_NOTE)"; for corner in $(CHECK_CORNERS); do echo; cat $(CHECKS_DIR)/gray_bus_$$corner.txt; done ) > $@.tmp
	mv $@.tmp $@

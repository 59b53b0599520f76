# LAYOUT THROUGH GLOBAL PLACEMENT
LAYPNR ?= /usr/local/bin/laypnr
FLOW_WORK ?= $(abspath $(BUILD)/flow)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(TOP)/base
SYNTH_NETLIST ?= $(BUILD)/synth/$(TOP).v
FLOW_SDC ?= constraints/func.sdc
FLOW_INPUTS = flow/config.mk $(filter-out flow/picture.tcl,$(wildcard flow/*.tcl))

# The OpenROAD flow scripts run with laypnr in place of openroad. Their stages
# are called by the do- targets, which rebuild without asking, so the rules
# below decide what is stale.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	SDC_FILE=$(abspath $(FLOW_SDC))

FLOORPLAN_DEF = $(FLOW_RESULTS)/2_floorplan.def
PLACED_DEF = $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v
PLACED_PICTURE ?= runs/floorplan.png

CHECK_FLOORPLAN = FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(PLACED_DEF) \
	FLOW_CONFIG=flow/config.mk \
	openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

.PHONY: floorplan place picture

floorplan: $(FLOORPLAN_DEF)

place: $(PLACED_DEF) $(PLACED_NETLIST)

picture: $(PLACED_PICTURE)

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

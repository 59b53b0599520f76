# DESIGN
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DESIGN_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

# LIBRARIES
# Slow corner, LVT first so that it sets the units. The macros' views are in ns and pF, so they come last.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SYNTH_LIBS += $(foreach macro,$(DESIGN_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/func.sdc

.PHONY: synth equivalence

synth: $(SYNTH_NETLIST)

# Only release 1.0's make builds it: a variant's make names its own netlist
# here and must never write into build/synth. FLOW_VARIANT is set on a
# variant make's command line, and is still unset for release 1.0's when
# this file is read.
ifeq ($(or $(FLOW_VARIANT),base),base)
$(SYNTH_NETLIST): tools/synth.tcl design.json $(DESIGN_FILES) $(SYNTH_SDC)
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_NETLIST)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(TOP) $(SYNTH_SDC) "$(SYNTH_LIBS)" $(DESIGN_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
endif

# EQUIVALENCE (make equivalence)
# The last netlist of the flow through global placement, or another given on the command line.
# A proof takes under a minute, and a fault can run to the wall without an answer.
# eqcheck refuses symbolic links and inputs in its working folder, so it runs in the resolved
# build folder with its inputs in in/.
EQCHECK_NETLIST ?= $(abspath $(BUILD)/flow/results/asap7/$(TOP)/base/3_place.v)
EQCHECK_DIR := $(BUILD)/eqcheck
EQCHECK_WALL ?= 1200

equivalence: $(EQCHECK_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
		--findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(DESIGN_FILES)
	python3 tools/eqcheck/prepare.py --netlist $(EQCHECK_NETLIST) --stages $(SYNTH_DIR)/stages \
		--work $(EQCHECK_DIR) $(addprefix --lib ,$(SYNTH_LIBS)) --drop-port scan_out \
		--wall $(EQCHECK_WALL) --threads $(THREADS)
	cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml

# SPEED STUDY
# Release 1.3's routed layout timed at faster core clocks, with its extracted
# parasitics, one laypnr session for each speed, mode and corner. The variant
# release reads the release's own constraints, and the others read
# constraints/speed/ at their core period in ps; f1000 must then time every
# endpoint as release does. Nothing of the layout changes.
SPEED_DIR = $(BUILD)/speed
SPEED_DEF = $(SINGLE_RESULTS)/6_final.def
SPEED_TYPICAL_SPEF = $(SPEED_DIR)/$(TOP)_typical.spef
SPEED_VARIANTS = release:1000 f1000:1000 f1100:909.1 f1200:833.3
SPEED_MODES = func shift
SPEED_CORNERS = slow typical fast
SPEED_SUMMARY = $(SPEED_DIR)/summary.txt
SPEED_SCRIPTS = scripts/speed/timing.tcl scripts/kit.tcl

# Sessions run side by side, each on one thread
SPEED_JOBS = 4
SPEED_SESSION = $(LAYPNR) -exit -no_init -threads 1

speed_name = $(word 1,$(subst :, ,$1))
speed_period = $(word 2,$(subst :, ,$1))
speed_sdc = $(if $(filter release,$1),constraints/$2.sdc,constraints/speed/$2.sdc)
speed_spef = $(if $(filter typical,$1),$(SPEED_TYPICAL_SPEF),$(SINGLE_VIEWS_DIR)/$(TOP)_$1.spef)
speed_session = $(SPEED_DIR)/$1/$2_$3/endpoints_max.tsv

.PHONY: speed-study speed-sessions

# TYPICAL PARASITICS
# The views hold the slow and fast SPEF. The typical one is extracted from the
# final DEF with the rules that the flow's final report uses.
$(SPEED_TYPICAL_SPEF): $(SINGLE_FINAL) scripts/speed/extract.tcl scripts/kit.tcl
	mkdir -p $(@D)
	CORNER=typical DEF_FILE=$(SPEED_DEF) SPEF_FILE=$@.tmp \
		$(LAYPNR) -exit -no_init -threads $(SPEED_JOBS) scripts/speed/extract.tcl > $@.log 2>&1
	mv $@.tmp $@

# TIMING SESSIONS
# The slow corner's functional session writes the list of its SLVT exchange,
# which the other corners of that speed and mode read, so they wait for it.
define SPEED_RULE
$(call speed_session,$1,$3,$4): $(SINGLE_FINAL) $(SPEED_SCRIPTS) $(call speed_sdc,$1,$3) \
		$(if $(filter typical,$4),$(SPEED_TYPICAL_SPEF)) \
		$(if $(filter-out slow,$4),$(call speed_session,$1,$3,slow)) | single-views
	rm -rf $$(@D)
	mkdir -p $$(@D)
	CORNER=$4 MODE=$3 CORE_PERIOD=$2 OUTPUT_DIR=$$(@D) DEF_FILE=$(SPEED_DEF) SPEF_FILE=$(call speed_spef,$4) \
		SDC_FILE=$(call speed_sdc,$1,$3) SLVT_SWAP=$(SPEED_DIR)/$1/slvt_exchange.tsv \
		$(SPEED_SESSION) scripts/speed/timing.tcl > $$(@D).log 2>&1
endef

SPEED_SESSIONS = $(foreach variant,$(SPEED_VARIANTS),$(foreach mode,$(SPEED_MODES),$(foreach corner,$(SPEED_CORNERS),\
	$(call speed_session,$(call speed_name,$(variant)),$(mode),$(corner)))))

$(foreach variant,$(SPEED_VARIANTS),$(foreach mode,$(SPEED_MODES),$(foreach corner,$(SPEED_CORNERS),\
	$(eval $(call SPEED_RULE,$(call speed_name,$(variant)),$(call speed_period,$(variant)),$(mode),$(corner))))))

speed-sessions: $(SPEED_SESSIONS)

# TABLES
# One report for each speed and the summary, from the sessions' files
$(SPEED_SUMMARY): $(SPEED_SESSIONS) scripts/speed/tables.py
	python3 scripts/speed/tables.py --study $(SPEED_DIR) \
		$(foreach variant,$(SPEED_VARIANTS),--speed $(call speed_name,$(variant))=$(call speed_period,$(variant))) \
		--same release f1000 --spef $(SPEED_TYPICAL_SPEF) $(SINGLE_VIEWS_DIR)/$(TOP)_slow.spef

speed-study: | single-views
	$(MAKE) --no-print-directory -j $(SPEED_JOBS) $(SPEED_SUMMARY)
	cat $(SPEED_SUMMARY)

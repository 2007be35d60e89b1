FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 4

include flow/cfec.mk

BUILD     = build/cfec
SCRATCH   = build/flow
REPORTS   = $(BUILD)/reports
LOGS      = $(BUILD)/logs
LIB_CACHE = $(BUILD)/lib

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

OPENROAD  = openroad -no_init -no_splash -exit -threads $(THREADS)

export FLOW_HOME THREADS DESIGN RTL_FILES BUILD SCRATCH REPORTS
export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SS_LIBS SS_DFF_LIB SITE DONT_USE TIE_HI TIE_LO
export ABC_SCRIPT ABC_DRIVER ABC_LOAD
export SDC_FUNC
export ASPECT_RATIO UTILIZATION SCAN_GROWTH ROUTED_GROWTH CORE_MARGIN MACRO_HALO PIN_CHANNEL WINDOW_WIDTH
export PIN_LAYER_NS PIN_LAYER_EW MIN_LAYER MAX_LAYER TAP_DISTANCE
export PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH PDN_M7_WIDTH
export PLACE_DENSITY SETUP_MARGIN TNS_PERCENT
export TMPDIR = /tmp
export QT_QPA_PLATFORM = offscreen

SYNTH_SETTINGS     = DESIGN PLATFORM_DIR VT_TAGS DONT_USE TIE_HI TIE_LO ABC_SCRIPT ABC_DRIVER ABC_LOAD
FLOORPLAN_SETTINGS = SITE ASPECT_RATIO UTILIZATION SCAN_GROWTH ROUTED_GROWTH CORE_MARGIN MACRO_HALO PIN_CHANNEL WINDOW_WIDTH \
                     PIN_LAYER_NS PIN_LAYER_EW MIN_LAYER MAX_LAYER TAP_DISTANCE PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH PDN_M7_WIDTH
PLACE_SETTINGS     = DONT_USE PLACE_DENSITY SETUP_MARGIN TNS_PERCENT

.PHONY: synth floorplan place check-floorplan early ci-flow ci-signoff four-state cell-mix

synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb

# CHECKSUMS

# A stage runs again only when the checksum of its inputs changes. A .sum file
# is replaced only when its content differs, so its date moves with the content
# and never with the dates of a fresh checkout.
define checksum
	@mkdir -p $(@D) $(LOGS) $(REPORTS) $(SCRATCH)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

settings = $(foreach name,$(1),echo '$(name) = $($(name))';) :

$(BUILD)/synth.sum: FORCE
	$(call checksum, sha256sum $(RTL_FILES) flow/synth.tcl flow/netlist.tcl; $(call settings,$(SYNTH_SETTINGS)); yosys -V; openroad -version)

$(BUILD)/floorplan.sum: $(BUILD)/1_synth.odb FORCE
	$(call checksum, sha256sum $(BUILD)/synth.v $(REPORTS)/synth_units.txt flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl; $(call settings,$(FLOORPLAN_SETTINGS)))

$(BUILD)/place.sum: $(BUILD)/2_floorplan.odb FORCE
	$(call checksum, cat $(BUILD)/floorplan.sum; sha256sum flow/open.tcl flow/place.tcl flow/report_place.tcl $(SDC_FUNC); $(call settings,$(PLACE_SETTINGS)))

FORCE:

# LIBERTY

$(LIB_CACHE)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@.tmp && mv $@.tmp $@

# STAGES

$(BUILD)/synth.v: $(BUILD)/synth.sum | $(filter $(LIB_CACHE)/%,$(SS_LIBS))
	SYNTH_NETLIST=$@.tmp yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	mv $@.tmp $@
	@grep -E "cells$$|Chip area" $(REPORTS)/synth_stat.txt | tail -2

$(BUILD)/1_synth.odb: $(BUILD)/synth.v
	STAGE_OUTPUT=$@.tmp $(OPENROAD) flow/netlist.tcl > $(LOGS)/1_synth_odb.log 2>&1 || { tail -20 $(LOGS)/1_synth_odb.log; exit 1; }
	mv $@.tmp $@

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sum | $(BUILD)/1_synth.odb
	STAGE_OUTPUT=$@.tmp $(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }
	mv $@.tmp $@
	@cat $(REPORTS)/floorplan.txt

$(BUILD)/3_place.odb: $(BUILD)/place.sum | $(BUILD)/2_floorplan.odb
	STAGE_OUTPUT=$@.tmp $(OPENROAD) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || { tail -20 $(LOGS)/3_place.log; exit 1; }
	mv $@.tmp $@
	@head -9 $(REPORTS)/3_place_timing.txt

# CHECKS

check_floorplan = $(OPENROAD) scripts/check_floorplan.tcl
early_signoff = signoff run signoff/cfec.toml --early $(BUILD)/3_place.odb --out build/signoff/early -j $(THREADS)

check-floorplan: place
	$(check_floorplan)

early: place
	$(early_signoff)

# Both checks judge the database that this run placed, whatever changes in the tree meanwhile.
ci-flow: place
	$(check_floorplan)
	$(early_signoff)

# FUNCTION

# The checks that need only the sources: the locked limits, design.json, the
# bench, coverage and mutants.
ci-signoff:
	signoff run signoff/cfec.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

# OWN CHECKS

four-state:
	scripts/four_state.sh

cell-mix: place
	ODB=$(BUILD)/3_place.odb $(OPENROAD) scripts/cell_mix.tcl

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8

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
export ASPECT_RATIO UTILIZATION SCAN_GROWTH ROUTED_GROWTH CORE_MARGIN DIE_AREA_MAX MACRO_HALO PIN_CHANNEL WINDOW_WIDTH
export PIN_LAYER_NS PIN_LAYER_EW MIN_LAYER MAX_LAYER TAP_DISTANCE
export PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH PDN_M7_WIDTH
export PLACE_DENSITY SETUP_MARGIN TNS_PERCENT LANE_CLOCK_SPAN
export SCAN_CHAINS SCAN_BUFFER
export CORNERS CLOCK_VT CLOCK_LEF SLOW_LIBS FAST_LIBS SDC_SHIFT CLOCK_LAYERS CLOCK_WIRE_RC CLOCK_LEAF_RC CLOCK_TRUNK_RC CLOCK_RIB_RC CLOCK_FISHBONE CLOCK_RIB_REACH CLOCK_HALF_REACH CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER
export CLOCK_GATE_SIZE CLOCK_GATE_DIAMETER CLOCK_GATE_CELL HTREE_LEVELS HTREE_BUFFER CLOCK_RUN_STEP CLOCK_LEAF_SIZE CLOCK_LEAF_DIAMETER CLOCK_LEAF_BUFFER CLOCK_WIRE_LENGTH CLOCK_SLEW_TARGET CLOCK_TRUNK_SLEW_TARGET CLOCK_RIB_SLEW_TARGET CLOCK_LEG_REACH CLOCK_SLEW_GROUP CLOCK_SPLIT_PASSES CLOCK_NDR_LAYERS CLOCK_NDR_SPACING CLOCK_BALANCE_DOMAINS CLOCK_BALANCE_TOLERANCE CLOCK_PAD_CELL CLOCK_PAD_DELAY MACRO_CLOCK_LEAD MACRO_CLOCK_BUFFER MACRO_CLOCK_BUFFER_DELAY SCAN_CLOCK_BUFFER SCAN_CLOCK_STEP SCAN_CLOCK_PAD SCAN_CLOCK_PAD_DELAY HOLD_MARGIN
export ROUTE_ADJUSTMENT LAYER_ADJUSTMENTS ROUTE_ITERATIONS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_DATA_SLEW ECO_DATA_GROUP ECO_DATA_BUFFER ECO_TIMING_MARGIN ECO_FINAL_SLEW ECO_FINAL_BUFFER ECO_LAST_HOLD_MARGIN ECO_LAST_HOLD_LIMIT FILL_CELLS
export TMPDIR = /tmp
export QT_QPA_PLATFORM = offscreen

SYNTH_SETTINGS     = DESIGN PLATFORM_DIR VT_TAGS DONT_USE TIE_HI TIE_LO ABC_SCRIPT ABC_DRIVER ABC_LOAD
FLOORPLAN_SETTINGS = SITE ASPECT_RATIO UTILIZATION SCAN_GROWTH ROUTED_GROWTH CORE_MARGIN DIE_AREA_MAX MACRO_HALO PIN_CHANNEL WINDOW_WIDTH \
                     PIN_LAYER_NS PIN_LAYER_EW MIN_LAYER MAX_LAYER TAP_DISTANCE PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH PDN_M7_WIDTH
PLACE_SETTINGS     = DONT_USE TIE_HI TIE_LO PLACE_DENSITY SETUP_MARGIN TNS_PERCENT LANE_CLOCK_SPAN
SCAN_SETTINGS      = SCAN_CHAINS SCAN_BUFFER
CTS_SETTINGS       = CORNERS CLOCK_VT CLOCK_GATE_SIZE CLOCK_GATE_DIAMETER CLOCK_GATE_CELL HTREE_LEVELS HTREE_BUFFER CLOCK_RUN_STEP CLOCK_LEAF_SIZE CLOCK_LEAF_DIAMETER CLOCK_LEAF_BUFFER CLOCK_WIRE_LENGTH CLOCK_SLEW_TARGET CLOCK_TRUNK_SLEW_TARGET CLOCK_RIB_SLEW_TARGET CLOCK_LEG_REACH CLOCK_SLEW_GROUP CLOCK_SPLIT_PASSES CLOCK_BALANCE_DOMAINS CLOCK_BALANCE_TOLERANCE CLOCK_PAD_CELL CLOCK_PAD_DELAY CLOCK_LAYERS CLOCK_WIRE_RC CLOCK_LEAF_RC CLOCK_TRUNK_RC CLOCK_RIB_RC CLOCK_FISHBONE CLOCK_RIB_REACH CLOCK_HALF_REACH CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
                     MACRO_CLOCK_LEAD MACRO_CLOCK_BUFFER MACRO_CLOCK_BUFFER_DELAY SCAN_CLOCK_BUFFER SCAN_CLOCK_STEP SCAN_CLOCK_PAD SCAN_CLOCK_PAD_DELAY HOLD_MARGIN ROUTE_ADJUSTMENT
ROUTE_SETTINGS     = LAYER_ADJUSTMENTS ROUTE_ITERATIONS CLOCK_NDR_LAYERS CLOCK_NDR_SPACING
ECO_SETTINGS       = ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_DATA_SLEW ECO_DATA_GROUP ECO_DATA_BUFFER TNS_PERCENT
ECO_TIMING_SETTINGS = ECO_TIMING_MARGIN ECO_FINAL_SLEW ECO_FINAL_BUFFER ECO_DATA_GROUP
ECO_HOLD_SETTINGS  = ECO_LAST_HOLD_MARGIN ECO_LAST_HOLD_LIMIT ROUTE_ITERATIONS
FINAL_SETTINGS     = FILL_CELLS

.PHONY: synth floorplan place scan cts route eco final picture views signoff check-floorplan early ci-flow ci-signoff four-state cell-mix tcl clock-rc clock-compare clock-fit hold-trace

synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
scan: $(BUILD)/3_scan.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/6_5_eco.odb
final: $(BUILD)/final.gds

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
	$(call checksum, cat $(BUILD)/floorplan.sum; sha256sum flow/open.tcl flow/place.tcl flow/scan_flops.tcl flow/report_place.tcl $(SDC_FUNC); $(call settings,$(PLACE_SETTINGS)))

$(BUILD)/scan.sum: $(BUILD)/3_place.odb FORCE
	$(call checksum, cat $(BUILD)/place.sum; sha256sum flow/open.tcl flow/scan.tcl; $(call settings,$(SCAN_SETTINGS)))

$(BUILD)/cts.sum: $(BUILD)/3_scan.odb FORCE
	$(call checksum, cat $(BUILD)/scan.sum; sha256sum flow/load.tcl flow/cts.tcl flow/clock_gates.tcl flow/clock_htree.tcl flow/clock_balance.tcl flow/clock_slew.tcl flow/cts_shift.tcl $(SDC_FUNC) $(SDC_SHIFT); $(call settings,$(CTS_SETTINGS)))

$(BUILD)/route.sum: $(BUILD)/4_cts.odb FORCE
	$(call checksum, cat $(BUILD)/cts.sum; sha256sum flow/route.tcl flow/clock_ndr.tcl flow/clock_slew.tcl; $(call settings,$(ROUTE_SETTINGS)))

$(BUILD)/eco.sum: $(BUILD)/5_route.odb FORCE
	$(call checksum, cat $(BUILD)/route.sum; sha256sum flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/clock_slew.tcl; $(call settings,$(ECO_SETTINGS)))

$(BUILD)/eco_timing.sum: $(BUILD)/6_eco.odb FORCE
	$(call checksum, cat $(BUILD)/eco.sum; sha256sum flow/extract.tcl flow/eco_timing.tcl flow/eco_route.tcl flow/clock_slew.tcl; $(call settings,$(ECO_TIMING_SETTINGS)))

$(BUILD)/eco_hold.sum: $(BUILD)/6_4_eco.odb FORCE
	$(call checksum, cat $(BUILD)/eco_timing.sum; sha256sum flow/extract.tcl flow/eco_hold.tcl flow/eco_route.tcl flow/load.tcl $(SDC_FUNC) $(SDC_SHIFT); $(call settings,$(ECO_HOLD_SETTINGS)))

$(BUILD)/final.sum: $(BUILD)/6_5_eco.odb FORCE
	$(call checksum, cat $(BUILD)/eco_hold.sum; sha256sum flow/final.tcl flow/stream.py; $(call settings,$(FINAL_SETTINGS)))

FORCE:

# LIBERTY

$(LIB_CACHE)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@.tmp && mv $@.tmp $@

# The kit's clock gate loses its clock arc in the timer once SE is held at 1,
# so the stages after placement read SEQ files without that arc's condition.
$(LIB_CACHE)/seq/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /combinational_fall;/ { next } { print; previous = $$0 }' $< > $@.tmp
	@if cmp -s $< $@.tmp; then echo "no clock gate arc found in $<"; exit 1; fi
	mv $@.tmp $@

CORNER_LIBS = $(filter $(LIB_CACHE)/%,$(SLOW_LIBS) $(FAST_LIBS))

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

$(BUILD)/3_scan.odb: $(BUILD)/scan.sum | $(BUILD)/3_place.odb
	STAGE_OUTPUT=$@.tmp $(OPENROAD) flow/scan.tcl > $(LOGS)/3_scan.log 2>&1 || { tail -20 $(LOGS)/3_scan.log; exit 1; }
	mv $@.tmp $@
	@cat $(REPORTS)/scan_chains.txt

# The functional trees first, then scan_clk to the muxes and hold in shift mode.
$(BUILD)/4_cts.odb: $(BUILD)/cts.sum | $(BUILD)/3_scan.odb $(CORNER_LIBS)
	STAGE_OUTPUT=$(BUILD)/4_1_cts.odb.tmp $(OPENROAD) flow/cts.tcl > $(LOGS)/4_1_cts.log 2>&1 || { tail -20 $(LOGS)/4_1_cts.log; exit 1; }
	mv $(BUILD)/4_1_cts.odb.tmp $(BUILD)/4_1_cts.odb
	STAGE_OUTPUT=$@.tmp $(OPENROAD) flow/cts_shift.tcl > $(LOGS)/4_2_cts_shift.log 2>&1 || { tail -20 $(LOGS)/4_2_cts_shift.log; exit 1; }
	mv $@.tmp $@

$(BUILD)/5_route.odb: $(BUILD)/route.sum | $(BUILD)/4_cts.odb $(CORNER_LIBS)
	STAGE_OUTPUT=$@.tmp $(OPENROAD) flow/route.tcl > $(LOGS)/5_route.log 2>&1 || { tail -20 $(LOGS)/5_route.log; exit 1; }
	mv $@.tmp $@

# Timing repair on the routed design with its extracted parasitics, then
# routing of the nets that changed: a functional round, a round of hold
# repair in shift mode on the parasitics extracted after the first, and a
# round of design rules on the parasitics extracted after the second. Each
# round is a target of its own, so that a stopped run goes on from the last
# finished round.
$(BUILD)/6_1_eco.odb: $(BUILD)/eco.sum | $(BUILD)/5_route.odb $(CORNER_LIBS)
	EXTRACT_INPUT=$(BUILD)/5_route.odb STAGE_OUTPUT=$(BUILD)/5_route.spef.tmp $(OPENROAD) flow/extract.tcl > $(LOGS)/6_extract.log 2>&1 || { tail -20 $(LOGS)/6_extract.log; exit 1; }
	mv $(BUILD)/5_route.spef.tmp $(BUILD)/5_route.spef
	ECO_MODE=func ECO_INPUT=$(BUILD)/5_route.odb ECO_SPEF=$(BUILD)/5_route.spef STAGE_OUTPUT=$@.tmp \
	  $(OPENROAD) flow/eco.tcl > $(LOGS)/6_1_eco.log 2>&1 || { tail -20 $(LOGS)/6_1_eco.log; exit 1; }
	mv $@.tmp $@

$(BUILD)/6_2_eco.odb: $(BUILD)/6_1_eco.odb | $(CORNER_LIBS)
	EXTRACT_INPUT=$(BUILD)/6_1_eco.odb STAGE_OUTPUT=$(BUILD)/6_1_eco.spef.tmp $(OPENROAD) flow/extract.tcl > $(LOGS)/6_1_extract.log 2>&1 || { tail -20 $(LOGS)/6_1_extract.log; exit 1; }
	mv $(BUILD)/6_1_eco.spef.tmp $(BUILD)/6_1_eco.spef
	ECO_MODE=shift ECO_INPUT=$(BUILD)/6_1_eco.odb ECO_SPEF=$(BUILD)/6_1_eco.spef STAGE_OUTPUT=$@.tmp \
	  $(OPENROAD) flow/eco.tcl > $(LOGS)/6_2_eco_shift.log 2>&1 || { tail -20 $(LOGS)/6_2_eco_shift.log; exit 1; }
	mv $@.tmp $@

$(BUILD)/6_eco.odb: $(BUILD)/6_2_eco.odb | $(CORNER_LIBS)
	EXTRACT_INPUT=$(BUILD)/6_2_eco.odb STAGE_OUTPUT=$(BUILD)/6_2_eco.spef.tmp $(OPENROAD) flow/extract.tcl > $(LOGS)/6_2_extract.log 2>&1 || { tail -20 $(LOGS)/6_2_extract.log; exit 1; }
	mv $(BUILD)/6_2_eco.spef.tmp $(BUILD)/6_2_eco.spef
	ECO_MODE=rules ECO_INPUT=$(BUILD)/6_2_eco.odb ECO_SPEF=$(BUILD)/6_2_eco.spef STAGE_OUTPUT=$@.tmp \
	  $(OPENROAD) flow/eco.tcl > $(LOGS)/6_3_eco_rules.log 2>&1 || { tail -20 $(LOGS)/6_3_eco_rules.log; exit 1; }
	mv $@.tmp $@

# The last repair on the extraction of the rules round's routing
# (flow/eco_timing.tcl): data-slew split, port registers' clocks and
# threshold swaps for functional setup; only new buffers are placed, and only
# the nets that changed are routed again.
$(BUILD)/6_4_eco.odb: $(BUILD)/eco_timing.sum | $(BUILD)/6_eco.odb $(CORNER_LIBS)
	EXTRACT_INPUT=$(BUILD)/6_eco.odb STAGE_OUTPUT=$(BUILD)/6_eco.spef.tmp $(OPENROAD) flow/extract.tcl > $(LOGS)/6_3_extract.log 2>&1 || { tail -20 $(LOGS)/6_3_extract.log; exit 1; }
	mv $(BUILD)/6_eco.spef.tmp $(BUILD)/6_eco.spef
	ECO_INPUT=$(BUILD)/6_eco.odb ECO_SPEF=$(BUILD)/6_eco.spef STAGE_OUTPUT=$@.tmp \
	  $(OPENROAD) flow/eco_timing.tcl > $(LOGS)/6_4_eco_timing.log 2>&1 || { tail -20 $(LOGS)/6_4_eco_timing.log; exit 1; }
	mv $@.tmp $@

# The last violations, as sign-off times them (flow/eco_hold.tcl): hold at
# the fast corner alone, in shift mode and then in functional mode, each on
# the extraction of the database before it. A round that finds nothing under
# its margin copies the database unchanged.
$(BUILD)/6_5_1_eco.odb: $(BUILD)/eco_hold.sum | $(BUILD)/6_4_eco.odb $(CORNER_LIBS)
	EXTRACT_INPUT=$(BUILD)/6_4_eco.odb STAGE_OUTPUT=$(BUILD)/6_4_eco.spef.tmp $(OPENROAD) flow/extract.tcl > $(LOGS)/6_4_extract.log 2>&1 || { tail -20 $(LOGS)/6_4_extract.log; exit 1; }
	mv $(BUILD)/6_4_eco.spef.tmp $(BUILD)/6_4_eco.spef
	CORNERS=fast ECO_MODE=shift ECO_INPUT=$(BUILD)/6_4_eco.odb ECO_SPEF=$(BUILD)/6_4_eco.spef STAGE_OUTPUT=$@.tmp \
	  $(OPENROAD) flow/eco_hold.tcl > $(LOGS)/6_5_1_eco_hold_shift.log 2>&1 || { tail -20 $(LOGS)/6_5_1_eco_hold_shift.log; exit 1; }
	mv $@.tmp $@

$(BUILD)/6_5_eco.odb: $(BUILD)/6_5_1_eco.odb | $(CORNER_LIBS)
	if cmp -s $(BUILD)/6_4_eco.odb $(BUILD)/6_5_1_eco.odb; then cp $(BUILD)/6_4_eco.spef $(BUILD)/6_5_1_eco.spef; else \
	  EXTRACT_INPUT=$(BUILD)/6_5_1_eco.odb STAGE_OUTPUT=$(BUILD)/6_5_1_eco.spef.tmp $(OPENROAD) flow/extract.tcl > $(LOGS)/6_5_1_extract.log 2>&1 || { tail -20 $(LOGS)/6_5_1_extract.log; exit 1; }; \
	  mv $(BUILD)/6_5_1_eco.spef.tmp $(BUILD)/6_5_1_eco.spef; fi
	CORNERS=fast ECO_MODE=func ECO_INPUT=$(BUILD)/6_5_1_eco.odb ECO_SPEF=$(BUILD)/6_5_1_eco.spef STAGE_OUTPUT=$@.tmp \
	  $(OPENROAD) flow/eco_hold.tcl > $(LOGS)/6_5_2_eco_hold_func.log 2>&1 || { tail -20 $(LOGS)/6_5_2_eco_hold_func.log; exit 1; }
	mv $@.tmp $@
	@grep -h "^eco_hold:" $(LOGS)/6_5_1_eco_hold_shift.log $(LOGS)/6_5_2_eco_hold_func.log

# The database and DEF are written before any extraction, which would drop the router's patches.
$(BUILD)/final.gds: $(BUILD)/final.sum | $(BUILD)/6_5_eco.odb
	STAGE_OUTPUT=$(BUILD)/final.odb.tmp $(OPENROAD) flow/final.tcl > $(LOGS)/7_final.log 2>&1 || { tail -20 $(LOGS)/7_final.log; exit 1; }
	mv $(BUILD)/final.def.tmp $(BUILD)/final.def
	mv $(BUILD)/final.v.tmp $(BUILD)/final.v
	mv $(BUILD)/final.odb.tmp $(BUILD)/final.odb
	klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd layout_def=$(BUILD)/final.def -rd gds=$@.tmp \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(CLOCK_LEF) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" -rd top=$(DESIGN) \
	  -r flow/stream.py > $(LOGS)/7_stream.log 2>&1 || { tail -20 $(LOGS)/7_stream.log; exit 1; }
	mv $@.tmp $@

# The layout picture of the README, from the finished database.
picture: $(BUILD)/final.gds
	$(OPENROAD) flow/picture.tcl > $(LOGS)/8_picture.log 2>&1 || { tail -20 $(LOGS)/8_picture.log; exit 1; }
	@ls -l $(REPORTS)/final.png

# HAND-OFF VIEWS

# Each view of final.odb comes from a session of its own. The SDC of each
# mode gets its port budgets as numbers, and each timing model's port timing
# is set against the flat database's at its corner. ASAP7 has one set of
# extraction rules, so the SS and FF parasitics are the same extraction.
VIEWS = $(BUILD)/views
STA   = sta -no_init -no_splash -exit -threads $(THREADS)
export VIEWS

view_step = { $(1); } > $(LOGS)/8_views_$(2).log 2>&1 || { tail -20 $(LOGS)/8_views_$(2).log; exit 1; }

views: $(BUILD)/final.gds
	@mkdir -p $(VIEWS) $(LOGS) $(REPORTS)
	cp $(BUILD)/final.gds $(VIEWS)/$(DESIGN).gds
	@$(call view_step,$(OPENROAD) flow/views.tcl,abstract)
	@$(call view_step,EXTRACT_INPUT=$(BUILD)/final.odb STAGE_OUTPUT=$(VIEWS)/$(DESIGN)_ss.spef.tmp $(OPENROAD) flow/extract.tcl,extract)
	mv $(VIEWS)/$(DESIGN)_ss.spef.tmp $(VIEWS)/$(DESIGN)_ss.spef
	cp $(VIEWS)/$(DESIGN)_ss.spef $(VIEWS)/$(DESIGN)_ff.spef
	@for mode in func shift; do \
	  $(call view_step,VIEW_MODE=$$mode $(OPENROAD) flow/views_sdc.tcl,sdc_$$mode); \
	done
	@for mode in func shift; do \
	  for corner in ss ff; do \
	    $(call view_step,VIEW_MODE=$$mode VIEW_CORNER=$$corner $(OPENROAD) flow/timing_model.tcl,model_$${mode}_$$corner); \
	  done; \
	done
	@for mode in func shift; do \
	  for corner in ss ff; do \
	    $(call view_step,VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_TIMING=flat $(OPENROAD) flow/views_compare.tcl,flat_$${mode}_$$corner); \
	    $(call view_step,VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_TIMING=model $(STA) flow/views_compare.tcl,compare_$${mode}_$$corner); \
	    cat $(REPORTS)/views_compare_$${mode}_$$corner.txt; \
	  done; \
	done
	@ls -l $(VIEWS)

# CHECKS

check_floorplan = $(OPENROAD) scripts/check_floorplan.tcl
early_signoff = signoff run signoff/cfec.toml --early $(BUILD)/3_scan.odb --out build/signoff/early -j $(THREADS)

check-floorplan: scan
	$(check_floorplan)

early: scan
	$(early_signoff)

# Both checks judge the database that this run placed, whatever changes in the tree meanwhile.
ci-flow: scan
	$(check_floorplan)
	$(early_signoff)

# SIGN-OFF

# The whole run, then the project's own scripts on the routed database with
# sign-off's parasitics. Every check runs, and the target fails if any failed.
SIGNOFF_OUT = build/signoff/cfec
SPEF_DIR    = $(SIGNOFF_OUT)/parasitics
own_check   = { $(1); } > $(LOGS)/9_$(2).log 2>&1 && echo "PASS $(2)" || { echo "FAIL $(2), see $(LOGS)/9_$(2).log"; failed=1; }

signoff: final
	@failed=0; \
	signoff run signoff/cfec.toml --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) || failed=1; \
	for corner in SS TT FF; do \
	  for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	    mode=$$(basename $$sdc .sdc); \
	    $(call own_check,ODB=$(BUILD)/final.odb SDC=$$sdc CORNER=$$corner SPEF=$(SPEF_DIR)/$$corner.spef $(OPENROAD) scripts/clock_tree.tcl,clock_tree_$${mode}_$$corner); \
	  done; \
	done; \
	for corner in SS FF; do \
	  $(call own_check,ODB=$(BUILD)/final.odb SDC=$(SDC_FUNC) CORNER=$$corner SPEF=$(SPEF_DIR)/$$corner.spef $(OPENROAD) scripts/gray_bus.tcl,gray_bus_$$corner); \
	done; \
	$(call own_check,ODB=$(BUILD)/final.odb $(OPENROAD) scripts/cell_mix.tcl,cell_mix); \
	$(call own_check,FLOORPLAN_DB=$(BUILD)/final.odb $(check_floorplan),check_floorplan); \
	$(call own_check,scripts/four_state.sh,four_state); \
	$(call own_check,NETLIST=$(BUILD)/final.v scripts/scan_shift.sh,scan_shift); \
	exit $$failed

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

# ANALYSIS

# Clock wire R and C per level of each tree, on the final database and
# sign-off's SS extraction (doc/flow.rst, section Clock wire model).
clock-rc:
	ODB=$(BUILD)/final.odb SPEF=$(SPEF_DIR)/SS.spef OUTPUT=$(REPORTS)/clock_rc.rst \
	  $(OPENROAD) -python flow/clock_rc.py

# Hold buffers by the stage that inserted them and the pins that they end on.
hold-trace:
	BUILD=$(BUILD) OUTPUT=$(REPORTS)/hold_trace.rst $(OPENROAD) -python flow/hold_trace.py

# Clock arrivals per clock at SS on the tree stage's wire model, a global
# route or an extraction, with a histogram and the latest register's clock
# path: make clock-compare COMPARE_ODB=db COMPARE_PARASITICS=placement|global_route|file.spef
# [COMPARE_MODE=func|shift]
clock-compare: | $(CORNER_LIBS)
	$(OPENROAD) flow/clock_compare.tcl

# The distribution's wire models against an extraction (flow/clock_fit.tcl):
# make clock-fit FIT_ODB=db FIT_SPEF=spef [FIT_TRUNK="R C ..."] [FIT_RIB="R C ..."]
clock-fit: | $(CORNER_LIBS)
	$(OPENROAD) flow/clock_fit.tcl

# Any OpenROAD script with the flow's settings, for analysis: make tcl SCRIPT=file
tcl: | $(CORNER_LIBS)
	$(OPENROAD) $(SCRIPT)

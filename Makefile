# ----------------------------------------------------------------------------
# Makefile: fbc build from RTL to the clock tree
# ----------------------------------------------------------------------------

export FLOW_HOME   ?= /opt/orfs/flow
export NUM_ENGINES ?= 3

BUILD    ?= build/fbc
STAMPS   := $(BUILD)/stamps
REPORTS  := $(BUILD)/reports
LOGS     := $(BUILD)/logs
SETTINGS := flow/settings.tcl

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD  := openroad -no_init -no_splash -exit -threads 8
STAMP     := python3 scripts/stamp.py

.PHONY: synth floorplan pdn place cts early check-floorplan ci
.DELETE_ON_ERROR:
FORCE:

# ============================================================================
# Synthesis
# ============================================================================

synth: $(BUILD)/1_synth.v

$(STAMPS)/synth: FORCE
	@$(STAMP) $@ NUM_ENGINES=$(NUM_ENGINES) $(RTL_FILES) flow/synth.tcl $(SETTINGS)@Synthesis

$(BUILD)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS) $(REPORTS)
	RTL_FILES="$(RTL_FILES)" NETLIST=$@ REPORT_DIR=$(REPORTS) \
	    yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	python3 scripts/synth_summary.py $(REPORTS)/synth_stat.json > $(REPORTS)/synth_summary.txt
	cat $(REPORTS)/synth_summary.txt

# ============================================================================
# Floorplan
# ============================================================================

SDC_FUNC  := constraints/fbc_func.sdc
SDC_SHIFT := constraints/fbc_shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/fbc_common.sdc

floorplan: $(BUILD)/2_1_floorplan.odb

$(STAMPS)/floorplan: FORCE $(BUILD)/1_synth.v
	@$(STAMP) $@ NUM_ENGINES=$(NUM_ENGINES) $(BUILD)/1_synth.v $(SDC_FILES) \
	    flow/floorplan.tcl flow/open.tcl $(SETTINGS)@Floorplan

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan
	NETLIST=$(BUILD)/1_synth.v SDC_FUNC=$(SDC_FUNC) DB_OUT=$@ \
	    $(OPENROAD) -log $(LOGS)/2_1_floorplan.log flow/floorplan.tcl

# ============================================================================
# Power grid
# ============================================================================

pdn: $(BUILD)/2_2_pdn.odb

$(STAMPS)/pdn: FORCE $(BUILD)/2_1_floorplan.odb
	@$(STAMP) $@ $(BUILD)/2_1_floorplan.odb flow/pdn.tcl flow/open.tcl $(SETTINGS)@"Power grid"

$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn
	DB_IN=$(BUILD)/2_1_floorplan.odb DB_OUT=$@ \
	    $(OPENROAD) -log $(LOGS)/2_2_pdn.log flow/pdn.tcl

# ============================================================================
# Scan replacement
# ============================================================================

$(STAMPS)/scan: FORCE $(BUILD)/2_2_pdn.odb
	@$(STAMP) $@ $(BUILD)/2_2_pdn.odb flow/scan_replace.tcl flow/open.tcl $(SETTINGS)@Scan

$(BUILD)/2_3_scan.odb: $(STAMPS)/scan
	DB_IN=$(BUILD)/2_2_pdn.odb DB_OUT=$@ \
	    $(OPENROAD) -log $(LOGS)/2_3_scan.log flow/scan_replace.tcl

# ============================================================================
# Placement
# ============================================================================

place: $(BUILD)/3_place.odb $(REPORTS)/3_place_timing.txt $(BUILD)/3_place.png

$(STAMPS)/place: FORCE $(BUILD)/2_3_scan.odb
	@$(STAMP) $@ $(BUILD)/2_3_scan.odb $(SDC_FILES) flow/place.tcl flow/scan_stitch.tcl \
	    flow/open.tcl $(SETTINGS)@Placement

$(BUILD)/3_place.odb: $(STAMPS)/place
	DB_IN=$(BUILD)/2_3_scan.odb DB_OUT=$@ DEF_OUT=$(BUILD)/3_place.def SDC_FUNC=$(SDC_FUNC) \
	    REPORT_DIR=$(REPORTS) $(OPENROAD) -log $(LOGS)/3_place.log flow/place.tcl

$(STAMPS)/place_timing: FORCE $(BUILD)/3_place.odb
	@$(STAMP) $@ $(BUILD)/3_place.odb $(SDC_FILES) flow/place_timing.tcl flow/open.tcl

$(REPORTS)/3_place_timing.txt: $(STAMPS)/place_timing
	DB_IN=$(BUILD)/3_place.odb SDC_FUNC=$(SDC_FUNC) REPORT_DIR=$(REPORTS) \
	    $(OPENROAD) -log $(LOGS)/3_place_timing.log flow/place_timing.tcl

$(BUILD)/3_place.png: $(BUILD)/3_place.odb
	python3 scripts/layout_image.py $(BUILD)/3_place.def $@

# ============================================================================
# Clock tree
# ============================================================================

cts: $(BUILD)/4_cts.odb

$(STAMPS)/cts: FORCE $(BUILD)/3_place.odb
	@$(STAMP) $@ $(BUILD)/3_place.odb $(SDC_FILES) flow/cts.tcl flow/open.tcl $(SETTINGS)@"Clock tree"

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	DB_IN=$(BUILD)/3_place.odb DB_OUT=$@ SDC_FUNC=$(SDC_FUNC) REPORT_DIR=$(REPORTS) \
	    $(OPENROAD) -log $(LOGS)/4_cts.log flow/cts.tcl

# ============================================================================
# Checks
# ============================================================================

early: $(BUILD)/3_place.odb
	signoff run signoff/fbc.toml -j 8 --early $(BUILD)/3_place.odb --out build/signoff-early

check-floorplan: $(BUILD)/3_place.odb
	DB=$(BUILD)/3_place.odb SYNTH_SUMMARY=$(REPORTS)/synth_summary.txt \
	    $(OPENROAD) scripts/check_floorplan.tcl

ci:
	python3 -m unittest discover -s model
	signoff run signoff/fbc.toml -j 8 --only lock,design,bench,mutants --out build/signoff-ci
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan

# ----------------------------------------------------------------------------
# Makefile: fbc build from RTL to GDS and hand-off views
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

.PHONY: synth floorplan pdn place cts route final gds image handoff signoff early check-floorplan ci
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
# Routing
# ============================================================================

route: $(BUILD)/5_route.odb

$(STAMPS)/route: FORCE $(BUILD)/4_cts.odb
	@$(STAMP) $@ $(BUILD)/4_cts.odb $(SDC_FILES) flow/route.tcl flow/via_guard.tcl flow/open.tcl $(SETTINGS)@Final

$(BUILD)/5_route.odb: $(STAMPS)/route
	DB_IN=$(BUILD)/4_cts.odb DB_OUT=$@ SDC_FUNC=$(SDC_FUNC) REPORT_DIR=$(REPORTS) \
	    $(OPENROAD) -log $(LOGS)/5_route.log flow/route.tcl

# ============================================================================
# ECO
# ============================================================================

.PHONY: eco
eco: $(BUILD)/5_3_eco.odb

$(STAMPS)/eco: FORCE $(BUILD)/5_route.odb
	@$(STAMP) $@ $(BUILD)/5_route.odb $(SDC_FILES) flow/eco.tcl flow/via_guard.tcl flow/open.tcl $(SETTINGS)@ECO

# Repair and placement, the first routing pass, a second pass over the
# first one's violations, and the figures after the repair, each in a
# session of its own (flow/eco.tcl). Six threads keep the detailed router
# under 24 GB.
ECO_ENV := SDC_FUNC=$(SDC_FUNC) REPORT_DIR=$(REPORTS) THREADS=6

$(BUILD)/5_3_eco.odb: $(STAMPS)/eco
	$(ECO_ENV) DB_IN=$(BUILD)/5_route.odb DB_OUT=$(BUILD)/5_3_eco_placed.odb \
	    $(OPENROAD) -log $(LOGS)/5_3_eco.log flow/eco.tcl
	$(ECO_ENV) ECO_ROUTE=first DB_IN=$(BUILD)/5_3_eco_placed.odb DB_OUT=$@ \
	    $(OPENROAD) -log $(LOGS)/5_3_eco_route.log flow/eco.tcl
	$(ECO_ENV) ECO_ROUTE=second DB_OUT=$@ \
	    $(OPENROAD) -log $(LOGS)/5_3_eco_second.log flow/eco.tcl
	$(ECO_ENV) ECO_FIGURES=1 DB_IN=$@ DB_OUT=$(BUILD)/5_3_eco_figures.odb \
	    $(OPENROAD) -log $(LOGS)/5_3_eco_figures.log flow/eco.tcl

# ============================================================================
# Final database, parasitics and GDS
# ============================================================================

# The final database is made from the ECO stage's routed database. Setting
# ROUTED=$(BUILD)/5_route.odb skips the ECO.
ROUTED ?= $(BUILD)/5_3_eco.odb

final: $(BUILD)/6_final.odb

$(STAMPS)/final: FORCE $(ROUTED)
	@$(STAMP) $@ $(ROUTED) $(SDC_FILES) flow/final.tcl flow/open.tcl $(SETTINGS)@Final

$(BUILD)/6_final.odb: $(STAMPS)/final
	DB_IN=$(ROUTED) STEM=$(BUILD)/6_final SDC_FUNC=$(SDC_FUNC) REPORT_DIR=$(REPORTS) \
	    $(OPENROAD) -log $(LOGS)/6_final.log flow/final.tcl

KIT      := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(KIT)/lef/fakeram7_64x256.lef $(KIT)/lef/fakeram7_256x32.lef
GDS_CELLS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/stream.py
	$(PYTHON_EXE) flow/stream.py $(KIT)/KLayout/asap7.lyt $(BUILD)/6_final.def fbc $@ \
	    "$(GDS_LEFS)" "$(GDS_CELLS)" 2>&1 | tee $(LOGS)/6_stream.log
	@test -s $@

image: $(BUILD)/6_final.png

$(BUILD)/6_final.png: $(BUILD)/6_final.odb scripts/layout_image.py
	python3 scripts/layout_image.py $(BUILD)/6_final.def $@

# ============================================================================
# Hand-off views
# ============================================================================

# The constraints of each mode are written first. Each corner's timing model
# is then written in a session of its own from the functional constraints
# so written. The kit has no SRAM layout, so the macros stay empty cells in
# the GDS and the check reports them.
HANDOFF ?= build/handoff

.PHONY: handoff handoff-views

handoff: $(BUILD)/6_final.gds
	$(MAKE) handoff-views HANDOFF_SRC=$(BUILD)

HANDOFF_DB    = DB_IN=$(HANDOFF_SRC)/6_final.odb SPEF=$(HANDOFF_SRC)/6_final.spef
handoff_run   = $(OPENROAD) -log $(1) flow/handoff.tcl

handoff-views:
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/logs
	$(HANDOFF_DB) CORNER=slow SDC=$(SDC_FUNC) SDC_OUT=$(HANDOFF)/fbc_func.sdc LEF=$(HANDOFF)/fbc.lef \
	    NETLIST_PHYSICAL=$(HANDOFF)/fbc_physical.v $(call handoff_run,$(HANDOFF)/logs/handoff_func.log)
	$(HANDOFF_DB) CORNER=slow SDC=$(SDC_SHIFT) SDC_OUT=$(HANDOFF)/fbc_shift.sdc \
	    $(call handoff_run,$(HANDOFF)/logs/handoff_shift.log)
	for corner in slow typical fast; do \
	    $(HANDOFF_DB) CORNER=$$corner SDC=$(HANDOFF)/fbc_func.sdc LIBERTY=$(HANDOFF)/fbc_$$corner.lib \
	        $(call handoff_run,$(HANDOFF)/logs/handoff_$$corner.log) || exit 1; \
	done
	cp $(HANDOFF_SRC)/6_final.gds $(HANDOFF)/fbc.gds
	cp $(HANDOFF_SRC)/6_final.v $(HANDOFF)/fbc.v
	cp $(HANDOFF_SRC)/6_final.spef $(HANDOFF)/fbc.spef
	$(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF) $(KIT)/KLayout/asap7.lyt --black-box 'fakeram7_*' \
	    > $(HANDOFF)/logs/handoff_check.log 2>&1; status=$$?; cat $(HANDOFF)/logs/handoff_check.log; exit $$status

# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off run and the project's own target checks on the final
# database; the target fails if any of them does.
.PHONY: signoff-fbc signoff-fbc-checks

signoff: $(BUILD)/6_final.gds
	$(MAKE) -k -j 2 --output-sync=target signoff-fbc signoff-fbc-checks

signoff-fbc: $(BUILD)/6_final.gds
	signoff run signoff/fbc.toml -j 4

signoff-fbc-checks: $(BUILD)/6_final.gds
	$(MAKE) -k check-floorplan checks rtl-checks CHECK_DB=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef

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
	python3 model/gen_cases.py --check
	bash tests/engine/run.sh
	bash tests/xcheck/run.sh
	bash tests/gate_compare/run.sh
	signoff run signoff/fbc.toml -j 8 --only lock,design,bench,mutants,coverage --out build/signoff-ci
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan

# ============================================================================
# Target checks
# ============================================================================

CHECKS    ?= build/checks
CHECK_DB  ?= $(BUILD)/6_final.odb
SPEF      ?=
CHECK_RUN := openroad -no_init -no_splash -exit -threads 2
check_tcl  = $(CHECK_RUN) $(1)

.PHONY: check-clock check-gating check-vt check-power check-shift check-hold-cells report-setup-paths checks

check-clock: $(CHECK_DB)
	DB=$(CHECK_DB) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) SPEF=$(SPEF) \
	    $(call check_tcl,scripts/check_clock.tcl)

check-gating: $(CHECK_DB)
	python3 scripts/check_gating.py $(CHECK_DB) --work $(CHECKS)

check-vt: $(CHECK_DB)
	DB=$(CHECK_DB) $(call check_tcl,scripts/check_vt.tcl)

check-hold-cells: $(CHECK_DB)
	DB=$(CHECK_DB) $(call check_tcl,scripts/count_hold_cells.tcl)

report-setup-paths: $(CHECK_DB)
	DB=$(CHECK_DB) SDC_FUNC=$(SDC_FUNC) SPEF=$(SPEF) $(call check_tcl,scripts/report_setup_paths.tcl)

check-power: $(CHECK_DB)
	tests/power/run.sh $(CHECK_DB) $(CHECKS)/power
	DB=$(CHECK_DB) SDC_FUNC=$(SDC_FUNC) SPEF=$(SPEF) VCD_FULL=$(CHECKS)/power/full.vcd \
	    VCD_QUARTER=$(CHECKS)/power/quarter.vcd VCD_IDLE=$(CHECKS)/power/idle.vcd \
	    $(call check_tcl,scripts/check_power.tcl)

check-shift: $(CHECK_DB)
	tests/shift/run.sh $(CHECK_DB) $(CHECKS)/shift

# Idle power by group on the idle activity of check-power
.PHONY: check-power-groups
check-power-groups: $(CHECK_DB)
	DB=$(CHECK_DB) SDC_FUNC=$(SDC_FUNC) SPEF=$(SPEF) VCD=$(CHECKS)/power/idle.vcd SCOPE=power_tb/dut \
	    openroad -no_init -no_splash -exit -threads 4 scripts/power_groups.tcl

checks: check-vt check-gating check-shift check-power check-power-groups check-clock

# ============================================================================
# Block clock gate and reset checks on the RTL
# ============================================================================

# Every bench run and the wake runs against a copy whose block gate is
# forced open, and the four-state reset simulation
.PHONY: check-gate-compare check-wake check-xcheck rtl-checks

check-gate-compare:
	bash tests/gate_compare/run.sh

check-wake:
	bash tests/wake/run.sh

check-xcheck:
	bash tests/xcheck/run.sh

rtl-checks: check-gate-compare check-xcheck

# ============================================================================
# Busy table index strides
# ============================================================================

# Shares of strided tiles that meet a held tile's index, for the
# specification (section 7.4)
.PHONY: strides
strides:
	{ echo "# Generated by scripts/count_busy_strides.py (make strides); not edited by hand"; \
	  python3 scripts/count_busy_strides.py; } > runs/busy_index_strides.txt.tmp
	mv runs/busy_index_strides.txt.tmp runs/busy_index_strides.txt

# Banyoles-MPF build

PROJECT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3

# Every OpenROAD run uses exactly this many threads, so that results repeat.
THREADS := 8

# Design size
MERGE_DEPTH ?= 28

# RTL and build folder
RTL_FILES ?= $(shell $(PYTHON) flow/rtl_files.py)
BUILD ?= build/flow/mpf

# Synthesis settings that the platform would otherwise overwrite
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

export PROJECT PLATFORM_DIR BUILD THREADS MERGE_DEPTH

# Draw pictures without a display
export QT_QPA_PLATFORM := offscreen
export FLOW_RTL_FILES := $(RTL_FILES)

STAGE = $(PYTHON) flow/stage.py
OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(THREADS)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(PROJECT)/$(BUILD)/orfs NUM_CORES=$(THREADS) \
	YOSYS_EXE=$(shell command -v $(YOSYS)) OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	RTL_FILES="$(abspath $(RTL_FILES))" MERGE_DEPTH=$(MERGE_DEPTH) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/mpf/base

SDC_FUNC := constraints/mpf_func.sdc constraints/mpf_crossings.sdc
SETUP := flow/setup.tcl $(SDC_FUNC)

# Function checks of the sign-off command, with their own output folder
SIGNOFF_FUNCTION := lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-model all synth floorplan macros pins scan taps pdn global_place resize detail_place place report \
	check-floorplan check-slvt power-sources check-power-sources ci-flow ci-checks early clean-flow

all: place report

# Synthesis
synth:
	@$(STAGE) synth --stamp $(BUILD)/1_synth.sha256 --log $(BUILD)/logs/1_synth.log \
	  --inputs $(RTL_FILES) flow/config.mk flow/hierarchy_stat.tcl \
	  --values MERGE_DEPTH=$(MERGE_DEPTH) "DONT_USE_CELLS=$(DONT_USE_CELLS)" \
	  --outputs $(BUILD)/1_synth.v -- \
	  sh -c '$(ORFS) clean_synth && $(ORFS) $(PROJECT)/$(ORFS_RESULTS)/1_2_yosys.v && \
	    cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v && \
	    cp $(BUILD)/orfs/reports/asap7/mpf/base/synth_stat.txt $(BUILD)/1_synth_stat.txt && \
	    $(YOSYS) -q -c flow/hierarchy_stat.tcl'

# Floorplan: outline, macros, pins, scan flops, taps and grid
floorplan: synth
	@$(STAGE) floorplan --stamp $(BUILD)/2_1_floorplan.sha256 --log $(BUILD)/logs/2_1_floorplan.log \
	  --inputs $(BUILD)/1_synth.v flow/floorplan.tcl $(SETUP) --outputs $(BUILD)/2_1_floorplan.odb -- \
	  $(OPENROAD_RUN) flow/floorplan.tcl

macros: floorplan
	@$(STAGE) macros --stamp $(BUILD)/2_2_macros.sha256 --log $(BUILD)/logs/2_2_macros.log \
	  --inputs $(BUILD)/2_1_floorplan.odb flow/macros.tcl $(SETUP) --outputs $(BUILD)/2_2_macros.odb -- \
	  $(OPENROAD_RUN) flow/macros.tcl

pins: macros
	@$(STAGE) pins --stamp $(BUILD)/2_3_pins.sha256 --log $(BUILD)/logs/2_3_pins.log \
	  --inputs $(BUILD)/2_2_macros.odb flow/pins.tcl $(SETUP) --outputs $(BUILD)/2_3_pins.odb -- \
	  $(OPENROAD_RUN) flow/pins.tcl

scan: pins
	@$(STAGE) scan --stamp $(BUILD)/2_4_scan.sha256 --log $(BUILD)/logs/2_4_scan.log \
	  --inputs $(BUILD)/2_3_pins.odb flow/scan_replace.tcl $(SETUP) --outputs $(BUILD)/2_4_scan.odb -- \
	  $(OPENROAD_RUN) flow/scan_replace.tcl

taps: scan
	@$(STAGE) taps --stamp $(BUILD)/2_5_taps.sha256 --log $(BUILD)/logs/2_5_taps.log \
	  --inputs $(BUILD)/2_4_scan.odb flow/taps.tcl $(SETUP) --outputs $(BUILD)/2_5_taps.odb -- \
	  $(OPENROAD_RUN) flow/taps.tcl

pdn: taps
	@$(STAGE) pdn --stamp $(BUILD)/2_6_pdn.sha256 --log $(BUILD)/logs/2_6_pdn.log \
	  --inputs $(BUILD)/2_5_taps.odb flow/pdn.tcl $(SETUP) --outputs $(BUILD)/2_6_pdn.odb -- \
	  $(OPENROAD_RUN) flow/pdn.tcl

# Placement
global_place: pdn
	@$(STAGE) global_place --stamp $(BUILD)/3_1_global_place.sha256 --log $(BUILD)/logs/3_1_global_place.log \
	  --inputs $(BUILD)/2_6_pdn.odb flow/global_place.tcl $(SETUP) --outputs $(BUILD)/3_1_global_place.odb -- \
	  $(OPENROAD_RUN) flow/global_place.tcl

resize: global_place
	@$(STAGE) resize --stamp $(BUILD)/3_2_resize.sha256 --log $(BUILD)/logs/3_2_resize.log \
	  --inputs $(BUILD)/3_1_global_place.odb flow/resize.tcl $(SETUP) --outputs $(BUILD)/3_2_resize.odb -- \
	  $(OPENROAD_RUN) flow/resize.tcl

detail_place: resize
	@$(STAGE) detail_place --stamp $(BUILD)/3_3_placed.sha256 --log $(BUILD)/logs/3_3_detail_place.log \
	  --inputs $(BUILD)/3_2_resize.odb flow/detail_place.tcl $(SETUP) --outputs $(BUILD)/placed.odb -- \
	  $(OPENROAD_RUN) flow/detail_place.tcl

place: detail_place

report: place
	@$(STAGE) report --stamp $(BUILD)/reports/placed.sha256 --log $(BUILD)/logs/3_4_report.log \
	  --inputs $(BUILD)/placed.odb flow/report.tcl $(SETUP) \
	  --outputs $(BUILD)/reports/placed_timing.rpt $(BUILD)/reports/placed.png -- \
	  $(OPENROAD_RUN) flow/report.tcl

# Floorplan and Vt checks
check-floorplan: place
	CHECK_ODB=$(BUILD)/placed.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl

check-slvt: place
	$(PYTHON) scripts/slvt_share.py $(BUILD)/placed.odb

# Continuous integration: synthesis through placement, then the early sign-off checks
ci-checks: place
	$(OPENROAD_RUN) flow/ci_checks.tcl > $(BUILD)/logs/ci_checks.log 2>&1; status=$$?; cat $(BUILD)/logs/ci_checks.log; exit $$status
	$(PYTHON) flow/sdc_warnings.py $(BUILD)/logs/ci_checks.log

early: place
	signoff run signoff/mpf.toml --early $(BUILD)/placed.odb --out build/signoff/mpf.early

# Bump feed points of the sign-off configuration, generated from the power-grid stage
power-sources: pdn
	$(PYTHON) scripts/power_sources.py $(BUILD)/2_6_power_sources.txt

check-power-sources: pdn
	$(PYTHON) scripts/power_sources.py $(BUILD)/2_6_power_sources.txt --check

ci-flow: ci-checks check-floorplan check-slvt check-power-sources early

# Model, generated cases, testbench and mutants, four-state reset check
ci-function:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) scripts/check_register_map.py
	signoff run signoff/mpf.toml --only $(SIGNOFF_FUNCTION) --out build/signoff/mpf.function
	scripts/reset_xcheck.sh

# Test command of the continuous integration
ci: ci-function ci-flow

# Two cases of the interface notes in a bench of their own
.PHONY: check-interface-notes
check-interface-notes:
	scripts/check_interface_notes.sh

clean-flow:
	rm -rf $(BUILD)
include flow/backend.mk
include flow/eco.mk

# Full sign-off from a clean checkout: the layout and its views, the sign-off command, then the
# checks that the command does not make
.PHONY: signoff signoff-scripts check-bumps check-scan-shift check-reset check-slvt-final check-floorplan-final \
	check-clock-tree
# The kit-update ECO needs only the frozen final database, so it runs beside the frozen block's
# sign-off and project checks rather than after them; each writes its exit status.
signoff: finish views
	mkdir -p build/signoff
	( $(MAKE) --no-print-directory eco-signoff; echo $$? > build/signoff/mpf-eco.status ) & \
	  ( signoff run signoff/mpf.toml --out build/signoff/mpf; echo $$? > build/signoff/mpf.status; \
	    $(MAKE) --no-print-directory -k signoff-scripts; echo $$? > build/signoff/scripts.status ); \
	  wait
	@status=$$(cat build/signoff/mpf.status); echo "signoff: mpf command exit status $$status"; \
	  scripts=$$(cat build/signoff/scripts.status); echo "signoff: project scripts exit status $$scripts"; \
	  eco=$$(cat build/signoff/mpf-eco.status); echo "signoff: mpf-eco exit status $$eco"; \
	  [ $$status -eq 0 ] && [ $$scripts -eq 0 ] && [ $$eco -eq 0 ]

# Each check runs even when another fails (make -k)
signoff-scripts: check-bumps check-scan-shift check-reset check-slvt-final check-floorplan-final check-clock-tree

check-bumps: finish
	$(PYTHON) scripts/power_sources.py $(BUILD)/2_6_power_sources.txt --check

check-scan-shift: finish
	FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) scripts/scan_shift_sim.sh $(BUILD)/final.v $(BUILD)/scan_chains.txt

check-reset:
	scripts/reset_xcheck.sh

check-slvt-final: finish
	$(PYTHON) scripts/slvt_share.py $(BUILD)/final.odb

check-floorplan-final: finish
	CHECK_ODB=$(BUILD)/final.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl

check-clock-tree: finish
	CLOCK_DB=$(BUILD)/final.odb $(OPENROAD_RUN) scripts/clock_report.tcl

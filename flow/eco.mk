# Kit update for the ECO

KIT := build/kit
ECO_BUILD ?= build/flow/mpf-eco

# Installed kit files that the update reads, and the flow files that name cells
KIT_SOURCES := $(addprefix $(PLATFORM_DIR)/,setRC.tcl rcx_patterns.rules config.mk) \
	$(foreach flavour,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)_*_nldm_2*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
	$(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)
KIT_LISTS := Makefile $(wildcard flow/*.mk) $(wildcard flow/*.tcl)

.PHONY: kit banned-cells

# Updated kit in build/kit, then its comparison with the installed one
kit:
	@$(STAGE) kit --stamp $(KIT)/kit.sha256 --log $(KIT)/logs/kit.log \
	  --inputs scripts/kit_update.py scripts/kit_compare.py $(KIT_SOURCES) $(KIT_LISTS) \
	  --values PLATFORM_DIR=$(PLATFORM_DIR) \
	  --outputs $(KIT)/banned_cells.txt $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules -- \
	  sh -c '$(PYTHON) scripts/kit_update.py --platform $(PLATFORM_DIR) --out $(KIT) --lists $(KIT_LISTS) && \
	    $(PYTHON) scripts/kit_compare.py --platform $(PLATFORM_DIR) $(KIT)'

# Banned instances in the ECO's database, or in another one given as BANNED_DESIGN (.odb, .def or .v)
BANNED_DESIGN ?= $(ECO_BUILD)/final.odb

banned-cells: kit
	$(PYTHON) scripts/banned_cells.py --list $(KIT)/banned_cells.txt $(BANNED_DESIGN)

# ECO on the frozen database, one corner a session, into ECO_BUILD: the banned cells swapped and
# slew repaired at SS, hold at FF, then hold and setup repair at SS on every failing endpoint, and
# a reroute of every signal net along the kept and renewed guides; then a last round on the
# rerouted database (threshold-voltage swaps, hold and slew repair, incremental route), fill and
# GDS. The frozen database comes from the finish stage; a trial on a copied database can set
# ECO_FROZEN_STAGE empty to skip rebuilding it.
ECO_FROZEN_STAGE ?= finish
ECO_THREADS := 4
ECO_ROUTE_THREADS := 12
ECO_ROUTE_ITERATIONS := 15
ECO_HOLD_MARGIN := 10
ECO_SETUP_PERCENT := 100
ECO_SETUP_PASSES := 6
# Slew and capacitance repair keeps this many percent below the limits, for the difference between
# the changed nets' estimate and their routes (run 16: 10 merger pins that the repair had fixed on
# the estimate were over the limit again after the reroute)
ECO_SLEW_MARGIN := 15
OPENROAD_ECO = $(OPENROAD) -exit -no_init -threads $(ECO_THREADS)
# The changed nets' signal wire estimate scales the frozen flow's capacitance by the M1 to M4 rise
ECO_SIGNAL_CAP_SCALE := 1.12
ECO_ENV = env KIT=$(KIT) ECO_BUILD=$(ECO_BUILD) ECO_THREADS=$(ECO_THREADS) ECO_SIGNAL_CAP_SCALE=$(ECO_SIGNAL_CAP_SCALE) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SETUP_PASSES=$(ECO_SETUP_PASSES)
# The sessions hash the updated kit's files rather than its stamp, which changes with every edit of
# the flow's scripts
KIT_FILES := $(filter-out $(KIT)/config.mk,$(patsubst $(PLATFORM_DIR)/%,$(KIT)/%,$(KIT_SOURCES))) \
	$(KIT)/banned_cells.txt
# Each stage's command, with every setting that it passes, is hashed with its inputs, so this file
# itself is not an input: a stage added here leaves the others up to date.
SETUP_ECO := flow/eco_kit.tcl flow/eco_common.tcl $(SDC_FUNC) $(KIT_FILES)

.PHONY: eco eco_before eco_before_slow eco_before_fast eco_swap eco_hold eco_repair eco_route eco_vt eco_last_hold \
  eco_last_route eco_after eco_port_setup eco_port_hold eco_finish eco-signoff

# Frozen database at SS and FF on the updated kit, for comparison
eco_before: eco_before_slow eco_before_fast

eco_before_slow eco_before_fast: eco_before_%: kit $(ECO_FROZEN_STAGE)
	@$(STAGE) eco_before_$* --stamp $(ECO_BUILD)/0_frozen_$*.sha256 --log $(ECO_BUILD)/logs/0_frozen_$*.log \
	  --inputs $(BUILD)/final.odb flow/eco_check.tcl $(SETUP_ECO) \
	  --outputs $(ECO_BUILD)/reports/0_frozen_$*.rpt -- \
	  $(ECO_ENV) FLOW_CORNER=$* ECO_INPUT=$(BUILD)/final.odb ECO_CHECK=0_frozen_$* \
	  $(OPENROAD_ECO) flow/eco_check.tcl

eco_swap: kit $(ECO_FROZEN_STAGE)
	@$(STAGE) eco_swap --stamp $(ECO_BUILD)/1_swap.sha256 --log $(ECO_BUILD)/logs/1_swap.log \
	  --inputs $(BUILD)/final.odb flow/eco_swap.tcl $(SETUP_ECO) \
	  --outputs $(ECO_BUILD)/1_swap.odb $(ECO_BUILD)/reports/1_design_slow.rpt -- \
	  $(ECO_ENV) FLOW_CORNER=slow ECO_INPUT=$(BUILD)/final.odb ECO_OUTPUT=$(ECO_BUILD)/1_swap.odb \
	  $(OPENROAD_ECO) flow/eco_swap.tcl

eco_hold: eco_swap
	@$(STAGE) eco_hold --stamp $(ECO_BUILD)/2_hold.sha256 --log $(ECO_BUILD)/logs/2_hold.log \
	  --inputs $(ECO_BUILD)/1_swap.odb flow/eco_hold.tcl $(SETUP_ECO) \
	  --values ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  --outputs $(ECO_BUILD)/2_hold.odb -- \
	  $(ECO_ENV) FLOW_CORNER=fast ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_INPUT=$(ECO_BUILD)/1_swap.odb ECO_OUTPUT=$(ECO_BUILD)/2_hold.odb \
	  $(OPENROAD_ECO) flow/eco_hold.tcl

eco_repair: eco_hold
	@$(STAGE) eco_repair --stamp $(ECO_BUILD)/3_repair.sha256 --log $(ECO_BUILD)/logs/3_repair.log \
	  --inputs $(ECO_BUILD)/2_hold.odb flow/eco_repair.tcl $(SETUP_ECO) \
	  --values ECO_SETUP_PERCENT=$(ECO_SETUP_PERCENT) \
	  --outputs $(ECO_BUILD)/3_repair.odb $(ECO_BUILD)/reports/3_repair_after.rpt -- \
	  $(ECO_ENV) FLOW_CORNER=slow ECO_SETUP_PERCENT=$(ECO_SETUP_PERCENT) \
	  ECO_INPUT=$(ECO_BUILD)/2_hold.odb ECO_OUTPUT=$(ECO_BUILD)/3_repair.odb \
	  $(OPENROAD_ECO) flow/eco_repair.tcl

eco_route: eco_repair
	@$(STAGE) eco_route --stamp $(ECO_BUILD)/4_route.sha256 --log $(ECO_BUILD)/logs/4_route.log \
	  --inputs $(ECO_BUILD)/3_repair.odb flow/eco_droute.tcl $(SETUP_ECO) \
	  --values ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  --outputs $(ECO_BUILD)/4_route.odb $(ECO_BUILD)/reports/4_route_slow.rpt -- \
	  $(ECO_ENV) FLOW_CORNER=slow ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) \
	  ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  ECO_INPUT=$(ECO_BUILD)/3_repair.odb ECO_OUTPUT=$(ECO_BUILD)/4_route.odb \
	  $(OPENROAD_ECO) flow/eco_droute.tcl

# Last round on the rerouted database, as in the frozen block's route ECO (flow/backend.mk):
# threshold-voltage swaps at SS and FF, hold and slew repair at FF, and an incremental route of the changed
# nets and of the nets that the reroute's violations name. Its reports go to $(ECO_BUILD)/last.
ECO_LAST := $(ECO_BUILD)/last
ECO_VT_SETUP_MARGIN := 3
ECO_VT_HOLD_MARGIN := 3
ECO_VT_PASSES := 3
ECO_LAST_HOLD_MARGIN := 5

eco_vt: eco_route
	@$(STAGE) eco_vt --stamp $(ECO_BUILD)/5_1_vt.sha256 --log $(ECO_BUILD)/logs/5_1_vt.log \
	  --inputs $(ECO_BUILD)/4_route.odb $(ECO_BUILD)/4_route.spef flow/eco_vt.tcl flow/eco_slew.tcl $(SETUP_ECO) \
	  --outputs $(ECO_BUILD)/5_1_vt.odb -- \
	  $(ECO_ENV) ECO_BUILD=$(ECO_LAST) ECO_SPEF=$(ECO_BUILD)/4_route.spef FLOW_CORNER=slow \
	  ECO_VT_SETUP_MARGIN=$(ECO_VT_SETUP_MARGIN) \
	  ECO_VT_HOLD_MARGIN=$(ECO_VT_HOLD_MARGIN) ECO_VT_PASSES=$(ECO_VT_PASSES) \
	  ECO_INPUT=$(ECO_BUILD)/4_route.odb ECO_OUTPUT=$(ECO_BUILD)/5_1_vt.odb \
	  $(OPENROAD_ECO) flow/eco_vt.tcl

eco_last_hold: eco_vt
	@$(STAGE) eco_last_hold --stamp $(ECO_BUILD)/5_2_hold.sha256 --log $(ECO_BUILD)/logs/5_2_hold.log \
	  --inputs $(ECO_BUILD)/5_1_vt.odb $(ECO_BUILD)/4_route.spef flow/eco_last_hold.tcl flow/eco_slew.tcl $(SETUP_ECO) \
	  --outputs $(ECO_BUILD)/5_2_hold.odb -- \
	  $(ECO_ENV) ECO_BUILD=$(ECO_LAST) ECO_SPEF=$(ECO_BUILD)/4_route.spef FLOW_CORNER=fast \
	  ECO_HOLD_MARGIN=$(ECO_LAST_HOLD_MARGIN) \
	  ECO_INPUT=$(ECO_BUILD)/5_1_vt.odb ECO_OUTPUT=$(ECO_BUILD)/5_2_hold.odb \
	  $(OPENROAD_ECO) flow/eco_last_hold.tcl

eco_last_route: eco_last_hold
	@$(STAGE) eco_last_route --stamp $(ECO_BUILD)/5_3_route.sha256 --log $(ECO_BUILD)/logs/5_3_route.log \
	  --inputs $(ECO_BUILD)/5_2_hold.odb $(ECO_BUILD)/reports/4_route_drc.rpt flow/eco_iroute.tcl $(SETUP_ECO) \
	  --outputs $(ECO_BUILD)/5_eco.odb -- \
	  $(ECO_ENV) ECO_BUILD=$(ECO_LAST) FLOW_CORNER=slow ECO_DRC_INPUT=$(ECO_BUILD)/reports/4_route_drc.rpt \
	  ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ROUTE_ATTEMPTS=4 ECO_RIPUP_MARGIN=2 \
	  ECO_INPUT=$(ECO_BUILD)/5_2_hold.odb ECO_OUTPUT=$(ECO_BUILD)/5_eco.odb \
	  $(OPENROAD_ECO) flow/eco_iroute.tcl

# Last database at FF, extracted
eco_after: eco_last_route
	@$(STAGE) eco_after --stamp $(ECO_BUILD)/5_after_fast.sha256 --log $(ECO_BUILD)/logs/5_after_fast.log \
	  --inputs $(ECO_BUILD)/5_eco.odb flow/eco_check.tcl $(SETUP_ECO) \
	  --outputs $(ECO_BUILD)/reports/5_after_fast.rpt -- \
	  $(ECO_ENV) FLOW_CORNER=fast ECO_INPUT=$(ECO_BUILD)/5_eco.odb ECO_CHECK=5_after_fast \
	  $(OPENROAD_ECO) flow/eco_check.tcl

# Port paths and port registers' clocks at SS, then hold at FF, with the constraints read after the
# extracted SPEF as sign-off reads them (flow/eco_port.tcl); no wire changes
ECO_PORT_SETUP_MARGIN := 15
ECO_PORT_SKEW_TARGET := 55
ECO_PORT_HOLD_MARGIN := 3

eco_port_setup: eco_after
	@$(STAGE) eco_port_setup --stamp $(ECO_BUILD)/5_4_port.sha256 --log $(ECO_BUILD)/logs/5_4_port.log \
	  --inputs $(ECO_BUILD)/5_eco.odb $(ECO_BUILD)/5_after_fast.spef flow/eco_port.tcl $(SETUP_ECO) \
	  --outputs $(ECO_BUILD)/5_4_port.odb $(ECO_LAST)/port_swaps.txt -- \
	  $(ECO_ENV) ECO_BUILD=$(ECO_LAST) ECO_SPEF=$(ECO_BUILD)/5_after_fast.spef FLOW_CORNER=slow \
	  ECO_PORT_STEP=setup ECO_PORT_SWAPS=$(ECO_LAST)/port_swaps.txt \
	  ECO_PORT_SETUP_MARGIN=$(ECO_PORT_SETUP_MARGIN) ECO_PORT_SKEW_TARGET=$(ECO_PORT_SKEW_TARGET) \
	  ECO_INPUT=$(ECO_BUILD)/5_eco.odb ECO_OUTPUT=$(ECO_BUILD)/5_4_port.odb \
	  $(OPENROAD_ECO) flow/eco_port.tcl

eco_port_hold: eco_port_setup
	@$(STAGE) eco_port_hold --stamp $(ECO_BUILD)/5_5_port.sha256 --log $(ECO_BUILD)/logs/5_5_port.log \
	  --inputs $(ECO_BUILD)/5_4_port.odb $(ECO_BUILD)/5_after_fast.spef $(ECO_LAST)/port_swaps.txt \
	    flow/eco_port.tcl $(SETUP_ECO) \
	  --outputs $(ECO_BUILD)/5_port.odb -- \
	  $(ECO_ENV) ECO_BUILD=$(ECO_LAST) ECO_SPEF=$(ECO_BUILD)/5_after_fast.spef FLOW_CORNER=fast \
	  ECO_PORT_STEP=hold ECO_PORT_SWAPS=$(ECO_LAST)/port_swaps.txt ECO_PORT_HOLD_MARGIN=$(ECO_PORT_HOLD_MARGIN) \
	  ECO_INPUT=$(ECO_BUILD)/5_4_port.odb ECO_OUTPUT=$(ECO_BUILD)/5_port.odb \
	  $(OPENROAD_ECO) flow/eco_port.tcl

eco_finish: eco_port_hold
	@$(STAGE) eco_finish --stamp $(ECO_BUILD)/final.sha256 --log $(ECO_BUILD)/logs/6_final.log \
	  --inputs $(ECO_BUILD)/5_port.odb flow/eco_finish.tcl $(SETUP_ECO) \
	  --outputs $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.gds -- \
	  $(ECO_ENV) FLOW_CORNER=slow ECO_INPUT=$(ECO_BUILD)/5_port.odb \
	  $(OPENROAD_ECO) flow/eco_finish.tcl

# The whole ECO, ending in the banned-cell count, which fails on any
eco: eco_before eco_after eco_finish
	$(PYTHON) scripts/banned_cells.py --list $(KIT)/banned_cells.txt $(ECO_BUILD)/final.odb
	$(PYTHON) scripts/banned_cells.py --list $(KIT)/banned_cells.txt $(ECO_BUILD)/final.v

# Hand-off views of the ECO, from the updated kit, into $(ECO_BUILD)/views: the layout session writes
# the abstract, netlist, SPEF and functional SDC, each corner's timing model has a session of its own,
# and the shift SDC follows
.PHONY: eco_views eco_views_layout eco_views_shift $(addprefix eco_views_,$(VIEW_CORNERS))

eco_views_layout: eco_finish
	@$(STAGE) eco_views_layout --stamp $(ECO_BUILD)/7_views.sha256 --log $(ECO_BUILD)/logs/7_views.log \
	  --inputs $(ECO_BUILD)/final.odb flow/views.tcl flow/views_setup.tcl $(SETUP_ECO) \
	  --outputs $(ECO_BUILD)/views/mpf.lef $(ECO_BUILD)/views/mpf.v $(ECO_BUILD)/views/mpf.spef \
	    $(ECO_BUILD)/views/mpf.sdc -- \
	  $(ECO_ENV) VIEWS_KIT=updated FLOW_CORNER=slow $(OPENROAD_ECO) flow/views.tcl

$(addprefix eco_views_,$(VIEW_CORNERS)): eco_views_%: eco_views_layout
	@$(STAGE) eco_views_$* --stamp $(ECO_BUILD)/7_views_$*.sha256 --log $(ECO_BUILD)/logs/7_views_$*.log \
	  --inputs $(ECO_BUILD)/final.odb $(ECO_BUILD)/views/mpf.spef flow/views_liberty.tcl \
	    flow/views_setup.tcl $(SETUP_ECO) \
	  --outputs $(ECO_BUILD)/views/mpf_$*.lib -- \
	  $(ECO_ENV) VIEWS_KIT=updated FLOW_CORNER=$* $(OPENROAD_ECO) flow/views_liberty.tcl

eco_views_shift: eco_views_layout
	@$(STAGE) eco_views_shift --stamp $(ECO_BUILD)/7_views_shift.sha256 --log $(ECO_BUILD)/logs/7_views_shift.log \
	  --inputs $(ECO_BUILD)/final.odb $(ECO_BUILD)/views/mpf.spef flow/views_shift.tcl \
	    flow/views_setup.tcl constraints/mpf_shift.sdc $(SETUP_ECO) \
	  --outputs $(ECO_BUILD)/views/mpf_shift.sdc -- \
	  $(ECO_ENV) VIEWS_KIT=updated FLOW_CORNER=slow $(OPENROAD_ECO) flow/views_shift.tcl

eco_views: $(addprefix eco_views_,$(VIEW_CORNERS)) eco_views_shift

eco-signoff: eco eco_views
	signoff run signoff/mpf_eco.toml --out build/signoff/mpf-eco

# Back end: scan chains, clock trees, routing and the final views

SETUP_BACKEND := flow/setup.tcl flow/setup_corners.tcl $(SDC_FUNC)

.PHONY: scan_stitch cts cts_hold cts_repair global_route route_fix route_hold route_repair detail_route \
  route_eco_clock route_eco_design route_eco_hold route_eco_repair route_eco_route route_eco \
  route_eco_vt route_eco_last_hold route_eco_last_route route_eco_last finish route scan-shift clock-report layout-picture

scan_stitch: place
	@$(STAGE) scan_stitch --stamp $(BUILD)/4_1_scan.sha256 --log $(BUILD)/logs/4_1_scan.log \
	  --inputs $(BUILD)/placed.odb flow/scan_stitch.tcl $(SETUP_BACKEND) \
	  --outputs $(BUILD)/4_1_scan.odb $(BUILD)/scan_chains.txt -- \
	  $(OPENROAD_RUN) flow/scan_stitch.tcl

cts: scan_stitch
	@$(STAGE) cts --stamp $(BUILD)/4_2_cts.sha256 --log $(BUILD)/logs/4_2_cts.log \
	  --inputs $(BUILD)/4_1_scan.odb flow/cts.tcl flow/clock_balance.tcl flow/clock_moves.tcl $(SETUP_BACKEND) --outputs $(BUILD)/4_2_cts.odb -- \
	  $(OPENROAD_RUN) flow/cts.tcl

cts_hold: cts
	@$(STAGE) cts_hold --stamp $(BUILD)/4_3_hold.sha256 --log $(BUILD)/logs/4_3_hold.log \
	  --inputs $(BUILD)/4_2_cts.odb flow/cts_repair.tcl flow/setup_corner.tcl $(SETUP) --outputs $(BUILD)/4_3_hold.odb -- \
	  env FLOW_CORNER=fast REPAIR_INPUT=$(BUILD)/4_2_cts.odb REPAIR_OUTPUT=$(BUILD)/4_3_hold.odb \
	  $(OPENROAD_RUN) flow/cts_repair.tcl

cts_repair: cts_hold
	@$(STAGE) cts_repair --stamp $(BUILD)/4_4_repair.sha256 --log $(BUILD)/logs/4_4_repair.log \
	  --inputs $(BUILD)/4_3_hold.odb flow/cts_slow.tcl flow/setup_corner.tcl $(SETUP) --outputs $(BUILD)/4_4_repair.odb -- \
	  env FLOW_CORNER=slow REPAIR_INPUT=$(BUILD)/4_3_hold.odb REPAIR_OUTPUT=$(BUILD)/4_4_repair.odb \
	  $(OPENROAD_RUN) flow/cts_slow.tcl

global_route: cts_repair
	@$(STAGE) global_route --stamp $(BUILD)/5_1_global_route.sha256 --log $(BUILD)/logs/5_1_global_route.log \
	  --inputs $(BUILD)/4_4_repair.odb flow/global_route.tcl $(SETUP_BACKEND) \
	  --outputs $(BUILD)/5_1_global_route.odb -- \
	  $(OPENROAD_RUN) flow/global_route.tcl

# Repair with global-route parasitics, one corner a session: clock buffers, constants and slew at
# SS, hold at FF, then hold and a bounded setup repair at SS
SETUP_ROUTE_REPAIR := flow/route_common.tcl flow/setup_corner.tcl $(SETUP)

route_fix: global_route
	@$(STAGE) route_fix --stamp $(BUILD)/5_1_1_fix.sha256 --log $(BUILD)/logs/5_1_1_fix.log \
	  --inputs $(BUILD)/5_1_global_route.odb flow/route_fix.tcl flow/clock_moves.tcl $(SETUP_ROUTE_REPAIR) \
	  --outputs $(BUILD)/5_1_1_fix.odb -- \
	  env FLOW_CORNER=slow REPAIR_INPUT=$(BUILD)/5_1_global_route.odb REPAIR_OUTPUT=$(BUILD)/5_1_1_fix.odb \
	  $(OPENROAD_RUN) flow/route_fix.tcl

route_hold: route_fix
	@$(STAGE) route_hold --stamp $(BUILD)/5_1_2_hold.sha256 --log $(BUILD)/logs/5_1_2_hold.log \
	  --inputs $(BUILD)/5_1_1_fix.odb flow/route_hold.tcl $(SETUP_ROUTE_REPAIR) \
	  --outputs $(BUILD)/5_1_2_hold.odb -- \
	  env FLOW_CORNER=fast REPAIR_INPUT=$(BUILD)/5_1_1_fix.odb REPAIR_OUTPUT=$(BUILD)/5_1_2_hold.odb \
	  $(OPENROAD_RUN) flow/route_hold.tcl

route_repair: route_hold
	@$(STAGE) route_repair --stamp $(BUILD)/5_1_3_repair.sha256 --log $(BUILD)/logs/5_1_3_repair.log \
	  --inputs $(BUILD)/5_1_2_hold.odb flow/route_setup.tcl $(SETUP_ROUTE_REPAIR) \
	  --outputs $(BUILD)/5_1_3_repair.odb $(BUILD)/reports/5_1_repair_timing.rpt -- \
	  env FLOW_CORNER=slow REPAIR_INPUT=$(BUILD)/5_1_2_hold.odb REPAIR_OUTPUT=$(BUILD)/5_1_3_repair.odb \
	  $(OPENROAD_RUN) flow/route_setup.tcl

detail_route: route_repair
	@$(STAGE) detail_route --stamp $(BUILD)/5_2_detail_route.sha256 --log $(BUILD)/logs/5_2_detail_route.log \
	  --inputs $(BUILD)/5_1_3_repair.odb flow/detail_route.tcl $(SETUP_BACKEND) \
	  --outputs $(BUILD)/5_2_detail_route.odb -- \
	  $(OPENROAD_RUN) flow/detail_route.tcl

# Routed-database ECO of the frozen block on the installed kit, one corner a session (the kit-update
# ECO's sessions, flow/eco_*.tcl, which extract the routed nets and estimate the changed ones):
# the clock nets over ECO_CLOCK_SLEW at TT split first, so that every repair times the clock that
# the block will have; then slew and capacitance at SS, hold at FF with a margin, hold and setup
# at SS; then every signal net rerouted along the kept and renewed guides, since routing only the
# changed nets among the kept wires stopped with DRT-1231 on untouched nets (run 12) while the full
# reroute converged to 0 violations (run 16). The installed kit is presented to the sessions as a
# folder of links, with a banned list that names only DFFHQx4, which the flow never uses.
ROUTE_ECO := $(BUILD)/route_eco
ROUTE_ECO_THREADS := 4
ROUTE_ECO_ROUTE_THREADS := 12
ROUTE_ECO_ITERATIONS := 15
ROUTE_ECO_CLOCK_SLEW := 50
ROUTE_ECO_HOLD_MARGIN := 10
ROUTE_ECO_SETUP_PASSES := 6
ROUTE_ECO_SLEW_MARGIN := 15
SETUP_ROUTE_ECO := flow/route_eco_kit.sh flow/eco_kit.tcl flow/eco_common.tcl $(SDC_FUNC)
ROUTE_ECO_RUN = flow/route_eco_kit.sh $(PLATFORM_DIR) $(ROUTE_ECO)/kit && \
  env KIT=$(ROUTE_ECO)/kit ECO_BUILD=$(ROUTE_ECO) ECO_THREADS=$(ROUTE_ECO_THREADS) ECO_SIGNAL_CAP_SCALE=1.0 \
  ECO_SLEW_MARGIN=$(ROUTE_ECO_SLEW_MARGIN) ECO_SETUP_PASSES=$(ROUTE_ECO_SETUP_PASSES) \
  ECO_INPUT=$(1) ECO_OUTPUT=$(2) FLOW_CORNER=$(3) $(4) \
  $(OPENROAD) -exit -no_init -threads $(ROUTE_ECO_THREADS) $(5)

route_eco_clock: detail_route
	@$(STAGE) route_eco_clock --stamp $(BUILD)/5_3_1_clock.sha256 --log $(BUILD)/logs/5_3_1_clock.log \
	  --inputs $(BUILD)/5_2_detail_route.odb flow/eco_clock.tcl $(SETUP_ROUTE_ECO) \
	  --values ROUTE_ECO_CLOCK_SLEW=$(ROUTE_ECO_CLOCK_SLEW) \
	  --outputs $(BUILD)/5_3_1_clock.odb -- \
	  sh -c '$(call ROUTE_ECO_RUN,$(BUILD)/5_2_detail_route.odb,$(BUILD)/5_3_1_clock.odb,typical,\
	    ECO_CLOCK_SLEW=$(ROUTE_ECO_CLOCK_SLEW),flow/eco_clock.tcl)'

route_eco_design: route_eco_clock
	@$(STAGE) route_eco_design --stamp $(BUILD)/5_3_2_design.sha256 --log $(BUILD)/logs/5_3_2_design.log \
	  --inputs $(BUILD)/5_3_1_clock.odb flow/eco_swap.tcl $(SETUP_ROUTE_ECO) \
	  --values ROUTE_ECO_SLEW_MARGIN=$(ROUTE_ECO_SLEW_MARGIN) \
	  --outputs $(BUILD)/5_3_2_design.odb -- \
	  sh -c '$(call ROUTE_ECO_RUN,$(BUILD)/5_3_1_clock.odb,$(BUILD)/5_3_2_design.odb,slow,,flow/eco_swap.tcl)'

route_eco_hold: route_eco_design
	@$(STAGE) route_eco_hold --stamp $(BUILD)/5_3_3_hold.sha256 --log $(BUILD)/logs/5_3_3_hold.log \
	  --inputs $(BUILD)/5_3_2_design.odb flow/eco_hold.tcl $(SETUP_ROUTE_ECO) \
	  --values ROUTE_ECO_HOLD_MARGIN=$(ROUTE_ECO_HOLD_MARGIN) \
	  --outputs $(BUILD)/5_3_3_hold.odb -- \
	  sh -c '$(call ROUTE_ECO_RUN,$(BUILD)/5_3_2_design.odb,$(BUILD)/5_3_3_hold.odb,fast,\
	    ECO_HOLD_MARGIN=$(ROUTE_ECO_HOLD_MARGIN),flow/eco_hold.tcl)'

route_eco_repair: route_eco_hold
	@$(STAGE) route_eco_repair --stamp $(BUILD)/5_3_4_repair.sha256 --log $(BUILD)/logs/5_3_4_repair.log \
	  --inputs $(BUILD)/5_3_3_hold.odb flow/eco_repair.tcl $(SETUP_ROUTE_ECO) \
	  --values ROUTE_ECO_SETUP_PASSES=$(ROUTE_ECO_SETUP_PASSES) ROUTE_ECO_SLEW_MARGIN=$(ROUTE_ECO_SLEW_MARGIN) \
	  --outputs $(BUILD)/5_3_4_repair.odb -- \
	  sh -c '$(call ROUTE_ECO_RUN,$(BUILD)/5_3_3_hold.odb,$(BUILD)/5_3_4_repair.odb,slow,\
	    ECO_SETUP_PERCENT=100,flow/eco_repair.tcl)'

route_eco_route: route_eco_repair
	@$(STAGE) route_eco_route --stamp $(BUILD)/5_3_5_route.sha256 --log $(BUILD)/logs/5_3_5_route.log \
	  --inputs $(BUILD)/5_3_4_repair.odb flow/eco_droute.tcl $(SETUP_ROUTE_ECO) \
	  --values ROUTE_ECO_ROUTE_THREADS=$(ROUTE_ECO_ROUTE_THREADS) ROUTE_ECO_ITERATIONS=$(ROUTE_ECO_ITERATIONS) \
	  --outputs $(BUILD)/5_3_eco.odb -- \
	  sh -c '$(call ROUTE_ECO_RUN,$(BUILD)/5_3_4_repair.odb,$(BUILD)/5_3_eco.odb,slow,\
	    ECO_ROUTE_THREADS=$(ROUTE_ECO_ROUTE_THREADS) ECO_ROUTE_ITERATIONS=$(ROUTE_ECO_ITERATIONS),flow/eco_droute.tcl)'

# The rerouted database extracted and timed at FF (the reroute session reports SS)
route_eco: route_eco_route
	@$(STAGE) route_eco --stamp $(BUILD)/5_3_6_fast.sha256 --log $(BUILD)/logs/5_3_6_fast.log \
	  --inputs $(BUILD)/5_3_eco.odb flow/eco_check.tcl $(SETUP_ROUTE_ECO) \
	  --outputs $(ROUTE_ECO)/reports/5_3_eco_fast.rpt -- \
	  sh -c '$(call ROUTE_ECO_RUN,$(BUILD)/5_3_eco.odb,,fast,ECO_CHECK=5_3_eco_fast,flow/eco_check.tcl)'

# Last round on the rerouted database, with every net extracted: threshold-voltage swaps at SS and
# FF in one session, which change no wire; hold and slew repair at FF with buffers; then an incremental
# route of the nets that the round left without wires and of the nets that the reroute's
# violations name, every other wire kept. Its reports go to $(ROUTE_ECO)/last.
ROUTE_ECO_LAST := $(ROUTE_ECO)/last
ROUTE_ECO_VT_SETUP_MARGIN := 3
ROUTE_ECO_VT_HOLD_MARGIN := 3
ROUTE_ECO_VT_PASSES := 3
ROUTE_ECO_LAST_HOLD_MARGIN := 5

route_eco_vt: route_eco
	@$(STAGE) route_eco_vt --stamp $(BUILD)/5_4_1_vt.sha256 --log $(BUILD)/logs/5_4_1_vt.log \
	  --inputs $(BUILD)/5_3_eco.odb $(ROUTE_ECO)/4_route.spef flow/eco_vt.tcl flow/eco_slew.tcl $(SETUP_ROUTE_ECO) \
	  --outputs $(BUILD)/5_4_1_vt.odb -- \
	  sh -c '$(call ROUTE_ECO_RUN,$(BUILD)/5_3_eco.odb,$(BUILD)/5_4_1_vt.odb,slow,\
	    ECO_BUILD=$(ROUTE_ECO_LAST) ECO_SPEF=$(ROUTE_ECO)/4_route.spef ECO_VT_SETUP_MARGIN=$(ROUTE_ECO_VT_SETUP_MARGIN) \
	    ECO_VT_HOLD_MARGIN=$(ROUTE_ECO_VT_HOLD_MARGIN) ECO_VT_PASSES=$(ROUTE_ECO_VT_PASSES),flow/eco_vt.tcl)'

route_eco_last_hold: route_eco_vt
	@$(STAGE) route_eco_last_hold --stamp $(BUILD)/5_4_2_hold.sha256 --log $(BUILD)/logs/5_4_2_hold.log \
	  --inputs $(BUILD)/5_4_1_vt.odb $(ROUTE_ECO)/4_route.spef flow/eco_last_hold.tcl flow/eco_slew.tcl $(SETUP_ROUTE_ECO) \
	  --outputs $(BUILD)/5_4_2_hold.odb -- \
	  sh -c '$(call ROUTE_ECO_RUN,$(BUILD)/5_4_1_vt.odb,$(BUILD)/5_4_2_hold.odb,fast,\
	    ECO_BUILD=$(ROUTE_ECO_LAST) ECO_SPEF=$(ROUTE_ECO)/4_route.spef \
	    ECO_HOLD_MARGIN=$(ROUTE_ECO_LAST_HOLD_MARGIN),flow/eco_last_hold.tcl)'

route_eco_last_route: route_eco_last_hold
	@$(STAGE) route_eco_last_route --stamp $(BUILD)/5_4_3_route.sha256 --log $(BUILD)/logs/5_4_3_route.log \
	  --inputs $(BUILD)/5_4_2_hold.odb $(ROUTE_ECO)/reports/4_route_drc.rpt flow/eco_iroute.tcl $(SETUP_ROUTE_ECO) \
	  --outputs $(BUILD)/5_4_eco.odb -- \
	  sh -c '$(call ROUTE_ECO_RUN,$(BUILD)/5_4_2_hold.odb,$(BUILD)/5_4_eco.odb,slow,\
	    ECO_BUILD=$(ROUTE_ECO_LAST) ECO_DRC_INPUT=$(ROUTE_ECO)/reports/4_route_drc.rpt \
	    ECO_ROUTE_THREADS=$(ROUTE_ECO_ROUTE_THREADS) ECO_ROUTE_ITERATIONS=$(ROUTE_ECO_ITERATIONS) \
	    ECO_ROUTE_ATTEMPTS=4 ECO_RIPUP_MARGIN=2,flow/eco_iroute.tcl)'

route_eco_last: route_eco_last_route
	@$(STAGE) route_eco_last --stamp $(BUILD)/5_4_4_fast.sha256 --log $(BUILD)/logs/5_4_4_fast.log \
	  --inputs $(BUILD)/5_4_eco.odb flow/eco_check.tcl $(SETUP_ROUTE_ECO) \
	  --outputs $(ROUTE_ECO_LAST)/reports/5_4_eco_fast.rpt -- \
	  sh -c '$(call ROUTE_ECO_RUN,$(BUILD)/5_4_eco.odb,,fast,ECO_BUILD=$(ROUTE_ECO_LAST) ECO_CHECK=5_4_eco_fast,flow/eco_check.tcl)'

# Port paths and port registers' clocks at SS, then hold at FF: threshold-voltage swaps, with the
# constraints read after the extracted SPEF, in sign-off's order (flow/eco_port.tcl). The other
# sessions read the constraints before any parasitics, and their port delays counted from a
# register 12 ps from sign-off's (run 19). No wire changes.
ROUTE_ECO_PORT_SETUP_MARGIN := 15
ROUTE_ECO_PORT_SKEW_TARGET := 55
ROUTE_ECO_PORT_HOLD_MARGIN := 3

route_eco_port_setup: route_eco_last
	@$(STAGE) route_eco_port_setup --stamp $(BUILD)/5_4_5_port.sha256 --log $(BUILD)/logs/5_4_5_port.log \
	  --inputs $(BUILD)/5_4_eco.odb $(ROUTE_ECO_LAST)/5_4_eco_fast.spef flow/eco_port.tcl $(SETUP_ROUTE_ECO) \
	  --outputs $(BUILD)/5_4_5_port.odb $(ROUTE_ECO_LAST)/port_swaps.txt -- \
	  sh -c '$(call ROUTE_ECO_RUN,$(BUILD)/5_4_eco.odb,$(BUILD)/5_4_5_port.odb,slow,\
	    ECO_BUILD=$(ROUTE_ECO_LAST) ECO_SPEF=$(ROUTE_ECO_LAST)/5_4_eco_fast.spef ECO_PORT_STEP=setup \
	    ECO_PORT_SWAPS=$(ROUTE_ECO_LAST)/port_swaps.txt ECO_PORT_SETUP_MARGIN=$(ROUTE_ECO_PORT_SETUP_MARGIN) \
	    ECO_PORT_SKEW_TARGET=$(ROUTE_ECO_PORT_SKEW_TARGET),flow/eco_port.tcl)'

route_eco_port_hold: route_eco_port_setup
	@$(STAGE) route_eco_port_hold --stamp $(BUILD)/5_4_6_port.sha256 --log $(BUILD)/logs/5_4_6_port.log \
	  --inputs $(BUILD)/5_4_5_port.odb $(ROUTE_ECO_LAST)/5_4_eco_fast.spef $(ROUTE_ECO_LAST)/port_swaps.txt \
	    flow/eco_port.tcl $(SETUP_ROUTE_ECO) \
	  --outputs $(BUILD)/5_4_port.odb -- \
	  sh -c '$(call ROUTE_ECO_RUN,$(BUILD)/5_4_5_port.odb,$(BUILD)/5_4_port.odb,fast,\
	    ECO_BUILD=$(ROUTE_ECO_LAST) ECO_SPEF=$(ROUTE_ECO_LAST)/5_4_eco_fast.spef ECO_PORT_STEP=hold \
	    ECO_PORT_SWAPS=$(ROUTE_ECO_LAST)/port_swaps.txt ECO_PORT_HOLD_MARGIN=$(ROUTE_ECO_PORT_HOLD_MARGIN),flow/eco_port.tcl)'

# Fill and GDS read the last round of the routed-database ECO
finish: route_eco_port_hold
	@$(STAGE) finish --stamp $(BUILD)/6_final.sha256 --log $(BUILD)/logs/6_final.log \
	  --inputs $(BUILD)/5_4_port.odb flow/finish.tcl $(SETUP_BACKEND) \
	  --outputs $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds -- \
	  $(OPENROAD_RUN) flow/finish.tcl

route: finish

# Layout picture of the final database, for the README
layout-picture: finish
	LAYOUT_DB=$(BUILD)/final.odb $(OPENROAD_RUN) scripts/layout_image.tcl

# Checks on the built layout
clock-report: cts
	CLOCK_DB=$(BUILD)/4_2_cts.odb $(OPENROAD_RUN) scripts/clock_report.tcl

scan-shift: finish
	FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) scripts/scan_shift_sim.sh $(BUILD)/final.v $(BUILD)/scan_chains.txt

# Hand-off views
VIEW_CORNERS := slow typical fast

.PHONY: views views_layout views_shift $(addprefix views_,$(VIEW_CORNERS))

views_layout: finish
	@$(STAGE) views_layout --stamp $(BUILD)/7_views.sha256 --log $(BUILD)/logs/7_views.log \
	  --inputs $(BUILD)/final.odb flow/views.tcl flow/views_setup.tcl $(SETUP) \
	  --outputs $(BUILD)/views/mpf.lef $(BUILD)/views/mpf.v $(BUILD)/views/mpf.spef $(BUILD)/views/mpf.sdc -- \
	  $(OPENROAD_RUN) flow/views.tcl

# Write each corner's timing model in a session of its own. With several corners loaded, the fast
# model takes the slow clock-to-output and hides hold misses at the next level.
$(addprefix views_,$(VIEW_CORNERS)): views_%: views_layout
	@$(STAGE) views_$* --stamp $(BUILD)/7_views_$*.sha256 --log $(BUILD)/logs/7_views_$*.log \
	  --inputs $(BUILD)/final.odb $(BUILD)/views/mpf.spef flow/views_liberty.tcl flow/views_setup.tcl flow/setup_corner.tcl $(SETUP) \
	  --outputs $(BUILD)/views/mpf_$*.lib -- \
	  env FLOW_CORNER=$* $(OPENROAD_RUN) flow/views_liberty.tcl

views_shift: views_layout
	@$(STAGE) views_shift --stamp $(BUILD)/7_views_shift.sha256 --log $(BUILD)/logs/7_views_shift.log \
	  --inputs $(BUILD)/final.odb $(BUILD)/views/mpf.spef flow/views_shift.tcl flow/views_setup.tcl constraints/mpf_shift.sdc $(SETUP) \
	  --outputs $(BUILD)/views/mpf_shift.sdc -- \
	  $(OPENROAD_RUN) flow/views_shift.tcl

views: $(addprefix views_,$(VIEW_CORNERS)) views_shift

# Back end: scan chains, clock trees, routing and the final views

SETUP_BACKEND := flow/setup.tcl flow/setup_corners.tcl $(SDC_FUNC)

.PHONY: scan_stitch cts cts_hold cts_repair global_route route_fix route_hold route_repair detail_route \
  route_eco_hold route_eco_hold_route route_eco_setup route_eco_setup_route route_eco finish route scan-shift clock-report layout-picture

scan_stitch: place
	@$(STAGE) scan_stitch --stamp $(BUILD)/4_1_scan.sha256 --log $(BUILD)/logs/4_1_scan.log \
	  --inputs $(BUILD)/placed.odb flow/scan_stitch.tcl $(SETUP_BACKEND) \
	  --outputs $(BUILD)/4_1_scan.odb $(BUILD)/scan_chains.txt -- \
	  $(OPENROAD_RUN) flow/scan_stitch.tcl

cts: scan_stitch
	@$(STAGE) cts --stamp $(BUILD)/4_2_cts.sha256 --log $(BUILD)/logs/4_2_cts.log \
	  --inputs $(BUILD)/4_1_scan.odb flow/cts.tcl $(SETUP_BACKEND) --outputs $(BUILD)/4_2_cts.odb -- \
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
	  --inputs $(BUILD)/5_1_global_route.odb flow/route_fix.tcl $(SETUP_ROUTE_REPAIR) \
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

# ECO on the routed database with extracted parasitics, one corner a session: hold at FF, then
# slew and a bounded setup repair at SS. Each repair session reads the SPEF of a session of its
# own and leaves the nets that it changed to a routing session. The last stage extracts the result
# and reports it at SS and FF. The sessions run on fewer threads than the rest of the flow.
ROUTE_ECO_THREADS := 4
ROUTE_ECO_ROUTE_THREADS := 6
ROUTE_ECO_ITERATIONS := 15
OPENROAD_ROUTE_ECO = $(OPENROAD) -exit -no_init -threads $(ROUTE_ECO_THREADS)
SETUP_ROUTE_ECO := flow/route_eco.tcl flow/route_eco_extract.tcl flow/setup_corner.tcl $(SETUP)
SETUP_ECO_ROUTE := flow/route_eco_route.tcl flow/route_eco_route.sh $(BUILD)/reports/5_2_route_drc.rpt $(SETUP)
ECO_EXTRACT = env ECO_INPUT=$(1) ECO_SPEF=$(2) $(OPENROAD_ROUTE_ECO) flow/route_eco_extract.tcl
ECO_ROUTE = env ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_TAG=$(3) ECO_DRC_INPUT=$(BUILD)/reports/5_2_route_drc.rpt \
  ECO_ROUTE_ITERATIONS=$(ROUTE_ECO_ITERATIONS) ECO_ACCESS_PINS=$(BUILD)/reports/$(3)_access_pins.txt \
  flow/route_eco_route.sh $(BUILD)/logs/$(3).attempts \
  $(OPENROAD) -exit -no_init -threads $(ROUTE_ECO_ROUTE_THREADS) flow/route_eco_route.tcl

route_eco_hold: detail_route
	@$(STAGE) route_eco_hold --stamp $(BUILD)/5_3_1_eco_hold.sha256 --log $(BUILD)/logs/5_3_1_eco_hold.log \
	  --inputs $(BUILD)/5_2_detail_route.odb $(BUILD)/reports/5_2_route_drc.rpt $(SETUP_ROUTE_ECO) \
	  --outputs $(BUILD)/5_3_1_eco_hold.odb -- \
	  sh -c '$(call ECO_EXTRACT,$(BUILD)/5_2_detail_route.odb,$(BUILD)/5_2_detail_route.spef) && \
	    env FLOW_CORNER=fast ECO_STEPS=hold ECO_HOLD_MARGIN=10 ECO_TAG=5_3_1_eco_hold \
	    ECO_DRC_NETS=$(BUILD)/reports/5_2_route_drc.rpt \
	    ECO_INPUT=$(BUILD)/5_2_detail_route.odb ECO_SPEF=$(BUILD)/5_2_detail_route.spef \
	    ECO_OUTPUT=$(BUILD)/5_3_1_eco_hold.odb $(OPENROAD_ROUTE_ECO) flow/route_eco.tcl'

route_eco_hold_route: route_eco_hold
	@$(STAGE) route_eco_hold_route --stamp $(BUILD)/5_3_2_eco_hold_route.sha256 --log $(BUILD)/logs/5_3_2_eco_hold_route.log \
	  --inputs $(BUILD)/5_3_1_eco_hold.odb $(SETUP_ECO_ROUTE) --outputs $(BUILD)/5_3_2_eco_hold_route.odb -- \
	  $(call ECO_ROUTE,$(BUILD)/5_3_1_eco_hold.odb,$(BUILD)/5_3_2_eco_hold_route.odb,5_3_2_eco_hold_route)

route_eco_setup: route_eco_hold_route
	@$(STAGE) route_eco_setup --stamp $(BUILD)/5_3_3_eco_setup.sha256 --log $(BUILD)/logs/5_3_3_eco_setup.log \
	  --inputs $(BUILD)/5_3_2_eco_hold_route.odb $(SETUP_ROUTE_ECO) --outputs $(BUILD)/5_3_3_eco_setup.odb -- \
	  sh -c '$(call ECO_EXTRACT,$(BUILD)/5_3_2_eco_hold_route.odb,$(BUILD)/5_3_2_eco_hold_route.spef) && \
	    env FLOW_CORNER=slow "ECO_STEPS=design setup design" ECO_TAG=5_3_3_eco_setup \
	    ECO_INPUT=$(BUILD)/5_3_2_eco_hold_route.odb ECO_SPEF=$(BUILD)/5_3_2_eco_hold_route.spef \
	    ECO_OUTPUT=$(BUILD)/5_3_3_eco_setup.odb $(OPENROAD_ROUTE_ECO) flow/route_eco.tcl'

route_eco_setup_route: route_eco_setup
	@$(STAGE) route_eco_setup_route --stamp $(BUILD)/5_3_4_eco_setup_route.sha256 --log $(BUILD)/logs/5_3_4_eco_setup_route.log \
	  --inputs $(BUILD)/5_3_3_eco_setup.odb $(SETUP_ECO_ROUTE) --outputs $(BUILD)/5_3_eco.odb -- \
	  $(call ECO_ROUTE,$(BUILD)/5_3_3_eco_setup.odb,$(BUILD)/5_3_eco.odb,5_3_4_eco_setup_route)

route_eco: route_eco_setup_route
	@$(STAGE) route_eco --stamp $(BUILD)/5_3_eco.sha256 --log $(BUILD)/logs/5_3_5_eco_report.log \
	  --inputs $(BUILD)/5_3_eco.odb $(SETUP_ROUTE_ECO) \
	  --outputs $(BUILD)/reports/5_3_eco_slow.rpt $(BUILD)/reports/5_3_eco_fast.rpt -- \
	  sh -c '$(call ECO_EXTRACT,$(BUILD)/5_3_eco.odb,$(BUILD)/5_3_eco.spef) && \
	    for corner in slow fast; do \
	      env FLOW_CORNER=$$corner ECO_STEPS= ECO_TAG=5_3_eco_$$corner ECO_INPUT=$(BUILD)/5_3_eco.odb \
	      ECO_SPEF=$(BUILD)/5_3_eco.spef $(OPENROAD_ROUTE_ECO) flow/route_eco.tcl || exit 1; \
	    done'

# Fill and GDS read the detailed route. The routed-database ECO above (make route_eco) is not in
# the chain: its incremental reroutes stopped with DRT-1231 on pins of nets that no repair touched
# (run 12's trials), so it runs only on its own, for trials.
finish: detail_route
	@$(STAGE) finish --stamp $(BUILD)/6_final.sha256 --log $(BUILD)/logs/6_final.log \
	  --inputs $(BUILD)/5_2_detail_route.odb flow/finish.tcl $(SETUP_BACKEND) \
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

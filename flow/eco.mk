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

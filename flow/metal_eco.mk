# ----------------------------------------------------------------------------
# metal_eco.mk : metal-only ECO on a routed database
# ----------------------------------------------------------------------------

ECO_BASE_DIR ?= build/$(LEVEL)/layout
ECO_CHANGES  ?=
ECO_DIR      ?= build/$(LEVEL)/eco
ECO_ROUTE_SETTINGS ?=

ECO_ENV := LAYOUT_DIR=$(ECO_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) SYNTH_NETLIST=$(SYNTH_NETLIST) \
           SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) ECO_BASE_DIR=$(ECO_BASE_DIR) \
           ECO_CHANGES=$(ECO_CHANGES) ECO_PYTHON=$(PYTHON) \
           ECO_ROUTE_SETTINGS=$(ECO_ROUTE_SETTINGS)

ECO_FINAL := $(addprefix $(ECO_DIR)/,final.odb final.def final.v final.spef reports/final_timing.rpt \
               reports/nets_changed.txt)

# A failed stage leaves no final view behind
$(ECO_FINAL) &: $(ECO_BASE_DIR)/final.odb $(ECO_CHANGES) flow/metal_eco.tcl flow/metal_eco_route.tcl \
                scripts/eco_def.py $(ECO_ROUTE_SETTINGS) flow/settings.tcl flow/common.tcl flow/corners.tcl $(LEVEL_SETTINGS)
	@test -n "$(ECO_CHANGES)" || { echo "ECO_CHANGES must name the change list"; exit 1; }
	@rm -f $(ECO_FINAL)
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(ECO_ENV) $(OPENROAD_EXE) $(LAYOUT_TOOL_FLAGS) -exit -no_splash \
	  -log $(ECO_DIR)/logs/metal_eco.log flow/metal_eco.tcl || { rm -f $(ECO_FINAL); exit 1; }
	cat $(ECO_DIR)/reports/nets_changed.txt

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds.py
	$(GDS_PYTHON) flow/gds.py --def $(ECO_DIR)/final.def --top $(DESIGN) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --cells ,$(GDS_CELLS)) --black-box '$(GDS_BLACK_BOXES)' --out $@

.PHONY: metal-eco metal-eco-clean
metal-eco: $(ECO_FINAL) $(ECO_DIR)/final.gds

metal-eco-clean:
	rm -rf $(ECO_DIR)

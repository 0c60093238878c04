# ----------------------------------------------------------------------------
# layout.mk : layout stages of cd_tracker up to placement
# ----------------------------------------------------------------------------

# ============================================================================
# Settings
# ============================================================================

LAYOUT_DIR        ?= build/layout
LAYOUT_THREADS    ?= $(or $(TOOL_THREADS),4)
OPENROAD_EXE      ?= openroad
LAYOUT_TOOL_FLAGS ?=
SYNTH_NETLIST     ?= build/synth/cd_tracker.v
SDC_FUNC          ?= constraints/cd_tracker_func.sdc
LAYOUT_SDC_FILES  ?= $(SDC_FUNC) $(SDC_COMMON)
PYTHON            ?= python3

LAYOUT_ENV := LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
              SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FUNC=$(SDC_FUNC)

# One stage: the script of that name, its log, and the database it saves.
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	$(LAYOUT_ENV) $(OPENROAD_EXE) $(LAYOUT_TOOL_FLAGS) -exit -no_splash \
	  -log $(LAYOUT_DIR)/logs/$(1).log flow/$(1).tcl
endef

# ============================================================================
# Input stamps
# ============================================================================

# A stamp holds the names and checksums of a group of inputs and is rewritten
# only when they change, so the stages follow file contents and the chosen
# netlist rather than file times.
LAYOUT_STAMPS := $(LAYOUT_DIR)/stamps

define layout_stamp
$(LAYOUT_STAMPS)/$(1).md5: FORCE $(2)
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call layout_stamp,netlist,$(SYNTH_NETLIST)))
$(eval $(call layout_stamp,constraints,$(LAYOUT_SDC_FILES)))
$(eval $(call layout_stamp,settings,flow/settings.tcl flow/common.tcl))
$(eval $(call layout_stamp,floorplan,flow/floorplan.tcl))
$(eval $(call layout_stamp,pins,flow/pins.tcl flow/south_pins.txt flow/west_pins.txt))
$(eval $(call layout_stamp,macros,flow/macros.tcl))
$(eval $(call layout_stamp,taps,flow/taps.tcl))
$(eval $(call layout_stamp,power,flow/power.tcl))
$(eval $(call layout_stamp,scan_swap,flow/scan_swap.tcl))
$(eval $(call layout_stamp,global_place,flow/global_place.tcl))
$(eval $(call layout_stamp,detail_place,flow/detail_place.tcl flow/scan_stitch.tcl))

.PHONY: FORCE
FORCE:

stamp = $(addprefix $(LAYOUT_STAMPS)/,$(addsuffix .md5,$(1)))

# ============================================================================
# Stages
# ============================================================================

$(LAYOUT_DIR)/1_floorplan.odb: $(call stamp,floorplan settings netlist constraints)
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/2_pins.odb: $(call stamp,pins settings) $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stage,pins)

$(LAYOUT_DIR)/3_macros.odb: $(call stamp,macros settings) $(LAYOUT_DIR)/2_pins.odb
	$(call layout_stage,macros)

$(LAYOUT_DIR)/4_taps.odb: $(call stamp,taps settings) $(LAYOUT_DIR)/3_macros.odb
	$(call layout_stage,taps)

$(LAYOUT_DIR)/5_power.odb: $(call stamp,power settings) $(LAYOUT_DIR)/4_taps.odb
	$(call layout_stage,power)

$(LAYOUT_DIR)/6_scan.odb: $(call stamp,scan_swap settings) $(LAYOUT_DIR)/5_power.odb
	$(call layout_stage,scan_swap)

$(LAYOUT_DIR)/7_global.odb: $(call stamp,global_place settings constraints) $(LAYOUT_DIR)/6_scan.odb
	$(call layout_stage,global_place)

LAYOUT_PLACED := $(addprefix $(LAYOUT_DIR)/,placed.odb placed.def placed.v scan_chains.txt \
                   reports/placed_timing.rpt)

$(LAYOUT_PLACED) &: $(call stamp,detail_place settings constraints) $(LAYOUT_DIR)/7_global.odb
	$(call layout_stage,detail_place)

# ============================================================================
# Checks
# ============================================================================

LAYOUT_CHECK_ARGS = --def $(LAYOUT_DIR)/placed.def --netlist $(SYNTH_NETLIST) \
                    --chains $(LAYOUT_DIR)/scan_chains.txt --settings flow/settings.tcl \
                    --south flow/south_pins.txt --west flow/west_pins.txt

.PHONY: layout-check layout-vt-share
layout-check: $(LAYOUT_PLACED)
	$(PYTHON) scripts/check_floorplan.py $(LAYOUT_CHECK_ARGS)

layout-vt-share: $(LAYOUT_DIR)/placed.v
	$(PYTHON) scripts/vt_share.py $(LAYOUT_DIR)/placed.v

# ============================================================================
# Targets
# ============================================================================

.PHONY: layout layout-floorplan layout-pins layout-macros layout-taps layout-power \
        layout-scan layout-global layout-clean
layout:           $(LAYOUT_PLACED)
layout-floorplan: $(LAYOUT_DIR)/1_floorplan.odb
layout-pins:      $(LAYOUT_DIR)/2_pins.odb
layout-macros:    $(LAYOUT_DIR)/3_macros.odb
layout-taps:      $(LAYOUT_DIR)/4_taps.odb
layout-power:     $(LAYOUT_DIR)/5_power.odb
layout-scan:      $(LAYOUT_DIR)/6_scan.odb
layout-global:    $(LAYOUT_DIR)/7_global.odb

layout-clean:
	rm -rf $(LAYOUT_DIR)

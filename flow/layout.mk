# ----------------------------------------------------------------------------
# layout.mk : layout stages of cd_tracker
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
SDC_SHIFT         ?= constraints/cd_tracker_shift.sdc
LAYOUT_SDC_FILES  ?= $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON)
PYTHON            ?= python3
PICTURE_EXE       ?= openroad
GDS_PYTHON        ?= $(or $(PYTHON_EXE),python3)
PICTURE_PYTHON    ?= $(GDS_PYTHON)

LAYOUT_ENV := LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
              SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
              LAYOUT_TOOL_HOOKS=$(LAYOUT_TOOL_HOOKS) LEVEL_SETTINGS=$(LEVEL_SETTINGS)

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
$(eval $(call layout_stamp,settings,flow/settings.tcl flow/common.tcl $(LEVEL_SETTINGS)))
$(eval $(call layout_stamp,floorplan,flow/floorplan.tcl))
$(eval $(call layout_stamp,pins,flow/pins.tcl flow/south_pins.txt flow/west_pins.txt))
$(eval $(call layout_stamp,macros,flow/macros.tcl))
$(eval $(call layout_stamp,taps,flow/taps.tcl))
$(eval $(call layout_stamp,power,flow/power.tcl))
$(eval $(call layout_stamp,scan_swap,flow/scan_swap.tcl))
$(eval $(call layout_stamp,global_place,flow/global_place.tcl))
$(eval $(call layout_stamp,spares,flow/spares.tcl))
$(eval $(call layout_stamp,detail_place,flow/detail_place.tcl flow/scan_stitch.tcl))
$(eval $(call layout_stamp,corners,flow/corners.tcl))
$(eval $(call layout_stamp,recovery,flow/power_recovery.tcl $(LAYOUT_TOOL_HOOKS)/repair.tcl))
$(eval $(call layout_stamp,cts,flow/cts.tcl))
$(eval $(call layout_stamp,route,flow/route.tcl))
$(eval $(call layout_stamp,eco,flow/eco.tcl))
$(eval $(call layout_stamp,finish,flow/finish.tcl))
$(eval $(call layout_stamp,gds,flow/gds.py))
$(eval $(call layout_stamp,picture,flow/picture.tcl))
$(eval $(call layout_stamp,placement_picture,scripts/placement_picture.py))
$(eval $(call layout_stamp,clock_report,scripts/clock_report.tcl))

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

$(LAYOUT_DIR)/7_spares.odb: $(call stamp,spares settings) $(LAYOUT_DIR)/7_global.odb
	$(call layout_stage,spares)

LAYOUT_PLACED := $(addprefix $(LAYOUT_DIR)/,placed.odb placed.def placed.v scan_chains.txt \
                   reports/placed_timing.rpt)

$(LAYOUT_PLACED) &: $(call stamp,detail_place settings constraints) $(LAYOUT_DIR)/7_spares.odb
	$(call layout_stage,detail_place)

$(LAYOUT_DIR)/8_cts.odb: $(call stamp,cts corners recovery settings constraints) $(LAYOUT_DIR)/placed.odb
	$(call layout_stage,cts)

$(LAYOUT_DIR)/10_route.odb: $(call stamp,route corners recovery settings constraints) $(LAYOUT_DIR)/8_cts.odb
	$(call layout_stage,route)

$(LAYOUT_DIR)/11_eco.odb: $(call stamp,eco corners recovery settings constraints) $(LAYOUT_DIR)/10_route.odb
	$(call layout_stage,eco)

LAYOUT_FINAL := $(addprefix $(LAYOUT_DIR)/,final.odb final.def final.v final.spef \
                  reports/final_timing.rpt)

$(LAYOUT_FINAL) &: $(call stamp,finish corners settings constraints) $(LAYOUT_DIR)/11_eco.odb
	$(call layout_stage,finish)

# ============================================================================
# Stream and pictures
# ============================================================================

# The SRAM macros have no layout in the kit and stay empty cells, which the
# sign-off takes as black boxes with their LEF pins.
GDS_BLACK_BOXES := fakeregfile_128x64|fakeram7_64x28
GDS_CELLS       := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS        := $(TECH_LEF) $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(MACRO_LEFS)

$(LAYOUT_DIR)/final.gds: $(call stamp,gds) $(LAYOUT_DIR)/final.def
	$(GDS_PYTHON) flow/gds.py --def $(LAYOUT_DIR)/final.def --top $(DESIGN) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --cells ,$(GDS_CELLS)) --black-box '$(GDS_BLACK_BOXES)' --out $@

LAYOUT_PICTURES := $(addprefix $(LAYOUT_DIR)/reports/,layout.png placement.png)

$(LAYOUT_DIR)/reports/layout.png: $(call stamp,picture settings) $(LAYOUT_DIR)/final.def
	@mkdir -p $(LAYOUT_DIR)/logs $(@D)
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_splash \
	  -log $(LAYOUT_DIR)/logs/picture.log flow/picture.tcl

# Placed cells coloured by unit, with the macros and the port groups
PICTURE_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)

$(LAYOUT_DIR)/reports/placement.png: $(call stamp,placement_picture) $(LAYOUT_DIR)/final.def
	@mkdir -p $(@D)
	$(PICTURE_PYTHON) scripts/placement_picture.py --def $(LAYOUT_DIR)/final.def \
	  $(addprefix --lef ,$(PICTURE_LEFS)) --out $@

DOC_PICTURE ?= doc/layout.png

$(DOC_PICTURE): $(LAYOUT_DIR)/reports/placement.png
	cp $< $@

# ============================================================================
# Checks
# ============================================================================

$(LAYOUT_DIR)/reports/clock_report.txt: $(call stamp,clock_report corners settings constraints) \
                                        $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef
	$(LAYOUT_ENV) CLOCK_DATABASE=$(LAYOUT_DIR)/final.odb CLOCK_SPEF=$(LAYOUT_DIR)/final.spef \
	  CLOCK_REPORT=$@.new $(OPENROAD_EXE) $(LAYOUT_TOOL_FLAGS) -exit -no_splash \
	  -log $(LAYOUT_DIR)/logs/clock_report.log scripts/clock_report.tcl
	mv $@.new $@

# A metal-only change has no placed DEF, so its final DEF is checked with
# the base's chains. The spares that its change list connects count as
# logic, and the registers that it leaves out of the chains are listed.
LAYOUT_CHECK_DEF ?= $(LAYOUT_DIR)/placed.def
SPARE_CHANGES    ?=
SCAN_UNSCANNED   ?=

LAYOUT_CHECK_ARGS = --def $(LAYOUT_CHECK_DEF) --netlist $(SYNTH_NETLIST) \
                    --chains $(LAYOUT_DIR)/scan_chains.txt --settings flow/settings.tcl \
                    --south flow/south_pins.txt --west flow/west_pins.txt$(if $(SPARE_CHANGES), --changes \
                    $(SPARE_CHANGES))$(if $(SCAN_UNSCANNED), --unscanned $(SCAN_UNSCANNED))

.PHONY: layout-check layout-vt-share spare-reach
layout-check: $(LAYOUT_PLACED)
	$(PYTHON) scripts/check_floorplan.py $(LAYOUT_CHECK_ARGS)

# Every kind of the island mix within the reach of every logic cell. The
# kinds and the bound are read from the settings. A change's report sets
# SPARE_REACH_FLAGS=--report-only, so that a kind beyond the bound is shown
# without failing.
SPARE_REACH_DEF   ?= $(LAYOUT_DIR)/placed.def
SPARE_REACH_FLAGS ?=
SPARE_KINDS     = $(shell $(LAYOUT_ENV) tclsh <<< 'source flow/settings.tcl; foreach {kind master count} $$spare_island_cells {puts $$kind}' 2>/dev/null)
SPARE_REACH_UM  = $(shell $(LAYOUT_ENV) tclsh <<< 'source flow/settings.tcl; puts $$spare_reach_um' 2>/dev/null)
SPARE_LEFS      := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)

spare-reach: $(SPARE_REACH_DEF)
	$(PYTHON) scripts/spare_reach.py --def $(SPARE_REACH_DEF) --lef $(SPARE_LEFS) \
	  --kinds $(SPARE_KINDS) --max-reach-um $(SPARE_REACH_UM)$(if $(SPARE_CHANGES), --changes \
	  $(SPARE_CHANGES))$(if $(SPARE_REACH_FLAGS), $(SPARE_REACH_FLAGS))

LAYOUT_VT_NETLIST ?= $(LAYOUT_DIR)/placed.v

layout-vt-share: $(LAYOUT_VT_NETLIST)
	$(PYTHON) scripts/vt_share.py $(LAYOUT_VT_NETLIST)

# ============================================================================
# Targets
# ============================================================================

.PHONY: layout layout-floorplan layout-pins layout-macros layout-taps layout-power \
        layout-scan layout-global layout-spares layout-cts layout-route layout-eco layout-final layout-gds \
        layout-picture layout-clocks layout-routed layout-clean
layout:           $(LAYOUT_PLACED)
layout-floorplan: $(LAYOUT_DIR)/1_floorplan.odb
layout-pins:      $(LAYOUT_DIR)/2_pins.odb
layout-macros:    $(LAYOUT_DIR)/3_macros.odb
layout-taps:      $(LAYOUT_DIR)/4_taps.odb
layout-power:     $(LAYOUT_DIR)/5_power.odb
layout-scan:      $(LAYOUT_DIR)/6_scan.odb
layout-global:    $(LAYOUT_DIR)/7_global.odb
layout-spares:    $(LAYOUT_DIR)/7_spares.odb
layout-cts:       $(LAYOUT_DIR)/8_cts.odb
layout-route:     $(LAYOUT_DIR)/10_route.odb
layout-eco:       $(LAYOUT_DIR)/11_eco.odb
layout-final:     $(LAYOUT_FINAL)
layout-gds:       $(LAYOUT_DIR)/final.gds
layout-picture:   $(LAYOUT_PICTURES) $(DOC_PICTURE)
layout-clocks:    $(LAYOUT_DIR)/reports/clock_report.txt
layout-routed:    layout-gds layout-picture layout-clocks

layout-clean:
	rm -rf $(LAYOUT_DIR)

# ============================================================================
# Hand-off views
# ============================================================================

HANDOFF_DIR       ?= build/handoff
HANDOFF_NAME      ?= $(DESIGN)
HANDOFF_CHECK_EXE ?= openroad
HANDOFF_MODEL_SDC := $(HANDOFF_DIR)/model_sdc

# Stamp of the hand-off scripts, kept beside the views
HANDOFF_STAMP := $(HANDOFF_DIR)/stamps/handoff.md5

$(HANDOFF_STAMP): FORCE flow/handoff.tcl flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	@md5sum flow/handoff.tcl flow/handoff_sdc.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

HANDOFF_ENV = $(LAYOUT_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_NAME=$(HANDOFF_NAME) \
              LEVEL=$(LEVEL) HANDOFF_SDC=$(HANDOFF_MODEL_SDC)/$(notdir $(SDC_FUNC))

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_NAME).gds $(HANDOFF_NAME).lef \
                   $(HANDOFF_NAME)_ss.lib $(HANDOFF_NAME)_ff.lib $(HANDOFF_NAME).v $(HANDOFF_NAME).spef \
                   south_pins.txt) \
                 $(addprefix $(HANDOFF_DIR)/sdc/,$(notdir $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON)))

# The timing models are written from copies of the constraints without the
# port driver, which would otherwise add its delay to every arc.
$(HANDOFF_MODEL_SDC)/$(notdir $(SDC_FUNC)): $(HANDOFF_STAMP) $(call stamp,constraints)
	tclsh flow/handoff_sdc.tcl $(HANDOFF_MODEL_SDC) $(SDC_FUNC) $(SDC_COMMON)

$(HANDOFF_DIR)/$(HANDOFF_NAME).lef: $(HANDOFF_STAMP) $(call stamp,settings) $(LAYOUT_DIR)/final.odb
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_ENV) HANDOFF_VIEW=abstract $(OPENROAD_EXE) $(LAYOUT_TOOL_FLAGS) -exit -no_splash \
	  -log $(HANDOFF_DIR)/logs/abstract.log flow/handoff.tcl

# One corner a session, so that each model has its own corner's delays
$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.lib: $(HANDOFF_STAMP) $(call stamp,settings) \
                                      $(HANDOFF_MODEL_SDC)/$(notdir $(SDC_FUNC)) \
                                      $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_ENV) HANDOFF_VIEW=$(subst ss,SS,$(subst ff,FF,$*)) $(OPENROAD_EXE) $(LAYOUT_TOOL_FLAGS) \
	  -exit -no_splash -log $(HANDOFF_DIR)/logs/model_$*.log flow/handoff.tcl || { rm -f $@; exit 1; }

# Clock-to-output, setup and hold of each model, read as a top would read them
$(HANDOFF_DIR)/reports/model_%.txt: $(HANDOFF_STAMP) $(HANDOFF_DIR)/$(HANDOFF_NAME)_%.lib \
                                    $(HANDOFF_DIR)/$(HANDOFF_NAME).lef $(HANDOFF_DIR)/$(HANDOFF_NAME).v
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_ENV) HANDOFF_VIEW=report_$(subst ss,SS,$(subst ff,FF,$*)) $(HANDOFF_CHECK_EXE) -exit -no_splash \
	  -log $(HANDOFF_DIR)/logs/report_$*.log flow/handoff.tcl || { rm -f $@; exit 1; }

# Port slacks of each model and of the flat block under the same constraints
$(HANDOFF_DIR)/reports/ports_model_%.txt: $(HANDOFF_DIR)/reports/model_%.txt \
                                          $(HANDOFF_MODEL_SDC)/$(notdir $(SDC_FUNC))
	$(HANDOFF_ENV) HANDOFF_VIEW=ports_model_$(subst ss,SS,$(subst ff,FF,$*)) $(HANDOFF_CHECK_EXE) -exit \
	  -no_splash -log $(HANDOFF_DIR)/logs/ports_model_$*.log flow/handoff.tcl || { rm -f $@; exit 1; }

$(HANDOFF_DIR)/reports/ports_flat_%.txt: $(HANDOFF_STAMP) $(HANDOFF_MODEL_SDC)/$(notdir $(SDC_FUNC)) \
                                         $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_ENV) HANDOFF_VIEW=ports_flat_$(subst ss,SS,$(subst ff,FF,$*)) $(OPENROAD_EXE) $(LAYOUT_TOOL_FLAGS) \
	  -exit -no_splash -log $(HANDOFF_DIR)/logs/ports_flat_$*.log flow/handoff.tcl || { rm -f $@; exit 1; }

# A model may differ from the flat block by 2 ps at a port, a tenth of what a
# port driver counted into its arcs would add. Three groups of ports are
# reported but not judged, because the model cannot carry their constraint:
# the reset pins and the scan inputs of the chains that begin on clk_ring
# reach their registers only under set_max_delay -ignore_clock_latency (the
# reset bound, and the crossing from the core budget into those chains), and
# scan_en is held by case analysis and has no arc.
PORT_SLACK_TOLERANCE_PS := 2
PORT_SLACK_EXEMPT       := 'rst_(core|ring)_n' 'scan_en'

# The chains that begin on clk_ring are read from the chain list, because the
# stitch decides them
$(HANDOFF_DIR)/reports/ports_%.check: $(HANDOFF_DIR)/reports/ports_model_%.txt \
                                      $(HANDOFF_DIR)/reports/ports_flat_%.txt scripts/compare_port_slacks.py \
                                      $(LAYOUT_DIR)/scan_chains.txt
	ring_chains=$$(awk 'NR > 1 && $$2 == 0 && $$4 == "clk_ring" {print $$1}' $(LAYOUT_DIR)/scan_chains.txt \
	  | paste -s -d '|'); \
	python3 scripts/compare_port_slacks.py --label $* --tolerance-ps $(PORT_SLACK_TOLERANCE_PS) \
	  $(addprefix --exempt ,$(PORT_SLACK_EXEMPT)) --exempt "scan_in\[($$ring_chains)\]" \
	  --model $(HANDOFF_DIR)/reports/ports_model_$*.txt --flat $(HANDOFF_DIR)/reports/ports_flat_$*.txt > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

$(HANDOFF_DIR)/$(HANDOFF_NAME).gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_NAME).v: $(LAYOUT_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_NAME).spef: $(LAYOUT_DIR)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/south_pins.txt: flow/south_pins.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# A level that a top takes in another level's slot has its abstract
# compared with that level's committed one as whole files, apart from the
# lines that name them and the blockages
HANDOFF_SLOT_LEF ?=

$(HANDOFF_DIR)/reports/abstract_slot.check: $(HANDOFF_DIR)/$(HANDOFF_NAME).lef $(HANDOFF_SLOT_LEF) \
                                            scripts/compare_abstracts.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/compare_abstracts.py --slot $(HANDOFF_SLOT_LEF) --abstract $< > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# The views are read back in the open OpenROAD, as a top built with other
# tools would read them, and held to the die, the pin order files and each
# other before the checksums are written.
.PHONY: handoff handoff-clean
HANDOFF_REPORTS := $(foreach corner,ss ff,$(addprefix $(HANDOFF_DIR)/reports/, \
                     model_$(corner).txt ports_model_$(corner).txt ports_flat_$(corner).txt ports_$(corner).check)) \
                   $(if $(HANDOFF_SLOT_LEF),$(HANDOFF_DIR)/reports/abstract_slot.check)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	rm -f $(HANDOFF_DIR)/MD5SUMS
	$(HANDOFF_ENV) HANDOFF_VIEW=check $(HANDOFF_CHECK_EXE) -exit -no_splash \
	  -log $(HANDOFF_DIR)/logs/check.log flow/handoff.tcl
	cd $(HANDOFF_DIR) && md5sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)) > MD5SUMS

handoff-clean:
	rm -rf $(HANDOFF_DIR)

# The abstract and the two timing models are committed under views/, where
# the sign-off compares them with every rebuild. Layout, netlist and
# parasitics stay in the build folder with their checksums.
VIEWS_DIR   ?= views
VIEWS_FILES := $(HANDOFF_NAME).lef $(HANDOFF_NAME)_ss.lib $(HANDOFF_NAME)_ff.lib

.PHONY: views
views: handoff
	@mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(HANDOFF_DIR)/,$(VIEWS_FILES)) $(VIEWS_DIR)/

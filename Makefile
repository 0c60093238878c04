# ----------------------------------------------------------------------------
# Makefile : build, checks and sign-off of cd_tracker
# ----------------------------------------------------------------------------

ifndef FLOW_HOME
$(error FLOW_HOME must name the flow scripts' folder (platforms/asap7 below it))
endif
ifndef PDK_ROOT
$(error PDK_ROOT must name the process kits' folder)
endif

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Two sizes of one RTL, the block cd_tracker with two butterflies and the
# derivative cd_tracker_x4 with four, and the block's 1.25 GHz grade
# cd_tracker_1g25. All lay out the module cd_tracker, and each level builds
# into a folder of its own under build/. CI takes its own list.
LEVELS       := cd_tracker cd_tracker_x4 cd_tracker_1g25
CI_LEVELS    := cd_tracker cd_tracker_x4
CI_GRADES    := cd_tracker_1g25
LEVEL        ?= cd_tracker
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif

# Level values, with the released levels' defaults, which a level's include
# may replace. They are assigned here rather than defaulted, because the
# environment of one level's make, which exports some of them, must never set
# them in the make of another level.
SDC_FUNC         := constraints/cd_tracker_func.sdc
CORE_PERIOD_NS   := 0.8888
LEVEL_SETTINGS   :=
HANDOFF_SLOT_LEF :=

include levels/$(LEVEL).mk

DESIGN       := cd_tracker
BUILD        := build/$(LEVEL)

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_DEFINES  := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")).get("defines") or {}; \
                  print(" ".join(f"{k}={v}" for k, v in d.items()) if isinstance(d, dict) else " ".join(d))')
SDC_SHIFT    := constraints/cd_tracker_shift.sdc
SDC_COMMON   := constraints/cd_tracker_common.sdc
SIGNOFF_HOME := $(patsubst %/bin/signoff,%,$(realpath $(shell command -v signoff)))

# ----------------------------------------------------------------------------
# Kit views (SS corner)
# ----------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# LVT first: it sets the units and is the main flavour
SYNTH_FLAVOURS ?= LVT SLVT
MACROS       := fakeregfile_128x64 fakeram7_64x28

cell_libs     = $(foreach vt,$(2), \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_CELL_LIBS   := $(strip $(call cell_libs,SS,$(SYNTH_FLAVOURS)))
SLOW_DRIVER_LIBS := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
SLOW_ALL_LIBS    := $(strip $(call cell_libs,SS,LVT SLVT RVT))
MACRO_LIBS       := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF         := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS        := $(foreach vt,$(SYNTH_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
MACRO_LEFS       := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# ----------------------------------------------------------------------------
# Build products
# ----------------------------------------------------------------------------

SYNTH_DIR      := $(BUILD)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(DESIGN).v
LAYOUT_DIR     := $(BUILD)/layout
HANDOFF_DIR    := $(BUILD)/handoff
PLACED_DB      := $(LAYOUT_DIR)/placed.odb
PLACED_DEF     ?= $(BUILD)/layout/placed.def
PLACED_NETLIST ?= $(BUILD)/layout/placed.v
EARLY_INPUT    ?= $(PLACED_DEF)
EQUIV_NETLIST  ?= $(PLACED_NETLIST)
EQUIV_DIR      := $(BUILD)/equivalence

SIGNOFF_CONFIG := signoff/$(LEVEL).toml
BENCH_CHECKS   ?= lock,design,bench,coverage,mutants
BENCH_JOBS     ?= 8
SIGNOFF_JOBS   ?= 10
SIGNOFF_FLAGS  ?=

export FLOW_HOME PDK_ROOT PLATFORM_DIR DESIGN BUTTERFLIES
export SYNTH_NETLIST SDC_FUNC SDC_SHIFT LEVEL_SETTINGS

include tools/tools.mk
include tools/sim.mk
-include flow/layout.mk
include flow/metal_eco.mk

.PHONY: all synth bench early equivalence model-checks ci ci-level ci-grade signoff signoff-level signoff-own-checks clean

all: synth

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FUNC) $(SDC_COMMON) $(DESIGN_JSON) levels/$(LEVEL).mk tools/synth.tcl tools/tools.mk
	$(run_synthesis)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(BUILD)/signoff_bench -j $(BENCH_JOBS)

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/signoff_early -j $(TOOL_THREADS)

equivalence: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	$(run_equivalence)

# ----------------------------------------------------------------------------
# Own checks: scan shift, four-state outputs after reset, clock gating
# ----------------------------------------------------------------------------

PYTHON         ?= python3
DFT_DIR        := $(BUILD)/dft
SCAN_NETLIST   ?= $(firstword $(wildcard $(BUILD)/layout/final.v) $(PLACED_NETLIST))
SCAN_CHAINS    ?= $(BUILD)/layout/scan_chains.txt
XCHECK_NETLIST ?= $(SCAN_NETLIST)
MACRO_MODELS   := $(foreach macro,$(MACROS),models/$(macro).sv)

.PHONY: scan-shift xcheck xcheck-netlist
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(PYTHON) scripts/scan_shift_check.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --bench tests/scan/scan_shift_tb.sv --models $(MACRO_MODELS) --out $(DFT_DIR)/scan_shift --simulate '$(SIM_SCAN_SHIFT)'

xcheck:
	$(PYTHON) tests/xcheck/run_xcheck.py --design $(DESIGN_JSON) --cells tb/cells/ICGx1_ASAP7_75t_L.sv \
	    --models $(MACRO_MODELS) --bench tests/xcheck/xcheck_tb.sv --out $(DFT_DIR)/xcheck --simulate '$(SIM_RTL)'

xcheck-netlist: $(XCHECK_NETLIST)
	$(PYTHON) tests/xcheck/run_xcheck.py --netlist $(XCHECK_NETLIST) \
	    --models $(MACRO_MODELS) --bench tests/xcheck/xcheck_tb.sv --out $(DFT_DIR)/xcheck_netlist --simulate '$(SIM_NETLIST)'

# Clock gates and the ungated registers that hold, in mode func, where
# scan_en is 0. A metal-only change brings its own exception list.
CLOCK_GATING_NETLIST    ?= $(PLACED_NETLIST)
CLOCK_GATING_EXCEPTIONS ?= scripts/clock_gating_exceptions.txt

.PHONY: clock-gating
clock-gating: $(CLOCK_GATING_NETLIST)
	$(PYTHON) scripts/clock_gating_check.py --netlist $(CLOCK_GATING_NETLIST) \
	    --liberty $(SLOW_ALL_LIBS) $(MACRO_LIBS) --physical TAPCELL_ASAP7_75t_R --tie scan_en=0 \
	    --exceptions $(CLOCK_GATING_EXCEPTIONS)$(if $(SPARE_CHANGES), --changes $(SPARE_CHANGES))

# Model checks and the generated lookup table against the model
model-checks:
	python3 tests/model/run_checks.py
	python3 scripts/make_lookup_table.py --check

# What CI runs at every landing: the model checks, then at each level the
# bench with its mutants and the flow through placement with its
# constraint, supply, floorplan, scan and equivalence checks
ci: check-tools
	$(MAKE) model-checks
	$(foreach level,$(CI_LEVELS),$(MAKE) ci-level LEVEL=$(level) &&) true
	$(foreach level,$(CI_GRADES),$(MAKE) ci-grade LEVEL=$(level) &&) true

ci-level:
	$(MAKE) xcheck
	$(MAKE) bench
	$(MAKE) synth
	$(MAKE) layout
	$(MAKE) placed-checks
	$(MAKE) early
	$(MAKE) layout-check
	$(MAKE) spare-reach
	$(MAKE) layout-vt-share
	$(MAKE) scan-shift SCAN_NETLIST=$(PLACED_NETLIST)
	$(MAKE) equivalence
	$(MAKE) clock-gating

# A grade is held in CI to its bench with mutants and coverage, to its
# functional constraints, which must equal the block's but for the title and
# the period, and to its synthesis, whose netlist the early sign-off reads and
# the equivalence proof compares with the RTL
ci-grade:
	$(MAKE) level-constraints
	$(MAKE) bench
	$(MAKE) synth
	$(MAKE) early EARLY_INPUT=$(SYNTH_NETLIST)
	$(MAKE) equivalence EQUIV_NETLIST=$(SYNTH_NETLIST)

# The released levels' hand-off carries their own functional constraints, so
# a grade keeps a file of its own, held line for line to the block's
.PHONY: level-constraints
level-constraints:
	$(PYTHON) scripts/check_level_constraints.py --reference constraints/cd_tracker_func.sdc \
	    --level $(SDC_FUNC) --period-ns $(CORE_PERIOD_NS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level in turn: the whole flow to GDS, the hand-off views, the whole
# sign-off, then the project's own checks. A level's result is its sign-off
# verdict once its views and own checks have run, and every level runs
# whatever an earlier one gave.
signoff:
	status=0; \
	for level in $(LEVELS); do $(MAKE) signoff-level LEVEL=$$level || status=1; done; \
	exit $$status

# The views are built ahead of the sign-off, whose rebuilt check compares
# them with the committed copies under views/. A failed hand-off target
# fails the level but lets the sign-off and the own checks run.
signoff-level: synth
	$(MAKE) layout-routed
	status=0; $(MAKE) handoff || status=$$?; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) signoff-own-checks && $(MAKE) margins && exit $$status

# The project's own checks on the final layout
signoff-own-checks:
	$(MAKE) layout-check
	$(MAKE) spare-reach SPARE_REACH_DEF=$(BUILD)/layout/final.def
	$(MAKE) layout-vt-share LAYOUT_VT_NETLIST=$(BUILD)/layout/final.v
	$(MAKE) layout-clocks
	$(PYTHON) scripts/clock_targets.py $(BUILD)/layout/reports/clock_report.txt
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/layout/final.v
	$(MAKE) xcheck
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(BUILD)/layout/final.v
	$(MAKE) clock-gating CLOCK_GATING_NETLIST=$(BUILD)/layout/final.v

# Setup margins at SS and hold margins at FF by unit, read from the
# sign-off command's slack tables of mode func
SIGNOFF_TIMING := build/signoff/$(LEVEL)/timing/func

.PHONY: margins
margins:
	@mkdir -p $(BUILD)/reports
	$(PYTHON) scripts/margins_by_class.py --setup $(SIGNOFF_TIMING)/SS/sta.tsv --hold $(SIGNOFF_TIMING)/FF/sta.tsv \
	    --period-ns $(CORE_PERIOD_NS) > $(BUILD)/reports/margins.txt.new
	mv $(BUILD)/reports/margins.txt.new $(BUILD)/reports/margins.txt
	cat $(BUILD)/reports/margins.txt

# Release 1.3's block at this level's period: its synthesized netlist with
# ideal clocks, and its routed database with the recovery step measured on
# it. Each gives setup margins by class.
PLAN_BASE ?= build/cd_tracker
PLAN_DIR  := $(BUILD)/plan
PLAN_ENV   = $(LAYOUT_ENV) LAYOUT_DIR=$(PLAN_DIR)

.PHONY: timing-plan
timing-plan:
	@mkdir -p $(PLAN_DIR)
	$(PLAN_ENV) PLAN_DIR=$(PLAN_DIR)/netlist PLAN_INPUT=netlist PLAN_NETLIST=$(PLAN_BASE)/synth/cd_tracker.v \
	  $(OPENROAD_EXE) -exit -no_splash -log $(PLAN_DIR)/netlist.log scripts/timing_plan.tcl
	$(PYTHON) scripts/margins_by_class.py --setup $(PLAN_DIR)/netlist/setup_before.tsv \
	    --period-ns $(CORE_PERIOD_NS) > $(PLAN_DIR)/netlist_margins.txt
	$(PLAN_ENV) PLAN_DIR=$(PLAN_DIR)/routed PLAN_INPUT=routed PLAN_DATABASE=$(PLAN_BASE)/layout/final.odb \
	  PLAN_SPEF=$(PLAN_BASE)/layout/final.spef \
	  $(OPENROAD_EXE) -exit -no_splash -log $(PLAN_DIR)/routed.log scripts/timing_plan.tcl
	$(PYTHON) scripts/margins_by_class.py --setup $(PLAN_DIR)/routed/setup_before.tsv \
	    --period-ns $(CORE_PERIOD_NS) > $(PLAN_DIR)/routed_margins.txt
	$(PYTHON) scripts/margins_by_class.py --setup $(PLAN_DIR)/routed/setup_after.tsv \
	    --period-ns $(CORE_PERIOD_NS) > $(PLAN_DIR)/recovered_margins.txt
	head -n 20 $(PLAN_DIR)/netlist_margins.txt $(PLAN_DIR)/routed_margins.txt $(PLAN_DIR)/recovered_margins.txt
	grep -h "timing plan\|power recovery" $(PLAN_DIR)/netlist.log $(PLAN_DIR)/routed.log

# The sign-off's power by group, unit, flavour and clock gate
POWER_SIGNOFF_DIR ?= build/signoff/$(LEVEL)
POWER_DEF         ?= $(BUILD)/layout/final.def
POWER_OUT         ?= $(BUILD)/reports/power_breakdown.txt
POWER_LEFS        := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)

.PHONY: power-breakdown
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --signoff $(POWER_SIGNOFF_DIR) --config $(SIGNOFF_CONFIG) \
	    --def $(POWER_DEF) --lef $(POWER_LEFS) --out $(POWER_OUT)

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(BUILD)/signoff_bench $(BUILD)/signoff_early

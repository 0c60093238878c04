# ----------------------------------------------------------------------------
# tools.mk : tool names and their command lines
# ----------------------------------------------------------------------------

SYNTHESIS   ?= gatesyn
ROUTER      ?= laypnr
SIMULATOR   ?= poppy
EQUIVALENCE ?= eqcheck

TOOL_THREADS ?= 4

# The layout scripts take OpenROAD's commands, which the router runs. The
# router's own commands stand in hooks that the stages source.
OPENROAD_EXE      ?= $(ROUTER)
LAYOUT_TOOL_HOOKS ?= tools/hooks

comma := ,
space := $(subst ,, )

.PHONY: check-tools
check-tools:
	@for tool in $(SYNTHESIS) $(ROUTER) $(SIMULATOR) $(EQUIVALENCE) signoff; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	    echo "$$tool: $$(command -v $$tool)"; \
	done

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_EFFORT     ?= high
SYNTH_SLVT_PRICE ?= 0.2

# Netlist, stages, reports and cell counts into $(SYNTH_DIR)
define run_synthesis
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(DESIGN), BUTTERFLIES=$(BUTTERFLIES), log in $(SYNTH_DIR)/synth.log"
	@env DESIGN_TOP=$(DESIGN) \
	    RTL_FILES="$(RTL_FILES)" \
	    BUTTERFLIES=$(BUTTERFLIES) \
	    RTL_DEFINES="$(RTL_DEFINES)" \
	    SDC_FUNC=$(SDC_FUNC) \
	    SDC_HELPER_DIR=$(SIGNOFF_HOME) \
	    SYNTH_DIR=$(SYNTH_DIR) \
	    SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" \
	    SYNTH_DRIVER_LIBS="$(SLOW_DRIVER_LIBS)" \
	    SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	    SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	    SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    SYNTH_SLVT_PRICE=$(SYNTH_SLVT_PRICE) \
	    SYNTH_THREADS=$(TOOL_THREADS) \
	    $(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/counts.txt
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_BUDGET_S ?= 1800

# The checker refuses inputs that are reached through a link or lie in its
# working folder, so it runs in the real folder with its inputs one below.
# Scan outputs come off both designs, and scan_en is held low. Every
# flavour is read, because the layout adds RVT lockup latches. The
# reference takes the level's defines alone, as every reader of the RTL
# does, so a level whose description lost its define fails here.
define run_equivalence
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/inputs
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL, in $(EQUIV_DIR)"
	@$(SYNTHESIS) ref --top $(DESIGN) $(addprefix -D ,$(RTL_DEFINES)) \
	    $(foreach lib,$(SLOW_ALL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out --all-boxes \
	    --findings $(EQUIV_DIR)/inputs/reference.findings \
	    -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/reference.log 2>&1 \
	    || { tail -n 30 $(EQUIV_DIR)/reference.log; exit 1; }
	@tclsh tools/strip_ports.tcl scan_out < $(EQUIV_NETLIST) > $(EQUIV_DIR)/inputs/netlist.v
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	@{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_ALL_LIBS) $(MACRO_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_ring]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equivalence.log"; \
	} > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIVALENCE) --config job.yaml
endef

# ----------------------------------------------------------------------------
# Placed design checks
# ----------------------------------------------------------------------------

PLACED_DB ?= build/cd_tracker/layout/placed.odb

.PHONY: placed-checks
placed-checks: $(PLACED_DB)
	@mkdir -p $(dir $(PLACED_DB))logs
	env PLACED_DB=$(PLACED_DB) LAYOUT_DIR=$(dir $(PLACED_DB)) LAYOUT_THREADS=$(TOOL_THREADS) \
	    SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FUNC=$(SDC_FUNC) \
	    $(ROUTER) --no-guess -exit -no_splash -log $(dir $(PLACED_DB))logs/placed_checks.log tools/placed_checks.tcl

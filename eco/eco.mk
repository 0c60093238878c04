# ----------------------------------------------------------------------------
# eco.mk : metal-only ECO of a level, in a project copy
# ----------------------------------------------------------------------------

# An ECO is a patch of the RTL and its tests, applied to a copy of the
# project, and a change list per level, applied by the metal-only ECO stage
# to that level's signed-off routed database. The frozen tree and its build
# stay as they are. Each ECO of a level builds into build/eco/LEVEL, outside
# the level's own build folder. The Makefile includes this file only at commit
# bbe8438, whose layouts are those of the change lists in eco/new_status.
ECO_NAME     ?= new_status
ECO_SOURCE   := eco/$(ECO_NAME)
ECO_LEVEL    := $(LEVEL)_$(ECO_NAME)
ECO_ROOT     := build/eco/$(ECO_LEVEL)
ECO_COPY     := $(ECO_ROOT)/copy
ECO_LAYOUT   := $(ECO_ROOT)/layout
ECO_HANDOFF  := $(ECO_ROOT)/handoff
ECO_REPORTS  := $(ECO_ROOT)/reports
ECO_LIST     := $(ECO_SOURCE)/$(LEVEL).changes
ECO_CONFIG   := $(ECO_SOURCE)/signoff/$(ECO_LEVEL).toml
ECO_BASE     := $(BUILD)/layout
ECO_JOBS     ?= $(SIGNOFF_JOBS)

# Release 1.4's checksums of the level, against which every rebuilt base is
# held before a change is laid on it
ECO_BASE_SUMS := eco/release_1.4/$(LEVEL).md5

.PHONY: eco-signoff-level eco-base-check eco-base-sums eco-copy eco-layout eco-handoff eco-run \
        eco-base-bench eco-own-checks eco-reports eco-sums eco-clean eco-ci

# The base is built and checked first, and a difference stops the level.
# Every later step runs whatever an earlier one gave.
eco-signoff-level:
	$(MAKE) layout-routed
	$(MAKE) handoff
	$(MAKE) eco-base-check
	$(MAKE) eco-layout
	status=0; $(MAKE) eco-handoff || status=$$?; \
	$(MAKE) eco-run || status=$$?; \
	$(MAKE) eco-base-bench || status=$$?; \
	$(MAKE) eco-own-checks || status=$$?; \
	$(MAKE) eco-reports || status=$$?; \
	$(MAKE) eco-sums && exit $$status

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------

eco-base-check:
	@test -f $(ECO_BASE_SUMS) || { echo "no checksum list $(ECO_BASE_SUMS)"; exit 1; }
	grep -v '^#' $(ECO_BASE_SUMS) | md5sum --strict --quiet -c - \
	  || { echo "the base of $(LEVEL) differs from release 1.4 ($(ECO_BASE_SUMS))"; exit 1; }
	@echo "base of $(LEVEL): $$(grep -vc '^#' $(ECO_BASE_SUMS)) files equal to release 1.4"

# Writes the list from a base that has been shown to be the release
eco-base-sums:
	@mkdir -p $(dir $(ECO_BASE_SUMS))
	{ echo "# Release 1.4 of $(LEVEL), written by make eco-base-sums"; \
	  md5sum $(addprefix $(ECO_BASE)/,final.def final.gds final.v final.spef); \
	  sed 's|  |  $(HANDOFF_DIR)/|' $(HANDOFF_DIR)/MD5SUMS; } > $(ECO_BASE_SUMS)
	cat $(ECO_BASE_SUMS)

# ----------------------------------------------------------------------------
# Copy with the patch
# ----------------------------------------------------------------------------

$(ECO_COPY)/build/$(LEVEL)/synth/cd_tracker.v: $(ECO_SOURCE)/$(ECO_NAME).patch eco/make_copy.sh
	rm -rf $(ECO_COPY)
	eco/make_copy.sh $(ECO_SOURCE)/$(ECO_NAME).patch $(ECO_COPY)
	$(MAKE) -C $(ECO_COPY) synth LEVEL=$(LEVEL)

eco-copy: $(ECO_COPY)/build/$(LEVEL)/synth/cd_tracker.v

# ----------------------------------------------------------------------------
# Changed layout
# ----------------------------------------------------------------------------

# The copy's sign-off reads the base's and the changed layout's DEF and GDS
# from its own build folder. Scan keeps the base's chains.
eco-layout: eco-copy
	$(MAKE) metal-eco ECO_BASE_DIR=$(ECO_BASE) ECO_CHANGES=$(ECO_LIST) ECO_DIR=$(ECO_LAYOUT) \
	  ECO_ROUTE_SETTINGS=$(ECO_SOURCE)/route.tcl
	cp $(ECO_BASE)/scan_chains.txt $(ECO_LAYOUT)/scan_chains.txt
	mkdir -p $(ECO_COPY)/build/base $(ECO_COPY)/build/eco
	cp $(ECO_BASE)/final.def $(ECO_BASE)/final.gds $(ECO_COPY)/build/base/
	cp $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds $(ECO_COPY)/build/eco/

# The hand-off rules of the layout read the ECO's database, which only the
# ECO stage writes, so make is told never to remake it from the layout
# stages. The changed abstract is compared with the base's committed one.
ECO_MADE := $(addprefix -o $(ECO_LAYOUT)/,final.odb final.def final.v final.spef final.gds scan_chains.txt)

eco-handoff:
	$(MAKE) handoff $(ECO_MADE) LAYOUT_DIR=$(ECO_LAYOUT) HANDOFF_DIR=$(ECO_HANDOFF) \
	  HANDOFF_NAME=$(HANDOFF_NAME)_$(ECO_NAME) HANDOFF_SLOT_LEF=views/$(HANDOFF_NAME).lef
	mkdir -p $(ECO_COPY)/build/handoff
	cp $(addprefix $(ECO_HANDOFF)/$(HANDOFF_NAME)_$(ECO_NAME),.lef _ss.lib _ff.lib) $(ECO_COPY)/build/handoff/

# ----------------------------------------------------------------------------
# Sign-off in the copy
# ----------------------------------------------------------------------------

eco-run:
	cd $(ECO_COPY) && signoff run $(ECO_CONFIG) -j $(ECO_JOBS) $(SIGNOFF_FLAGS) --out ../signoff

# The changed bench on the base's layout must fail at a read of FLAGS
eco-base-bench:
	cd $(ECO_COPY) && { signoff run $(ECO_CONFIG) --only gatesim -D layout=base -j $(ECO_JOBS) \
	  --out ../signoff_base || true; }
	$(PYTHON) eco/expect_failure.py --report $(ECO_ROOT)/signoff_base/report.json --check gatesim \
	  --says 'frame for register 0x11 '

# ----------------------------------------------------------------------------
# Own checks on the changed layout
# ----------------------------------------------------------------------------

# The change's clock gating exceptions are the base's list with the change's
# entries after it. The base's file stays as it is, since an entry for a
# used spare would be stale on every base.
ECO_GATING_EXCEPTIONS := $(ECO_ROOT)/clock_gating_exceptions.txt
ECO_UNSCANNED         := $(ECO_SOURCE)/$(LEVEL).unscanned

eco-own-checks:
	cat scripts/clock_gating_exceptions.txt $(ECO_SOURCE)/$(LEVEL).gating > $(ECO_GATING_EXCEPTIONS)
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_LAYOUT)/final.def --netlist $(SYNTH_NETLIST) \
	  --chains $(ECO_LAYOUT)/scan_chains.txt --settings flow/settings.tcl \
	  --south flow/south_pins.txt --west flow/west_pins.txt \
	  --changes $(ECO_LIST) --unscanned $(ECO_UNSCANNED)
	$(MAKE) spare-reach SPARE_REACH_DEF=$(ECO_LAYOUT)/final.def SPARE_CHANGES=$(ECO_LIST) SPARE_REACH_FLAGS=--report-only
	$(MAKE) layout-vt-share LAYOUT_VT_NETLIST=$(ECO_LAYOUT)/final.v
	$(MAKE) layout-clocks $(ECO_MADE) LAYOUT_DIR=$(ECO_LAYOUT)
	$(PYTHON) scripts/clock_targets.py $(ECO_LAYOUT)/reports/clock_report.txt
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_LAYOUT)/final.v SCAN_CHAINS=$(ECO_LAYOUT)/scan_chains.txt \
	  DFT_DIR=$(ECO_ROOT)/dft
	$(MAKE) -C $(ECO_COPY) xcheck LEVEL=$(LEVEL)
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(ECO_LAYOUT)/final.v DFT_DIR=$(ECO_ROOT)/dft
	$(MAKE) clock-gating CLOCK_GATING_NETLIST=$(ECO_LAYOUT)/final.v \
	  CLOCK_GATING_EXCEPTIONS=$(ECO_GATING_EXCEPTIONS) SPARE_CHANGES=$(ECO_LIST)

# ----------------------------------------------------------------------------
# Reports for the top
# ----------------------------------------------------------------------------

# Masks that differ from the base, the change's wires near the clock trunks,
# timing of touched and untouched paths against the base's sign-off, and
# margins by unit
ECO_BASE_SIGNOFF ?= build/signoff/$(LEVEL)

eco-reports:
	@mkdir -p $(ECO_REPORTS)
	$(GDS_PYTHON) scripts/compare_gds_layers.py --base $(ECO_BASE)/final.gds --new $(ECO_LAYOUT)/final.gds \
	  --top $(DESIGN) --out $(ECO_REPORTS)/masks.txt
	$(PYTHON) scripts/trunk_spacing.py --def $(ECO_LAYOUT)/final.def --nets $(ECO_LAYOUT)/changed_nets.txt \
	  --lef $(TECH_LEF) > $(ECO_REPORTS)/trunks.txt
	$(PYTHON) scripts/trunk_loads.py --def $(ECO_LAYOUT)/final.def --base-spef $(ECO_BASE)/final.spef \
	  --new-spef $(ECO_LAYOUT)/final.spef >> $(ECO_REPORTS)/trunks.txt
	$(PYTHON) scripts/compare_eco_timing.py --base-signoff $(ECO_BASE_SIGNOFF) --eco-signoff $(ECO_ROOT)/signoff \
	  --changed-nets $(ECO_LAYOUT)/changed_nets.txt --netlist $(ECO_LAYOUT)/final.v \
	  --liberty $(SLOW_ALL_LIBS) $(MACRO_LIBS) --out $(ECO_REPORTS)/timing.txt
	$(MAKE) margins SIGNOFF_TIMING=$(ECO_ROOT)/signoff/timing/func BUILD=$(ECO_ROOT)
	cat $(ECO_REPORTS)/masks.txt $(ECO_REPORTS)/trunks.txt $(ECO_REPORTS)/timing.txt

# ----------------------------------------------------------------------------
# Checksums for the repeat
# ----------------------------------------------------------------------------

eco-sums:
	cd $(ECO_ROOT) && md5sum layout/final.def layout/final.gds layout/final.v layout/final.spef \
	  $(addprefix handoff/$(HANDOFF_NAME)_$(ECO_NAME),.gds .lef _ss.lib _ff.lib .v .spef) \
	  copy/build/$(LEVEL)/synth/cd_tracker.v > MD5SUMS
	cat $(ECO_ROOT)/MD5SUMS

eco-clean:
	rm -rf $(ECO_ROOT)

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# A change of the frozen tree that breaks the patch fails at landing: the
# patch is applied to a copy, whose model checks run once and whose bench
# runs at each CI level. The grade's copy would be the block's RTL with the
# same patch.
ECO_CI_COPY := build/eco/ci_$(ECO_NAME)

eco-ci:
	rm -rf $(ECO_CI_COPY)
	eco/make_copy.sh $(ECO_SOURCE)/$(ECO_NAME).patch $(ECO_CI_COPY)
	$(MAKE) -C $(ECO_CI_COPY) model-checks
	$(foreach level,$(CI_LEVELS),$(MAKE) -C $(ECO_CI_COPY) bench LEVEL=$(level) BENCH_CHECKS=design,bench &&) true

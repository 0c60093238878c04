# ----------------------------------------------------------------------------
# drill.mk : the metal-only drill change on the block
# ----------------------------------------------------------------------------

# The drill is a change of the block, made on a copy of the project with
# tests/drill/drill.patch, laid by the change list on the block's routed
# database, and signed off in the copy. The bench of the changed RTL is also
# run on the base layout, where it must fail.
DRILL_DIR     := build/drill
DRILL_COPY    := $(DRILL_DIR)/copy
DRILL_CHANGES := tests/drill/changes.txt
DRILL_BASE    := build/cd_tracker/layout
DRILL_JOBS    ?= $(SIGNOFF_JOBS)
DRILL_FLAGS   ?=

.PHONY: drill drill-copy drill-layout drill-signoff drill-base-bench drill-clean

drill:
	$(MAKE) drill-layout
	status=0; \
	$(MAKE) drill-signoff || status=1; \
	$(MAKE) drill-base-bench || status=1; \
	exit $$status

drill-copy:
	rm -rf $(DRILL_COPY)
	tests/drill/make_copy.sh $(DRILL_COPY)
	cp tests/drill/cd_tracker_drill.toml $(DRILL_COPY)/signoff/
	$(MAKE) -C $(DRILL_COPY) synth LEVEL=cd_tracker

drill-layout: drill-copy
	$(MAKE) layout-gds LEVEL=cd_tracker
	$(MAKE) metal-eco LEVEL=cd_tracker ECO_BASE_DIR=$(DRILL_BASE) ECO_CHANGES=$(DRILL_CHANGES) \
	  ECO_DIR=$(DRILL_DIR)/layout
	mkdir -p $(DRILL_COPY)/build/base $(DRILL_COPY)/build/eco
	cp $(DRILL_BASE)/final.def $(DRILL_BASE)/final.gds $(DRILL_COPY)/build/base/
	cp $(DRILL_DIR)/layout/final.def $(DRILL_DIR)/layout/final.gds $(DRILL_COPY)/build/eco/

drill-signoff:
	cd $(DRILL_COPY) && signoff run signoff/cd_tracker_drill.toml -j $(DRILL_JOBS) $(DRILL_FLAGS) \
	  --out ../signoff

drill-base-bench:
	cd $(DRILL_COPY) && { signoff run signoff/cd_tracker_drill.toml --only gatesim -D layout=base \
	  -j $(DRILL_JOBS) --out ../signoff_base || true; }
	$(PYTHON) tests/drill/expect_failure.py --report $(DRILL_DIR)/signoff_base/report.json --check gatesim

drill-clean:
	rm -rf $(DRILL_DIR)

# ============================================================================
# Makefile  Flint-DET build from RTL through placement
# ============================================================================

DESIGN          := flint_det
BUILD_DIR       := build/$(DESIGN)
LOG_DIR         := $(BUILD_DIR)/logs
MODES           := wide narrow shift
SYNTH_PERIOD_PS := 1250
RTL_FILES       := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))')

OPENROAD := openroad -no_init -exit
YOSYS    := yosys -c

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
export DESIGN BUILD_DIR RTL_FILES SYNTH_PERIOD_PS

FLOW_COMMON := flow/platform.tcl flow/session.tcl
CONSTRAINTS := constraints/flint_det.tcl $(foreach mode,$(MODES),constraints/$(mode).sdc)

# ============================================================================
# Stage rule
# ============================================================================

# A stage runs again only when the content of its inputs changes: its stamp
# holds the hash of its input files, its settings and the stamp of the stage
# before it, so dates play no part.
# $(1) target, $(2) stage before it, $(3) input files, $(4) settings,
# $(5) checkpoint written, $(6) command
define stage
.PHONY: $(1)
$(1): $(2)
	@mkdir -p $(LOG_DIR)
	@inputs=$$$$( { echo "$(4)"; cat $(3) $(if $(2),$(BUILD_DIR)/$(2).stamp); } | sha256sum | cut -c1-64 ); \
	if [ -f $(5) ] && [ "$$$$(cat $(BUILD_DIR)/$(1).stamp 2>/dev/null)" = "$$$$inputs" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(BUILD_DIR)/$(1).stamp; \
		echo "$(1): running, log in $(LOG_DIR)/$(1).log"; \
		start=$$$$(date +%s); \
		if ! $(6) > $(LOG_DIR)/$(1).log 2>&1; then tail -25 $(LOG_DIR)/$(1).log; echo "$(1): FAILED"; exit 1; fi; \
		echo "$(1): done in $$$$(( $$$$(date +%s) - start )) s"; \
		echo "$$$$inputs" > $(BUILD_DIR)/$(1).stamp; \
	fi
endef

# ============================================================================
# Stages
# ============================================================================

$(eval $(call stage,synth,,flow/synth.tcl flow/platform.tcl $(RTL_FILES),$(RTL_FILES) $(SYNTH_PERIOD_PS),$(BUILD_DIR)/1_synth.v,$(YOSYS) flow/synth.tcl))
$(eval $(call stage,floorplan,synth,flow/floorplan.tcl flow/check_macros.tcl $(FLOW_COMMON),,$(BUILD_DIR)/2_floorplan.odb,$(OPENROAD) flow/floorplan.tcl))
$(eval $(call stage,scan,floorplan,flow/scan.tcl $(FLOW_COMMON),,$(BUILD_DIR)/3_scan.odb,$(OPENROAD) flow/scan.tcl))
$(eval $(call stage,pdn,scan,flow/pdn.tcl flow/check_supplies.tcl $(FLOW_COMMON),,$(BUILD_DIR)/4_pdn.odb,$(OPENROAD) flow/pdn.tcl))
$(eval $(call stage,global_place,pdn,flow/global_place.tcl $(FLOW_COMMON) $(CONSTRAINTS),,$(BUILD_DIR)/5_global_place.odb,$(OPENROAD) flow/global_place.tcl))
$(eval $(call stage,detail_place,global_place,flow/detail_place.tcl $(FLOW_COMMON) $(CONSTRAINTS),,$(BUILD_DIR)/6_detail_place.odb,$(OPENROAD) flow/detail_place.tcl))

# Timing of each mode at the slow corner, after either placement stage
# $(1) stage target, $(2) checkpoint, $(3) mode
define timing
$(eval $(call stage,timing-$(1)-$(3),$(1),flow/report_timing.tcl $(FLOW_COMMON) $(CONSTRAINTS),$(3),$(BUILD_DIR)/timing_$(2)_$(3).json,STAGE=$(2) MODE=$(3) $(OPENROAD) flow/report_timing.tcl))
endef
$(foreach mode,$(MODES),$(eval $(call timing,global_place,5_global_place,$(mode))))
$(foreach mode,$(MODES),$(eval $(call timing,detail_place,6_detail_place,$(mode))))

# ============================================================================
# Goals
# ============================================================================

.PHONY: place ci-place check-floorplan-global check-floorplan-place units clean

# Cell count and area of each unit, kept with the runs
units: synth
	@{ echo "# Written by flow/synth.tcl through make units"; cat $(BUILD_DIR)/synth_units.csv; } > runs/synth_units.csv
	@column -s, -t runs/synth_units.csv

place: detail_place $(foreach mode,$(MODES),timing-detail_place-$(mode)) check-floorplan-place

# CI: the flow through global placement, which stops on an unconstrained
# endpoint, a name in the constraints that matches nothing, an illegal macro
# or an unconnected supply pin, then the floorplan and scan targets
ci-place: global_place $(foreach mode,$(MODES),timing-global_place-$(mode)) check-floorplan-global

check-floorplan-global: global_place
	$(OPENROAD) -python scripts/check_floorplan.py --global $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/5_global_place.odb

check-floorplan-place: detail_place
	$(OPENROAD) -python scripts/check_floorplan.py $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/6_detail_place.odb

clean:
	rm -rf $(BUILD_DIR)

# ============================================================================
# Clock tree, routing and final views
# ============================================================================

include flow/backend.mk
include flow/views.mk

# ============================================================================
# Tests and sign-off
# ============================================================================

SIGNOFF_CONFIG := signoff/flint_det.toml

.PHONY: model-tests clock-tests system-tests states-tests scan-tests mutant-checks ci ci-function ci-layout signoff

model-tests:
	python3 model/test_model.py

clock-tests:
	python3 tests/clock/run_clock_tests.py

system-tests:
	python3 tests/system/run_system_tests.py

# The bench's runs at 8 and 16 trellis states, on cases the model writes
states-tests:
	python3 tests/states/run_states.py

# The equivalence proof of mutant 17, the schedule proofs and checks behind
# mutants 8 and 92, each with its planted failures
mutant-checks:
	tests/mutants/prove_chan_est.sh build/mut/chan_est
	tests/mutants/prove_op_word.sh build/mut/op_word
	tests/mutants/prove_hold_order.sh build/mut/hold_order
	python3 tests/mutants/run_schedule_checks.py --out build/mut/schedule

# Shift through every chain of the placed netlist
scan-tests: detail_place
	python3 tests/scan/run_scan_tests.py

# CI: lock, design, bench and mutants with the own simulations, beside the
# flow through placement with the floorplan checks of the global and the
# legal placement, the scan shift and the early sign-off run on the placed
# database. The two run as two jobs.
ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function: model-tests clock-tests system-tests states-tests mutant-checks
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-layout: ci-place check-floorplan-place scan-tests
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/5_global_place.odb

# The full rebuild with the own scripts and sign-off, outside CI
# SIGNOFF_FLAGS passes --record or --release to the sign-off run
signoff: final check-floorplan-place clock-targets-cts check-views compare-models scan-tests
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

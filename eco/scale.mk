# ============================================================================
# scale.mk  Release 1.1 ECO on the release 1.0 database
# ============================================================================

# Included by the Makefile after views.mk. The ECO works in a folder of its
# own under the flow's build folder and reads the 1.0 database there.

SCALE_DIR     := $(BUILD_DIR)/scale
SCALE_SRC     := $(SCALE_DIR)/src
SCALE_CONFIG  := signoff/flint_det_scale.toml
SCALE_SOURCES := design.json $(shell find rtl models tb tests model -type f | sort)

# ============================================================================
# Patched copy of the sources
# ============================================================================

$(eval $(call stage,scale-source,,eco/source.sh eco/scale.patch $(SCALE_SOURCES),$(SCALE_SRC),$(SCALE_SRC)/design.json,eco/source.sh $(SCALE_SRC) eco/scale.patch))

# ============================================================================
# Patched netlist
# ============================================================================

# The patched RTL through the 1.0 synthesis script, into the ECO folder
SCALE_RTL := $(addprefix $(SCALE_SRC)/,$(RTL_FILES))

$(eval $(call stage,scale-synth,scale-source,flow/synth.tcl flow/platform.tcl,$(SYNTH_PERIOD_PS),$(SCALE_DIR)/1_synth.v,BUILD_DIR=$(SCALE_DIR) RTL_FILES="$(SCALE_RTL)" $(YOSYS) flow/synth.tcl))

# ============================================================================
# ECO steps on the 1.0 database
# ============================================================================

# Each step reads the checkpoint before it in the ECO folder; the first
# reads final.odb of the 1.0 flow, whose stamp joins its inputs.
SCALE_RUN    := BUILD_DIR=$(SCALE_DIR) BASE_DIR=$(BUILD_DIR)
SCALE_COMMON := $(FLOW_COMMON) $(CONSTRAINTS)

scale-cone: finish
$(eval $(call stage,scale-cone,scale-synth,eco/cone.tcl $(FLOW_COMMON) $(BUILD_DIR)/finish.stamp,cone,$(SCALE_DIR)/2_cone.odb,$(SCALE_RUN) $(OPENROAD) eco/cone.tcl))
$(eval $(call stage,scale-place,scale-cone,eco/place.tcl $(SCALE_COMMON),place,$(SCALE_DIR)/3_place.odb,$(SCALE_RUN) $(OPENROAD) eco/place.tcl))
# ECO_ROUTE=fixed (default) reroutes the marked nets in the database with
# every clock wire made FIXED, so the detailed router leaves the clock tree's
# wires as 1.0 has them; ECO_ROUTE=plain (runs eco-scale, eco-scale-fresh)
# lets it move parts of clock nets; ECO_ROUTE=held (trial,
# runs/eco-held-route.rst) routes around the clock wires held as special
# wires in a scratch session
ECO_ROUTE   ?= fixed
SCALE_ROUTE := eco/route.sh eco/route.tcl eco/route_held.tcl eco/wires.tcl $(SCALE_COMMON)
$(eval $(call stage,scale-route,scale-place,$(SCALE_ROUTE),3_place 4_route $(ECO_ROUTE),$(SCALE_DIR)/4_route.odb,SOURCE=3_place TARGET=4_route ECO_ROUTE=$(ECO_ROUTE) $(SCALE_RUN) OPENROAD="$(OPENROAD)" sh eco/route.sh))

# Repair of each mode, parasitics read before constraints
$(eval $(call stage,scale-repair-wide,scale-route,eco/repair.tcl $(SCALE_COMMON),wide,$(SCALE_DIR)/5_wide.odb,PASS=wide $(SCALE_RUN) $(OPENROAD) eco/repair.tcl))
$(eval $(call stage,scale-repair-narrow,scale-repair-wide,eco/repair.tcl $(SCALE_COMMON),narrow,$(SCALE_DIR)/5_narrow.odb,PASS=narrow $(SCALE_RUN) $(OPENROAD) eco/repair.tcl))
$(eval $(call stage,scale-repair-shift,scale-repair-narrow,eco/repair.tcl $(SCALE_COMMON),shift,$(SCALE_DIR)/5_shift.odb,PASS=shift $(SCALE_RUN) $(OPENROAD) eco/repair.tcl))
$(eval $(call stage,scale-reroute,scale-repair-shift,$(SCALE_ROUTE),5_shift 6_route $(ECO_ROUTE),$(SCALE_DIR)/6_route.odb,SOURCE=5_shift TARGET=6_route ECO_ROUTE=$(ECO_ROUTE) $(SCALE_RUN) OPENROAD="$(OPENROAD)" sh eco/route.sh))

# Fill, final views and GDS, then the timing of each mode
$(eval $(call stage,scale-finish,scale-reroute,eco/finish.tcl $(FLOW_COMMON),finish,$(SCALE_DIR)/final.gds,$(SCALE_RUN) $(OPENROAD) eco/finish.tcl))

# $(1) mode
define scale_timing
$(eval $(call stage,scale-timing-$(1),scale-finish,eco/report.tcl $(SCALE_COMMON),$(1),$(SCALE_DIR)/final_$(1).json,MODE=$(1) $(SCALE_RUN) $(OPENROAD) eco/report.tcl))
endef
$(foreach mode,$(MODES),$(eval $(call scale_timing,$(mode))))

# ============================================================================
# Hand-off views of 1.1
# ============================================================================

SCALE_VIEWS     := $(SCALE_DIR)/views
SCALE_VIEWS_RUN := BUILD_DIR=$(SCALE_DIR) VIEWS_DIR=$(SCALE_VIEWS) VIEWS_SOURCE=final

$(eval $(call stage,scale-views-abstract,scale-finish,$(VIEWS_INPUTS),abstract,$(SCALE_VIEWS)/$(DESIGN).lef,PASS=abstract $(SCALE_VIEWS_RUN) $(OPENROAD) flow/views.tcl))

# $(1) mode, $(2) corner
define scale_liberty_view
$(eval $(call stage,scale-views-liberty-$(1)-$(2),scale-finish,$(VIEWS_INPUTS),liberty $(1) $(2),$(SCALE_VIEWS)/$(DESIGN)_$(1)_$(2)_early.lib,PASS=liberty MODE=$(1) CORNER=$(2) $(SCALE_VIEWS_RUN) $(OPENROAD) flow/views.tcl))
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call scale_liberty_view,$(mode),$(corner)))))

# Constraints with the parasitics read first
# $(1) mode
define scale_constraint_view
$(eval $(call stage,scale-views-sdc-$(1),scale-finish,eco/constraints.tcl $(SCALE_COMMON),$(1),$(SCALE_VIEWS)/$(DESIGN)_$(1).sdc,MODE=$(1) $(SCALE_VIEWS_RUN) $(OPENROAD) eco/constraints.tcl))
endef
$(foreach mode,$(MODES),$(eval $(call scale_constraint_view,$(mode))))

.PHONY: scale scale-views scale-views-commit scale-check-views scale-compare-models

scale: scale-finish $(foreach mode,$(MODES),scale-timing-$(mode))

scale-views: scale-views-abstract $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),scale-views-liberty-$(mode)-$(corner))) $(foreach mode,$(MODES),scale-views-sdc-$(mode))
	@mkdir -p $(SCALE_VIEWS)
	cp $(SCALE_DIR)/final.gds $(SCALE_VIEWS)/$(DESIGN).gds
	cp $(SCALE_DIR)/final.spef $(SCALE_VIEWS)/$(DESIGN).spef
	@ls -l $(SCALE_VIEWS)

# The views that the repository keeps for 1.1, beside those of 1.0
scale-views-commit: scale-views
	@mkdir -p views/1.1
	@rm -f views/1.1/*
	cp $(foreach view,$(COMMITTED_VIEWS),$(SCALE_VIEWS)/$(view)) views/1.1/
	@ls -l views/1.1

scale-check-views: scale-views $(foreach mode,$(MODES),scale-timing-$(mode))
	PASS=models BUILD_DIR=$(SCALE_DIR) $(OPENROAD) scripts/check_views.tcl > $(LOG_DIR)/scale-check-views-models.log 2>&1 || { grep -E '^(PASS|FAIL|Error)' $(LOG_DIR)/scale-check-views-models.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(LOG_DIR)/scale-check-views-models.log
	@for mode in $(MODES); do \
		PASS=constraints MODE=$$mode BUILD_DIR=$(SCALE_DIR) $(OPENROAD) scripts/check_views.tcl > $(LOG_DIR)/scale-check-views-$$mode.log 2>&1 || { grep -E '^(PASS|FAIL|Error)' $(LOG_DIR)/scale-check-views-$$mode.log; exit 1; }; \
		grep -E '^(PASS|FAIL)' $(LOG_DIR)/scale-check-views-$$mode.log; \
	done

scale-compare-models: scale-views
	@rm -rf $(SCALE_DIR)/compare
	@for mode in $(MODES); do for corner in $(CORNERS); do for view in netlist model; do \
		echo "scale-compare-models: $$view, $$mode at $$corner"; \
		PASS=$$view MODE=$$mode CORNER=$$corner BUILD_DIR=$(SCALE_DIR) $(STA) scripts/compare_models.tcl > $(LOG_DIR)/scale-compare-$$view-$$mode-$$corner.log 2>&1 || { tail -5 $(LOG_DIR)/scale-compare-$$view-$$mode-$$corner.log; exit 1; }; \
	done; done; done
	PASS=compare BUILD_DIR=$(SCALE_DIR) $(STA) scripts/compare_models.tcl 2>&1 | tee $(LOG_DIR)/scale-compare-models.log

# ============================================================================
# Own checks and sign-off of 1.1
# ============================================================================

.PHONY: scale-checks signoff-scale

# Floorplan, clock targets, cell mix and scan shift on the ECO database,
# the views read back and compared, the rate-switch simulation of the
# patched RTL, the schedule checks and proof behind the surviving mutants,
# and every clock wire compared with 1.0's
scale-checks: scale scale-check-views scale-compare-models scale-system-tests scale-schedule-checks scale-mutant-proof scale-clock-wires
	$(OPENROAD) -python scripts/check_floorplan.py $(BUILD_DIR)/2_floorplan.odb $(SCALE_DIR)/final.odb
	CLOCK_DB=$(SCALE_DIR)/final.odb $(OPENROAD) scripts/clock_targets.tcl
	$(OPENROAD) -python scripts/cell_mix.py $(SCALE_DIR)/1_synth.v $(BUILD_DIR)/2_floorplan.odb $(SCALE_DIR)/final.odb
	python3 tests/scan/run_scan_tests.py --netlist $(SCALE_DIR)/final.v --build build/scan_scale

# The 1.0 rebuild with its own scripts and sign-off, then the ECO, its own
# scripts and the sign-off of 1.1, recorded. Four steps, so that no two
# detailed routes, and no sign-off run and a detailed route, go side by side
# (a detailed route takes up to 29 GB of the machine's 48, and a sign-off
# run beside one was killed for memory):
#   1. the 1.0 flow to its final database;
#   2. the ECO's stages beside the 1.0 views;
#   3. the 1.0 own checks and sign-off beside the 1.1 views and own checks;
#   4. the sign-off of 1.1, recorded.
# Each step's make runs at most two jobs; each job keeps its 8 threads.
signoff-scale:
	$(MAKE) final
	$(MAKE) -j2 scale-finish views
	$(MAKE) -j2 signoff scale-checks
	signoff run $(SCALE_CONFIG) --record

# ============================================================================
# Clock wires
# ============================================================================

.PHONY: scale-clock-wires

# Every clock net of the ECO's final database has the wires of 1.0's. It
# fails after the plain route (ECO_ROUTE=plain), which moves parts of clock
# nets.
scale-clock-wires: scale-finish
	ECO=$(SCALE_DIR)/final.odb BASE=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/compare_clock_wires.tcl 2>&1 | tee $(LOG_DIR)/scale-clock-wires.log | grep -E '^(Clock|Signal|PASS|FAIL)'; \
		grep -qx PASS $(LOG_DIR)/scale-clock-wires.log

# ============================================================================
# Layout picture
# ============================================================================

.PHONY: scale-picture

# The routed layout of 1.1 with the cells that the ECO added in red
scale-picture: scale-finish
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(SCALE_DIR)/final.def -rd png=runs/img/layout_scale.png \
		-rd show=M3,M4,M5 -rd marks=$(SCALE_DIR)/eco_cells.txt

# ============================================================================
# Frozen-placement exceptions
# ============================================================================

.PHONY: scale-except

# The removed cells into the except list of the 1.1 configuration
scale-except: scale-cone
	python3 eco/except.py $(SCALE_DIR)/cone_removed.txt $(SCALE_CONFIG)

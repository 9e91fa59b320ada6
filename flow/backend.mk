# ============================================================================
# backend.mk  Clock tree, routing and final views after placement
# ============================================================================

# Included by the Makefile, whose stage rule, variables and detail_place
# stage it builds on.

BACKEND_COMMON := $(FLOW_COMMON) $(CONSTRAINTS)

# ============================================================================
# Clock tree
# ============================================================================

# The trunk and register tree first, then timing repair in each mode, each
# pass in a session of its own
$(eval $(call stage,cts_tree,detail_place,flow/cts.tcl $(BACKEND_COMMON),tree,$(BUILD_DIR)/7_cts_tree.odb,PASS=tree $(OPENROAD) flow/cts.tcl))
$(eval $(call stage,cts_wide,cts_tree,flow/cts.tcl $(BACKEND_COMMON),wide,$(BUILD_DIR)/7_cts_wide.odb,PASS=wide $(OPENROAD) flow/cts.tcl))
$(eval $(call stage,cts_narrow,cts_wide,flow/cts.tcl $(BACKEND_COMMON),narrow,$(BUILD_DIR)/7_cts_narrow.odb,PASS=narrow $(OPENROAD) flow/cts.tcl))
$(eval $(call stage,cts,cts_narrow,flow/cts.tcl $(BACKEND_COMMON),shift,$(BUILD_DIR)/7_cts.odb,PASS=shift $(OPENROAD) flow/cts.tcl))

# ============================================================================
# Routing
# ============================================================================

$(eval $(call stage,global_route,cts,flow/route.tcl $(BACKEND_COMMON),global,$(BUILD_DIR)/8_global_route.odb,PASS=global $(OPENROAD) flow/route.tcl))
$(eval $(call stage,detail_route,global_route,flow/route.tcl $(BACKEND_COMMON),detail,$(BUILD_DIR)/8_route.odb,PASS=detail $(OPENROAD) flow/route.tcl))

# ============================================================================
# Timing repair on the routed database
# ============================================================================

# Extraction, repair in each functional mode on extracted wires, then one
# reroute of the changed nets, then the timing of each mode on a fresh
# extraction
$(eval $(call stage,eco_extract,detail_route,flow/eco.tcl $(BACKEND_COMMON),extract,$(BUILD_DIR)/8_route.spef,PASS=extract $(OPENROAD) flow/eco.tcl))
$(eval $(call stage,eco_wide,eco_extract,flow/eco.tcl $(BACKEND_COMMON),wide,$(BUILD_DIR)/8_eco_wide.odb,PASS=wide $(OPENROAD) flow/eco.tcl))
$(eval $(call stage,eco_narrow,eco_wide,flow/eco.tcl $(BACKEND_COMMON),narrow,$(BUILD_DIR)/8_eco_narrow.odb,PASS=narrow $(OPENROAD) flow/eco.tcl))
$(eval $(call stage,eco,eco_narrow,flow/eco.tcl $(BACKEND_COMMON),route,$(BUILD_DIR)/8_eco.odb,PASS=route $(OPENROAD) flow/eco.tcl))

# Threshold swaps on the setup misses that the reroute leaves, on the
# routed wires
$(eval $(call stage,eco_swap,eco,flow/eco_swap.tcl $(BACKEND_COMMON),swap,$(BUILD_DIR)/8_eco_swap.odb,$(OPENROAD) flow/eco_swap.tcl))

# Load split of the nets over the slew limit on the routed wires, and a
# reroute of the nets it changes
$(eval $(call stage,eco_split,eco_swap,flow/eco_split.tcl $(BACKEND_COMMON),split,$(BUILD_DIR)/8_eco_split.odb,$(OPENROAD) flow/eco_split.tcl))

# $(1) mode
define eco_timing
$(eval $(call stage,timing-eco-$(1),eco,flow/eco.tcl $(BACKEND_COMMON),check $(1),$(BUILD_DIR)/8_eco_$(1).json,PASS=check MODE=$(1) $(OPENROAD) flow/eco.tcl))
endef
$(foreach mode,$(MODES),$(eval $(call eco_timing,$(mode))))

# ============================================================================
# Final views and reports
# ============================================================================

$(eval $(call stage,finish,eco_split,flow/finish.tcl $(BACKEND_COMMON),write,$(BUILD_DIR)/final.gds,PASS=write $(OPENROAD) flow/finish.tcl))

# $(1) mode
define final_timing
$(eval $(call stage,timing-final-$(1),finish,flow/finish.tcl $(BACKEND_COMMON),report $(1),$(BUILD_DIR)/final_$(1).json,PASS=report MODE=$(1) $(OPENROAD) flow/finish.tcl))
endef
$(foreach mode,$(MODES),$(eval $(call final_timing,$(mode))))

# ============================================================================
# Targets the sign-off command does not measure
# ============================================================================

.PHONY: clock-targets-cts clock-targets-final cell-mix route final

clock-targets-cts: cts
	CLOCK_DB=$(BUILD_DIR)/7_cts.odb $(OPENROAD) scripts/clock_targets.tcl

clock-targets-final: finish
	CLOCK_DB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/clock_targets.tcl

cell-mix: finish
	$(OPENROAD) -python scripts/cell_mix.py $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/final.odb

# ============================================================================
# Goals
# ============================================================================

route: detail_route clock-targets-cts

final: finish $(foreach mode,$(MODES),timing-eco-$(mode) timing-final-$(mode)) clock-targets-final cell-mix

# ============================================================================
# views.mk  Hand-off views for the modem top
# ============================================================================

# Included by the Makefile after backend.mk, whose finish stage writes the
# final database, its parasitics and the GDS.

VIEWS_DIR    := $(BUILD_DIR)/views
VIEWS_SOURCE := final
VIEWS_INPUTS := flow/views.tcl $(FLOW_COMMON) $(CONSTRAINTS)
VIEWS_RUN    := VIEWS_DIR=$(VIEWS_DIR) VIEWS_SOURCE=$(VIEWS_SOURCE)
CORNERS      := SS FF
MODELS       := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(DESIGN)_$(mode)_$(corner) $(DESIGN)_$(mode)_$(corner)_early))

# ============================================================================
# Abstract, netlists and pin order
# ============================================================================

$(eval $(call stage,views-abstract,finish,$(VIEWS_INPUTS),abstract $(VIEWS_RUN),$(VIEWS_DIR)/$(DESIGN).lef,PASS=abstract $(VIEWS_RUN) $(OPENROAD) flow/views.tcl))

# ============================================================================
# Liberty, one mode and one corner a session
# ============================================================================

# Each session writes the late model and its early twin
# $(1) mode, $(2) corner
define liberty_view
$(eval $(call stage,views-liberty-$(1)-$(2),finish,$(VIEWS_INPUTS),liberty $(1) $(2) $(VIEWS_RUN),$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2)_early.lib,PASS=liberty MODE=$(1) CORNER=$(2) $(VIEWS_RUN) $(OPENROAD) flow/views.tcl))
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call liberty_view,$(mode),$(corner)))))

# ============================================================================
# Constraints, one mode a session
# ============================================================================

# $(1) mode
define constraint_view
$(eval $(call stage,views-sdc-$(1),finish,$(VIEWS_INPUTS),constraints $(1) $(VIEWS_RUN),$(VIEWS_DIR)/$(DESIGN)_$(1).sdc,PASS=constraints MODE=$(1) $(VIEWS_RUN) $(OPENROAD) flow/views.tcl))
endef
$(foreach mode,$(MODES),$(eval $(call constraint_view,$(mode))))

# ============================================================================
# Layout and parasitics as finish wrote them
# ============================================================================

.PHONY: views-layout views

views-layout: finish
	@mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/$(VIEWS_SOURCE).gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(BUILD_DIR)/$(VIEWS_SOURCE).spef $(VIEWS_DIR)/$(DESIGN).spef

views: views-abstract $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),views-liberty-$(mode)-$(corner))) $(foreach mode,$(MODES),views-sdc-$(mode)) views-layout
	@ls -l $(VIEWS_DIR)

# ============================================================================
# Read back
# ============================================================================

.PHONY: check-views compare-models

# The abstract and models against the pin list, and each mode's written
# constraints against the slack of the final reports
check-views: views $(foreach mode,$(MODES),timing-final-$(mode))
	PASS=models $(OPENROAD) scripts/check_views.tcl > $(LOG_DIR)/check-views-models.log 2>&1 || { grep -E '^(PASS|FAIL|Error)' $(LOG_DIR)/check-views-models.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(LOG_DIR)/check-views-models.log
	@for mode in $(MODES); do \
		PASS=constraints MODE=$$mode $(OPENROAD) scripts/check_views.tcl > $(LOG_DIR)/check-views-$$mode.log 2>&1 || { grep -E '^(PASS|FAIL|Error)' $(LOG_DIR)/check-views-$$mode.log; exit 1; }; \
		grep -E '^(PASS|FAIL)' $(LOG_DIR)/check-views-$$mode.log; \
	done

# Each model and the netlist with its parasitics timed at a top in the same
# port context, then the worst slack of each port group compared. OpenSTA
# runs them, on the flow's 8 threads.
STA := sta -no_init -no_splash -threads 8 -exit

compare-models: views
	@rm -rf $(BUILD_DIR)/compare
	@for mode in $(MODES); do for corner in $(CORNERS); do for view in netlist model; do \
		echo "compare-models: $$view, $$mode at $$corner"; \
		PASS=$$view MODE=$$mode CORNER=$$corner $(STA) scripts/compare_models.tcl > $(LOG_DIR)/compare-$$view-$$mode-$$corner.log 2>&1 || { tail -5 $(LOG_DIR)/compare-$$view-$$mode-$$corner.log; exit 1; }; \
	done; done; done
	PASS=compare $(STA) scripts/compare_models.tcl 2>&1 | tee $(LOG_DIR)/compare-models.log

# ============================================================================
# Committed views
# ============================================================================

.PHONY: views-commit

# The views that the repository keeps, refreshed from the build: abstract,
# timing models, constraints and pin order. GDS, SPEF and netlists stay in
# the build folder.
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN).pins.csv $(foreach mode,$(MODES),$(DESIGN)_$(mode).sdc) $(foreach model,$(MODELS),$(model).lib)

views-commit: views
	@mkdir -p views
	@find views -maxdepth 1 -type f -delete
	cp $(foreach view,$(COMMITTED_VIEWS),$(VIEWS_DIR)/$(view)) views/
	@ls -l views

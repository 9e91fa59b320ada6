# ============================================================================
# function.mk  Tests of the release 1.1 function on the patched copy
# ============================================================================

# Included by the Makefile after scale.mk, whose SCALE_SRC and SCALE_CONFIG
# name the patched copy and its sign-off configuration

.PHONY: scale-model-tests scale-system-tests scale-ci

scale-model-tests: scale-source
	python3 $(SCALE_SRC)/model/test_model.py

# The runner takes its root from its own place, so it simulates the copy's
# RTL against the copy's cases and builds under the copy
scale-system-tests: scale-source
	python3 $(SCALE_SRC)/tests/system/run_system_tests.py

# CI: design and bench on the copy, and the planted cross faults
scale-ci: scale-source scale-model-tests
	signoff run $(SCALE_CONFIG) --only design,bench,faults --out build/signoff/ci_scale

# The proofs behind the surviving mutants on the patched copy (run from the
# copy's root, since the scripts read rtl/ there)
.PHONY: scale-mutant-proof
scale-mutant-proof: scale-source
	cd $(SCALE_SRC) && tests/mutants/prove_chan_est.sh $(CURDIR)/build/mut/scale_chan_est
	cd $(SCALE_SRC) && tests/mutants/prove_op_word.sh $(CURDIR)/build/mut/scale_op_word
	cd $(SCALE_SRC) && tests/mutants/prove_hold_order.sh $(CURDIR)/build/mut/scale_hold_order

# The schedule checks behind the surviving mutants, on the patched copy
.PHONY: scale-schedule-checks
scale-schedule-checks: scale-source
	python3 $(SCALE_SRC)/tests/mutants/run_schedule_checks.py --out build/mut/scale_schedule

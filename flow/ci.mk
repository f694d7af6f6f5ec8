# CONTINUOUS INTEGRATION
CI_PLACED_ODB ?= $(BUILD_DIR)/4_1_global.odb
CI_FLOORPLAN_ODB ?= $(BUILD_DIR)/2_floorplan.odb
CI_LOG_DIR ?= $(BUILD_DIR)/ci_logs
CI_STEPS = ci-signoff ci-eco1 ci-tests ci-flow ci-early ci-floorplan

.PHONY: ci ci-signoff ci-eco1 ci-tests ci-early ci-floorplan

ci:
	@mkdir -p $(CI_LOG_DIR); \
	passed=0; \
	failed=0; \
	begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step > $(CI_LOG_DIR)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); \
	        echo "PASS  $$step  $$(( $$(date +%s) - start )) s"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "FAIL  $$step  $$(( $$(date +%s) - start )) s, $(CI_LOG_DIR)/$$step.log:"; \
	        tail -n 30 $(CI_LOG_DIR)/$$step.log; \
	    fi; \
	done; \
	echo "total  $$(( $$(date +%s) - begin )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff:
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff_ci

# The ECO's patched sources, with the planted fault in its new logic
ci-eco1: eco1-source
	signoff run signoff/$(DESIGN)_eco1.toml -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants,faults \
	    --out $(BUILD_DIR)/signoff_ci_eco1

ci-tests: four-state controller-sim

ci-early:
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) --early $(CI_PLACED_ODB) --out $(BUILD_DIR)/signoff_early

ci-floorplan:
	PLACED_ODB=$(CI_PLACED_ODB) FLOORPLAN_ODB=$(CI_FLOORPLAN_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# CONTINUOUS INTEGRATION
CI_PLACED_ODB ?= $(BUILD_DIR)/4_1_global.odb
CI_FLOORPLAN_ODB ?= $(BUILD_DIR)/2_floorplan.odb
CI_LOG_DIR ?= $(BUILD_DIR)/ci_logs
CI_STEPS = ci-signoff ci-eco4 ci-tests ci-flow ci-early ci-early-eco4 ci-floorplan

# THREADS
# The sign-off steps, the tests, Release 1.4's early run and the flow run together, ci-eco4
# takes ci-signoff's share when it ends, and ci-early and ci-floorplan take the flow's, so no
# more than 13 threads are asked for on the 15-core build machine.
# The flow keeps the default of 8 because a stage's hash holds the thread count: its
# checkpoints are then those of a release build, and a later make in the same folder
# does not start again from synthesis.
CI_THREADS_ci-signoff = 2
CI_THREADS_ci-eco4 = 2
CI_THREADS_ci-tests = 1
CI_THREADS_ci-flow = 8
CI_THREADS_ci-early = 8
CI_THREADS_ci-early-eco4 = 2
CI_THREADS_ci-floorplan = 1

.PHONY: ci ci-signoff ci-eco4 ci-tests ci-early ci-early-eco4 ci-floorplan

# STEPS SIDE BY SIDE
# A step's log is its target, and the recipe always succeeds so that the other steps go
# on. The verdict is kept in a .result file, and a step without a PASS line in it counts
# as failed.
ci:
	@rm -rf $(CI_LOG_DIR); \
	mkdir -p $(CI_LOG_DIR); \
	begin=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(words $(CI_STEPS)) --output-sync=target \
	    $(CI_STEPS:%=$(CI_LOG_DIR)/%.log); \
	passed=$$(cat $(CI_STEPS:%=$(CI_LOG_DIR)/%.result) 2> /dev/null | grep -c '^PASS '); \
	echo "total  $$(( $$(date +%s) - begin )) s"; \
	echo "$$passed passed, $$(( $(words $(CI_STEPS)) - passed )) failed"; \
	test $$passed -eq $(words $(CI_STEPS))

$(CI_LOG_DIR)/%.log:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $* NUM_THREADS=$(CI_THREADS_$*) > $@ 2>&1; then \
	    echo "PASS  $*  $$(( $$(date +%s) - start )) s" | tee $(CI_LOG_DIR)/$*.result; \
	else \
	    echo "FAIL  $*  $$(( $$(date +%s) - start )) s, $@:" | tee $(CI_LOG_DIR)/$*.result; \
	    tail -n 30 $@; \
	fi

# ci-early and ci-floorplan read the flow's checkpoint, and run after ci-flow whether it
# passed or not
$(CI_LOG_DIR)/ci-early.log $(CI_LOG_DIR)/ci-floorplan.log: $(filter $(CI_LOG_DIR)/ci-flow.log,$(CI_STEPS:%=$(CI_LOG_DIR)/%.log))

# ci-eco4 runs after ci-signoff in the same way
$(CI_LOG_DIR)/ci-eco4.log: $(filter $(CI_LOG_DIR)/ci-signoff.log,$(CI_STEPS:%=$(CI_LOG_DIR)/%.log))

ci-signoff:
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff_ci

# Release 1.4's patched sources, with the planted fault in its new logic
ci-eco4: eco4-source
	signoff run signoff/$(DESIGN)_eco4.toml -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants,faults \
	    --out $(BUILD_DIR)/signoff_ci_eco4

# One simulation after the other, since the step has a single thread
ci-tests:
	@$(MAKE) --no-print-directory four-state
	@$(MAKE) --no-print-directory controller-sim

ci-early:
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) --early $(CI_PLACED_ODB) --out $(BUILD_DIR)/signoff_early

# CI doesn't place Release 1.4, so its early run reads the synthesized netlist
ci-early-eco4: eco4-synth
	signoff run signoff/$(DESIGN)_eco4.toml -j $(NUM_THREADS) --early $(ECO4_FLOW)/1_synth.v \
	    --out $(BUILD_DIR)/signoff_early_eco4

ci-floorplan:
	PLACED_ODB=$(CI_PLACED_ODB) FLOORPLAN_ODB=$(CI_FLOORPLAN_ODB) $(OPENROAD) scripts/check_floorplan.tcl

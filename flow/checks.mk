# OWN CHECKS OF A FINAL LAYOUT
.PHONY: clock-budget layout-check sram-slack

# Insertion delay and skew of the fast domains in every mode, at SS, on the final
# layout with its parasitics once it exists, else on the tree stage's estimate
CLOCK_BUDGET_ODB ?= $(firstword $(wildcard $(BUILD_DIR)/6_final.odb) $(BUILD_DIR)/5_cts.odb)
CLOCK_BUDGET_SPEF ?= $(if $(findstring 6_final,$(CLOCK_BUDGET_ODB)),$(BUILD_DIR)/6_final.spef)

clock-budget: $(CLOCK_BUDGET_ODB)
	@CLOCK_BUDGET_ODB=$(CLOCK_BUDGET_ODB) $(if $(CLOCK_BUDGET_SPEF),CLOCK_BUDGET_SPEF=$(CLOCK_BUDGET_SPEF)) \
	    $(OPENROAD) scripts/clock_budget.tcl > $(BUILD_DIR)/clock_budget.log 2>&1; \
	    status=$$?; grep -E '^(domain|sys_clk|rx_clk|stage|clock budget)' $(BUILD_DIR)/clock_budget.log; \
	    test $$status -eq 0 || { echo "log: $(BUILD_DIR)/clock_budget.log"; exit 1; }

# Outline, macros, pins, scan chains and routing layers of the final layout, with every
# signal wire and via of its DEF on M1 to M7
# An ECO's layout is held to the floorplan of the release that it starts from
LAYOUT_FLOORPLAN_ODB ?= $(BUILD_DIR)/2_floorplan.odb

layout-check: $(BUILD_DIR)/6_final.gds
	@PLACED_ODB=$(BUILD_DIR)/6_final.odb FLOORPLAN_ODB=$(LAYOUT_FLOORPLAN_ODB) ROUTED_DEF=$(BUILD_DIR)/6_final.def \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/layout_check.log 2>&1; \
	    status=$$?; grep -E '^(MISS|die_um|aspect|floorplan_util|placed_util|signal_layers|routed|[a-z_]*flops|chain|scan mux|unscanned|floorplan check)' $(BUILD_DIR)/layout_check.log; \
	    test $$status -eq 0 || { echo "log: $(BUILD_DIR)/layout_check.log"; exit 1; }

# SRAM paths at the SDC's derates and at the earlier ones, func and shift at SS and FF,
# one session a mode and corner. A report of figures, not a check. It reads a finished
# layout and builds nothing, so it can be pointed at any build folder.
SRAM_SLACK_RUNS := func_SS func_FF shift_SS shift_FF

sram-slack:
	@test -f $(BUILD_DIR)/6_final.spef || { echo "sram-slack: no final layout in $(BUILD_DIR)"; exit 1; }
	@for run in $(SRAM_SLACK_RUNS); do \
	    SRAM_MODE=$${run%_*} SRAM_CORNER=$${run#*_} $(OPENROAD) scripts/sram_slack.tcl \
	        > $(BUILD_DIR)/sram_slack_$$run.log 2>&1 || { tail -n 5 $(BUILD_DIR)/sram_slack_$$run.log; exit 1; }; \
	    grep '^sram slack' $(BUILD_DIR)/sram_slack_$$run.log; \
	done

include tests/tests.mk

# SIGN-OFF
# Release 1.0 to GDS, its sign-off and own scripts, then the QUEUE_LEVEL ECO on its
# final database, the ECO's sign-off and the same scripts on its layout. Release 1.0's
# checks run in the background while the ECO is built, since the ECO reads only 1.0's
# final database. All parts run even when one fails, and the target fails if any did.
SIGNOFF_SCRIPTS = clock-budget layout-check scan-shift slvt-share four-state controller-sim \
    controller-sim-final views-check
# Scan shift and the four-state bench run on the routed netlist
SIGNOFF_NETLISTS = SCAN_NETLIST=$(BUILD_DIR)/6_final.v FOUR_STATE_NETLIST=$(BUILD_DIR)/6_final.v

# The ECO's layout keeps 1.0's floorplan and scan chains
ECO1_SCRIPTS = clock-budget layout-check scan-shift slvt-share four-state controller-sim-final views-check
ECO1_SCRIPT_SETTINGS = BUILD_DIR=$(ECO1_DIR) LAYOUT_FLOORPLAN_ODB=$(BUILD_DIR)/2_floorplan.odb \
    SCAN_REPORT=$(BUILD_DIR)/scan_chains.rpt SCAN_NETLIST=$(ECO1_DIR)/6_final.v FOUR_STATE_NETLIST=$(ECO1_DIR)/6_final.v

.PHONY: signoff signoff-uba signoff-eco1 eco1-all

# The views are independent OpenROAD runs, four at a time
signoff: finish
	@$(MAKE) --no-print-directory -j 4 views
	@failed=0; \
	$(MAKE) --no-print-directory signoff-uba > $(BUILD_DIR)/signoff_uba.log 2>&1 & \
	uba=$$!; \
	built=0; \
	$(MAKE) --no-print-directory eco1-all || built=1; \
	wait $$uba || failed=1; \
	cat $(BUILD_DIR)/signoff_uba.log; \
	if [ $$built -eq 0 ]; then $(MAKE) --no-print-directory signoff-eco1 || failed=1; else failed=1; fi; \
	test $$failed -eq 0

signoff-uba:
	@failed=0; \
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) || failed=1; \
	for script in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$script $(SIGNOFF_NETLISTS) || failed=1; \
	done; \
	test $$failed -eq 0

eco1-all: eco1-source eco1-synth eco1-finish eco1-views eco1-picture

# The ECO's own scripts run beside its sign-off, which they do not read
signoff-eco1: eco1-all
	@failed=0; \
	signoff run signoff/$(DESIGN)_eco1.toml -j $(NUM_THREADS) > $(ECO1_DIR)/signoff_eco1.log 2>&1 & \
	run=$$!; \
	for script in $(ECO1_SCRIPTS); do \
	    $(MAKE) --no-print-directory -f flow/layout.mk $$script $(ECO1_SCRIPT_SETTINGS) || failed=1; \
	done; \
	wait $$run || failed=1; \
	cat $(ECO1_DIR)/signoff_eco1.log; \
	test $$failed -eq 0

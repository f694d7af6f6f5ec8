# SIGN-OFF
# Release 1.0 to GDS, with its sign-off and own scripts, and the report-entry repair laid
# out again in the same floorplan, with its sign-off and the same scripts on its layout.
# Release 1.4 reads only the patched sources and Release 1.0's floorplan and final
# database, so the metal changes of Releases 1.1 to 1.3 are not built. Both parts run
# even when one fails, and the target fails if either did.
SIGNOFF_SCRIPTS = clock-budget layout-check scan-shift slvt-share four-state controller-sim \
    controller-sim-final views-check
# Scan shift and the four-state bench run on the routed netlist
SIGNOFF_NETLISTS = SCAN_NETLIST=$(BUILD_DIR)/6_final.v FOUR_STATE_NETLIST=$(BUILD_DIR)/6_final.v

# The scripts of Releases 1.1 to 1.3, for signoff-eco1 to signoff-eco3. make signoff ran them
# last at 09d9646.
ECO1_SCRIPTS = clock-budget layout-check scan-shift slvt-share four-state controller-sim-final views-check
ECO1_SCRIPT_SETTINGS = BUILD_DIR=$(ECO1_DIR) LAYOUT_FLOORPLAN_ODB=$(BUILD_DIR)/2_floorplan.odb \
    SCAN_REPORT=$(BUILD_DIR)/scan_chains.rpt SCAN_NETLIST=$(ECO1_DIR)/6_final.v FOUR_STATE_NETLIST=$(ECO1_DIR)/6_final.v
ECO2_SCRIPTS = $(ECO1_SCRIPTS) spare-check
ECO2_SCRIPT_SETTINGS = BUILD_DIR=$(ECO2_DIR) LAYOUT_FLOORPLAN_ODB=$(BUILD_DIR)/2_floorplan.odb \
    SCAN_REPORT=$(BUILD_DIR)/scan_chains.rpt SCAN_NETLIST=$(ECO2_DIR)/6_final.v FOUR_STATE_NETLIST=$(ECO2_DIR)/6_final.v

# The EVENT_STATUS ECO's flop lengthens one chain, which its own stitch report gives
ECO3_SCRIPTS = $(ECO2_SCRIPTS)
ECO3_SCRIPT_SETTINGS = BUILD_DIR=$(ECO3_DIR) LAYOUT_FLOORPLAN_ODB=$(BUILD_DIR)/2_floorplan.odb \
    SCAN_REPORT=$(ECO3_DIR)/scan_chains.rpt SCAN_NETLIST=$(ECO3_DIR)/6_final.v FOUR_STATE_NETLIST=$(ECO3_DIR)/6_final.v

# Release 1.4 is laid out again from its own synthesis, with its own scan chains, and carries
# Release 1.2's spare groups and top-up groups of its own. The layout check holds its core to Release 1.0's floorplan, which
# sized the frozen outline at RTL freeze for 54%. With the repair's flops, Release 1.4's own
# floorplan is 61.29% utilized.
ECO4_SCRIPTS = $(ECO2_SCRIPTS)
ECO4_SCRIPT_SETTINGS = BUILD_DIR=$(ECO4_DIR) LAYOUT_FLOORPLAN_ODB=$(BUILD_DIR)/2_floorplan.odb \
    SCAN_REPORT=$(ECO4_FLOW)/scan_chains.rpt SCAN_NETLIST=$(ECO4_DIR)/6_final.v FOUR_STATE_NETLIST=$(ECO4_DIR)/6_final.v

.PHONY: signoff signoff-uba signoff-eco1 signoff-eco2 signoff-eco3 signoff-eco4 eco1-all

# Release 1.4's layout is built from the start, beside Release 1.0's flow, and its sign-off
# waits for Release 1.0's final database. The views are independent OpenROAD runs, four at
# a time.
signoff:
	@mkdir -p $(BUILD_DIR)
	@failed=0; \
	$(MAKE) --no-print-directory eco4-layout > $(BUILD_DIR)/eco4_layout.log 2>&1 & \
	eco4=$$!; \
	uba=""; \
	if $(MAKE) --no-print-directory finish && $(MAKE) --no-print-directory -j 4 views; then \
	    $(MAKE) --no-print-directory signoff-uba > $(BUILD_DIR)/signoff_uba.log 2>&1 & \
	    uba=$$!; \
	fi; \
	wait $$eco4 || failed=1; \
	cat $(BUILD_DIR)/eco4_layout.log; \
	if [ -n "$$uba" ] && [ $$failed -eq 0 ]; then \
	    $(MAKE) --no-print-directory signoff-eco4 || failed=1; \
	else \
	    failed=1; \
	fi; \
	if [ -n "$$uba" ]; then wait $$uba || failed=1; cat $(BUILD_DIR)/signoff_uba.log; else failed=1; fi; \
	test $$failed -eq 0

signoff-uba:
	@failed=0; \
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) || failed=1; \
	for script in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$script $(SIGNOFF_NETLISTS) || failed=1; \
	done; \
	test $$failed -eq 0

eco1-all: eco1-source eco1-synth eco1-finish eco1-views eco1-picture

# Each ECO's own scripts run beside its sign-off, which they do not read
define signoff_eco
	@failed=0; \
	signoff run signoff/$(DESIGN)_$(1).toml -j $(NUM_THREADS) > $(2)/signoff_$(1).log 2>&1 & \
	run=$$!; \
	for script in $(3); do \
	    $(MAKE) --no-print-directory -f flow/layout.mk $$script $(4) || failed=1; \
	done; \
	wait $$run || failed=1; \
	cat $(2)/signoff_$(1).log; \
	test $$failed -eq 0
endef

signoff-eco1: eco1-all
	$(call signoff_eco,eco1,$(ECO1_DIR),$(ECO1_SCRIPTS),$(ECO1_SCRIPT_SETTINGS))

signoff-eco2: eco2-all
	$(call signoff_eco,eco2,$(ECO2_DIR),$(ECO2_SCRIPTS),$(ECO2_SCRIPT_SETTINGS))

signoff-eco3: eco3-all
	$(call signoff_eco,eco3,$(ECO3_DIR),$(ECO3_SCRIPTS),$(ECO3_SCRIPT_SETTINGS))

signoff-eco4: eco4-all
	$(call signoff_eco,eco4,$(ECO4_DIR),$(ECO4_SCRIPTS),$(ECO4_SCRIPT_SETTINGS))

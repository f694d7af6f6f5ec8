# OWN CHECKS
.PHONY: controller-sim controller-sim-final four-state scan-shift slvt-share spare-check views-check

# Scratch folder of the simulations, each script's own under build/ when empty
TEST_WORK_DIR ?=
test_work = $(if $(TEST_WORK_DIR),WORK_DIR=$(TEST_WORK_DIR)/$(1))

# Captures and functional mode on the synthesized clock controller, with kit cell models
controller-sim:
	@$(call test_work,controller) tests/controller_sim.sh

# The same on the routed netlist of BUILD_DIR, with OpenSTA's delays at SS and at FF
controller-sim-final:
	@FINAL_DIR=$(BUILD_DIR) $(call test_work,controller_final) tests/controller_final.sh \
	    > $(BUILD_DIR)/controller_sim_final.log 2>&1; \
	    status=$$?; grep -E '^(controller-sim-final|sdf|SS|FF|plain-names)' $(BUILD_DIR)/controller_sim_final.log; \
	    test $$status -eq 0 || { echo "log: $(BUILD_DIR)/controller_sim_final.log"; exit 1; }

# No control output unknown after the three resets, with flops and memories unknown, on
# the RTL or on the netlist named by FOUR_STATE_NETLIST (such as $(BUILD_DIR)/6_final.v)
FOUR_STATE_NETLIST ?=

four-state:
	@FOUR_STATE_NETLIST=$(FOUR_STATE_NETLIST) $(call test_work,four_state) tests/four_state.sh

# Shift through every scan chain of the stitched netlist, against the stitch report. The
# chains are traced in SCAN_ODB, and SCAN_NETLIST (such as $(BUILD_DIR)/6_final.v) is
# simulated in place of the netlist written from it.
SCAN_ODB ?= $(firstword $(wildcard $(BUILD_DIR)/6_final.odb) $(BUILD_DIR)/4_scan.odb)
SCAN_REPORT ?= $(dir $(SCAN_ODB))scan_chains.rpt
SCAN_NETLIST ?=

scan-shift:
	@SCAN_ODB=$(SCAN_ODB) SCAN_REPORT=$(SCAN_REPORT) SCAN_NETLIST=$(SCAN_NETLIST) $(call test_work,scan) \
	    tests/scan_shift.sh

# Hand-off views read back as the top would: LEF and netlist in OpenROAD, each timing
# model with its own port-only SDC in OpenSTA around an instance, and the GDS in KLayout
VIEWS_CHECK_DIR ?= $(BUILD_DIR)/views

views-check:
	@VIEWS_DIR=$(VIEWS_CHECK_DIR) $(call test_work,views) tests/views_check.sh > $(BUILD_DIR)/views_check.log 2>&1; \
	    status=$$?; grep -E '^(ok|MISS|info|views-check) ' $(BUILD_DIR)/views_check.log; \
	    grep '^views-check:' $(BUILD_DIR)/views_check.log; \
	    test $$status -eq 0 || { echo "log: $(BUILD_DIR)/views_check.log"; exit 1; }

# Share of SLVT cells among the standard cells of the final or placed database
SLVT_ODB ?= $(firstword $(wildcard $(BUILD_DIR)/6_final.odb) $(BUILD_DIR)/4_place.odb)

slvt-share:
	@SLVT_ODB=$(SLVT_ODB) openroad -no_init -no_splash -exit -threads 1 scripts/slvt_share.tcl

# Distance from each placed standard cell of a final layout to its nearest spare of each
# kind. The verdict is printed here, so that a step that stops early still ends in FAIL.
SPARE_ODB ?= $(BUILD_DIR)/6_final.odb

spare-check:
	@{ SPARE_ODB=$(SPARE_ODB) SPARE_CELLS=$(BUILD_DIR)/spare_cells.txt \
	    openroad -no_init -no_splash -exit -threads 1 scripts/spare_check.tcl && \
	    python3 scripts/spare_check.py $(BUILD_DIR)/spare_cells.txt; } > $(BUILD_DIR)/spare_check.log 2>&1; \
	    status=$$?; grep -E '^(database|excluded|cells|spares|used|groups|ties|kind|inv|nand2|nor2|aoi|oai|xor|mux|buf|flop|miss|error) ' \
	    $(BUILD_DIR)/spare_check.log; \
	    if test $$status -eq 0 && test "$$(tail -n 1 $(BUILD_DIR)/spare_check.log)" = "spare-check: PASS"; then \
	        echo "spare-check: PASS"; \
	    else \
	        echo "log: $(BUILD_DIR)/spare_check.log"; echo "spare-check: FAIL"; exit 1; \
	    fi

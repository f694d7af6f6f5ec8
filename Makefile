include flow/common.mk

.PHONY: synth floorplan pdn global-place place scan cts test-hold route eco finish cts-trial clock-budget layout-check ci-flow clean FORCE

# SYNTHESIS
synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/synth.hash: FORCE
	$(call update_hash,flow/synth.tcl flow/kit.tcl $(FILES) $(DESIGN_JSON))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.hash
	$(call run_stage,synth,env TMPDIR=/tmp yosys -c flow/synth.tcl)
	@grep -E 'cells$$|Chip area' $(BUILD_DIR)/synth_stat.rpt

# FLOORPLAN
floorplan: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/2_floorplan.png

$(BUILD_DIR)/floorplan.hash: $(BUILD_DIR)/1_synth.v FORCE
	$(call update_hash,flow/floorplan.tcl flow/pins.tcl flow/check_macros.tcl flow/kit.tcl $<)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.hash
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)
	@cat $(BUILD_DIR)/floorplan.rpt

# POWER GRID
pdn: $(BUILD_DIR)/3_pdn.odb $(BUILD_DIR)/3_pdn.png

$(BUILD_DIR)/pdn.hash: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call update_hash,flow/pdn.tcl flow/check_supply.tcl flow/kit.tcl $<)

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/pdn.hash
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

# PLACEMENT
# The SDC is read with scan_mode and scan_en free, see constraints.tcl
SDC_FILES := $(SDC_FILE) constraints/$(DESIGN)_clocks.sdc
TIMING_SETUP := flow/kit.tcl flow/liberty.tcl flow/constraints.tcl $(SDC_FILES)

global-place: $(BUILD_DIR)/4_1_global.odb $(BUILD_DIR)/4_1_global.png

$(BUILD_DIR)/global_place.hash: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call update_hash,flow/global_place.tcl flow/scan_swap.tcl $(TIMING_SETUP) $<,$(SDC_FILE))

$(BUILD_DIR)/4_1_global.odb: $(BUILD_DIR)/global_place.hash
	$(call run_stage,global_place,$(OPENROAD) flow/global_place.tcl)

place: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/4_place.png

$(BUILD_DIR)/place.hash: $(BUILD_DIR)/4_1_global.odb FORCE
	$(call update_hash,flow/place.tcl flow/check_supply.tcl $(TIMING_SETUP) $<,$(SDC_FILE))

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/place.hash
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)
	@tail -n 2 $(BUILD_DIR)/place.rpt

# SCAN CHAINS
# An ECO's layout may run the stage through a script of its own that sources this one
SCAN_SCRIPT ?= flow/scan_stitch.tcl
SCAN_INPUTS ?= flow/scan_stitch.tcl

scan: $(BUILD_DIR)/4_scan.odb

$(BUILD_DIR)/scan.hash: $(BUILD_DIR)/4_place.odb FORCE
	$(call update_hash,$(SCAN_INPUTS) flow/check_supply.tcl $(TIMING_SETUP) $<,$(SDC_FILE))

$(BUILD_DIR)/4_scan.odb: $(BUILD_DIR)/scan.hash
	$(call run_stage,scan,$(OPENROAD) $(SCAN_SCRIPT))
	@cat $(BUILD_DIR)/scan_chains.rpt

# CLOCK TREE AND ROUTING
# Both corners from here on, with the SDC read again once the tree is built
STAGE_SETUP := flow/kit.tcl flow/clock_cells.tcl flow/corners.tcl flow/constraints.tcl flow/report.tcl $(SDC_FILES)

cts: $(BUILD_DIR)/5_cts.odb $(BUILD_DIR)/5_cts.png $(BUILD_DIR)/5_cts_clock.png

$(BUILD_DIR)/cts.hash: $(BUILD_DIR)/4_scan.odb FORCE
	$(call update_hash,flow/cts.tcl flow/clock_tree.tcl flow/clock_build.tcl flow/check_supply.tcl $(STAGE_SETUP) $<,$(SDC_FILE))

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/cts.hash
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)
	@tail -n 2 $(BUILD_DIR)/cts.rpt

# Hold in shift and capture, one session a mode with the mode's SDC
TEST_SDC_FILES := constraints/$(DESIGN)_shift.sdc constraints/$(DESIGN)_capture.sdc

test-hold: $(BUILD_DIR)/5_hold.odb

$(BUILD_DIR)/test_hold.hash: $(BUILD_DIR)/5_cts.odb FORCE
	$(call update_hash,flow/test_hold.tcl flow/clock_tree.tcl flow/check_supply.tcl $(STAGE_SETUP) $(TEST_SDC_FILES) $<,$(SDC_FILE))

$(BUILD_DIR)/5_hold.odb: $(BUILD_DIR)/test_hold.hash
	$(call run_stage,test_hold_shift,env TEST_MODE=shift SDC_FILE=constraints/$(DESIGN)_shift.sdc \
	    HOLD_IN=$(BUILD_DIR)/5_cts.odb HOLD_OUT=$(BUILD_DIR)/5_shift.odb $(OPENROAD) flow/test_hold.tcl)
	$(call run_stage,test_hold_capture,env TEST_MODE=capture SDC_FILE=constraints/$(DESIGN)_capture.sdc \
	    HOLD_IN=$(BUILD_DIR)/5_shift.odb HOLD_OUT=$@ $(OPENROAD) flow/test_hold.tcl)
	@tail -n 1 $(BUILD_DIR)/test_hold_shift.rpt $(BUILD_DIR)/test_hold_capture.rpt

route: $(BUILD_DIR)/6_route.odb $(BUILD_DIR)/6_route.png

$(BUILD_DIR)/route.hash: $(BUILD_DIR)/5_hold.odb FORCE
	$(call update_hash,flow/route.tcl $(STAGE_SETUP) $<,$(SDC_FILE))

$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/route.hash
	$(call run_stage,route,$(OPENROAD) flow/route.tcl)
	@tail -n 2 $(BUILD_DIR)/route.rpt

# ECO AND FINISH
# The final layout always comes through the ECO, which passes a routed block without
# hold misses through unchanged
eco: $(BUILD_DIR)/6_eco.odb

$(BUILD_DIR)/eco.hash: $(BUILD_DIR)/6_route.odb FORCE
	$(call update_hash,flow/eco.tcl flow/extract.tcl $(STAGE_SETUP) $(TEST_SDC_FILES) $<,$(SDC_FILE))

# shift and capture first, then func, each reading the one before, so that the func
# round repairs setup and slew in func with hold kept. Each round routes only the nets
# that it changed, and reads the parasitics of its input, extracted in a session of its
# own. Arguments: round, mode, input, output, options.
define eco_round
	$(call run_stage,extract_$(1),env EXTRACT_IN=$(3) EXTRACT_SPEF=$(BUILD_DIR)/6_eco_$(1).spef \
	    $(OPENROAD) flow/extract.tcl)
	$(call run_stage,eco_$(1),env ECO_NAME=$(1) ECO_MODE=$(2) SDC_FILE=constraints/$(DESIGN)_$(2).sdc $(5) \
	    ECO_IN=$(3) ECO_SPEF=$(BUILD_DIR)/6_eco_$(1).spef ECO_OUT=$(4) $(OPENROAD) flow/eco.tcl)
endef

ECO_ROUNDS := shift capture func

$(BUILD_DIR)/6_eco.odb: $(BUILD_DIR)/eco.hash
	$(call eco_round,shift,shift,$(BUILD_DIR)/6_route.odb,$(BUILD_DIR)/6_eco_shift.odb)
	$(call eco_round,capture,capture,$(BUILD_DIR)/6_eco_shift.odb,$(BUILD_DIR)/6_eco_capture.odb)
	$(call eco_round,func,func,$(BUILD_DIR)/6_eco_capture.odb,$@)
	@grep -h "^eco " $(ECO_ROUNDS:%=$(BUILD_DIR)/eco_%.log)

finish: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.png $(BUILD_DIR)/6_final_clock.png

$(BUILD_DIR)/finish.hash: $(BUILD_DIR)/6_eco.odb FORCE
	$(call update_hash,flow/finish.tcl flow/check_supply.tcl $(STAGE_SETUP) $<,$(SDC_FILE))

# The GDS is written last, after 6_final.odb, 6_final.def, 6_final.v and 6_final.spef
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/finish.hash
	$(call run_stage,finish,$(OPENROAD) flow/finish.tcl)
	@tail -n 2 $(BUILD_DIR)/finish.rpt

$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef: $(BUILD_DIR)/6_final.gds ;

# TRIAL CLOCK TREE
cts-trial: $(BUILD_DIR)/5_cts_trial.odb $(BUILD_DIR)/5_cts_trial.png

$(BUILD_DIR)/cts_trial.hash: $(BUILD_DIR)/4_place.odb FORCE
	$(call update_hash,flow/cts_trial.tcl flow/clock_tree.tcl $(TIMING_SETUP) $<,$(SDC_FILE))

$(BUILD_DIR)/5_cts_trial.odb: $(BUILD_DIR)/cts_trial.hash
	$(call run_stage,cts_trial,$(OPENROAD) flow/cts_trial.tcl)
	@tail -n 2 $(BUILD_DIR)/cts_trial.rpt

# PICTURES
$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb flow/picture.tcl flow/picture.py flow/picture.lyp
	@PICTURE_ODB=$< PICTURE_BOXES=$(BUILD_DIR)/$*.boxes $(OPENROAD) flow/picture.tcl > $(BUILD_DIR)/$*_picture.log 2>&1 || \
	    { tail -n 20 $(BUILD_DIR)/$*_picture.log; exit 1; }
	@klayout -zz -r flow/picture.py -rd boxes=$(BUILD_DIR)/$*.boxes -rd image=$@ >> $(BUILD_DIR)/$*_picture.log 2>&1 || \
	    { tail -n 20 $(BUILD_DIR)/$*_picture.log; exit 1; }
	@echo "picture: $@"

# The clock tree over the floorplan: controllers, trunk and branch buffers with their loads,
# leaf buffers and gates
$(BUILD_DIR)/%_clock.png: $(BUILD_DIR)/%.odb flow/picture.tcl flow/picture.py flow/picture.lyp
	@PICTURE_CLOCK=1 PICTURE_ODB=$< PICTURE_BOXES=$(BUILD_DIR)/$*_clock.boxes $(OPENROAD) flow/picture.tcl \
	    > $(BUILD_DIR)/$*_clock_picture.log 2>&1 || { tail -n 20 $(BUILD_DIR)/$*_clock_picture.log; exit 1; }
	@klayout -zz -r flow/picture.py -rd boxes=$(BUILD_DIR)/$*_clock.boxes -rd image=$@ >> $(BUILD_DIR)/$*_clock_picture.log 2>&1 || \
	    { tail -n 20 $(BUILD_DIR)/$*_clock_picture.log; exit 1; }
	@echo "picture: $@"

# CI
# Through global placement only, with every check of the stages on the way. The
# early sign-off run and the floorplan check read the same checkpoint (CI_PLACED_ODB).
ci-flow: $(BUILD_DIR)/4_1_global.odb
	@echo "ci-flow: passed"

include flow/views.mk
include flow/checks.mk
include flow/ci.mk
include flow/signoff.mk
include flow/eco1.mk
include flow/eco2.mk
include flow/eco3.mk
include flow/eco4.mk

clean:
	rm -rf $(BUILD_DIR)

FORCE:

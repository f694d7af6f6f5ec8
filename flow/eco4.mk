# ECO REPORT_ENTRY
# The patches in eco/report_entry apply to a copy of release 1.3's patched sources. The
# event_status patches name build/eco3/src in their context, so the copy is made from that
# folder rather than by flow/eco_source.py, and its design.json is moved to the new folder.
ECO4_DIR := build/eco4
ECO4_SOURCE := $(ECO4_DIR)/src
ECO4_PATCHES := $(sort $(wildcard eco/report_entry/*.patch))

.PHONY: eco4-source eco4-cases

eco4-source: $(ECO4_SOURCE)/design.json

$(ECO4_DIR)/source.hash: $(ECO3_SOURCE)/design.json FORCE
	@mkdir -p $(ECO4_DIR)
	@sha256sum $(ECO3_DIR)/source.hash $(ECO4_PATCHES) > $@.new.$$$$; \
	    cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv -f $@.new.$$$$ $@

$(ECO4_SOURCE)/design.json: $(ECO4_DIR)/source.hash
	@echo "eco4 source: $(ECO3_SOURCE), then eco/report_entry"
	@rm -rf $(ECO4_SOURCE) && cp -r $(ECO3_SOURCE) $(ECO4_SOURCE) && : > $(ECO4_DIR)/source.log && \
	    sed -i 's|"$(ECO3_SOURCE)/|"$(ECO4_SOURCE)/|' $(ECO4_SOURCE)/design.json && \
	    ( for patch in $(ECO4_PATCHES); do \
	        patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO4_SOURCE) < $$patch >> $(ECO4_DIR)/source.log 2>&1 || exit 1; \
	        echo "eco4 source: $$patch applied"; \
	    done ) || { tail -n 30 $(ECO4_DIR)/source.log; rm -f $@; exit 1; }

# The case files come from the patched model, against release 1.3's
eco4-cases: $(ECO4_SOURCE)/design.json
	python3 flow/eco_cases.py $(ECO4_SOURCE) eco/report_entry/cases.patch $(ECO3_SOURCE)

# LAYOUT OF THE PATCHED RTL
# The repair adds about 3,780 flops to the synthesized netlist and replaces the report queue's
# entry logic, of which a flat netlist keeps no boundary, so 1.3's placement can't be kept. Release 1.0's
# flow lays the patched RTL out again from synthesis, in build/eco4/flow, with the floorplan
# that its scripts make for every release: the frozen outline, pins, pin order, macros and
# power grid, which sign-off compares with release 1.0's final database. Release 1.2's spare
# cells are then added to the routed layout as they were to release 1.1's.
ECO4_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO4_SOURCE)/design.json"))["files"]))')
ECO4_FLOW := $(ECO4_DIR)/flow

.PHONY: eco4-synth eco4-flow eco4 eco4-finish eco4-views eco4-picture eco4-all

eco4-synth: $(ECO4_SOURCE)/design.json
	@$(MAKE) --no-print-directory BUILD_DIR=$(ECO4_FLOW) FILES="$(ECO4_FILES)" DESIGN_JSON=$(ECO4_SOURCE)/design.json synth

# The scan stage runs through eco/report_entry/scan_stitch.tcl, which buffers an input port
# that the place stage's repair left driving buffers alone (scan_en in this netlist)
eco4-flow: $(ECO4_SOURCE)/design.json
	@$(MAKE) --no-print-directory BUILD_DIR=$(ECO4_FLOW) FILES="$(ECO4_FILES)" DESIGN_JSON=$(ECO4_SOURCE)/design.json \
	    SCAN_SCRIPT=eco/report_entry/scan_stitch.tcl SCAN_INPUTS="eco/report_entry/scan_stitch.tcl flow/scan_stitch.tcl" finish

# HOLD AT FF
# Input ports' hold in func at FF, timed as sign-off times it, on the flow's routed database.
# With nothing to repair the stage copies its input, with the input's date, so the output
# is touched to stand after its hash.
$(ECO4_DIR)/hold.hash: eco4-flow FORCE
	@mkdir -p $(ECO4_DIR)
	@{ sha256sum eco/report_entry/hold.tcl flow/clock_cells.tcl $(TIMING_SETUP) $(ECO4_FLOW)/6_final.odb \
	    $(ECO4_FLOW)/6_final.spef; echo "$(NUM_THREADS)"; } > $@.new.$$$$; \
	    cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv -f $@.new.$$$$ $@

$(ECO4_DIR)/6_hold.odb: $(ECO4_DIR)/hold.hash
	@echo "eco4 hold: eco/report_entry/hold.tcl"
	@env BUILD_DIR=$(ECO4_DIR) SDC_FILE=constraints/$(DESIGN)_func.sdc HOLD_IN=$(ECO4_FLOW)/6_final.odb \
	    HOLD_SPEF=$(ECO4_FLOW)/6_final.spef HOLD_OUT=$@ $(OPENROAD) eco/report_entry/hold.tcl \
	    > $(ECO4_DIR)/hold.log 2>&1 || { tail -n 30 $(ECO4_DIR)/hold.log; exit 1; }
	@grep "^hold func FF" $(ECO4_DIR)/hold.log
	@touch $@

# SPARE CELLS
# Release 1.2's groups, then top-up groups for the cells that a dense area leaves out of reach
# once the legalizer has spread the groups. spare_topup.py measures with spare-check's own code.
ECO4_START := $(ECO4_DIR)/6_hold.odb
ECO4_SPARE_SCRIPTS := eco/report_entry/spares.tcl eco/report_entry/spare_topup.py eco/spare_cells/eco.tcl \
    eco/spare_cells/groups.py scripts/spare_check.py flow/kit.tcl

eco4: $(ECO4_DIR)/6_eco.odb

$(ECO4_DIR)/splice.hash: $(ECO4_START) FORCE
	@{ sha256sum $(ECO4_SPARE_SCRIPTS) $(ECO4_START); echo "$(NUM_THREADS)"; } > $@.new.$$$$; \
	    cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv -f $@.new.$$$$ $@

$(ECO4_DIR)/6_spares.odb: $(ECO4_DIR)/splice.hash
	@echo "eco4 spares: eco/report_entry/spares.tcl"
	@env BUILD_DIR=$(ECO4_DIR) ECO_START=$(ECO4_START) ECO_OUT=$@ $(OPENROAD) eco/report_entry/spares.tcl \
	    > $(ECO4_DIR)/splice.log 2>&1 || { tail -n 30 $(ECO4_DIR)/splice.log; exit 1; }
	@grep "^eco spare_cells" $(ECO4_DIR)/splice.log

# A late round: 1 its name (late, late2), 2 the layout that it reads, 3 its script, 4 the
# layout that it writes. Sign-off's parasitics of the layout that it reads go to
# build/eco4/NAME_parasitics.
define ECO4_LATE_ROUND
$$(ECO4_DIR)/$(1).hash: $$(ECO4_DIR)/$(2).odb FORCE
	@{ sha256sum $(3) eco/spare_cells/finish.tcl flow/eco.tcl $$(STAGE_SETUP) signoff/$$(DESIGN)_eco4.limits.toml \
	    eco/report_entry/late_func.sdc $$<; echo "$$(NUM_THREADS)"; } > $$@.new.$$$$$$$$; \
	    cmp -s $$@.new.$$$$$$$$ $$@ && rm -f $$@.new.$$$$$$$$ || mv -f $$@.new.$$$$$$$$ $$@

$$(ECO4_DIR)/$(4).odb: $$(ECO4_DIR)/$(1).hash
	@echo "eco4 $(1) round: sign-off's parasitics of $(2).odb, then $(3) in func"
	@signoff run signoff/$$(DESIGN)_eco4.toml -D layout=$(2) --only parasitics -j $$(NUM_THREADS) \
	    --out $$(ECO4_DIR)/$(1)_parasitics > $$(ECO4_DIR)/$(1)_parasitics.log 2>&1; \
	    spef=$$(ECO4_DIR)/$(1)_parasitics/parasitics/SS.spef; \
	    test -s $$$$spef || { tail -n 30 $$(ECO4_DIR)/$(1)_parasitics.log; ls $$(ECO4_DIR)/$(1)_parasitics/parasitics; \
	        echo "eco4 $(1) round: no $$$$spef"; exit 1; }; \
	    echo "eco4 $(1) round: $$$$spef ($$$$(grep -h '^SIGNOFF' $$(ECO4_DIR)/$(1)_parasitics.log))"; \
	    env BUILD_DIR=$$(ECO4_DIR) ECO_NAME=$(1) ECO_MODE=func SDC_FILE=eco/report_entry/late_func.sdc \
	    ECO_IN=$$(ECO4_DIR)/$(2).odb ECO_SPEF=$$$$spef ECO_OUT=$$@ $$(OPENROAD) $(3) \
	    > $$(ECO4_DIR)/eco_$(1).log 2>&1 || { tail -n 30 $$(ECO4_DIR)/eco_$(1).log; exit 1; }
	@grep "^eco func\|^eco4 $(1)" $$(ECO4_DIR)/eco_$(1).log
endef

# SETUP AND SLEW ON SIGN-OFF'S PARASITICS
# Release 1.0's func round, run again on the spare layout with the parasitics that sign-off
# extracts from it at SS (one set of rules serves every corner in this kit; sign-off gives
# the cut layers a resistance that the kit's LEF leaves out, 17.2 ohm on V1 to V3). The
# flow's own func round repairs slew and setup on estimates for the nets that it changes,
# and once they are routed the read of the report queue's oldest entry, an AND-OR over 65
# entries whose select nets each reach 55 flops, misses setup at func SS. The round repairs
# slew, capacitance, setup and hold in func within its margins and routes only the nets
# that it changed. Its SDC, eco/report_entry/late_func.sdc, is the func SDC tightened for
# the repair: grant_tready's budget 40 ps tighter, which the hand-off models need
# (views-check), 50 ps more setup uncertainty at the head register, and slew held to
# 300 ps. eco/report_entry/late_eco.tcl keeps the spare flops' tied pins out of the timing
# setup check, as the finish does.
$(eval $(call ECO4_LATE_ROUND,late,6_spares,eco/report_entry/late_eco.tcl,6_late))

# SECOND LATE ROUND
# The first round's repairs are timed on no parasitics for the nets that they change, so
# its routed result can miss by a few ps. The second round reads sign-off's parasitics of
# the first round's layout and makes edits that don't rest on an estimate
# (eco/report_entry/late2_eco.tcl): grant_tready's gate beside the port's buffer, with a
# repeater chain of its own from each input's source, a buffer halfway to the loads over
# the slew limit, and hold repaired with the round's margin. Its SDC is the first round's.
$(eval $(call ECO4_LATE_ROUND,late2,6_late,eco/report_entry/late2_eco.tcl,6_eco))

# FINISH AND VIEWS
eco4-finish: $(ECO4_DIR)/6_final.gds

$(ECO4_DIR)/finish.hash: $(ECO4_DIR)/6_eco.odb FORCE
	@{ sha256sum eco/spare_cells/finish.tcl flow/finish.tcl flow/check_supply.tcl $(STAGE_SETUP) $<; echo "$(NUM_THREADS)"; } > $@.new.$$$$; \
	    cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv -f $@.new.$$$$ $@

$(ECO4_DIR)/6_final.gds: $(ECO4_DIR)/finish.hash
	@echo "eco4 finish: eco/spare_cells/finish.tcl"
	@env BUILD_DIR=$(ECO4_DIR) $(OPENROAD) eco/spare_cells/finish.tcl > $(ECO4_DIR)/finish.log 2>&1 || \
	    { tail -n 30 $(ECO4_DIR)/finish.log; exit 1; }
	@tail -n 2 $(ECO4_DIR)/finish.rpt

eco4-views: $(ECO4_DIR)/6_final.gds
	@$(MAKE) --no-print-directory -j 4 -f flow/layout.mk BUILD_DIR=$(ECO4_DIR) views

# LAYOUT AND SPARE MAP
eco4-picture: $(ECO4_DIR)/6_final.png $(ECO4_DIR)/6_final_spares.png

$(ECO4_DIR)/6_final.png: $(ECO4_DIR)/6_final.gds flow/picture.tcl flow/picture.py flow/picture.lyp
	@PICTURE_ODB=$(ECO4_DIR)/6_final.odb PICTURE_BOXES=$(ECO4_DIR)/6_final.boxes $(OPENROAD) flow/picture.tcl \
	    > $(ECO4_DIR)/6_final_picture.log 2>&1 || { tail -n 20 $(ECO4_DIR)/6_final_picture.log; exit 1; }
	@klayout -zz -r flow/picture.py -rd boxes=$(ECO4_DIR)/6_final.boxes -rd image=$@ \
	    >> $(ECO4_DIR)/6_final_picture.log 2>&1 || { tail -n 20 $(ECO4_DIR)/6_final_picture.log; exit 1; }
	@echo "picture: $@"

$(ECO4_DIR)/6_final_spares.png: $(ECO4_DIR)/6_final.gds flow/picture.tcl flow/picture.py flow/picture.lyp
	@PICTURE_SPARES=$(ECO4_DIR)/spare_cells.tsv PICTURE_ODB=$(ECO4_DIR)/6_final.odb \
	    PICTURE_BOXES=$(ECO4_DIR)/6_final_spares.boxes $(OPENROAD) flow/picture.tcl > $(ECO4_DIR)/6_final_spares_picture.log 2>&1 || \
	    { tail -n 20 $(ECO4_DIR)/6_final_spares_picture.log; exit 1; }
	@klayout -zz -r flow/picture.py -rd boxes=$(ECO4_DIR)/6_final_spares.boxes -rd image=$@ \
	    >> $(ECO4_DIR)/6_final_spares_picture.log 2>&1 || { tail -n 20 $(ECO4_DIR)/6_final_spares_picture.log; exit 1; }
	@echo "picture: $@"

# The layout reads only the patched sources, so make signoff builds it beside Release 1.0.
# Release 1.0's final database is the one that sign-off compares the frozen floorplan with:
# Releases 1.1 to 1.3 kept its ports, pins, pin order and outline.
.PHONY: eco4-layout
eco4-layout: eco4-flow eco4-finish eco4-views eco4-picture

eco4-all: finish eco4-layout

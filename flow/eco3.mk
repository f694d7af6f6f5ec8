# ECO EVENT_STATUS
# Release 1.3 adds the EVENT_STATUS register in metal, from the spare cells of release 1.2.
# Its patches in eco/event_status apply to release 1.1's patched copy, which flow/eco_source.py
# makes here as it makes build/eco1/src, with the documents added.
ECO3_DIR := build/eco3
ECO3_SOURCE := $(ECO3_DIR)/src
ECO3_PATCHES := $(sort $(wildcard eco/event_status/*.patch))

.PHONY: eco3-source

eco3-source: $(ECO3_SOURCE)/design.json

$(ECO3_DIR)/source.hash: FORCE
	@mkdir -p $(ECO3_DIR)
	@{ sha256sum flow/eco_source.py $(ECO1_PATCHES) $(ECO3_PATCHES) design.json $$(git ls-files rtl tb model tests doc); } \
	    > $@.new.$$$$; cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv -f $@.new.$$$$ $@

# In name order and without fuzz, as for release 1.1. A copy that a patch misses loses its
# design.json, so the next make starts again.
$(ECO3_SOURCE)/design.json: $(ECO3_DIR)/source.hash
	@echo "eco3 source: flow/eco_source.py eco/queue_level, then eco/event_status"
	@python3 flow/eco_source.py eco/queue_level $(ECO3_SOURCE) > $(ECO3_DIR)/source.log 2>&1 && \
	    cp -r doc $(ECO3_SOURCE)/doc && \
	    ( for patch in $(ECO3_PATCHES); do \
	        patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO3_SOURCE) < $$patch >> $(ECO3_DIR)/source.log 2>&1 || exit 1; \
	        echo "eco3 source: $$patch applied"; \
	    done ) || { tail -n 30 $(ECO3_DIR)/source.log; rm -f $@; exit 1; }

# The case files come from the patched model, against release 1.1's
.PHONY: eco3-cases

eco3-cases: $(ECO1_SOURCE)/design.json $(ECO3_SOURCE)/design.json
	python3 flow/eco_cases.py $(ECO3_SOURCE) eco/event_status/cases.patch $(ECO1_SOURCE)

# SYNTHESIS OF THE PATCHED RTL
# Release 1.0's synthesis script on the patched copy. Its netlist is what equivalence
# compares the ECO's layout with, and is not placed.
ECO3_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO3_SOURCE)/design.json"))["files"]))')

.PHONY: eco3-synth

eco3-synth: $(ECO3_DIR)/1_synth.v

$(ECO3_DIR)/synth.hash: $(ECO3_SOURCE)/design.json FORCE
	@{ sha256sum flow/synth.tcl flow/kit.tcl $(ECO3_FILES); echo "$(NUM_THREADS)"; } > $@.new.$$$$; \
	    cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv -f $@.new.$$$$ $@

$(ECO3_DIR)/1_synth.v: $(ECO3_DIR)/synth.hash
	@echo "eco3 synth: yosys -c flow/synth.tcl"
	@env BUILD_DIR=$(ECO3_DIR) FILES="$(ECO3_FILES)" TMPDIR=/tmp yosys -c flow/synth.tcl > $(ECO3_DIR)/synth.log 2>&1 || \
	    { tail -n 30 $(ECO3_DIR)/synth.log; exit 1; }
	@grep -E 'cells$$|Chip area' $(ECO3_DIR)/synth_stat.rpt

# METAL-ONLY ECO ON THE SPARES
# Release 1.2's final database with its fill, the change made of its spare cells. The
# scan report is release 1.0's with the status flop's chain one longer.
ECO3_START := $(ECO2_DIR)/6_final.odb

.PHONY: eco3 eco3-finish eco3-views eco3-picture eco3-all

eco3: $(ECO3_DIR)/6_eco.odb

$(ECO3_DIR)/splice.hash: $(ECO2_DIR)/6_final.gds FORCE
	@mkdir -p $(ECO3_DIR)
	@{ sha256sum eco/event_status/eco.tcl flow/kit.tcl $(ECO3_START) $(BUILD_DIR)/scan_chains.rpt; echo "$(NUM_THREADS)"; } > $@.new.$$$$; \
	    cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv -f $@.new.$$$$ $@

$(ECO3_DIR)/6_eco.odb: $(ECO3_DIR)/splice.hash
	@echo "eco3 splice: eco/event_status/eco.tcl"
	@env BUILD_DIR=$(ECO3_DIR) ECO_START=$(ECO3_START) ECO_SCAN_REPORT=$(BUILD_DIR)/scan_chains.rpt ECO_OUT=$@ \
	    $(OPENROAD) eco/event_status/eco.tcl > $(ECO3_DIR)/splice.log 2>&1 || { tail -n 30 $(ECO3_DIR)/splice.log; exit 1; }
	@grep "^eco event_status" $(ECO3_DIR)/splice.log

$(ECO3_DIR)/scan_chains.rpt $(ECO3_DIR)/event_status_spares.tsv $(ECO3_DIR)/event_status_nets.txt: $(ECO3_DIR)/6_eco.odb ;

# FINISH AND VIEWS
eco3-finish: $(ECO3_DIR)/6_final.gds

$(ECO3_DIR)/finish.hash: $(ECO3_DIR)/6_eco.odb FORCE
	@{ sha256sum eco/event_status/finish.tcl eco/spare_cells/finish.tcl flow/finish.tcl flow/check_supply.tcl $(STAGE_SETUP) $<; \
	    echo "$(NUM_THREADS)"; } > $@.new.$$$$; \
	    cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv -f $@.new.$$$$ $@

$(ECO3_DIR)/6_final.gds: $(ECO3_DIR)/finish.hash
	@echo "eco3 finish: eco/event_status/finish.tcl"
	@env BUILD_DIR=$(ECO3_DIR) $(OPENROAD) eco/event_status/finish.tcl > $(ECO3_DIR)/finish.log 2>&1 || \
	    { tail -n 30 $(ECO3_DIR)/finish.log; exit 1; }
	@tail -n 2 $(ECO3_DIR)/finish.rpt

eco3-views: $(ECO3_DIR)/6_final.gds
	@$(MAKE) --no-print-directory -j 4 -f flow/layout.mk BUILD_DIR=$(ECO3_DIR) views

# SPARES USED AND NETS CHANGED
eco3-picture: $(ECO3_DIR)/6_final_eco.png

$(ECO3_DIR)/6_final_eco.png: $(ECO3_DIR)/6_final.gds $(ECO3_DIR)/event_status_spares.tsv flow/picture.tcl flow/picture.py flow/picture.lyp
	@PICTURE_ECO=$(ECO3_DIR)/event_status_spares.tsv PICTURE_NETS=$(ECO3_DIR)/event_status_nets.txt \
	    PICTURE_ODB=$(ECO3_DIR)/6_final.odb PICTURE_BOXES=$(ECO3_DIR)/6_final_eco.boxes $(OPENROAD) flow/picture.tcl \
	    > $(ECO3_DIR)/6_final_eco_picture.log 2>&1 || { tail -n 20 $(ECO3_DIR)/6_final_eco_picture.log; exit 1; }
	@klayout -zz -r flow/picture.py -rd boxes=$(ECO3_DIR)/6_final_eco.boxes -rd image=$@ \
	    >> $(ECO3_DIR)/6_final_eco_picture.log 2>&1 || { tail -n 20 $(ECO3_DIR)/6_final_eco_picture.log; exit 1; }
	@echo "picture: $@"

eco3-all: eco2-all eco3-source eco3-synth eco3-finish eco3-views eco3-picture

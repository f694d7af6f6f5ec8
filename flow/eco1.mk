# ECO QUEUE_LEVEL
# Release 1.1 is release 1.0's routed database with the QUEUE_LEVEL register added by
# an ECO. The patches in eco/queue_level apply to a copy of 1.0's sources.
ECO1_DIR := build/eco1
ECO1_SOURCE := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/queue_level/*.patch))

.PHONY: eco1-source

eco1-source: $(ECO1_SOURCE)/design.json

$(ECO1_DIR)/source.hash: FORCE
	@mkdir -p $(ECO1_DIR)
	@{ sha256sum flow/eco_source.py $(ECO1_PATCHES) design.json $$(git ls-files rtl tb model tests); } > $@.new.$$$$; \
	    cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv -f $@.new.$$$$ $@

$(ECO1_SOURCE)/design.json: $(ECO1_DIR)/source.hash
	python3 flow/eco_source.py eco/queue_level $(ECO1_SOURCE)

# The ECO's case files come from its own patched model. cases.patch is remade from them,
# and make eco1-source then applies it as it stands.
.PHONY: eco1-cases

eco1-cases: $(ECO1_SOURCE)/design.json
	python3 flow/eco_cases.py $(ECO1_SOURCE) eco/queue_level/cases.patch

# SYNTHESIS OF THE PATCHED RTL
# Release 1.0's synthesis script on the patched copy. Its netlist is what equivalence
# compares the ECO's layout with, and is not placed.
ECO1_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SOURCE)/design.json"))["files"]))')

.PHONY: eco1-synth

eco1-synth: $(ECO1_DIR)/1_synth.v

$(ECO1_DIR)/synth.hash: $(ECO1_SOURCE)/design.json FORCE
	@{ sha256sum flow/synth.tcl flow/kit.tcl $(ECO1_FILES); echo "$(NUM_THREADS)"; } > $@.new.$$$$; \
	    cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv -f $@.new.$$$$ $@

$(ECO1_DIR)/1_synth.v: $(ECO1_DIR)/synth.hash
	@echo "eco1 synth: yosys -c flow/synth.tcl"
	@env BUILD_DIR=$(ECO1_DIR) FILES="$(ECO1_FILES)" TMPDIR=/tmp yosys -c flow/synth.tcl > $(ECO1_DIR)/synth.log 2>&1 || \
	    { tail -n 30 $(ECO1_DIR)/synth.log; exit 1; }
	@grep -E 'cells$$|Chip area' $(ECO1_DIR)/synth_stat.rpt

# ECO ON THE ROUTED DATABASE
# The splice starts from release 1.0's final database, with its fill. Release 1.0's
# repair rounds and finish then run on it as they ran on 1.0, in this folder.
ECO1_START := $(BUILD_DIR)/6_final.odb
ECO1_STAGE_SETUP := $(STAGE_SETUP) $(TEST_SDC_FILES)

.PHONY: eco1 eco1-finish eco1-views eco1-picture

eco1: $(ECO1_DIR)/6_eco.odb

$(ECO1_DIR)/splice.hash: $(ECO1_START) FORCE
	@mkdir -p $(ECO1_DIR)
	@{ sha256sum eco/queue_level/eco.tcl flow/kit.tcl $(ECO1_START); echo "$(NUM_THREADS)"; } > $@.new.$$$$; \
	    cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv -f $@.new.$$$$ $@

$(ECO1_DIR)/6_splice.odb: $(ECO1_DIR)/splice.hash
	@echo "eco1 splice: eco/queue_level/eco.tcl"
	@env BUILD_DIR=$(ECO1_DIR) ECO_START=$(ECO1_START) ECO_OUT=$@ $(OPENROAD) eco/queue_level/eco.tcl \
	    > $(ECO1_DIR)/splice.log 2>&1 || { tail -n 30 $(ECO1_DIR)/splice.log; exit 1; }
	@grep "^eco queue_level" $(ECO1_DIR)/splice.log

# Release 1.0's rounds, shift, capture and func, each reading the one before
define eco1_round
	@echo "eco1 $(1): flow/extract.tcl, flow/eco.tcl"
	@env BUILD_DIR=$(ECO1_DIR) EXTRACT_IN=$(2) EXTRACT_SPEF=$(ECO1_DIR)/6_eco_$(1).spef \
	    $(OPENROAD) flow/extract.tcl > $(ECO1_DIR)/extract_$(1).log 2>&1 || { tail -n 30 $(ECO1_DIR)/extract_$(1).log; exit 1; }
	@env BUILD_DIR=$(ECO1_DIR) ECO_NAME=$(1) ECO_MODE=$(1) SDC_FILE=constraints/$(DESIGN)_$(1).sdc \
	    ECO_IN=$(2) ECO_SPEF=$(ECO1_DIR)/6_eco_$(1).spef ECO_OUT=$(3) $(OPENROAD) flow/eco.tcl \
	    > $(ECO1_DIR)/eco_$(1).log 2>&1 || { tail -n 30 $(ECO1_DIR)/eco_$(1).log; exit 1; }
endef

$(ECO1_DIR)/eco.hash: $(ECO1_DIR)/6_splice.odb FORCE
	@{ sha256sum flow/eco.tcl flow/extract.tcl $(ECO1_STAGE_SETUP) $<; echo "$(NUM_THREADS)"; } > $@.new.$$$$; \
	    cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv -f $@.new.$$$$ $@

$(ECO1_DIR)/6_eco.odb: $(ECO1_DIR)/eco.hash
	$(call eco1_round,shift,$(ECO1_DIR)/6_splice.odb,$(ECO1_DIR)/6_eco_shift.odb)
	$(call eco1_round,capture,$(ECO1_DIR)/6_eco_shift.odb,$(ECO1_DIR)/6_eco_capture.odb)
	$(call eco1_round,func,$(ECO1_DIR)/6_eco_capture.odb,$@)
	@grep -h "^eco " $(ECO1_DIR)/eco_shift.log $(ECO1_DIR)/eco_capture.log $(ECO1_DIR)/eco_func.log

# FINISH AND VIEWS
eco1-finish: $(ECO1_DIR)/6_final.gds

$(ECO1_DIR)/finish.hash: $(ECO1_DIR)/6_eco.odb FORCE
	@{ sha256sum flow/finish.tcl flow/check_supply.tcl $(STAGE_SETUP) $<; echo "$(NUM_THREADS)"; } > $@.new.$$$$; \
	    cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv -f $@.new.$$$$ $@

$(ECO1_DIR)/6_final.gds: $(ECO1_DIR)/finish.hash
	@echo "eco1 finish: flow/finish.tcl"
	@env BUILD_DIR=$(ECO1_DIR) $(OPENROAD) flow/finish.tcl > $(ECO1_DIR)/finish.log 2>&1 || \
	    { tail -n 30 $(ECO1_DIR)/finish.log; exit 1; }
	@tail -n 2 $(ECO1_DIR)/finish.rpt

eco1-views: $(ECO1_DIR)/6_final.gds
	@$(MAKE) --no-print-directory -j 4 -f flow/layout.mk BUILD_DIR=$(ECO1_DIR) views

# The layout with the ECO's cells drawn over it
eco1-picture: $(ECO1_DIR)/6_final_eco.png

# Every cell that 1.0's final netlist lacks: the splice's cells and the repair rounds' buffers
$(ECO1_DIR)/eco_cells_added.tsv: $(ECO1_DIR)/6_final.gds flow/added_cells.py
	@python3 flow/added_cells.py $(BUILD_DIR)/6_final.v $(ECO1_DIR)/6_final.v $@

$(ECO1_DIR)/6_final_eco.png: $(ECO1_DIR)/eco_cells_added.tsv flow/picture.tcl flow/picture.py flow/picture.lyp
	@PICTURE_ECO=$(ECO1_DIR)/eco_cells_added.tsv PICTURE_ODB=$(ECO1_DIR)/6_final.odb \
	    PICTURE_BOXES=$(ECO1_DIR)/6_final_eco.boxes $(OPENROAD) flow/picture.tcl > $(ECO1_DIR)/6_final_eco_picture.log 2>&1 || \
	    { tail -n 20 $(ECO1_DIR)/6_final_eco_picture.log; exit 1; }
	@klayout -zz -r flow/picture.py -rd boxes=$(ECO1_DIR)/6_final_eco.boxes -rd image=$@ \
	    >> $(ECO1_DIR)/6_final_eco_picture.log 2>&1 || { tail -n 20 $(ECO1_DIR)/6_final_eco_picture.log; exit 1; }
	@echo "picture: $@"

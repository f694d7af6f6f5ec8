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

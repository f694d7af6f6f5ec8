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
	@{ sha256sum flow/eco_source.py $(ECO1_PATCHES) design.json $$(git ls-files rtl tb model tests); } > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(ECO1_SOURCE)/design.json: $(ECO1_DIR)/source.hash
	python3 flow/eco_source.py eco/queue_level $(ECO1_SOURCE)

# The ECO's case files come from its own patched model. cases.patch is remade from them,
# and make eco1-source then applies it as it stands.
.PHONY: eco1-cases

eco1-cases: $(ECO1_SOURCE)/design.json
	python3 flow/eco_cases.py $(ECO1_SOURCE) eco/queue_level/cases.patch

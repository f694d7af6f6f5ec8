DESIGN := uba
NUM_THREADS ?= 8
BUILD_DIR ?= build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FILE ?= constraints/$(DESIGN)_func.sdc

ifneq ($(wildcard design.json),)
FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DESIGN_JSON := design.json
else
FILES ?= $(wildcard rtl/*.sv)
endif

export DESIGN NUM_THREADS BUILD_DIR PLATFORM_DIR SDC_FILE FILES

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)

# Each stage runs again when the content of one of its inputs changes: the hash file is
# rewritten only then, and the stage's checkpoint depends on it. The new hash goes to a
# file named after the shell's process, since make signoff checks the QUEUE_LEVEL ECO's
# stages from two make processes at once (its sign-off beside the spare ECO)
define update_hash
	@mkdir -p $(BUILD_DIR)
	@{ sha256sum $(1); echo "$(NUM_THREADS) $(FILES) $(2)"; } > $@.new.$$$$; \
	    cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv -f $@.new.$$$$ $@
endef

define run_stage
	@echo "$(1): $(2)"
	@$(2) > $(BUILD_DIR)/$(1).log 2>&1 || { tail -n 30 $(BUILD_DIR)/$(1).log; exit 1; }
endef

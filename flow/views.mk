# HAND-OFF VIEWS
# One session a view, each from the final layout
VIEW_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift capture
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(mode)_%))
VIEWS := $(addprefix $(VIEW_DIR)/$(DESIGN),.gds .v .spef .lef _pins.tsv $(VIEW_MODELS:%=_%.lib) $(VIEW_MODELS:%=_%_early.lib) \
    $(VIEW_MODELS:%=_%.sdc) $(VIEW_MODES:%=_%_flat.sdc))
VIEW_SDC_FILES := $(addprefix constraints/$(DESIGN)_,func.sdc shift.sdc capture.sdc clocks.sdc)
VIEW_SETUP := flow/views.tcl flow/kit.tcl flow/clock_cells.tcl flow/corner_libs.tcl $(BUILD_DIR)/6_final.gds

.PHONY: views
views: $(VIEWS)
	@ls -l $(VIEWS)

$(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).spef: $(VIEW_DIR)/$(DESIGN).%: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $(BUILD_DIR)/6_final.$* $@

$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_SETUP)
	$(call run_stage,view_lef,env VIEW=lef $(OPENROAD) flow/views.tcl)

$(VIEW_DIR)/$(DESIGN)_pins.tsv: $(VIEW_SETUP)
	$(call run_stage,view_pins,env VIEW=pins $(OPENROAD) flow/views.tcl)

# The block's own SDC of each mode, with leaf pins, for its netlist and SPEF
$(VIEW_MODES:%=$(VIEW_DIR)/$(DESIGN)_%_flat.sdc): $(VIEW_DIR)/$(DESIGN)_%_flat.sdc: $(VIEW_SETUP) constraints/$(DESIGN)_%.sdc constraints/$(DESIGN)_clocks.sdc
	$(call run_stage,view_sdc_$*,env VIEW=sdc VIEW_MODE=$* $(OPENROAD) flow/views.tcl)

# Late and early model of each mode and corner, and their port-only SDC, from one OpenROAD run
$(VIEW_MODELS:%=$(VIEW_DIR)/$(DESIGN)_%.lib): $(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_SETUP) $(VIEW_SDC_FILES) $(VIEW_MODES:%=$(VIEW_DIR)/$(DESIGN)_%_flat.sdc)
	$(call run_stage,view_lib_$*,env VIEW=lib VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/views.tcl)

$(VIEW_MODELS:%=$(VIEW_DIR)/$(DESIGN)_%.sdc): $(VIEW_DIR)/$(DESIGN)_%.sdc: $(VIEW_DIR)/$(DESIGN)_%.lib ;
$(VIEW_MODELS:%=$(VIEW_DIR)/$(DESIGN)_%_early.lib): $(VIEW_DIR)/$(DESIGN)_%_early.lib: $(VIEW_DIR)/$(DESIGN)_%.lib ;

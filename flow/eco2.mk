# SPARE CELLS
# Release 1.2 is release 1.1's final database with spare cells added. The netlist and RTL
# that the layout is compared with stay those of release 1.1.
ECO2_DIR := build/eco2
ECO2_START := $(ECO1_DIR)/6_final.odb

.PHONY: eco2 eco2-finish eco2-views eco2-picture eco2-all

eco2: $(ECO2_DIR)/6_eco.odb

$(ECO2_DIR)/splice.hash: $(ECO1_DIR)/6_final.gds FORCE
	@mkdir -p $(ECO2_DIR)
	@{ sha256sum eco/spare_cells/eco.tcl eco/spare_cells/groups.py flow/kit.tcl $(ECO2_START); echo "$(NUM_THREADS)"; } > $@.new.$$$$; \
	    cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv -f $@.new.$$$$ $@

$(ECO2_DIR)/6_eco.odb: $(ECO2_DIR)/splice.hash
	@echo "eco2 splice: eco/spare_cells/eco.tcl"
	@env BUILD_DIR=$(ECO2_DIR) ECO_START=$(ECO2_START) ECO_OUT=$@ $(OPENROAD) eco/spare_cells/eco.tcl \
	    > $(ECO2_DIR)/splice.log 2>&1 || { tail -n 30 $(ECO2_DIR)/splice.log; exit 1; }
	@grep "^eco spare_cells" $(ECO2_DIR)/splice.log

# FINISH AND VIEWS
# Release 1.0's finish places the fill again, which stays for any later metal-only change
eco2-finish: $(ECO2_DIR)/6_final.gds

$(ECO2_DIR)/finish.hash: $(ECO2_DIR)/6_eco.odb FORCE
	@{ sha256sum eco/spare_cells/finish.tcl flow/finish.tcl flow/check_supply.tcl $(STAGE_SETUP) $<; echo "$(NUM_THREADS)"; } > $@.new.$$$$; \
	    cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv -f $@.new.$$$$ $@

$(ECO2_DIR)/6_final.gds: $(ECO2_DIR)/finish.hash
	@echo "eco2 finish: eco/spare_cells/finish.tcl"
	@env BUILD_DIR=$(ECO2_DIR) $(OPENROAD) eco/spare_cells/finish.tcl > $(ECO2_DIR)/finish.log 2>&1 || \
	    { tail -n 30 $(ECO2_DIR)/finish.log; exit 1; }
	@tail -n 2 $(ECO2_DIR)/finish.rpt

eco2-views: $(ECO2_DIR)/6_final.gds
	@$(MAKE) --no-print-directory -j 4 -f flow/layout.mk BUILD_DIR=$(ECO2_DIR) views

# SPARE MAP
eco2-picture: $(ECO2_DIR)/6_final_spares.png

$(ECO2_DIR)/6_final_spares.png: $(ECO2_DIR)/6_final.gds flow/picture.tcl flow/picture.py flow/picture.lyp
	@PICTURE_SPARES=$(ECO2_DIR)/spare_cells.tsv PICTURE_ODB=$(ECO2_DIR)/6_final.odb \
	    PICTURE_BOXES=$(ECO2_DIR)/6_final_spares.boxes $(OPENROAD) flow/picture.tcl > $(ECO2_DIR)/6_final_spares_picture.log 2>&1 || \
	    { tail -n 20 $(ECO2_DIR)/6_final_spares_picture.log; exit 1; }
	@klayout -zz -r flow/picture.py -rd boxes=$(ECO2_DIR)/6_final_spares.boxes -rd image=$@ \
	    >> $(ECO2_DIR)/6_final_spares_picture.log 2>&1 || { tail -n 20 $(ECO2_DIR)/6_final_spares_picture.log; exit 1; }
	@echo "picture: $@"

eco2-all: eco1-all eco2-finish eco2-views eco2-picture

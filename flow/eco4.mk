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

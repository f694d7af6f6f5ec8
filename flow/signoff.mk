# SIGN-OFF
# Every stage to GDS, the sign-off command, then the project's own scripts. All
# parts run even when one fails, and the target fails if any did.
SIGNOFF_SCRIPTS = clock-budget layout-check scan-shift slvt-share four-state controller-sim

.PHONY: signoff

signoff: finish views
	@failed=0; \
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) || failed=1; \
	for script in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$script || failed=1; \
	done; \
	test $$failed -eq 0

SIGNOFF_LEVELS := lpe_lane lpe_editor bootes_lpe

.PHONY: signoff signoff-layouts signoff-levels signoff-scripts

# every level to GDS, then one whole sign-off run at a time, then the project's own checks
signoff: signoff-levels signoff-scripts

signoff-layouts: $(addprefix final-,$(SIGNOFF_LEVELS))

# a level that fails does not stop the next one; the recipe fails at the end
signoff-levels: signoff-layouts
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml -j $(THREADS) || status=1; \
	done; \
	exit $$status

signoff-scripts: signoff-layouts
	$(MAKE) --no-print-directory -k reset-check scan-shift equiv flat-timing final-proof

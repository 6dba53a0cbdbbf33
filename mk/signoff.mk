SIGNOFF_LEVELS := lpe_lane lpe_editor bootes_lpe

.PHONY: signoff signoff-layouts signoff-levels signoff-scripts feed-points

# every level to GDS, then one whole sign-off run at a time, then the project's own checks
signoff: signoff-levels signoff-scripts

signoff-layouts: $(addprefix final-,$(SIGNOFF_LEVELS)) feed-points

# The top's feed points follow its M7 straps. The file is committed, and this
# fails when the routed top no longer matches it.
feed-points: $(BUILD)/bootes_lpe/gds.done scripts/feed_points.py
	$(OPENROAD) -python -exit scripts/feed_points.py $(BUILD)/bootes_lpe/final.def $(BUILD)/bootes_lpe/feed.toml
	cmp -s $(BUILD)/bootes_lpe/feed.toml signoff/bootes_lpe.feed.toml || \
		{ echo "signoff/bootes_lpe.feed.toml differs from the routed top's straps: copy $(BUILD)/bootes_lpe/feed.toml"; exit 1; }

# a level that fails does not stop the next one; the recipe fails at the end
signoff-levels: signoff-layouts
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml -j $(THREADS) || status=1; \
	done; \
	exit $$status

signoff-scripts: signoff-layouts
	$(MAKE) --no-print-directory -k reset-check scan-shift equiv flat-timing final-proof

SIGNOFF ?= signoff
OPENROAD ?= openroad

.PHONY: test layout-build bench-check flow-check equiv-check early-check floorplan-check
test: flow-check equiv-check early-check floorplan-check bench-check

# the stock flow's make runs the goals of one call side by side under -j, so the
# layout steps run one at a time while the sign-off checks run beside them
CI_LAYOUT := place-lpe_lane place-lpe_editor $(addprefix abstract-,$(PARTITIONS)) synth-bootes_lpe

layout-build:
	$(MAKE) --no-print-directory -j1 $(CI_LAYOUT)

# the lane through placement, and its netlist against the RTL
flow-check: layout-build

equiv-check: layout-build
	$(MAKE) --no-print-directory -j1 equiv-lpe_lane-place

# constraints and taps at every level: the placed partitions, and the top synthesized
# against their placed views
early-check: $(addprefix early-check-,$(LEVELS))

early-check-lpe_lane early-check-lpe_editor: early-check-%: layout-build
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/place.def -j $(THREADS)

early-check-bootes_lpe: layout-build
	$(SIGNOFF) run signoff/bootes_lpe.toml --early $(BUILD)/bootes_lpe/synth/bootes_lpe.v -j $(THREADS)

# floorplan and scan targets on the placed partitions; the bad case must fail on each planted fault
floorplan-check: layout-build
	$(foreach level,$(PARTITIONS),$(OPENROAD) -python -exit scripts/check_floorplan.py $(level) $(BUILD)/$(level)/place.def &&) true
	mkdir -p $(BUILD)/ci
	! $(OPENROAD) -python -exit scripts/check_floorplan.py lpe_lane tests/cases/floorplan/lane_bad.def --strict \
		> $(BUILD)/ci/floorplan_bad_case.log 2>&1
	grep -q "FLOORPLAN FAIL lpe_lane: pins/sides, macros/order, supplies, chains/stitched, chains/scan_flops, chains/full_scan, chains/order, chains/end, outputs/buffered$$" \
		$(BUILD)/ci/floorplan_bad_case.log

floorplan-check-%: place-%
	$(OPENROAD) -python -exit scripts/check_floorplan.py $* $(BUILD)/$*/place.def

# lock, design, bench and coverage (from RTL freeze on) at every level, and mutants where the bench passes
MUTANT_LEVELS := lpe_lane lpe_editor bootes_lpe
comma := ,
bench_checks = lock,design,bench,coverage$(if $(filter $(1),$(MUTANT_LEVELS)),$(comma)mutants)

bench-check: $(addprefix bench-check-,$(LEVELS))

bench-check-%:
	$(SIGNOFF) run signoff/$*.toml --only $(call bench_checks,$*) --out $(BUILD)/ci/$*.bench -j $(THREADS)

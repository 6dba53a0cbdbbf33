FLAT = $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

.PHONY: flat-timing
flat-timing: $(foreach mode,$(FLAT_MODES),$(addprefix $(FLAT)/$(mode)_,$(addsuffix .done,$(FLAT_CORNERS))))

# One routed extraction stands for both corners, since the kit has one set of RC rules.
flat_libs_slow = $(SLOW_CELL_LIBS) $(SRAM_LIBS)
flat_libs_fast = $(subst _SS_,_FF_,$(SLOW_CELL_LIBS)) $(SRAM_LIBS)

# each level's final netlist and parasitics, partitions from their hand-off views
flat_instances_lpe_lane = u_lane0 u_lane1 u_lane2 u_lane3
flat_instances_lpe_editor = u_editor
flat_netlists = $(foreach level,$(PARTITIONS),$(BUILD)/views/$(level).v) $(BUILD)/bootes_lpe/final.v
flat_parasitics = - $(BUILD)/bootes_lpe/final.spef \
	$(foreach level,$(PARTITIONS),$(foreach instance,$(flat_instances_$(level)),$(instance) $(BUILD)/views/$(level).spef))
flat_block_sdc = $(foreach level,$(PARTITIONS),constraints/$(level)/clocks.sdc)
flat_inputs = $(BUILD)/bootes_lpe/final.done $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.done) \
	scripts/flat_timing.tcl signoff/bootes_lpe.toml $(flat_block_sdc) constraints/partition_budgets.tcl \
	$(foreach level,$(PARTITIONS),constraints/$(level)/ports.sdc)

# A mode's constraint files are those that the top's sign-off configuration lists
# for it, in its order. A mode missing there gives no files, and the run fails.
flat_mode_sdc = $(shell python3 -c 'import sys, tomllib; \
	modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
	print(*[name for mode in modes if mode["name"] == sys.argv[2] for name in mode["sdc"]])' \
	signoff/bootes_lpe.toml $(1))

define flat_rules
flat_sdc_$(1) := $$(call flat_mode_sdc,$(1))

$(FLAT)/$(1)_%.done: $(flat_inputs) $$(flat_sdc_$(1))
	mkdir -p $(FLAT)
	rm -f $$@ $(FLAT)/$(1)_$$*.txt $(FLAT)/$(1)_$$*.txt.paths
	FLAT_TOP=bootes_lpe FLAT_MODE=$(1) FLAT_CORNER=$$* FLAT_LIBS="$$(flat_libs_$$*)" FLAT_NETLISTS="$(flat_netlists)" \
	FLAT_PARASITICS="$(flat_parasitics)" FLAT_SDC="$$(flat_sdc_$(1))" FLAT_BLOCK_SDC="$(flat_block_sdc)" \
	FLAT_REPORT=$(FLAT)/$(1)_$$*.txt \
	$(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(FLAT)/$(1)_$$*.log 2>&1 \
		|| { grep -h "FLAT" $(FLAT)/$(1)_$$*.log; cat $(FLAT)/$(1)_$$*.txt 2>/dev/null; exit 1; }
	cat $(FLAT)/$(1)_$$*.txt
	touch $$@
endef

$(foreach mode,$(FLAT_MODES),$(eval $(call flat_rules,$(mode))))

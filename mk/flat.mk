FLAT = $(BUILD)/flat
FLAT_CORNERS := slow fast

.PHONY: flat-timing
flat-timing: $(addprefix $(FLAT)/func_,$(addsuffix .done,$(FLAT_CORNERS)))

# One routed extraction stands for both corners, since the kit has one set of RC rules.
flat_libs_slow = $(SLOW_CELL_LIBS) $(SRAM_LIBS)
flat_libs_fast = $(subst _SS_,_FF_,$(SLOW_CELL_LIBS)) $(SRAM_LIBS)

# each level's final netlist and parasitics, partitions from their hand-off views
flat_instances_lpe_lane = u_lane0 u_lane1 u_lane2 u_lane3
flat_instances_lpe_editor = u_editor
flat_netlists = $(foreach level,$(PARTITIONS),$(BUILD)/views/$(level).v) $(BUILD)/bootes_lpe/final.v
flat_parasitics = - $(BUILD)/bootes_lpe/final.spef \
	$(foreach level,$(PARTITIONS),$(foreach instance,$(flat_instances_$(level)),$(instance) $(BUILD)/views/$(level).spef))
flat_inputs = $(BUILD)/bootes_lpe/final.done $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.done) \
	scripts/flat_timing.tcl $(bootes_lpe_func_sdc) $(foreach level,$(PARTITIONS),constraints/$(level)/clocks.sdc)

$(FLAT)/func_%.done: $(flat_inputs)
	mkdir -p $(FLAT)
	FLAT_TOP=bootes_lpe FLAT_CORNER=$* FLAT_LIBS="$(flat_libs_$*)" FLAT_NETLISTS="$(flat_netlists)" \
	FLAT_PARASITICS="$(flat_parasitics)" FLAT_SDC="$(bootes_lpe_func_sdc)" \
	FLAT_BLOCK_SDC="$(foreach level,$(PARTITIONS),constraints/$(level)/clocks.sdc)" FLAT_REPORT=$(FLAT)/func_$*.txt \
	$(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(FLAT)/func_$*.log 2>&1 \
		|| { grep -h "FLAT" $(FLAT)/func_$*.log; cat $(FLAT)/func_$*.txt 2>/dev/null; exit 1; }
	cat $(FLAT)/func_$*.txt
	touch $@

FINAL = $(CURDIR)/build/final
FINAL_SRC = $(FINAL)/src
FINAL_PATCHES = eco/final/rtl.patch eco/final/tb.patch
FINAL_BENCHES = lpe_lane_tb lpe_editor_tb bootes_lpe_tb

.PHONY: final-rtl final-cases final-bench final-synth final-signoff
final-rtl: $(FINAL_SRC)/patched
final-synth: $(addprefix final-synth-,$(PARTITIONS))

# The base rtl/ and tb/ stay as frozen, and the final revision is built from a
# patched copy. The copy reads the committed cases through a link to tests/.
$(FINAL_SRC)/patched: $(FINAL_PATCHES) $(wildcard rtl/*/*.sv tb/*.sv tb/*.f tb/*.runs tb/models/*.sv) \
		$(wildcard designs/*-final.json)
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)/designs
	cp -r rtl tb $(FINAL_SRC)/
	for patch in $(FINAL_PATCHES); do patch -p1 -s -d $(FINAL_SRC) < $$patch || exit 1; done
	ln -s $(CURDIR)/tests $(FINAL_SRC)/tests
	for level in $(LEVELS); do \
		sed 's|build/final/src/||g' designs/$$level-final.json > $(FINAL_SRC)/designs/$$level.json || exit 1; done
	touch $@

final-cases:
	python3 -m model.gen_final_cases

# every run of each bench on the copy, as in its runs file there
final-bench: final-rtl
	status=0; for bench in $(FINAL_BENCHES); do \
		echo "final $$bench"; \
		(cd $(FINAL_SRC) && sh $(CURDIR)/tools/bench.sh -b $$bench all) || status=1; done; exit $$status

# trial synthesis of the final partitions, with the base constraints and script
final_files = $(patsubst rtl/%,$(FINAL_SRC)/rtl/%,$(1))

define final_synth_rules
.PHONY: final-synth-$(1)
final-synth-$(1): $(FINAL)/$(1)/synth.done

$(FINAL)/$(1)/synth.done: $(FINAL_SRC)/patched $$($(1)_sdc) $(SYNTH_SCRIPT) tools/flow.mk flow/asap7.mk
	mkdir -p $(FINAL)/$(1)/synth
	SYNTH_TOP=$(1) SYNTH_OUT=$(FINAL)/$(1)/synth/$(1).v SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$$(call final_files,$$($(1)_rtl))" SYNTH_INCLUDE=$(FINAL_SRC)/rtl/common SYNTH_BLACKBOXES="" \
	SYNTH_SDC="$$($(1)_sdc)" SYNTH_SDC_HELPERS=$(SDC_HELPERS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(LEAK_PRICE) \
	SYNTH_DONT_USE="$(FLOW_DONT_USE) *_R" SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEFS) $(SRAM_LEFS)" \
	$$(call run_synthesis,final/$(1))
	python3 flow/scripts/cell_mix.py $(FINAL)/$(1)/synth/$(1).v > $(FINAL)/$(1)/synth/cell_mix.txt
	cat $(FINAL)/$(1)/synth/cell_mix.txt
	touch $$@
endef

$(foreach level,$(PARTITIONS),$(eval $(call final_synth_rules,$(level))))

# lock, design and bench of the final revision at every level
final-signoff: final-rtl
	for level in $(LEVELS); do \
		$(SIGNOFF) run signoff/$$level-final.toml --only lock,design,bench --out $(BUILD)/signoff/$$level-final -j $(THREADS) || exit 1; done

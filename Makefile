FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
LEVELS := lpe_lane lpe_editor bootes_lpe
PARTITIONS := lpe_lane lpe_editor
THREADS ?= 4

include tools/flow.mk
include flow/asap7.mk

.PHONY: all synth floorplan place abstract pictures
all: place

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
abstract: $(addprefix abstract-,$(PARTITIONS))
pictures: $(addprefix picture-,$(LEVELS))

# sources of each level, packages first
common_rtl = rtl/common/lpe_pkg.sv $(filter-out rtl/common/lpe_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
unit_rtl = $(sort $(wildcard rtl/$(1)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/$(1)/*.sv)))
lpe_lane_rtl = $(common_rtl) $(call unit_rtl,lane)
lpe_editor_rtl = $(common_rtl) $(call unit_rtl,editor)
bootes_lpe_rtl = $(common_rtl) $(call unit_rtl,lane) $(call unit_rtl,editor) $(call unit_rtl,top)
bootes_lpe_blackboxes = lpe_lane lpe_editor

# constraints of a level, or a scratch file while they are written
level_sdc = $(if $(wildcard constraints/$(1)/flow.sdc),$(addprefix constraints/$(1)/,flow.sdc clocks.sdc ports.sdc),$(BUILD)/$(1)/scratch.sdc)
lpe_lane_sdc = $(call level_sdc,lpe_lane)
lpe_editor_sdc = $(call level_sdc,lpe_editor)
bootes_lpe_sdc = $(call level_sdc,bootes_lpe)
SDC_HELPERS = /opt/signoff

orfs_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/orfs \
	SDC_FILE=$(BUILD)/$(1)/flow.sdc NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ORFS_TOOLS) \
	$(if $(filter bootes_lpe,$(1)),PARTITION_VIEWS=$(BUILD)/views)

floorplan_scripts = $(addprefix flow/scripts/,post_floorplan.tcl query.tcl scan_swap.tcl tapcell.tcl) \
	$(wildcard flow/$(1)/*.tcl) flow/$(1)/config.mk
place_scripts = $(addprefix flow/scripts/,scan_stitch.tcl report_placed.tcl) flow/$(1)/config.mk

# A stage reruns when the hash of its inputs changes: its signature file is rewritten
# only then, and its done file depends on the signature alone.
define signature
mkdir -p $(dir $(1)); \
{ sha256sum $(2) | cut -d' ' -f1; echo '$(3)'; } | sha256sum > $(1).new; \
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FORCE:

define level_rules

.PHONY: synth-$(1) floorplan-$(1) place-$(1) picture-$(1)
synth-$(1): $(BUILD)/$(1)/synth.done
floorplan-$(1): $(BUILD)/$(1)/floorplan.done
place-$(1): $(BUILD)/$(1)/place.done
picture-$(1): $(BUILD)/$(1)/picture.done

$(BUILD)/$(1)/synth.sig: FORCE
	@$$(call signature,$$@,$$($(1)_rtl) $$($(1)_sdc) $(SYNTH_SCRIPT) tools/flow.mk flow/asap7.mk,$$($(1)_blackboxes) $(SYNTH_EFFORT) $(LEAK_PRICE))

$(BUILD)/$(1)/synth.done: $(BUILD)/$(1)/synth.sig
	mkdir -p $(BUILD)/$(1)/synth
	SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth/$(1).v SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$$($(1)_rtl)" SYNTH_INCLUDE=rtl/common SYNTH_BLACKBOXES="$$($(1)_blackboxes)" \
	SYNTH_SDC="$$($(1)_sdc)" SYNTH_SDC_HELPERS=$(SDC_HELPERS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(LEAK_PRICE) \
	SYNTH_DONT_USE="$(FLOW_DONT_USE) *_R" SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS) $$($(1)_view_libs)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEFS) $(SRAM_LEFS) $$($(1)_view_lefs)" \
	$$(call run_synthesis,$(1))
	python3 flow/scripts/cell_mix.py $(BUILD)/$(1)/synth/$(1).v > $(BUILD)/$(1)/synth/cell_mix.txt
	cat $(BUILD)/$(1)/synth/cell_mix.txt
	touch $$@

$(BUILD)/$(1)/floorplan.sig: $(BUILD)/$(1)/synth.done FORCE
	@$$(call signature,$$@,$(BUILD)/$(1)/synth/$(1).v $$($(1)_sdc) $$(call floorplan_scripts,$(1)) flow/asap7.mk tools/flow.mk $$($(1)_views),)

$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/floorplan.sig
	mkdir -p $(call orfs_results,$(1))
	cp $(BUILD)/$(1)/synth/$(1).v $(call orfs_results,$(1))/1_2_yosys.v
	for file in $$(abspath $$($(1)_sdc)); do echo "source $$$$file"; done > $(BUILD)/$(1)/flow.sdc
	cp $(BUILD)/$(1)/flow.sdc $(call orfs_results,$(1))/1_2_yosys.sdc
	$$(call orfs,$(1)) do-1_synth do-floorplan
	touch $$@

$(BUILD)/$(1)/place.sig: $(BUILD)/$(1)/floorplan.done FORCE
	@$$(call signature,$$@,$(BUILD)/$(1)/floorplan.sig $$(call place_scripts,$(1)),)

$(BUILD)/$(1)/place.done: $(BUILD)/$(1)/place.sig
	$$(call orfs,$(1)) do-place
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_report \
		PLACED_REPORT=$(BUILD)/$(1)/place.txt PLACED_PATHS=$(BUILD)/$(1)/place_paths.txt PLACED_DEF=$(BUILD)/$(1)/place.def
	cat $(BUILD)/$(1)/place.txt
	touch $$@

$(BUILD)/$(1)/picture.done: $(BUILD)/$(1)/place.done flow/scripts/picture.tcl
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $$($(1)_view_lefs)" DEF=$(BUILD)/$(1)/place.def \
	PICTURE=runs/$(1)_placed.png PICTURE_RESOLUTION=$$($(1)_picture_resolution) \
	$$(call draw_picture,flow/scripts/picture.tcl,$(BUILD)/$(1)/picture.log)
	convert runs/$(1)_placed.png -resize 50% -colors 64 runs/$(1)_placed.png
	touch $$@
endef

# placed views of a partition: LEF once, and a timing model for each corner from a session of its own
VIEW_CORNERS := WC:slow TC:typical BC:fast
define view_rules
.PHONY: abstract-$(1)
abstract-$(1): $(BUILD)/views/$(1).done

$(BUILD)/views/$(1).done: $(BUILD)/$(1)/place.done flow/scripts/abstract.tcl
	mkdir -p $(BUILD)/views
	grep -v set_driving_cell constraints/$(1)/ports.sdc > $(BUILD)/$(1)/views_ports.sdc
	for file in $(abspath constraints/$(1)/flow.sdc constraints/$(1)/clocks.sdc) $(BUILD)/$(1)/views_ports.sdc; do \
		echo "source $$$$file"; done > $(BUILD)/$(1)/views.sdc
	$$(foreach corner,$(VIEW_CORNERS),$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
		RUN_LOG_NAME_STEM=view_$$(word 2,$$(subst :, ,$$(corner))) CORNER=$$(word 1,$$(subst :, ,$$(corner))) \
		VIEW_CORNER=$$(word 2,$$(subst :, ,$$(corner))) VIEW_SDC=$(BUILD)/$(1)/views.sdc VIEW_DIR=$(BUILD)/views && ) true
	touch $$@
endef

$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

lpe_lane_picture_resolution = 0.12
lpe_editor_picture_resolution = 0.12
bootes_lpe_picture_resolution = 0.3
bootes_lpe_view_lefs = $(BUILD)/views/lpe_lane.lef $(BUILD)/views/lpe_editor.lef
bootes_lpe_view_libs = $(BUILD)/views/lpe_lane_slow.lib $(BUILD)/views/lpe_editor_slow.lib
bootes_lpe_views = $(bootes_lpe_view_lefs) $(bootes_lpe_view_libs)

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

-include mk/*.mk

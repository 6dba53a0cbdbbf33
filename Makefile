FLOW_HOME ?= /opt/orfs/flow

# The final revision is laid out from the patched copy that final-rtl makes, in a
# build folder of its own, with the base revision's scripts and outlines.
REVISION ?= base
ifeq ($(REVISION),final)
BUILD := $(CURDIR)/build/final/layout
RTL_DIR := $(CURDIR)/build/final/src/rtl
ifeq ($(wildcard $(RTL_DIR)/common/lpe_pkg.sv),)
$(error the final revision's sources are made by 'make final-rtl' first)
endif
else
BUILD := $(CURDIR)/build
RTL_DIR := rtl
endif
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
common_rtl = $(RTL_DIR)/common/lpe_pkg.sv $(filter-out $(RTL_DIR)/common/lpe_pkg.sv,$(sort $(wildcard $(RTL_DIR)/common/*.sv)))
unit_rtl = $(sort $(wildcard $(RTL_DIR)/$(1)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/$(1)/*.sv)))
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
place_scripts = $(addprefix flow/scripts/,post_global_place.tcl scan_stitch.tcl port_buffers.tcl report_placed.tcl) flow/$(1)/config.mk $($(1)_place_scripts)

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
	@$$(call signature,$$@,$$($(1)_rtl) $$($(1)_sdc) $(SYNTH_SCRIPT) tools/flow.mk flow/asap7.mk $$($(1)_views),$$($(1)_blackboxes) $(SYNTH_EFFORT) $(LEAK_PRICE))

$(BUILD)/$(1)/synth.done: $(BUILD)/$(1)/synth.sig
	mkdir -p $(BUILD)/$(1)/synth
	SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth/$(1).v SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$$($(1)_rtl)" SYNTH_INCLUDE=$(RTL_DIR)/common SYNTH_BLACKBOXES="$$($(1)_blackboxes)" \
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
	$$(if $$($(1)_func_sdc),$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_mode.tcl RUN_LOG_NAME_STEM=3_report_func \
		MODE_NAME=func MODE_SDC="$$(abspath $$($(1)_func_sdc))" \
		MODE_REPORT=$(BUILD)/$(1)/place_func.txt MODE_PATHS=$(BUILD)/$(1)/place_func_paths.txt \
		&& cat $(BUILD)/$(1)/place_func.txt)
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
bootes_lpe_picture_resolution = 0.15
bootes_lpe_view_lefs = $(BUILD)/views/lpe_lane.lef $(BUILD)/views/lpe_editor.lef
bootes_lpe_view_libs = $(BUILD)/views/lpe_lane_slow.lib $(BUILD)/views/lpe_editor_slow.lib
bootes_lpe_views = $(bootes_lpe_view_lefs) $(bootes_lpe_view_libs)

# the top is also timed in func after placement, since the flow's constraints leave scan_en free
bootes_lpe_func_sdc = $(addprefix constraints/bootes_lpe/,func.sdc clocks.sdc ports.sdc)
bootes_lpe_place_scripts = flow/scripts/report_mode.tcl $(bootes_lpe_func_sdc)

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# clock tree, routing, GDS and hand-off views of a partition
# Each stage leaves the stock flow's database in the partition's work folder
# and its report in build/LEVEL.
.PHONY: cts route gds final
cts: $(addprefix cts-,$(PARTITIONS))
route: $(addprefix route-,$(PARTITIONS))
gds: $(addprefix gds-,$(PARTITIONS))
final: $(addprefix final-,$(PARTITIONS))

orfs_reports = $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base
orfs_logs = $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base
late_orfs = $(call orfs,$(1)) LAYOUT_STAGE=$(2) PROJECT_SDC=$(BUILD)/$(1)/flow.sdc
late_report = $(call late_orfs,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_layout.tcl \
	RUN_LOG_NAME_STEM=$(3)_report LAYOUT_DB=$(3) LAYOUT_REPORT=$(BUILD)/$(1)/$(2).txt

# tree figures from a session for each corner, as the views are written
clock_report = $(foreach corner,$(5),$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	RUN_LOG_NAME_STEM=$(3)_clock_$(lastword $(subst :, ,$(corner))) CORNER=$(firstword $(subst :, ,$(corner))) \
	CLOCK_CORNER=$(lastword $(subst :, ,$(corner))) CLOCK_DB=$(3) CLOCK_PORT=core_clk \
	CLOCK_REPORT=$(BUILD)/$(1)/$(2)_clock_$(lastword $(subst :, ,$(corner))).txt $(4) && ) true

cts_scripts = $(addprefix flow/scripts/,cts_pre.tcl cts_post.tcl report_layout.tcl) \
	tools/clock_tree.tcl scripts/clock_report.tcl
route_scripts = $(addprefix flow/scripts/,global_route_pre.tcl eco.tcl report_layout.tcl)
gds_scripts = flow/scripts/report_layout.tcl
final_scripts = flow/scripts/views.tcl scripts/clock_report.tcl

define partition_rules
.PHONY: cts-$(1) route-$(1) gds-$(1) final-$(1)
cts-$(1): $(BUILD)/$(1)/cts.done
route-$(1): $(BUILD)/$(1)/route.done
gds-$(1): $(BUILD)/$(1)/gds.done
final-$(1): $(BUILD)/$(1)/final.done

$(BUILD)/$(1)/cts.sig: $(BUILD)/$(1)/place.done FORCE
	@$$(call signature,$$@,$(BUILD)/$(1)/place.sig $(cts_scripts) flow/$(1)/config.mk $$($(1)_sdc),)

$(BUILD)/$(1)/cts.done: $(BUILD)/$(1)/cts.sig
	$$(call late_orfs,$(1),cts) do-cts CTS_TOOL_TCL=$(CURDIR)/tools/clock_tree.tcl
	$$(call late_report,$(1),cts,4_cts) LAYOUT_PARASITICS=placement
	$$(call clock_report,$(1),cts,4_cts,CLOCK_PARASITICS=placement,WC:slow BC:fast)
	cat $(BUILD)/$(1)/cts.txt $(BUILD)/$(1)/cts_clock_*.txt
	touch $$@

$(BUILD)/$(1)/route.sig: $(BUILD)/$(1)/cts.done FORCE
	@$$(call signature,$$@,$(BUILD)/$(1)/cts.sig $(route_scripts) flow/$(1)/config.mk,)

$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/route.sig
	$$(call late_orfs,$(1),route) do-route
	$$(call late_orfs,$(1),route) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$$(call late_report,$(1),route,5_route) LAYOUT_PARASITICS=extracted LAYOUT_SPEF=$(call orfs_results,$(1))/5_4_eco.spef \
		LAYOUT_DRC=$(call orfs_reports,$(1))/5_route_drc.rpt LAYOUT_ROUTE_LOG=$(call orfs_logs,$(1))/5_1_grt.log
	cat $(BUILD)/$(1)/route.txt
	touch $$@

$(BUILD)/$(1)/gds.sig: $(BUILD)/$(1)/route.done FORCE
	@$$(call signature,$$@,$(BUILD)/$(1)/route.sig $(gds_scripts) flow/$(1)/config.mk,)

# the sign-off configuration reads the DEF and GDS beside the partition's reports
$(BUILD)/$(1)/gds.done: $(BUILD)/$(1)/gds.sig
	$$(call late_orfs,$(1),gds) do-finish
	$$(call late_orfs,$(1),gds) do-gds
	cp $(call orfs_results,$(1))/6_final.def $(BUILD)/$(1)/final.def
	cp $(call orfs_results,$(1))/6_final.gds $(BUILD)/$(1)/final.gds
	cp $(call orfs_results,$(1))/6_final.v $(BUILD)/$(1)/final.v
	$$(call late_report,$(1),gds,6_final) LAYOUT_PARASITICS=extracted LAYOUT_SPEF=$(call orfs_results,$(1))/6_final.spef \
		LAYOUT_DRC=$(call orfs_reports,$(1))/5_route_drc.rpt LAYOUT_ROUTE_LOG=$(call orfs_logs,$(1))/5_1_grt.log
	cat $(BUILD)/$(1)/gds.txt
	touch $$@

$(BUILD)/$(1)/final.sig: $(BUILD)/$(1)/gds.done FORCE
	@$$(call signature,$$@,$(BUILD)/$(1)/gds.sig $(final_scripts) flow/$(1)/config.mk $$($(1)_sdc),)

# Routed views replace the placed ones in build/views. The placed ones move to
# build/views/placed whenever they are newer than the last routed set.
$(BUILD)/$(1)/final.done: $(BUILD)/$(1)/final.sig
	mkdir -p $(BUILD)/views/placed
	if [ -e $(BUILD)/views/$(1).done ] && [ ! $(BUILD)/views/$(1).routed -nt $(BUILD)/views/$(1).done ]; then \
		cp $(BUILD)/views/$(1).lef $(BUILD)/views/$(1)_*.lib $(BUILD)/views/placed/; fi
	grep -v set_driving_cell constraints/$(1)/ports.sdc > $(BUILD)/$(1)/final_views_ports.sdc
	for file in $(abspath constraints/$(1)/flow.sdc constraints/$(1)/clocks.sdc) $(BUILD)/$(1)/final_views_ports.sdc; do \
		echo "source $$$$file"; done > $(BUILD)/$(1)/final_views.sdc
	$$(foreach corner,$(VIEW_CORNERS),$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl \
		RUN_LOG_NAME_STEM=6_view_$$(lastword $$(subst :, ,$$(corner))) CORNER=$$(firstword $$(subst :, ,$$(corner))) \
		VIEW_CORNER=$$(lastword $$(subst :, ,$$(corner))) VIEW_SDC=$(BUILD)/$(1)/final_views.sdc VIEW_DIR=$(BUILD)/views && ) true
	$$(call clock_report,$(1),final,6_final,CLOCK_PARASITICS=extracted CLOCK_SPEF=$(call orfs_results,$(1))/6_final.spef,$(VIEW_CORNERS))
	cp $(BUILD)/$(1)/final.v $(BUILD)/views/$(1).v
	cp $(BUILD)/$(1)/final.gds $(BUILD)/views/$(1).gds
	cp $(call orfs_results,$(1))/6_final.spef $(BUILD)/views/$(1).spef
	cp $(call orfs_results,$(1))/6_final.sdc $(BUILD)/views/$(1).sdc
	touch $(BUILD)/views/$(1).routed
	cat $(BUILD)/$(1)/final_clock_*.txt
	touch $$@
endef

$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level))))

# clock tree, routing and GDS of the top, on the partitions' latest views; the steps
# follow the partitions' rules, with the top's own tree and reports
ifeq ($(filter bootes_lpe,$(PARTITIONS)),)
.PHONY: cts-bootes_lpe route-bootes_lpe gds-bootes_lpe final-bootes_lpe
cts-bootes_lpe: $(BUILD)/bootes_lpe/cts.done
route-bootes_lpe: $(BUILD)/bootes_lpe/route.done
gds-bootes_lpe: $(BUILD)/bootes_lpe/gds.done
final-bootes_lpe: $(BUILD)/bootes_lpe/final.done

top_views = $(foreach level,$(PARTITIONS),$(addprefix $(BUILD)/views/$(level),.lef _slow.lib _fast.lib))
top_cts_scripts = $(addprefix flow/scripts/top_,cts_pre.tcl cts_post.tcl clock_balance.tcl clock_latency.tcl report_func.tcl \
	partition_budgets.tcl) constraints/partition_budgets.tcl $(foreach level,$(PARTITIONS),constraints/$(level)/ports.sdc) \
	flow/scripts/report_layout.tcl flow/bootes_lpe/layout.mk tools/clock_tree.tcl tools/repair_settings.tcl \
	tools/clock_retune.tcl scripts/clock_report.tcl
top_route_scripts = $(route_scripts) flow/scripts/top_report_func.tcl flow/bootes_lpe/layout.mk
top_gds_scripts = $(gds_scripts) flow/scripts/top_report_func.tcl flow/bootes_lpe/layout.mk \
	$(foreach level,$(PARTITIONS),$(BUILD)/views/$(level).gds)

# setup and hold in func, beside the flow's own figures; $(1) stage, $(2) database
top_func_report = $(call late_orfs,bootes_lpe,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_report_func.tcl \
	RUN_LOG_NAME_STEM=$(2)_report_func LAYOUT_DB=$(2) MODE_NAME=func MODE_SDC="$(abspath $(bootes_lpe_func_sdc))" \
	MODE_REPORT=$(BUILD)/bootes_lpe/$(1)_func.txt MODE_PATHS=$(BUILD)/bootes_lpe/$(1)_func_paths.txt

# $(2) stage, $(3) database; the core clock against the partitions, the ring clock alone
top_clock_report = $(foreach corner,WC:slow BC:fast,$(call orfs,bootes_lpe) run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/top_clock_balance.tcl RUN_LOG_NAME_STEM=$(3)_balance_$(lastword $(subst :, ,$(corner))) \
		CORNER=$(firstword $(subst :, ,$(corner))) CLOCK_CORNER=$(lastword $(subst :, ,$(corner))) CLOCK_DB=$(3) \
		CLOCK_PORT=core_clk CLOCK_REPORT=$(BUILD)/bootes_lpe/$(2)_clock_$(lastword $(subst :, ,$(corner))).txt $(4) && ) \
	$(call clock_report,bootes_lpe,$(2)_ring,$(3),$(4) CLOCK_PORT=ring_clk,WC:slow BC:fast)

$(BUILD)/bootes_lpe/cts.sig: $(BUILD)/bootes_lpe/place.done FORCE
	@$(call signature,$@,$(BUILD)/bootes_lpe/place.sig $(top_cts_scripts) flow/bootes_lpe/config.mk $(bootes_lpe_sdc) $(top_views),)

$(BUILD)/bootes_lpe/cts.done: $(BUILD)/bootes_lpe/cts.sig
	$(call late_orfs,bootes_lpe,cts) do-cts CTS_TOOL_TCL=$(CURDIR)/tools/clock_tree.tcl \
		REPAIR_TOOL_TCL=$(CURDIR)/tools/repair_settings.tcl CLOCK_RETUNE_TCL=$(CURDIR)/tools/clock_retune.tcl
	$(call late_report,bootes_lpe,cts,4_cts) LAYOUT_PARASITICS=global_routing
	$(call top_func_report,cts,4_cts) LAYOUT_PARASITICS=global_routing
	$(call top_clock_report,bootes_lpe,cts,4_cts,CLOCK_PARASITICS=global_routing)
	cat $(BUILD)/bootes_lpe/cts.txt $(BUILD)/bootes_lpe/cts_func.txt $(BUILD)/bootes_lpe/cts_clock_*.txt \
		$(BUILD)/bootes_lpe/cts_ring_clock_*.txt
	touch $@

$(BUILD)/bootes_lpe/route.sig: $(BUILD)/bootes_lpe/cts.done FORCE
	@$(call signature,$@,$(BUILD)/bootes_lpe/cts.sig $(top_route_scripts) flow/bootes_lpe/config.mk,)

$(BUILD)/bootes_lpe/route.done: $(BUILD)/bootes_lpe/route.sig
	$(call late_orfs,bootes_lpe,route) do-route
	$(call late_orfs,bootes_lpe,route) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call late_report,bootes_lpe,route,5_route) LAYOUT_PARASITICS=extracted \
		LAYOUT_SPEF=$(call orfs_results,bootes_lpe)/5_4_eco.spef LAYOUT_DRC=$(call orfs_reports,bootes_lpe)/5_route_drc.rpt \
		LAYOUT_ROUTE_LOG=$(call orfs_logs,bootes_lpe)/5_1_grt.log
	$(call top_func_report,route,5_route) LAYOUT_PARASITICS=extracted LAYOUT_SPEF=$(call orfs_results,bootes_lpe)/5_4_eco.spef
	cat $(BUILD)/bootes_lpe/route.txt $(BUILD)/bootes_lpe/route_func.txt
	touch $@

$(BUILD)/bootes_lpe/gds.sig: $(BUILD)/bootes_lpe/route.done FORCE
	@$(call signature,$@,$(BUILD)/bootes_lpe/route.sig $(top_gds_scripts) flow/bootes_lpe/config.mk,)

# the partitions' GDS stand in for their abstracts in the merge
$(BUILD)/bootes_lpe/gds.done: $(BUILD)/bootes_lpe/gds.sig
	$(call late_orfs,bootes_lpe,gds) do-finish
	$(call late_orfs,bootes_lpe,gds) do-gds
	cp $(call orfs_results,bootes_lpe)/6_final.def $(BUILD)/bootes_lpe/final.def
	cp $(call orfs_results,bootes_lpe)/6_final.gds $(BUILD)/bootes_lpe/final.gds
	cp $(call orfs_results,bootes_lpe)/6_final.v $(BUILD)/bootes_lpe/final.v
	$(call late_report,bootes_lpe,gds,6_final) LAYOUT_PARASITICS=extracted \
		LAYOUT_SPEF=$(call orfs_results,bootes_lpe)/6_final.spef LAYOUT_DRC=$(call orfs_reports,bootes_lpe)/5_route_drc.rpt \
		LAYOUT_ROUTE_LOG=$(call orfs_logs,bootes_lpe)/5_1_grt.log
	$(call top_func_report,gds,6_final) LAYOUT_PARASITICS=extracted LAYOUT_SPEF=$(call orfs_results,bootes_lpe)/6_final.spef
	cat $(BUILD)/bootes_lpe/gds.txt $(BUILD)/bootes_lpe/gds_func.txt
	touch $@

$(BUILD)/bootes_lpe/final.sig: $(BUILD)/bootes_lpe/gds.done FORCE
	@$(call signature,$@,$(BUILD)/bootes_lpe/gds.sig $(addprefix flow/scripts/top_,clock_balance.tcl clock_latency.tcl) scripts/clock_report.tcl,)

# tree figures on the extracted layout, and the parasitics that flat timing reads
$(BUILD)/bootes_lpe/final.done: $(BUILD)/bootes_lpe/final.sig
	$(call top_clock_report,bootes_lpe,final,6_final,CLOCK_PARASITICS=extracted CLOCK_SPEF=$(call orfs_results,bootes_lpe)/6_final.spef)
	cp $(call orfs_results,bootes_lpe)/6_final.spef $(BUILD)/bootes_lpe/final.spef
	cat $(BUILD)/bootes_lpe/final_clock_*.txt $(BUILD)/bootes_lpe/final_ring_clock_*.txt
	touch $@
endif

-include mk/*.mk

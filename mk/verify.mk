include tools/verify.mk

.PHONY: reset-check equiv scan-shift verify-faults
reset-check: $(addprefix reset-check-,$(LEVELS))
equiv: $(foreach level,$(LEVELS),equiv-$(level)-synth equiv-$(level)-place)
scan-shift: $(addprefix scan-shift-,$(LEVELS)) $(addprefix scan-shift-final-,$(LEVELS))
verify-faults: reset-check-fault equiv-fault scan-shift-fault scan-shift-cases

VERIFY = $(BUILD)/verify

# the equivalence checker refuses a path through a link, and build is one
VERIFY_REAL = $(realpath $(BUILD))/verify

# simulation models
SIM_CELLS = $(VERIFY)/cells
sim_cells = $(sort $(wildcard $(SIM_CELLS)/*.v))
MACRO_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.sv

$(SIM_CELLS)/done: scripts/netlist/cell_models.py
	python3 scripts/netlist/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
		--exclude ICGx1_ASAP7_75t_L --out $(SIM_CELLS)
	touch $@

# netlists of each stage, partitions included at the top
synth_netlist = $(BUILD)/$(1)/synth/$(1).v
place_netlist = $(VERIFY)/$(1)/place.v
stage_netlists = $(call $(2)_netlist,$(1)) $(foreach box,$($(1)_blackboxes),$(call $(2)_netlist,$(box)))
stage_done = $(BUILD)/$(1)/$(2).done $(foreach box,$($(1)_blackboxes),$(BUILD)/$(box)/$(2).done)
scan_report = $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/scan_chains.txt
final_netlist = $(BUILD)/$(1)/final.v
final_scan_report = $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/scan_chains_cts.txt

# port lists and the specification's minimum reset lengths
reset_source_lpe_lane = rtl/lane/lpe_lane.sv
reset_source_lpe_editor = rtl/editor/lpe_editor.sv
reset_source_bootes_lpe = rtl/top/bootes_lpe.sv
reset_lengths_lpe_lane = rst_n:core:16
reset_lengths_lpe_editor = rst_n:core:16
reset_lengths_bootes_lpe = core_rst_n:core:16 ring_rst_n:ring:8

equiv_clocks_lpe_lane = core_clk
equiv_clocks_lpe_editor = core_clk
equiv_clocks_bootes_lpe = core_clk ring_clk
EQUIV_BUDGET_S ?= 900
EQUIV_LIBS = $(SLOW_CELL_LIBS) $(SRAM_LIBS) $(if $(filter bootes_lpe,$(1)),$(bootes_lpe_view_libs))
EQUIV_HINTS = $(BUILD)/$(1)/synth/stages

# $(1) level, $(2) view, $(3) design files, $(4) simulator options
define reset_check
mkdir -p $(VERIFY)/reset/$(1)_$(2) && \
python3 scripts/reset_check/reset_check.py --source $(reset_source_$(1)) --top $(1) \
	$(addprefix --reset ,$(reset_lengths_$(1))) --out $(VERIFY)/reset/$(1)_$(2) && \
printf '%s\n' $(3) scripts/reset_check/reset_check_tb.sv > $(VERIFY)/reset/$(1)_$(2)/files.f && \
{ $(call run_simulation,$(VERIFY)/reset/$(1)_$(2)/files.f,$(VERIFY)/reset/$(1)_$(2),reset_check_tb,$(VERIFY)/reset/$(1)_$(2)/sim.log,$(4)); \
	grep -v '^$$' $(VERIFY)/reset/$(1)_$(2)/sim.log | grep -v '^reset check' | tail -20; \
	grep '^reset check' $(VERIFY)/reset/$(1)_$(2)/sim.log; } && \
grep -q '^reset check PASS' $(VERIFY)/reset/$(1)_$(2)/sim.log
endef

# $(1) level, $(2) stage, $(3) netlist, $(4) work folder
define equiv_inputs
rm -rf $(4)/in/* $(4)/run.log
for lib in $(EQUIV_LIBS); do \
	case $$lib in *.gz) zcat $$lib ;; *) cat $$lib ;; esac > $(4)/in/$$(basename $${lib%.gz}); done
python3 scripts/netlist/remove_ports.py --top $(1) --port scan_out $(3) $(4)/in/net.v
$(call write_reference,$(1),$(4)/in/ref.v,$(EQUIV_LIBS),$($(1)_blackboxes),$($(1)_rtl))
$(if $(wildcard $(EQUIV_HINTS)/hints.lec),cp -r $(EQUIV_HINTS) $(4)/in/stages)
endef

# $(1) level, $(2) stage, $(3) work folder, $(4) the exit status expected when it is not a proof
define equiv_run
$(file >$(3)/job.yaml,$(call equiv_job,$(1),$(equiv_clocks_$(1)),$(notdir $(patsubst %.gz,%,$(EQUIV_LIBS))),$(if $(wildcard $(EQUIV_HINTS)/hints.lec),stages),$(EQUIV_BUDGET_S)))
$(if $(wildcard $(EQUIV_HINTS)/hints.lec),,@echo "equivalence $(1) $(2): no synthesis stages in $(EQUIV_HINTS), so the proof runs without hints")
start=$$(date +%s); ( $(call run_equivalence,$(3)) ); status=$$?; \
	echo "equivalence $(1) $(2): exit $$status after $$(( $$(date +%s) - start )) s"; test $$status -eq $(or $(4),0)
endef

# $(1) level, $(2) netlist, $(3) partition netlists, $(4) stitch report, $(5) work folder, $(6) more chain options
define scan_shift
mkdir -p $(5) && \
python3 scripts/scan_shift/scan_chains.py --netlist $(2) --top $(1) \
	$(foreach box,$($(1)_blackboxes),--partition $(box)=$(call $(or $(7),place)_netlist,$(box))) \
	$(if $(wildcard $(4)),--report $(4)) $(6) --out $(5) && \
printf '%s\n' $(sim_cells) $(MACRO_MODELS) $(2) $(3) scripts/scan_shift/scan_chain_check.sv \
	scripts/scan_shift/scan_shift_tb.sv > $(5)/files.f && \
{ $(call run_simulation,$(5)/files.f,$(5),scan_shift_tb,$(5)/sim.log,$(NETLIST_SIM_OPTIONS)); \
	grep -v '^$$' $(5)/sim.log | grep -v '^scan shift' | tail -20; \
	grep '^scan shift' $(5)/sim.log; } && \
grep -q '^scan shift PASS' $(5)/sim.log
endef

define verify_rules
.PHONY: reset-check-$(1) reset-check-$(1)-rtl reset-check-$(1)-synth equiv-$(1)-synth equiv-$(1)-place scan-shift-$(1)
reset-check-$(1): reset-check-$(1)-rtl reset-check-$(1)-synth

reset-check-$(1)-rtl:
	@$$(call reset_check,$(1),rtl,$$(MACRO_MODELS) $$($(1)_rtl),)

reset-check-$(1)-synth: $$(call stage_done,$(1),synth) $(SIM_CELLS)/done
	@$$(call reset_check,$(1),synth,$$(sim_cells) $$(MACRO_MODELS) rtl/common/lpe_pkg.sv $$(call stage_netlists,$(1),synth),$$(NETLIST_SIM_OPTIONS))

$(VERIFY)/$(1)/place.v: $(BUILD)/$(1)/place.done
	mkdir -p $$(dir $$@)
	$$(call write_placed_netlist,$$(call orfs_results,$(1))/3_place.odb,$$@)

equiv-$(1)-synth: $(BUILD)/$(1)/synth.done | $(VERIFY_REAL)/equiv/$(1)_synth/in
	$$(call equiv_inputs,$(1),synth,$$(call synth_netlist,$(1)),$(VERIFY_REAL)/equiv/$(1)_synth)
	$$(call equiv_run,$(1),synth,$(VERIFY_REAL)/equiv/$(1)_synth)

equiv-$(1)-place: $(VERIFY)/$(1)/place.v | $(VERIFY_REAL)/equiv/$(1)_place/in
	$$(call equiv_inputs,$(1),place,$(VERIFY)/$(1)/place.v,$(VERIFY_REAL)/equiv/$(1)_place)
	$$(call equiv_run,$(1),place,$(VERIFY_REAL)/equiv/$(1)_place)

scan-shift-$(1): $(VERIFY)/$(1)/place.v $$(foreach box,$$($(1)_blackboxes),$(VERIFY)/$$(box)/place.v) $(SIM_CELLS)/done
	@$$(call scan_shift,$(1),$(VERIFY)/$(1)/place.v,$$(foreach box,$$($(1)_blackboxes),$$(call place_netlist,$$(box))),$$(call scan_report,$(1)),$(VERIFY)/scan/$(1))

# the routed netlists, whose chains were stitched again on the tree's leaves
.PHONY: scan-shift-final-$(1)
scan-shift-final-$(1): $(BUILD)/$(1)/gds.done $$(foreach box,$$($(1)_blackboxes),$(BUILD)/$$(box)/gds.done) $(SIM_CELLS)/done
	@$$(call scan_shift,$(1),$$(call final_netlist,$(1)),$$(foreach box,$$($(1)_blackboxes),$$(call final_netlist,$$(box))),$$(call final_scan_report,$(1)),$(VERIFY)/scan_final/$(1),,final)
endef

$(foreach level,$(LEVELS),$(eval $(call verify_rules,$(level))))

$(VERIFY_REAL)/equiv/%/in:
	mkdir -p $@

# Each check once on a copy of the lane with one fault, and the shift bench
# on the small stitched netlists of tests/cases/scan_shift. Every one must fail.
FAULTS = $(VERIFY)/faults
FAULTS_REAL = $(VERIFY_REAL)/faults

.PHONY: reset-check-fault equiv-fault scan-shift-fault scan-shift-cases
reset-check-fault: $(BUILD)/lpe_lane/synth.done $(SIM_CELLS)/done
	mkdir -p $(FAULTS)
	python3 scripts/netlist/mutate.py $(call synth_netlist,lpe_lane) $(FAULTS)/lpe_lane_unreset.v \
		--hold "$$(cat tests/cases/reset_check/unreset_flop.txt)"
	@! { $(call reset_check,lpe_lane,fault,$(sim_cells) $(MACRO_MODELS) rtl/common/lpe_pkg.sv $(FAULTS)/lpe_lane_unreset.v,$(NETLIST_SIM_OPTIONS)); }
	grep -q "^reset check: $$(cat tests/cases/reset_check/unreset_output.txt) is x" $(VERIFY)/reset/lpe_lane_fault/sim.log

equiv-fault: $(BUILD)/lpe_lane/synth.done | $(FAULTS_REAL)/equiv/in
	python3 scripts/netlist/mutate.py $(call synth_netlist,lpe_lane) $(FAULTS)/lpe_lane_inverted.v \
		--invert "$$(cat tests/cases/equiv/inverted_output.txt)"
	$(call equiv_inputs,lpe_lane,fault,$(FAULTS)/lpe_lane_inverted.v,$(FAULTS_REAL)/equiv)
	$(call equiv_run,lpe_lane,fault,$(FAULTS_REAL)/equiv,1)

$(FAULTS_REAL)/equiv/in:
	mkdir -p $@

# The chain list comes from the stitch report here, since tracing the netlist
# stops at the open pin before the simulation starts.
scan-shift-fault: $(VERIFY)/lpe_lane/place.v $(SIM_CELLS)/done
	mkdir -p $(FAULTS)
	python3 scripts/netlist/mutate.py $(VERIFY)/lpe_lane/place.v $(FAULTS)/lpe_lane_cut.v \
		--cut-scan $(call scan_report,lpe_lane) $$(cat tests/cases/scan_shift/cut_link.txt)
	@! { $(call scan_shift,lpe_lane,$(FAULTS)/lpe_lane_cut.v,,,$(FAULTS)/scan_lpe_lane_traced); }
	@! { $(call scan_shift,lpe_lane,$(FAULTS)/lpe_lane_cut.v,,$(call scan_report,lpe_lane),$(FAULTS)/scan_lpe_lane,--chains-from-report); }
	grep -q 'scan shift FAIL' $(FAULTS)/scan_lpe_lane/sim.log

scan-shift-cases: $(SIM_CELLS)/done
	@$(call scan_shift,scan_pair,tests/cases/scan_shift/scan_pair.v,,tests/cases/scan_shift/scan_pair.txt,$(FAULTS)/scan_pair)
	@! { $(call scan_shift,scan_pair,tests/cases/scan_shift/scan_pair_cut.v,,tests/cases/scan_shift/scan_pair.txt,$(FAULTS)/scan_pair_cut,--chains-from-report); }
	@! { $(call scan_shift,scan_pair,tests/cases/scan_shift/scan_pair_short.v,,tests/cases/scan_shift/scan_pair.txt,$(FAULTS)/scan_pair_short,--chains-from-report); }
	grep -q 'scan shift FAIL' $(FAULTS)/scan_pair_cut/sim.log
	grep -q 'scan shift FAIL' $(FAULTS)/scan_pair_short/sim.log

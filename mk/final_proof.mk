include tools/final_equiv.mk

.PHONY: final-proof final-proof-construction final-proof-fault

PROOF = eco/final/proof
PROOF_WORK = $(realpath $(BUILD))/final/proof
PROOF_BUDGET_S ?= 900
proof_gate_model = $(CURDIR)/tb/models/ICGx1_ASAP7_75t_L.sv
proof_base_rtl = $(CURDIR)/rtl
proof_final_rtl = $(FINAL_SRC)/rtl

# units compared with base, each as a miter of its base and final wrappers,
# either through a harness and reachability or register by register and induction
PROOF_MITERS = registers header
PROOF_INDUCTIONS = resolver channel
resolver_depth = 4
channel_depth = 6

proof_lane_common = common/lpe_pkg.sv common/lpe_clock_gate.sv lane/lpe_lane_pkg.sv
registers_rtl = $(proof_lane_common) lane/lpe_secded_encoder.sv lane/lpe_lane_registers.sv
registers_wrappers = lpe_proof_seed_read.sv
resolver_rtl = $(proof_lane_common) lane/lpe_lane_contexts.sv lane/lpe_lane_resolver.sv
header_rtl = $(proof_lane_common) lane/lpe_lane_header.sv
channel_rtl = common/lpe_pkg.sv common/lpe_clock_gate.sv common/lpe_skid_buffer.sv \
	editor/lpe_editor_pkg.sv editor/lpe_editor_rotator.sv editor/lpe_editor_channel.sv
channel_wrappers = lpe_proof_channel.sv

# the channel wrappers are the same text on both sides
proof_wrapper = $(if $(wildcard $(PROOF)/lpe_proof_$(1)_$(2).sv),lpe_proof_$(1)_$(2),$(if $(filter channel,$(1)),lpe_proof_channel_formal,lpe_proof_$(1)))

# properties of the final design that the miters assume at a unit's inputs
PROOF_CHECKS = resolver_check header_check hdr_reg_check
resolver_check_depth = 2

resolver_check_rtl = $(resolver_rtl)
resolver_check_files = lpe_proof_resolver_check.sv
header_check_rtl = $(header_rtl)
header_check_files = lpe_proof_header_final.sv lpe_proof_header_check.sv
hdr_reg_check_rtl = common/lpe_pkg.sv common/lpe_clock_gate.sv top/lpe_hdr_reg.sv
hdr_reg_check_files = lpe_proof_hdr_reg_check.sv

# $(1) unit, $(2) side, $(3) rtl folder
proof_side_files = $(addprefix $(3)/,$($(1)_rtl)) $(proof_gate_model) \
	$(addprefix $(CURDIR)/$(PROOF)/,$($(1)_wrappers) $(call proof_wrapper,$(1),$(2)).sv)

# $(1) unit, $(2) final rtl folder
proof_miter = $(call proof_miter_job,$(proof_base_rtl)/common,$(call proof_side_files,$(1),base,$(proof_base_rtl)),$(call proof_wrapper,$(1),base),$\
	$(2)/common,$(call proof_side_files,$(1),final,$(2)),$(call proof_wrapper,$(1),final),$\
	$(CURDIR)/$(PROOF)/lpe_proof_$(1)_miter.sv,lpe_proof_$(1)_miter,lpe_proof_$(1))

# $(1) unit, $(2) final rtl folder
proof_induction = $(call proof_induction_job,$(proof_base_rtl)/common,$(call proof_side_files,$(1),base,$(proof_base_rtl)),$(call proof_wrapper,$(1),base),$\
	$(2)/common,$(call proof_side_files,$(1),final,$(2)),$(call proof_wrapper,$(1),final),$($(1)_depth))

# $(1) check, $(2) final rtl folder
proof_check = $(call proof_check_job,$(2)/common,$(addprefix $(2)/,$($(1)_rtl)) $(proof_gate_model) \
	$(addprefix $(CURDIR)/$(PROOF)/,$($(1)_files)),lpe_proof_$(1),$(or $($(1)_depth),0))

$(PROOF_WORK):
	mkdir -p $@

define proof_rules
.PHONY: final-proof-$(1)
final-proof-$(1): final-rtl | $(PROOF_WORK)
	@$$(call run_formal,$(PROOF_WORK),$(1),$$(call $(2),$(1),$(proof_final_rtl)),$(PROOF_BUDGET_S))
endef

$(foreach unit,$(PROOF_MITERS),$(eval $(call proof_rules,$(unit),proof_miter)))
$(foreach unit,$(PROOF_INDUCTIONS),$(eval $(call proof_rules,$(unit),proof_induction)))
$(foreach check,$(PROOF_CHECKS),$(eval $(call proof_rules,$(check),proof_check)))

# Files that the patch leaves as they are, and the two tops whose change is a
# parameter default and the wiring of the entropy signals, are equal by
# construction. The top level passes no parameter to a lane or the editor.
proof_proved = lane/lpe_lane_contexts.sv lane/lpe_lane_header.sv lane/lpe_lane_pkg.sv lane/lpe_lane_registers.sv \
	lane/lpe_lane_resolver.sv editor/lpe_editor_channel.sv lane/lpe_lane.sv editor/lpe_editor.sv
proof_same = $(filter-out $(proof_proved),$(patsubst rtl/%,%,$(sort $(wildcard rtl/*/*.sv))))

final-proof-construction: final-rtl
	@status=0; for file in $(proof_same); do \
		cmp -s rtl/$$file $(proof_final_rtl)/$$file || { echo "final proof construction: $$file differs"; status=1; }; done; \
	test "$$(ls $(proof_final_rtl)/*/*.sv | wc -l)" -eq "$$(ls rtl/*/*.sv | wc -l)" || { echo "final proof construction: file list differs"; status=1; }; \
	grep -v entropy $(proof_final_rtl)/lane/lpe_lane.sv | sed 's/HDR_MAX_BYTES_FINAL/HDR_MAX_BYTES_BASE/' | \
		diff -q - rtl/lane/lpe_lane.sv > /dev/null || { echo "final proof construction: lpe_lane differs beyond the entropy wiring"; status=1; }; \
	sed 's/HDR_MAX_BYTES_FINAL/HDR_MAX_BYTES_BASE/' $(proof_final_rtl)/editor/lpe_editor.sv | \
		diff -q - rtl/editor/lpe_editor.sv > /dev/null || { echo "final proof construction: lpe_editor differs beyond HDR_MAX_BYTES"; status=1; }; \
	! grep -q 'lpe_lane #\|lpe_editor #' rtl/top/bootes_lpe.sv || { echo "final proof construction: the top sets a partition parameter"; status=1; }; \
	echo "final proof construction: $$(test $$status -eq 0 && echo PASS || echo FAIL), $(words $(proof_same)) files unchanged"; exit $$status

# Every proof runs even after a failure, so that one run lists every verdict.
# Each job is single-threaded.
PROOF_JOBS ?= $(THREADS)

final-proof: final-rtl
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(PROOF_JOBS) final-proof-construction \
		$(addprefix final-proof-,$(PROOF_MITERS) $(PROOF_INDUCTIONS) $(PROOF_CHECKS)); status=$$?; \
	echo "final proof: $$(test $$status -eq 0 && echo PASS || echo FAIL) after $$(( $$(date +%s) - start )) s"; exit $$status

# The resolver proofs on a copy of the final patch whose level-1 entropy pair
# ignores the enable. The miter must end with a counterexample, and the check
# must not pass.
PROOF_FAULT = $(PROOF_WORK)/fault
PROOF_FAULT_PATCH = tests/cases/final_proof/rtl_no_enable.patch

$(PROOF_FAULT)/src/patched: $(PROOF_FAULT_PATCH) $(wildcard rtl/*/*.sv)
	rm -rf $(PROOF_FAULT)/src
	mkdir -p $(PROOF_FAULT)/src
	cp -r rtl $(PROOF_FAULT)/src/
	patch -p1 -s -d $(PROOF_FAULT)/src < $(PROOF_FAULT_PATCH)
	touch $@

final-proof-fault: $(PROOF_FAULT)/src/patched
	@! { $(call run_formal,$(PROOF_FAULT),resolver,$(call proof_induction,resolver,$(PROOF_FAULT)/src/rtl),$(PROOF_BUDGET_S)); }
	@! { $(call run_formal,$(PROOF_FAULT),resolver_check,$(call proof_check,resolver_check,$(PROOF_FAULT)/src/rtl),$(PROOF_BUDGET_S)); }
	grep -q 'DONE (FAIL' $(PROOF_FAULT)/resolver.log
	@echo "final proof fault: the resolver proofs fail, as they must"

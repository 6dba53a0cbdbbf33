FORMAL_EXE ?= sby

# Registers that no reset sets start at 0 on both sides of a miter, so that
# matched registers start equal, and x from reads past the context arrays is 0
# on both sides.
# $(1) base include, $(2) base files, $(3) base top,
# $(4) final include, $(5) final files, $(6) final top, $(7) miter file, $(8) miter top,
# $(9) names of the two sides in the miter
define proof_miter_job
[options]
mode prove
multiclock on
aigsmt z3

[engines]
abc pdr

[script]
read_slang -I $(1) $(2) --top $(3)
hierarchy -top $(3)
proc
flatten
design -stash base
read_slang -I $(4) $(5) --top $(6)
hierarchy -top $(6)
proc
flatten
design -stash final
design -copy-from base -as $(9)_base $(3)
design -copy-from final -as $(9)_final $(6)
read_verilog -formal -sv $(7)
prep -top $(8)
flatten
memory_map
techmap
opt_clean
setundef -zero -init
endef

# Every register that both sides hold under one name becomes an output, so
# that the miter asserts register by register and induction closes. The
# invariants for registers that only final holds are assertions of the final
# wrapper. The state at step 0 is the reset state, since every reset value
# of these units is 0, with the registers that no reset sets at 0 on both
# sides. No sum in these units is wider than 16 bits.
# $(1) base include, $(2) base files, $(3) base top,
# $(4) final include, $(5) final files, $(6) final top, $(7) induction depth
define proof_induction_job
[options]
mode prove
depth $(7)
multiclock on

[engines]
smtbmc yices

[script]
read_slang -I $(1) $(2) --top $(3)
hierarchy -top $(3)
proc
flatten
memory_map
opt_clean
design -stash base
read_slang -I $(4) $(5) --top $(6)
hierarchy -top $(6)
proc
flatten
memory_map
opt_clean
design -stash final
design -copy-from base -as gold $(3)
design -copy-from final -as gate $(6)
expose -dff -shared gold gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
setundef -zero -init
endef

# One design with its assumptions and assertions. Registers that no reset sets
# start free, and x is free in every cycle. An induction depth of 0 asks for
# reachability instead.
# $(1) include, $(2) files, $(3) top, $(4) induction depth or 0
define proof_check_job
[options]
mode prove
multiclock on
$(if $(filter 0,$(4)),aigsmt z3,depth $(4))

[engines]
$(if $(filter 0,$(4)),abc pdr,smtbmc yices)

[script]
read_slang -I $(1) $(2) --top $(3)
prep -top $(3)
flatten
memory_map
techmap
opt_clean
setundef -undriven -anyseq
endef

# $(1) work folder, $(2) job name, $(3) job text, $(4) wall budget in seconds
define run_formal
$(file >$(1)/$(2).sby,$(3))rm -rf $(1)/$(2) $(1)/$(2).log; start=$$(date +%s); \
	( cd $(1) && timeout $(4) $(FORMAL_EXE) -f $(2).sby > $(2).log 2>&1 ); status=$$?; \
	verdict=$$(grep -ho 'DONE ([A-Z]*' $(1)/$(2).log | tail -1 | cut -d'(' -f2); \
	echo "final proof $(2): $${verdict:-NO ANSWER} (exit $$status) after $$(( $$(date +%s) - start )) s"; \
	grep -h 'failed assertion\|summary: counterexample' $(1)/$(2).log | sed 's/^.*\] //' | head -4; \
	test $$status -eq 0 && test "$$verdict" = PASS
endef

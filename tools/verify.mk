SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

SIM_OPTIONS = --timescale 1ns/1ps --seed 1 --threads 1
NETLIST_SIM_OPTIONS = -nospecify

# $(1) file list, $(2) include folder, $(3) bench top, $(4) log, $(5) more options
define run_simulation
$(SIM_EXE) sim -f $(1) -I$(2) --top $(3) $(SIM_OPTIONS) $(5) > $(4) 2>&1
endef

# $(1) placed database, $(2) netlist
define write_placed_netlist
printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(2).tcl
$(PNR_EXE) -no_init -no_splash -exit $(2).tcl > $(2).log 2>&1 || { cat $(2).log; exit 1; }
endef

# $(1) top, $(2) reference, $(3) libraries, $(4) boxes, $(5) sources
define write_reference
$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(3)) $(addprefix --blackbox ,$(4)) --remove-port scan_out \
	-o $(2) --findings $(2).findings -I rtl/common $(5) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

verify_empty :=
verify_space := $(verify_empty) $(verify_empty)
verify_comma := ,
verify_quoted = $(subst $(verify_space),$(verify_comma)$(verify_space),$(strip $(foreach word,$(1),'$(word)')))

# Reads past the end of the context arrays are x in the reference, so an x
# there may take any value (golden_x: dont_care). Several clocks turn the
# control rule off, which leaves the crossings to the sign-off check.
# $(1) top, $(2) clocks, $(3) library files in in/, $(4) hints folder in in/ or empty, $(5) budget in seconds
define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(call verify_quoted,$(addprefix in/,$(3)))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$(call verify_quoted,$(2))]
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
$(if $(word 2,$(2)),control_rule: off)
$(if $(4),hints: ['in/$(4)'])
budget_wall_s: $(5)
threads: $(THREADS)
report_json: 'report.json'
log_file: 'equiv.log'
endef

# $(1) work folder with job.yaml; only exit 0 is a proof
define run_equivalence
cd $(1) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; grep -h 'Verdict' run.log | sed 's/^.*\] //' | cut -c1-400; exit $$status
endef

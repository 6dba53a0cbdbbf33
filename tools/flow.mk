# tool names and command lines; the rest of the build names only the steps

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
PICTURE_EXE ?= openroad

SYNTH_SCRIPT = tools/synth.tcl
SYNTH_EFFORT ?= medium

# the stock flow runs every layout step on the router's own binary
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE)

# $(1) level; inputs come from the environment that the Makefile exports
define run_synthesis
$(SYNTH_EXE) --run-record $(BUILD)/$(1)/synth/run.json $(SYNTH_SCRIPT) > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	|| { tail -30 $(BUILD)/$(1)/synth/synth.log; exit 1; }
endef

define draw_picture
QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -no_splash -exit $(1) > $(2) 2>&1
endef

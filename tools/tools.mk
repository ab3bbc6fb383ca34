# SYNTHESIS
SYNTH_TOOL ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_TOOL_VERSION = $(shell $(SYNTH_TOOL) --version 2>/dev/null)

# $(call synthesize,LEVEL,OUT_DIR,DONT_USE,SOURCES)
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4)

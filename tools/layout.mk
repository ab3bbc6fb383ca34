# LAYOUT TOOL
LAYOUT_TOOL ?= laypnr
LAYOUT_TOOL_VERSION := 0.25.0
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
LAYOUT_RUN = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -no_init -no_splash -exit

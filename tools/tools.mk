# Commands of the synthesis, layout, simulation and equivalence tools. The
# Makefile names only these variables, so a change of tools stays in this
# folder.

SYNTHESIZE   = gatesyn tools/synth.tcl
LAYOUT       = laypnr -no_init -no_splash -threads $(THREADS) -exit
LAYOUT_HOOKS = tools/layout_hooks.tcl
ECO_HOOKS    = tools/eco_hooks.tcl
EQUIVALENCE  = $(PYTHON) tools/equiv.py
SIMULATE     = tools/simulate.sh
SYNTH_EFFORT ?= medium

# Version lines for the run records.
TOOL_VERSIONS = gatesyn --version; laypnr --version; eqcheck --version; poppy --version

.PHONY: tool-versions
tool-versions:
	@$(TOOL_VERSIONS)

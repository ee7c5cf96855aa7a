# ==============================================================================
# tools.mk  commands of synthesis, layout, simulation and equivalence
# ==============================================================================

SYNTHESIS   ?= gatesyn
LAYOUT      ?= laypnr
SIMULATOR   ?= poppy
EQUIVALENCE ?= eqcheck

SYNTH_SCRIPT := tools/synth.tcl

# Synthesis of the file list $(1) into the folder $(2)
synth_cmd = $(SYNTHESIS) --run-record $(2)/run.json $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1

# A layout stage: script $(1), log $(2)
export LAYOUT_RUN := $(LAYOUT) -exit
layout_cmd = $(LAYOUT_RUN) $(1) > $(2) 2>&1

# Four-state simulation of file list $(1) with bench top $(2)
simulate_cmd = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1

# Equivalence by job file $(1)
equivalence_cmd = $(EQUIVALENCE) --config $(1)

tool_versions:
	@$(SYNTHESIS) --version
	@$(LAYOUT) -version
	@$(SIMULATOR) --version
	@$(EQUIVALENCE) --version

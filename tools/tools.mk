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

# Detailed routing of a metal-only change. The antenna cure at the end of
# laypnr's detailed_route can add cells, which a metal-only change may not,
# so -bridge_antennas holds it to metal bridges.
metal_route_options := -bridge_antennas

# Four-state simulation of file list $(1) with bench top $(2)
simulate_cmd = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1

# The same on one thread, with the top's parameters $(3) given as NAME=VALUE
simulate_params_cmd = $(call simulate_cmd,$(1),$(2)) --threads 1 $(foreach param,$(3),-G $(param))

# The simulator's warning for a memory file that it cannot read, which does not
# change its exit status
SIMULATE_UNREAD := Unable to open the file

# Equivalence by job file $(1)
equivalence_cmd = $(EQUIVALENCE) --config $(1)

tool_versions:
	@$(SYNTHESIS) --version
	@$(LAYOUT) -version
	@$(SIMULATOR) --version
	@$(EQUIVALENCE) --version

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------

# Gate-level simulation of file list $(1) with bench top $(2). The kit's cell
# models are read without their timing.
gate_sim_cmd = $(SIMULATOR) sim -nospecify --threads 4 -f $(1) --top $(2) --seed 1

# The same, writing the activity of every net of $(2).dut to $(3)
activity_sim_cmd = $(call gate_sim_cmd,$(1),$(2)) --activity $(3) --activity-scope $(2).dut

# Reference of RTL files $(3) for the equivalence check, written to $(1) with
# its findings in $(2). The scan outputs are tied low in the RTL and are
# compared nowhere, so the reference drops them. Liberty files: $(4)
reference_cmd = $(SYNTHESIS) ref --top $(DESIGN_TOP) $(foreach lib,$(4),--lib $(lib)) $(foreach define,$(RTL_DEFINES),-D $(define)) \
    --remove-port scan_out --findings $(2) -o $(1) $(3)

# Job of the equivalence check, copied into its working folder
EQUIVALENCE_JOB := tools/equivalence.yaml

# Job for routed netlists, whose clock tree copies the root gates
EQUIVALENCE_ROUTED_JOB := tools/equivalence_routed.yaml

# Job of one layout's netlist against another's, registers paired
EQUIVALENCE_NETLISTS_JOB := tools/equivalence_netlists.yaml

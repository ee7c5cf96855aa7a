# ==============================================================================
# Makefile  synthesis and layout flow of sorsogon_acq
# ==============================================================================

SHELL := /bin/bash

include tools/tools.mk

DESIGN_TOP   ?= sorsogon_acq
BUILD_DIR    ?= build/flow
FUNC_SDC     ?= constraints/func.sdc
OPENROAD     ?= openroad

RTL_FILES ?= $(shell if [ -f design.json ]; then \
    python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
    else ls rtl/*_pkg.sv 2>/dev/null; ls rtl/*.sv | grep -v '_pkg\.sv$$'; fi)

FLOW_COMMON := flow/setup.tcl flow/views.tcl flow/plan.tcl flow/checks.tcl
SCAN_SCRIPT := flow/scan.tcl

export BUILD_DIR DESIGN_TOP
export FLOW_DIR := $(CURDIR)/flow
export FUNC_SDC := $(CURDIR)/$(FUNC_SDC)

# A stage runs again only when the content of its inputs changes. Each stage
# keeps the sha256 of its inputs in inputs.sha, which is rewritten, and so
# dated anew, only when a hash differs.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan grid global-place place clock-tree picture check-floorplan \
        check-flow ci-flow early versions clean FORCE

all: place

# ------------------------------------------------------------------------------
# Run-time views
# ------------------------------------------------------------------------------

VIEWS := $(BUILD_DIR)/views/done

$(BUILD_DIR)/views/inputs.sha: FORCE
	$(call hash_inputs,flow/views.tcl)

$(VIEWS): $(BUILD_DIR)/views/inputs.sha
	tclsh flow/views.tcl
	@touch $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

NETLIST := $(BUILD_DIR)/synth/$(DESIGN_TOP).v

$(BUILD_DIR)/synth/inputs.sha: FORCE
	$(call hash_inputs,$(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) flow/views.tcl)

$(NETLIST): $(BUILD_DIR)/synth/inputs.sha $(VIEWS)
	@printf '%s\n' $(abspath $(RTL_FILES)) > $(BUILD_DIR)/synth/files.f
	SYNTH_DIR=$(BUILD_DIR)/synth SYNTH_FILE_LIST=$(BUILD_DIR)/synth/files.f SYNTH_SDC=$(FUNC_SDC) \
	    $(call synth_cmd,$(BUILD_DIR)/synth/files.f,$(BUILD_DIR)/synth)

synth: $(NETLIST)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

FLOORPLAN    := $(BUILD_DIR)/floorplan/floorplan.def
GRID         := $(BUILD_DIR)/grid/grid.def
GLOBAL_PLACE := $(BUILD_DIR)/global_place/global_place.def
PLACE        := $(BUILD_DIR)/place/place.def
CLOCK_TREE   := $(BUILD_DIR)/clock_tree/clock_tree.def

$(BUILD_DIR)/floorplan/inputs.sha: $(NETLIST) FORCE
	$(call hash_inputs,$(NETLIST) $(FLOW_COMMON) $(SCAN_SCRIPT) flow/floorplan.tcl $(FUNC_SDC))

$(FLOORPLAN): $(BUILD_DIR)/floorplan/inputs.sha
	NETLIST=$(NETLIST) $(call layout_cmd,flow/floorplan.tcl,$(BUILD_DIR)/floorplan/floorplan.log)

$(BUILD_DIR)/grid/inputs.sha: $(FLOORPLAN) FORCE
	$(call hash_inputs,$(FLOORPLAN) $(FLOW_COMMON) flow/grid.tcl)

$(GRID): $(BUILD_DIR)/grid/inputs.sha
	$(call layout_cmd,flow/grid.tcl,$(BUILD_DIR)/grid/grid.log)

$(BUILD_DIR)/global_place/inputs.sha: $(GRID) FORCE
	$(call hash_inputs,$(GRID) $(FLOW_COMMON) $(SCAN_SCRIPT) flow/global_place.tcl $(FUNC_SDC))

$(GLOBAL_PLACE): $(BUILD_DIR)/global_place/inputs.sha
	$(call layout_cmd,flow/global_place.tcl,$(BUILD_DIR)/global_place/global_place.log)

$(BUILD_DIR)/place/inputs.sha: $(GLOBAL_PLACE) FORCE
	$(call hash_inputs,$(GLOBAL_PLACE) $(FLOW_COMMON) flow/place.tcl $(FUNC_SDC))

$(PLACE): $(BUILD_DIR)/place/inputs.sha
	$(call layout_cmd,flow/place.tcl,$(BUILD_DIR)/place/place.log)

$(BUILD_DIR)/clock_tree/inputs.sha: $(PLACE) FORCE
	$(call hash_inputs,$(PLACE) $(FLOW_COMMON) flow/clock_tree.tcl $(FUNC_SDC))

$(CLOCK_TREE): $(BUILD_DIR)/clock_tree/inputs.sha
	$(call layout_cmd,flow/clock_tree.tcl,$(BUILD_DIR)/clock_tree/clock_tree.log)

floorplan:    $(FLOORPLAN)
grid:         $(GRID)
global-place: $(GLOBAL_PLACE)
place:        $(PLACE)
clock-tree:   $(CLOCK_TREE)

# ------------------------------------------------------------------------------
# Picture, checks and the early sign-off input
# ------------------------------------------------------------------------------

PICTURE := $(BUILD_DIR)/place/place.png

$(PICTURE): $(PLACE) flow/picture.tcl
	PLACED_DEF=$(PLACE) PICTURE=$(PICTURE) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/place/picture.log 2>&1

picture: $(PICTURE)

# The placed stage that the checks and the early sign-off read: the global
# placement in CI, the legal placement with PLACED_STAGE=place.
PLACED_STAGE ?= global_place
PLACED_DEF   := $(BUILD_DIR)/$(PLACED_STAGE)/$(PLACED_STAGE).def

check-floorplan: $(PLACED_DEF)
	PLACED_DEF=$(PLACED_DEF) $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl \
	    2>&1 | tee $(BUILD_DIR)/check_floorplan.log | grep -E '^(PASS|FAIL| {4}|[0-9]+ passed)'; \
	    exit $${PIPESTATUS[0]}

check-flow: $(GLOBAL_PLACE)
	bash tests/flow_faults.sh
	OPENROAD=$(OPENROAD) bash tests/floorplan_faults.sh $(GLOBAL_PLACE)

$(BUILD_DIR)/placed.def: $(PLACED_DEF)
	cp $(PLACED_DEF) $@

early: $(BUILD_DIR)/placed.def

ci-flow: global-place check-floorplan check-flow early

versions: tool_versions

clean:
	rm -rf $(BUILD_DIR)

FORCE:

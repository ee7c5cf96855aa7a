# ==============================================================================
# metal.mk  metal-only change on the spare cells of the first revision
# ==============================================================================

.PHONY: metal metal-gds signoff-metal check-metal-changes check-metal-refusals metal-load-paths

# The trial change is made on a copy of the first revision's routed layout,
# in a folder that mirrors its stage folders (views, final), and is signed
# off by a configuration of its own that the release runs leave out.
METAL_DIR         := $(BUILD_DIR)/metal
METAL_FINAL_DIR   := $(METAL_DIR)/final
METAL_START       := $(BUILD_DIR)/final/$(DESIGN_TOP).odb
METAL_CHANGES     ?= tests/cases/metal_eco/repeater.txt
METAL_DEF         := $(METAL_FINAL_DIR)/$(DESIGN_TOP).def
METAL_GDS         := $(METAL_FINAL_DIR)/$(DESIGN_TOP).gds
METAL_CONFIG      := signoff/$(DESIGN)_metal.toml
METAL_SIGNOFF_DIR := build/signoff/$(patsubst sorsogon_acq%,metal%,$(DESIGN))

# ------------------------------------------------------------------------------
# Metal-only stage
# ------------------------------------------------------------------------------

$(METAL_DIR)/views:
	@mkdir -p $(METAL_DIR)
	ln -sfn ../views $@

$(METAL_DIR)/inputs.sha: $(FINAL_DEF) FORCE
	$(call hash_inputs,$(FINAL_DEF) $(FLOW_COMMON) flow/metal_eco.tcl flow/change_list.tcl flow/congestion.tcl \
	    $(METAL_CHANGES) $(FUNC_SDC))

$(METAL_DEF): $(METAL_DIR)/inputs.sha | $(METAL_DIR)/views
	@mkdir -p $(METAL_FINAL_DIR)
	METAL_START=$(METAL_START) METAL_CHANGES=$(METAL_CHANGES) METAL_OUT=$(METAL_FINAL_DIR) \
	    METAL_ROUTE_OPTIONS='$(metal_route_options)' \
	    $(call layout_cmd,flow/metal_eco.tcl,$(METAL_FINAL_DIR)/metal_eco.log)

$(METAL_GDS): $(METAL_DEF) flow/stream_gds.py flow/views.tcl
	$(PYTHON_EXE) flow/stream_gds.py $(METAL_DEF) $@ > $(METAL_FINAL_DIR)/stream_gds.log 2>&1

metal:     $(METAL_DEF) $(METAL_GDS)
metal-gds: $(METAL_GDS)

# Worst setup and hold slack through the loads of the trial's net, on the
# base and on the changed layout, each from the flow's own extraction
METAL_LOAD_PINS ?= _047686_/B1 _047685_/A

metal-load-paths: $(METAL_DEF)
	LOAD_ODB=$(METAL_START) LOAD_PINS='$(METAL_LOAD_PINS)' LOAD_OUT=$(METAL_FINAL_DIR)/load_paths_base.txt \
	    $(call layout_cmd,scripts/load_paths.tcl,$(METAL_FINAL_DIR)/load_paths_base.log) \
	    || { tail -n 3 $(METAL_FINAL_DIR)/load_paths_base.log; exit 1; }
	LOAD_ODB=$(METAL_FINAL_DIR)/$(DESIGN_TOP).odb LOAD_PINS='$(METAL_LOAD_PINS)' LOAD_OUT=$(METAL_FINAL_DIR)/load_paths.txt \
	    $(call layout_cmd,scripts/load_paths.tcl,$(METAL_FINAL_DIR)/load_paths.log) \
	    || { tail -n 3 $(METAL_FINAL_DIR)/load_paths.log; exit 1; }
	paste $(METAL_FINAL_DIR)/load_paths_base.txt $(METAL_FINAL_DIR)/load_paths.txt \
	    | awk -F'\t' '{split($$1, b, " "); split($$2, a, " "); \
	        printf "%-16s %-6s %-6s %8s %8s\n", b[1], b[2], b[3], (NR == 1 ? "base" : b[4]), (NR == 1 ? "changed" : a[4])}'

# The change list reader on the trial list and on refused lists, and the
# stage on the base layout with changes that only the layout can refuse
check-metal-changes:
	bash tests/metal_eco_faults.sh

check-metal-refusals: $(FINAL_DEF)
	METAL_START=$(METAL_START) REFUSAL_DIR=$(METAL_DIR)/refusals bash tests/metal_eco_refusals.sh

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

METAL_FAULT_NEEDS := $(shell python3 scripts/fault_needs.py $(METAL_CONFIG))

signoff-metal: $(METAL_DEF) $(METAL_GDS) $(METAL_FAULT_NEEDS)
	python3 scripts/fault_needs.py --check $(METAL_CONFIG)
	$(SIGNOFF) run $(METAL_CONFIG) --record --out $(METAL_SIGNOFF_DIR)

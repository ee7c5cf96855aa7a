# ==============================================================================
# Makefile  synthesis and layout flow of sorsogon_acq
# ==============================================================================

SHELL := /bin/bash

include tools/tools.mk

# Configuration: the first revision (sorsogon_acq, one lane) or the two-lane
# build (sorsogon_acq_dual). Each has its own design file, build folder and
# sign-off configuration; the top module is the same.
DESIGN       ?= sorsogon_acq
DESIGN_TOP   ?= sorsogon_acq
DESIGN_FILE  ?= $(if $(filter sorsogon_acq,$(DESIGN)),design.json,designs/$(DESIGN).json)
FUNC_SDC     ?= constraints/func.sdc
SHIFT_SDC    ?= constraints/shift.sdc
OPENROAD     ?= openroad

design_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)")).get("$(1)", [])))')

RTL_FILES   ?= $(call design_key,files)

# The build folder and the defines follow the configuration of each make
# call. They are exported for the layout scripts, so a make called from
# another would otherwise take the caller's (CI's two-lane flow ran in the
# one-lane folder); only a value on the command line is kept.
ifneq ($(origin BUILD_DIR),command line)
BUILD_DIR   := $(if $(filter sorsogon_acq,$(DESIGN)),build/flow,build/dual/flow)
endif
ifneq ($(origin RTL_DEFINES),command line)
RTL_DEFINES := $(call design_key,defines)
endif

FLOW_COMMON := flow/setup.tcl flow/views.tcl flow/plan.tcl flow/checks.tcl
SCAN_SCRIPT := flow/scan.tcl

export BUILD_DIR DESIGN_TOP DESIGN RTL_DEFINES
export FLOW_DIR := $(CURDIR)/flow
export FUNC_SDC := $(abspath $(FUNC_SDC))
export SHIFT_SDC := $(abspath $(SHIFT_SDC))

# A stage runs again only when the content of its inputs changes. Each stage
# keeps the sha256 of its inputs in inputs.sha, which is rewritten, and so
# dated anew, only when a hash differs.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all ci signoff signoff-bases signoff-design generated handoff handoff-bases handoff-design synth floorplan grid global-place place clock-tree picture check-floorplan \
        check-flow ci-flow early versions clean FORCE shift-hold global-route detailed-route route final \
        gds final-picture spare-picture spare-tables check-insertion signoff-timing npc route-repair plant-late-tap plant-free-gate-enable \
        spare-delays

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
	$(call hash_inputs,$(RTL_FILES) $(DESIGN_FILE) $(SYNTH_SCRIPT) $(FUNC_SDC) flow/views.tcl)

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
SHIFT_HOLD   := $(BUILD_DIR)/shift_hold/shift_hold.def
GLOBAL_ROUTE := $(BUILD_DIR)/global_route/global_route.def
DETAIL_ROUTE := $(BUILD_DIR)/detailed_route/detailed_route.def
NPC          := $(BUILD_DIR)/npc/npc.def
ROUTE_REPAIR := $(BUILD_DIR)/route_repair/route_repair.def
FINAL_DEF    := $(BUILD_DIR)/final/$(DESIGN_TOP).def
FINAL_GDS    := $(BUILD_DIR)/final/$(DESIGN_TOP).gds

$(BUILD_DIR)/floorplan/inputs.sha: $(NETLIST) FORCE
	$(call hash_inputs,$(NETLIST) $(FLOW_COMMON) $(SCAN_SCRIPT) flow/floorplan.tcl $(FUNC_SDC))

$(FLOORPLAN): $(BUILD_DIR)/floorplan/inputs.sha
	NETLIST=$(NETLIST) $(call layout_cmd,flow/floorplan.tcl,$(BUILD_DIR)/floorplan/floorplan.log)

$(BUILD_DIR)/grid/inputs.sha: $(FLOORPLAN) FORCE
	$(call hash_inputs,$(FLOORPLAN) $(FLOW_COMMON) flow/grid.tcl)

$(GRID): $(BUILD_DIR)/grid/inputs.sha
	$(call layout_cmd,flow/grid.tcl,$(BUILD_DIR)/grid/grid.log)

$(BUILD_DIR)/global_place/inputs.sha: $(GRID) FORCE
	$(call hash_inputs,$(GRID) $(FLOW_COMMON) $(SCAN_SCRIPT) flow/macro_pins.tcl flow/spares.tcl flow/global_place.tcl $(FUNC_SDC))

$(GLOBAL_PLACE): $(BUILD_DIR)/global_place/inputs.sha
	$(call layout_cmd,flow/global_place.tcl,$(BUILD_DIR)/global_place/global_place.log)

$(BUILD_DIR)/place/inputs.sha: $(GLOBAL_PLACE) FORCE
	$(call hash_inputs,$(GLOBAL_PLACE) $(FLOW_COMMON) flow/macro_pins.tcl flow/spares.tcl flow/place.tcl $(FUNC_SDC))

$(PLACE): $(BUILD_DIR)/place/inputs.sha
	$(call layout_cmd,flow/place.tcl,$(BUILD_DIR)/place/place.log)

$(BUILD_DIR)/clock_tree/inputs.sha: $(PLACE) FORCE
	$(call hash_inputs,$(PLACE) $(FLOW_COMMON) flow/clock_groups.tcl flow/macro_pins.tcl flow/clock_trunk.tcl flow/clock_tree.tcl $(FUNC_SDC))

$(CLOCK_TREE): $(BUILD_DIR)/clock_tree/inputs.sha
	$(call layout_cmd,flow/clock_tree.tcl,$(BUILD_DIR)/clock_tree/clock_tree.log)

$(BUILD_DIR)/shift_hold/inputs.sha: $(CLOCK_TREE) FORCE
	$(call hash_inputs,$(CLOCK_TREE) $(FLOW_COMMON) flow/shift_hold.tcl $(SHIFT_SDC))

$(SHIFT_HOLD): $(BUILD_DIR)/shift_hold/inputs.sha
	$(call layout_cmd,flow/shift_hold.tcl,$(BUILD_DIR)/shift_hold/shift_hold.log)

$(BUILD_DIR)/global_route/inputs.sha: $(SHIFT_HOLD) FORCE
	$(call hash_inputs,$(SHIFT_HOLD) $(FLOW_COMMON) flow/global_route.tcl flow/congestion.tcl $(FUNC_SDC))

$(GLOBAL_ROUTE): $(BUILD_DIR)/global_route/inputs.sha
	$(call layout_cmd,flow/global_route.tcl,$(BUILD_DIR)/global_route/global_route.log)

$(BUILD_DIR)/detailed_route/inputs.sha: $(GLOBAL_ROUTE) FORCE
	$(call hash_inputs,$(GLOBAL_ROUTE) $(FLOW_COMMON) flow/detailed_route.tcl)

$(DETAIL_ROUTE): $(BUILD_DIR)/detailed_route/inputs.sha
	$(call layout_cmd,flow/detailed_route.tcl,$(BUILD_DIR)/detailed_route/detailed_route.log)

# and2_0 swapped for and2_1 on the routed layout, against the npc.2 rule.
$(BUILD_DIR)/npc/inputs.sha: $(DETAIL_ROUTE) FORCE
	$(call hash_inputs,$(DETAIL_ROUTE) $(FLOW_COMMON) flow/npc_eco.tcl)

$(NPC): $(BUILD_DIR)/npc/inputs.sha
	$(call layout_cmd,flow/npc_eco.tcl,$(BUILD_DIR)/npc/npc.log)

# Timing and slew repaired on the routed layout, and the touched nets routed
# again.
$(BUILD_DIR)/route_repair/inputs.sha: $(NPC) FORCE
	$(call hash_inputs,$(NPC) $(FLOW_COMMON) flow/route_repair.tcl flow/congestion.tcl $(FUNC_SDC))

$(ROUTE_REPAIR): $(BUILD_DIR)/route_repair/inputs.sha
	$(call layout_cmd,flow/route_repair.tcl,$(BUILD_DIR)/route_repair/route_repair.log)

$(BUILD_DIR)/final/inputs.sha: $(ROUTE_REPAIR) FORCE
	$(call hash_inputs,$(ROUTE_REPAIR) $(FLOW_COMMON) flow/final.tcl $(FUNC_SDC))

$(FINAL_DEF): $(BUILD_DIR)/final/inputs.sha
	$(call layout_cmd,flow/final.tcl,$(BUILD_DIR)/final/final.log)

# The GDS is streamed by KLayout from the final DEF, with the cell and SRAM
# layouts of the kit merged in.
$(FINAL_GDS): $(FINAL_DEF) flow/stream_gds.py flow/views.tcl
	$(PYTHON_EXE) flow/stream_gds.py $(FINAL_DEF) $@ > $(BUILD_DIR)/final/stream_gds.log 2>&1

floorplan:    $(FLOORPLAN)
grid:         $(GRID)
global-place: $(GLOBAL_PLACE)
place:        $(PLACE)
clock-tree:   $(CLOCK_TREE)
shift-hold:   $(SHIFT_HOLD)
global-route: $(GLOBAL_ROUTE)
detailed-route: $(DETAIL_ROUTE)
route:        $(DETAIL_ROUTE)
npc:          $(NPC)
route-repair: $(ROUTE_REPAIR)
gds:          $(FINAL_GDS)
final:        $(FINAL_DEF) $(FINAL_GDS)

# ------------------------------------------------------------------------------
# Picture, checks and the early sign-off input
# ------------------------------------------------------------------------------

PICTURE := $(BUILD_DIR)/place/place.png

$(PICTURE): $(PLACE) flow/picture.tcl
	PLACED_DEF=$(PLACE) PICTURE=$(PICTURE) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/place/picture.log 2>&1

picture: $(PICTURE)

FINAL_PICTURE := $(BUILD_DIR)/final/$(DESIGN_TOP).png

$(FINAL_PICTURE): $(FINAL_DEF) flow/picture.tcl
	PLACED_DEF=$(FINAL_DEF) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/final/picture.log 2>&1

final-picture: $(FINAL_PICTURE)

# The die plan with every spare cluster marked
SPARE_PICTURE := $(BUILD_DIR)/final/$(DESIGN_TOP)_spares.png

$(SPARE_PICTURE): $(FINAL_DEF) flow/spare_picture.py
	$(PYTHON_EXE) flow/spare_picture.py $(FINAL_DEF) $@ $(BUILD_DIR)/views/*.lef > $(BUILD_DIR)/final/spare_picture.log 2>&1

spare-picture: $(SPARE_PICTURE)

# Tables of the spare clusters of the layout and the setup endpoints too tight
# for each spare gate, from the sign-off extraction, for the specification.
# SPARE_RUN names the run of the layout.
SPARE_PATHS := $(BUILD_DIR)/final/spare_paths.txt
SPARE_DOC   := doc/spares_$(DESIGN).rst

spare-tables:
	@test -n "$(SPARE_RUN)" || { echo "set SPARE_RUN to the run of the layout"; exit 1; }
	@test -f $(SIGNOFF_RUN_DIR)/parasitics/ss_100C_1v60.spef || { echo "no sign-off extraction: run make signoff first"; exit 1; }
	NETLIST=$(SIGNOFF_RUN_DIR)/layout/final.v SPEF=$(SIGNOFF_RUN_DIR)/parasitics/ss_100C_1v60.spef \
	    SPARE_TABLE=doc/spare_cells.rst SPARE_PATHS=$(SPARE_PATHS) $(STA) scripts/spare_paths.tcl
	python3 scripts/spare_tables.py $(BUILD_DIR) $(SPARE_PATHS) $(SPARE_RUN) $(SPARE_DOC)

# Insertion delay, group balance and port register skew of the tree, on the
# stage named by INSERTION_STAGE.
INSERTION_STAGE ?= clock_tree

check-insertion:
	INSERTION_STAGE=$(INSERTION_STAGE) \
	    $(call layout_cmd,flow/report_insertion.tcl,$(BUILD_DIR)/$(INSERTION_STAGE)/insertion.log); \
	    status=$$?; cat $(BUILD_DIR)/$(INSERTION_STAGE)/insertion.txt 2>/dev/null; exit $$status

# Timing subsets of the sign-off command on the final layout.
SIGNOFF ?= signoff

signoff-timing: $(FINAL_DEF) $(FINAL_GDS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff/$(DESIGN)_timing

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
	bash tests/congestion_faults.sh
	bash tests/metal_eco_faults.sh
	bash tests/route_repair_faults.sh
	OPENROAD=$(OPENROAD) bash tests/floorplan_faults.sh $(GLOBAL_PLACE)

$(BUILD_DIR)/placed.def: $(PLACED_DEF)
	cp $(PLACED_DEF) $@

early: $(BUILD_DIR)/placed.def

ci-flow: global-place check-floorplan check-flow early

versions: tool_versions

ci:
	bash scripts/ci.sh

# Hand-off views of the four layouts changed in metal (make handoff) or of
# the four bases (make handoff-bases): GDS, LEF, Liberty by corner, netlist,
# SPEF by corner from the sign-off extraction, and the constraints by mode.
HANDOFF_DIR     := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

handoff:
	@failed=0; \
	for design in $(DESIGNS); do $(MAKE) handoff-change DESIGN=$$design || failed=1; done; \
	exit $$failed

handoff-bases:
	@failed=0; \
	for design in $(DESIGNS); do $(MAKE) handoff-design DESIGN=$$design || failed=1; done; \
	exit $$failed

handoff-design: $(FINAL_DEF) $(FINAL_GDS)
	@mkdir -p $(HANDOFF_DIR)
	@for corner in $(HANDOFF_CORNERS); do \
	    test -f $(SIGNOFF_RUN_DIR)/parasitics/$$corner.spef || { echo "no extraction for $$corner: run make signoff first"; exit 1; }; \
	    cp $(SIGNOFF_RUN_DIR)/parasitics/$$corner.spef $(HANDOFF_DIR)/$(DESIGN_TOP)_$$corner.spef; \
	    HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(SIGNOFF_RUN_DIR)/parasitics/$$corner.spef HANDOFF_DIR=$(HANDOFF_DIR) \
	        $(call layout_cmd,flow/handoff.tcl,$(HANDOFF_DIR)/handoff_$$corner.log) || exit 1; \
	done
	cp $(FINAL_GDS) $(BUILD_DIR)/final/$(DESIGN_TOP).v $(HANDOFF_DIR)/
	cp $(FUNC_SDC) $(SHIFT_SDC) $(HANDOFF_DIR)/
	ls $(HANDOFF_DIR)
	$(MAKE) handoff-eco

# Built files that the registered faults read. The sign-off steps take them
# as prerequisites, so that a fresh build makes each before the faults copy
# the project. The list must be read before the rules that take it. Files
# that a stage writes beside its main output come with that output.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
FAULT_NEEDS    := $(shell python3 scripts/fault_needs.py $(SIGNOFF_CONFIG))
ALL_NEEDS      := $(shell python3 scripts/fault_needs.py $(SIGNOFF_CONFIG) $(SIGNOFF_CONFIG:.toml=_eco.toml))

$(filter $(BUILD_DIR)/views/%,$(ALL_NEEDS)): $(VIEWS) ;
$(filter $(BUILD_DIR)/synth/stages/%,$(ALL_NEEDS)): $(NETLIST) ;
$(filter $(BUILD_DIR)/global_place/chains.txt,$(ALL_NEEDS)): $(GLOBAL_PLACE) ;
$(filter $(addprefix $(BUILD_DIR)/final/$(DESIGN_TOP).,odb spef v),$(ALL_NEEDS)): $(FINAL_DEF) ;

# Each base and its ECO revision are built and compared with the DEFs of
# release 1.3, and the layouts changed in metal by the change in CHANGE
# (eco/change.mk) are signed off with the project's own checks, for both
# configurations one after the other. The bases' own sign-off stands on
# release 1.3 and is run by make signoff-bases. Every step runs, and the
# target fails at the end if any of them failed.
DESIGNS         := sorsogon_acq sorsogon_acq_dual
SIGNOFF_RUN_DIR ?= build/signoff/$(DESIGN)

signoff:
	@failed=0; \
	for design in $(DESIGNS); do $(MAKE) signoff-change DESIGN=$$design || failed=1; done; \
	exit $$failed

signoff-bases:
	@failed=0; \
	for design in $(DESIGNS); do $(MAKE) signoff-design DESIGN=$$design || failed=1; done; \
	exit $$failed

signoff-design: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_PICTURE) generated $(FAULT_NEEDS)
	python3 scripts/fault_needs.py --check $(SIGNOFF_CONFIG)
	@failed=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_RUN_DIR) || failed=1; \
	$(MAKE) equivalence equivalence-routed || failed=1; \
	$(MAKE) check-insertion INSERTION_STAGE=final || failed=1; \
	$(MAKE) scan-sim xcheck CHECK_DEF=$(FINAL_DEF) SCAN_CHAINS=$(BUILD_DIR)/global_place/chains.txt || failed=1; \
	$(MAKE) idle-power CHECK_DEF=$(FINAL_DEF) SIGNOFF_OUT=$(SIGNOFF_RUN_DIR) || failed=1; \
	$(MAKE) signoff-eco || failed=1; \
	exit $$failed

# Planted fault of the insertion check: a delay cell in front of one tap
plant-late-tap:
	$(call layout_cmd,tests/faults/late_tap.tcl,$(BUILD_DIR)/final/late_tap.log) \
	    || { tail -n 3 $(BUILD_DIR)/final/late_tap.log; exit 1; }

# Planted fault of the routed equivalence link: the ungated tap's gate copy
# on the lane enable
plant-free-gate-enable:
	$(call layout_cmd,tests/faults/free_gate_enable.tcl,$(BUILD_DIR)/final/free_gate_enable.log) \
	    || { tail -n 3 $(BUILD_DIR)/final/free_gate_enable.log; exit 1; }

# Spare cell tables of the specification, from the slow Liberty
SPARE_TABLE ?= doc/spare_cells.rst

spare-delays:
	SPARE_TABLE=$(abspath $(SPARE_TABLE)) $(STA) scripts/spare_delays.tcl

# Generated package, cases and spare tables, made anew for the sign-off
# comparison with the committed ones. The package and case generators write
# beside their own folder, so copies of them run under GENERATED_DIR. The
# spare tables go where SPARE_TABLE names.
GENERATED_DIR := build/generated

generated:
	rm -rf $(GENERATED_DIR)
	mkdir -p $(GENERATED_DIR)/model $(GENERATED_DIR)/tests/unit
	cp model/*.py $(GENERATED_DIR)/model/
	cp tests/unit/gen_*.py $(GENERATED_DIR)/tests/unit/
	python3 $(GENERATED_DIR)/model/gen_tables.py > $(GENERATED_DIR)/generate.log
	python3 $(GENERATED_DIR)/model/gen_cases.py >> $(GENERATED_DIR)/generate.log
	for script in $(GENERATED_DIR)/tests/unit/gen_*.py; do python3 $$script >> $(GENERATED_DIR)/generate.log || exit 1; done
	SPARE_TABLE=$(abspath $(GENERATED_DIR))/doc/spare_cells.rst $(STA) scripts/spare_delays.tcl >> $(GENERATED_DIR)/generate.log

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# ==============================================================================
# Project checks: equivalence, scan shift, unknown outputs, idle power
# ==============================================================================

.PHONY: equivalence equivalence-routed scan-sim xcheck idle-power project-checks check-faults

CHECK_DIR    := $(BUILD_DIR)/checks
STA          ?= sta -no_init -no_splash -exit
CELL_MODELS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_MODELS  := $(foreach master,$(SRAM_MASTERS),$(CHECK_DIR)/models/$(master).v)
MODEL_LIST   := $(CHECK_DIR)/models/models.f

# ------------------------------------------------------------------------------
# Simulation models and netlists
# ------------------------------------------------------------------------------

# Run-time copies of the SRAM models, which otherwise print every access
$(CHECK_DIR)/models/%.v: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@.new
	grep -q 'parameter VERBOSE = 0 ;' $@.new
	mv $@.new $@

# The cell models are read without timing, but flip-flops keep a 1 ns
# clock-to-output delay (UNIT_DELAY), so that no buffer of the clock tree can
# race the data in the simulation.
$(MODEL_LIST): $(SRAM_MODELS) $(DESIGN_FILE)
	printf '%s\n' +define+FUNCTIONAL '+define+UNIT_DELAY=#1' $(addprefix +define+,$(RTL_DEFINES)) \
	    $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODELS) > $@

# The netlist that the scan, unknown-output and power checks simulate. Set
# CHECK_DEF to the routed layout once it exists.
CHECK_DEF     ?= $(PLACE)
CHECK_NETLIST := $(CHECK_DIR)/netlist/$(basename $(notdir $(CHECK_DEF))).v

define write_check_netlist
	@mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST_OUT=$@.new $(call layout_cmd,scripts/write_netlist.tcl,$@.log)
	mv $@.new $@
endef

$(CHECK_NETLIST): $(CHECK_DEF) scripts/write_netlist.tcl
	$(write_check_netlist)

# The final layout's netlist, which the planted faults of the checks read,
# whatever CHECK_DEF names
FINAL_CHECK_NETLIST := $(BUILD_DIR)/checks/netlist/$(DESIGN_TOP).v

ifneq ($(abspath $(CHECK_NETLIST)),$(abspath $(FINAL_CHECK_NETLIST)))
$(FINAL_CHECK_NETLIST): $(FINAL_DEF) scripts/write_netlist.tcl
	$(write_check_netlist)
endif

# ------------------------------------------------------------------------------
# Equivalence of the CI flow's last netlist
# ------------------------------------------------------------------------------

EQUIVALENCE_DIR     := $(shell readlink -m $(BUILD_DIR))/checks/equivalence
EQUIVALENCE_LIBS    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                       $(foreach master,$(SRAM_MASTERS),$(BUILD_DIR)/views/$(master)_TT_1p8V_25C.lib)
EQUIVALENCE_IN_LIBS := $(addprefix $(EQUIVALENCE_DIR)/in/,$(notdir $(EQUIVALENCE_LIBS)))

equivalence: $(GLOBAL_PLACE)
	EQUIVALENCE_DIR=$(EQUIVALENCE_DIR) PLACED_DEF=$(GLOBAL_PLACE) STAGES=$(BUILD_DIR)/synth/stages \
	    JOB=$(EQUIVALENCE_JOB) LIBERTY='$(EQUIVALENCE_LIBS)' TIMEOUT_S=900 \
	    REFERENCE_CMD='$(call reference_cmd,$(EQUIVALENCE_DIR)/in/ref.v,$(EQUIVALENCE_DIR)/in/ref.findings,$(abspath $(RTL_FILES)),$(EQUIVALENCE_IN_LIBS))' \
	    CHECK_CMD='$(call equivalence_cmd,job.yaml)' \
	    bash scripts/equivalence.sh

# The final layout's netlist against the global placement's, which the job
# above proves equal to the RTL. Both links together prove the routed netlist.
equivalence-routed: $(FINAL_DEF) $(GLOBAL_PLACE)
	EQUIVALENCE_DIR=$(shell readlink -m $(BUILD_DIR))/checks/equivalence_routed \
	    GOLDEN_DEF=$(GLOBAL_PLACE) PLACED_DEF=$(FINAL_DEF) \
	    JOB=$(EQUIVALENCE_NETLISTS_JOB) LIBERTY='$(EQUIVALENCE_LIBS)' TIMEOUT_S=900 \
	    CHECK_CMD='$(call equivalence_cmd,job.yaml)' \
	    bash scripts/equivalence.sh

# ------------------------------------------------------------------------------
# Scan shift, unknown outputs and idle power
# ------------------------------------------------------------------------------

SCAN_CHAINS ?= $(BUILD_DIR)/global_place/chains.txt

scan-sim: $(CHECK_NETLIST) $(MODEL_LIST)
	SCAN_DIR=$(CHECK_DIR)/scan NETLIST=$(CHECK_NETLIST) CHAINS=$(SCAN_CHAINS) MODEL_LIST=$(MODEL_LIST) \
	    TIMEOUT_S=600 SIMULATE='$(call gate_sim_cmd,$(CHECK_DIR)/scan/files.f,scan_shift_tb)' \
	    bash scripts/scan_sim.sh

# The RTL that the netlist is compared with. A changed layout names its
# patched RTL here, since RTL_FILES also feeds the base's synthesis.
XCHECK_RTL_FILES ?= $(RTL_FILES)

xcheck: $(CHECK_NETLIST) $(MODEL_LIST)
	XCHECK_DIR=$(CHECK_DIR)/xcheck NETLIST=$(CHECK_NETLIST) MODEL_LIST=$(MODEL_LIST) \
	    RTL_FILES='$(XCHECK_RTL_FILES)' TIMEOUT_S=600 \
	    SIMULATE_RTL='$(call simulate_cmd,$(CHECK_DIR)/xcheck/rtl.f,xcheck_tb)' \
	    SIMULATE_NETLIST='$(call gate_sim_cmd,$(CHECK_DIR)/xcheck/netlist.f,xcheck_tb)' \
	    bash scripts/xcheck.sh

# Power comes from the final netlist and its extracted parasitics once sign-off
# has written them, and is an estimate on the placed netlist before that.
SIGNOFF_OUT   ?= build/signoff/$(DESIGN)
FINAL_NETLIST := $(SIGNOFF_OUT)/layout/final.v
FINAL_SPEF    := $(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef
POWER_NETLIST := $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(CHECK_NETLIST))
POWER_SPEF    := $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_SPEF))
POWER_DIR     := $(CHECK_DIR)/power
SPARE_REPORT  := $(BUILD_DIR)/global_place/spares.txt

idle-power: $(POWER_NETLIST) $(MODEL_LIST)
	POWER_DIR=$(POWER_DIR) NETLIST=$(POWER_NETLIST) SPEF=$(POWER_SPEF) MODEL_LIST=$(MODEL_LIST) \
	    SPARE_REPORT=$(SPARE_REPORT) STA='$(STA)' TIMEOUT_S=1200 \
	    SIMULATE_IDLE='$(call activity_sim_cmd,$(POWER_DIR)/idle.f,acq_tb,$(POWER_DIR)/idle.saif)' \
	    SIMULATE_WORKLOAD='$(call activity_sim_cmd,$(POWER_DIR)/workload.f,acq_tb,$(POWER_DIR)/workload.saif)' \
	    bash scripts/idle_power.sh

project-checks: equivalence scan-sim xcheck idle-power

# The scan shift, unknown-output and idle power checks on planted faults,
# each of which must fail (tests/check_faults.sh). Run after make signoff.
FAULT_DIR := $(CHECK_DIR)/faults

check-faults: $(CHECK_NETLIST) $(POWER_NETLIST) $(MODEL_LIST)
	FAULT_DIR=$(FAULT_DIR) NETLIST=$(CHECK_NETLIST) POWER_NETLIST=$(POWER_NETLIST) SPEF=$(POWER_SPEF) \
	    CHAINS=$(SCAN_CHAINS) MODEL_LIST=$(MODEL_LIST) RTL_FILES='$(RTL_FILES)' STA='$(STA)' SPARE_REPORT=$(SPARE_REPORT) \
	    SIM_SCAN='$(call gate_sim_cmd,@DIR@/files.f,scan_shift_tb)' \
	    SIM_XCHECK_RTL='$(call simulate_cmd,@DIR@/rtl.f,xcheck_tb)' \
	    SIM_XCHECK_NETLIST='$(call gate_sim_cmd,@DIR@/netlist.f,xcheck_tb)' \
	    SIM_WORKLOAD='$(call activity_sim_cmd,@DIR@/workload.f,acq_tb,@DIR@/workload.saif)' \
	    bash tests/check_faults.sh

# ==============================================================================
# Unit testbenches
# ==============================================================================

.PHONY: unit

# Each run is named by its bench, with the lane count for the benches that take
# LANES. The benches read the committed cases in tests/cases/unit_* from the
# top of the tree.
UNIT_DIR       ?= build/unit
UNIT_TIMEOUT_S ?= 300
UNIT_BENCH_DIR ?= tests/unit
UNIT_RUNS      := acq_code acq_corner acq_fft acq_lane acq_surfaces \
                  $(foreach bench,acq_ctrl acq_regs acq_result,$(bench)_lanes1 $(bench)_lanes2)

unit_top    = $(word 1,$(subst _lanes, ,$(1)))_tb
unit_params = $(if $(findstring _lanes,$(1)),LANES=$(word 2,$(subst _lanes, ,$(1))))

# A run writes its log and a status line (exit code, milliseconds), and never
# stops make itself, so that every bench runs before the logs are judged.
$(UNIT_DIR)/%.log: $(MODEL_LIST) FORCE
	@mkdir -p $(@D)
	@rm -f $@ $(UNIT_DIR)/$*.status
	@{ cat $(MODEL_LIST); printf '%s\n' $(RTL_FILES) $(UNIT_BENCH_DIR)/$(call unit_top,$*).sv; } > $(UNIT_DIR)/$*.f
	@start=$$(date +%s%N); \
	timeout $(UNIT_TIMEOUT_S) $(call simulate_params_cmd,$(UNIT_DIR)/$*.f,$(call unit_top,$*),$(call unit_params,$*)) > $@ 2>&1; \
	status=$$?; \
	echo "$$status $$(( ($$(date +%s%N) - start) / 1000000 ))" > $(UNIT_DIR)/$*.status

unit: $(foreach run,$(UNIT_RUNS),$(UNIT_DIR)/$(run).log)
	UNIT_DIR=$(UNIT_DIR) TIMEOUT_S=$(UNIT_TIMEOUT_S) UNREAD='$(SIMULATE_UNREAD)' \
	    bash scripts/unit.sh $(UNIT_RUNS)

# ==============================================================================
# Formal proofs
# ==============================================================================

.PHONY: formal formal-faults

# The lane write premise on the two-lane build, lane 1's merged_c mutant
# against the lane under it, and the corner group's two reset mutants
# (sampled_valid, en_corner) against the design after a main reset. Each job
# must end in a proof within TIMEOUT_S.
formal:
	TIMEOUT_S=120 bash scripts/formal.sh

# The jobs on planted faults, each of which must fail
formal-faults:
	bash tests/formal_faults.sh

# ECO revision
include eco/eco.mk

# Metal-only change on spare cells
include eco/metal.mk

# Functional changes in metal
include eco/change.mk

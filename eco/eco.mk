# ==============================================================================
# eco.mk  ECO revision: result bus on the north edge
# ==============================================================================

.PHONY: eco eco-gds eco-picture eco-ports signoff-eco handoff-eco equivalence-eco equivalence-eco-chain \
        equivalence-eco-direct \
        check-eco-constraints check-eco-cells check-eco-faults

# The ECO's build folder mirrors the stage folders of the first revision
# (views, final), so that the first revision's GDS, hand-off and insertion
# scripts run on it with BUILD_DIR pointed here.
ECO_DIR         := $(BUILD_DIR)/eco
ECO_FINAL_DIR   := $(ECO_DIR)/final
ECO_START       := $(BUILD_DIR)/final/$(DESIGN_TOP).odb
ECO_START_DEF   := $(BUILD_DIR)/final/$(DESIGN_TOP).def
ECO_FUNC_SDC    := $(abspath constraints/eco/func.sdc)
ECO_SHIFT_SDC   := $(abspath constraints/shift.sdc)
ECO_DEF         := $(ECO_FINAL_DIR)/$(DESIGN_TOP).def
ECO_GDS         := $(ECO_FINAL_DIR)/$(DESIGN_TOP).gds
ECO_PICTURE     := $(ECO_FINAL_DIR)/$(DESIGN_TOP).png
ECO_CONFIG      := signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_DIR := build/signoff/$(patsubst sorsogon_acq%,eco%,$(DESIGN))
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff

# ------------------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------------------

$(ECO_DIR)/views:
	@mkdir -p $(ECO_DIR)
	ln -sfn ../views $@

$(ECO_DIR)/inputs.sha: $(FINAL_DEF) FORCE
	$(call hash_inputs,$(ECO_START_DEF) $(FLOW_COMMON) flow/eco.tcl flow/congestion.tcl $(ECO_FUNC_SDC))

$(ECO_DEF): $(ECO_DIR)/inputs.sha | $(ECO_DIR)/views
	@mkdir -p $(ECO_FINAL_DIR)
	ECO_START=$(ECO_START) ECO_OUT=$(ECO_FINAL_DIR) FUNC_SDC=$(ECO_FUNC_SDC) \
	    $(call layout_cmd,flow/eco.tcl,$(ECO_FINAL_DIR)/eco.log)

$(ECO_GDS): $(ECO_DEF) flow/stream_gds.py flow/views.tcl
	$(PYTHON_EXE) flow/stream_gds.py $(ECO_DEF) $@ > $(ECO_FINAL_DIR)/stream_gds.log 2>&1

$(ECO_PICTURE): $(ECO_DEF) flow/picture.tcl
	PLACED_DEF=$(ECO_DEF) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(ECO_FINAL_DIR)/picture.log 2>&1

eco:         $(ECO_DEF) $(ECO_GDS)
eco-gds:     $(ECO_GDS)
eco-picture: $(ECO_PICTURE)

# Setup slack of the port paths at the ECO budgets, on the first revision
# with its sign-off extraction and on the ECO with its own.
eco-ports:
	@mkdir -p $(ECO_DIR)/ports
	@test -f $(SIGNOFF_RUN_DIR)/parasitics/ss_100C_1v60.spef || { echo "no first revision extraction: run make signoff"; exit 1; }
	@test -f $(ECO_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef || { echo "no ECO extraction: run make signoff-eco"; exit 1; }
	PORTS_ODB=$(ECO_START) PORTS_SPEF=$(SIGNOFF_RUN_DIR)/parasitics/ss_100C_1v60.spef PORTS_SDC=$(ECO_FUNC_SDC) \
	    PORTS_REPORT=$(ECO_DIR)/ports/before.txt $(call layout_cmd,flow/eco_ports.tcl,$(ECO_DIR)/ports/before.log)
	PORTS_ODB=$(ECO_FINAL_DIR)/$(DESIGN_TOP).odb PORTS_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef \
	    PORTS_SDC=$(ECO_FUNC_SDC) PORTS_REPORT=$(ECO_DIR)/ports/after.txt \
	    $(call layout_cmd,flow/eco_ports.tcl,$(ECO_DIR)/ports/after.log)
	@paste $(ECO_DIR)/ports/before.txt $(ECO_DIR)/ports/after.txt

# ------------------------------------------------------------------------------
# ECO checks
# ------------------------------------------------------------------------------

check-eco-constraints: $(ECO_DEF)
	tclsh scripts/check_eco_constraints.tcl $(ECO_FUNC_SDC) $(ECO_DEF)

check-eco-cells: $(ECO_DEF)
	python3 scripts/check_eco_cells.py --base $(ECO_START_DEF) --eco $(ECO_DEF) \
	    --synth $(NETLIST) --lef $(BUILD_DIR)/views/sky130_fd_sc_hd.lef \
	    --chains $(BUILD_DIR)/global_place/chains.txt

# Both checks on their planted cases, each of which must fail.
check-eco-faults: $(ECO_DEF)
	ECO_DEF=$(ECO_DEF) ECO_START_DEF=$(ECO_START_DEF) NETLIST=$(NETLIST) \
	    CELL_LEF=$(BUILD_DIR)/views/sky130_fd_sc_hd.lef CHAINS=$(BUILD_DIR)/global_place/chains.txt \
	    FAULT_DIR=$(ECO_DIR)/faults bash tests/eco_faults.sh

# The ECO's netlist against the first revision's routed netlist. With the
# links of the first revision (RTL to global placement, global placement to
# the routed layout) it proves the ECO's netlist equal to the RTL.
equivalence-eco: $(ECO_DEF) $(FINAL_DEF)
	EQUIVALENCE_DIR=$(shell readlink -m $(ECO_DIR))/equivalence \
	    GOLDEN_DEF=$(FINAL_DEF) PLACED_DEF=$(ECO_DEF) \
	    JOB=$(EQUIVALENCE_NETLISTS_JOB) LIBERTY='$(EQUIVALENCE_LIBS)' TIMEOUT_S=900 \
	    CHECK_CMD='$(call equivalence_cmd,job.yaml)' \
	    bash scripts/equivalence.sh

# Every link of the chain runs, and the target fails if any of them failed.
# The links take the three layouts as built, since make passes no -o to a
# sub-make, and a planted fault would otherwise be built over.
equivalence-eco-chain: $(GLOBAL_PLACE) $(FINAL_DEF) $(ECO_DEF)
	@failed=0; \
	for link in equivalence equivalence-routed equivalence-eco; do \
	    $(MAKE) $$link $(addprefix -o ,$^) || { echo "EQUIVALENCE CHAIN FAIL at $$link"; failed=1; }; \
	done; \
	[ $$failed -eq 0 ] && echo "EQUIVALENCE CHAIN PASS: RTL, global placement, routed layout, ECO layout"; \
	exit $$failed

# The ECO's netlist against the RTL in one job. It ends undecided, since the
# checker pairs no copy of a root clock gate with free registers, and is kept
# as a record, outside sign-off.
equivalence-eco-direct: $(ECO_DEF)
	@start=$$(date +%s); \
	EQUIVALENCE_DIR=$(shell readlink -m $(ECO_DIR))/equivalence_direct PLACED_DEF=$(ECO_DEF) STAGES=$(BUILD_DIR)/synth/stages \
	    JOB=$(EQUIVALENCE_ROUTED_JOB) LIBERTY='$(EQUIVALENCE_LIBS)' TIMEOUT_S=1700 \
	    REFERENCE_CMD='$(call reference_cmd,$(shell readlink -m $(ECO_DIR))/equivalence_direct/in/ref.v,$(shell readlink -m $(ECO_DIR))/equivalence_direct/in/ref.findings,$(abspath $(RTL_FILES)),$(addprefix $(shell readlink -m $(ECO_DIR))/equivalence_direct/in/,$(notdir $(EQUIVALENCE_LIBS))))' \
	    CHECK_CMD='$(call equivalence_cmd,job.yaml)' \
	    bash scripts/equivalence.sh; status=$$?; \
	echo "equivalence of the ECO netlist against the RTL: $$(( $$(date +%s) - start )) s"; exit $$status

# ------------------------------------------------------------------------------
# Sign-off and hand-off
# ------------------------------------------------------------------------------

# Every step runs, and the target fails at the end if any of them failed.
# The project's checks of the first revision run on the ECO's layout too, in
# a check folder of its own, since both netlists take the design's name.
ECO_CHECK_DIR := $(ECO_DIR)/checks

ECO_FAULT_NEEDS := $(shell python3 scripts/fault_needs.py $(ECO_CONFIG))

signoff-eco: $(ECO_DEF) $(ECO_GDS) $(ECO_PICTURE) $(ECO_FAULT_NEEDS)
	python3 scripts/fault_needs.py --check $(ECO_CONFIG)
	@failed=0; \
	$(SIGNOFF) run $(ECO_CONFIG) --record --out $(ECO_SIGNOFF_DIR) || failed=1; \
	$(MAKE) check-eco-constraints check-eco-cells || failed=1; \
	$(MAKE) equivalence-eco-chain || failed=1; \
	$(MAKE) check-insertion BUILD_DIR=$(ECO_DIR) FUNC_SDC=$(ECO_FUNC_SDC) INSERTION_STAGE=final || failed=1; \
	$(MAKE) scan-sim xcheck CHECK_DIR=$(ECO_CHECK_DIR) CHECK_DEF=$(ECO_DEF) \
	    SCAN_CHAINS=$(BUILD_DIR)/global_place/chains.txt || failed=1; \
	$(MAKE) idle-power CHECK_DIR=$(ECO_CHECK_DIR) CHECK_DEF=$(ECO_DEF) SIGNOFF_OUT=$(ECO_SIGNOFF_DIR) || failed=1; \
	exit $$failed

handoff-eco: $(ECO_DEF) $(ECO_GDS)
	@mkdir -p $(ECO_HANDOFF_DIR)
	@for corner in $(HANDOFF_CORNERS); do \
	    test -f $(ECO_SIGNOFF_DIR)/parasitics/$$corner.spef || { echo "no extraction for $$corner: run make signoff-eco first"; exit 1; }; \
	    cp $(ECO_SIGNOFF_DIR)/parasitics/$$corner.spef $(ECO_HANDOFF_DIR)/$(DESIGN_TOP)_$$corner.spef; \
	    BUILD_DIR=$(ECO_DIR) FUNC_SDC=$(ECO_FUNC_SDC) HANDOFF_CORNER=$$corner \
	        HANDOFF_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/$$corner.spef HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	        $(call layout_cmd,flow/handoff.tcl,$(ECO_HANDOFF_DIR)/handoff_$$corner.log) || exit 1; \
	done
	cp $(ECO_GDS) $(ECO_FINAL_DIR)/$(DESIGN_TOP).v $(ECO_HANDOFF_DIR)/
	cp $(ECO_FUNC_SDC) $(ECO_HANDOFF_DIR)/func.sdc
	cp $(ECO_SHIFT_SDC) $(ECO_HANDOFF_DIR)/shift.sdc
	ls $(ECO_HANDOFF_DIR)

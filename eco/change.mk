# ==============================================================================
# change.mk  changes made in metal on the four layouts of release 1.3
# ==============================================================================

.PHONY: change-sources change-unit change-synth change change-eco check-base-digest signoff-change change-pictures \
    change-paths handoff-change

# The RTL and testbenches stay as released, so make still builds the release
# 1.3 bases. A change is a patch of them, applied to copies, and a change list
# for each naming, and the changed layouts are proven against the patched
# copies. A change may stand on earlier ones, whose patches and lists are
# applied first: port_reset mends the register port across a main reset,
# and flag, the INTERVAL_LOST change of release 1.4, is made after it.
CHANGE          ?= port_reset
CHANGES_BEFORE_port_reset :=
CHANGES_BEFORE_flag       := port_reset
CHANGE_STACK    := $(CHANGES_BEFORE_$(CHANGE)) $(CHANGE)

CHANGE_DIR       := build/$(CHANGE)
CHANGE_SRC       := $(CHANGE_DIR)/src
CHANGE_PATCHES   := $(foreach change,$(CHANGE_STACK),eco/$(change)_rtl.patch eco/$(change)_tb.patch)
CHANGE_SOURCES   := $(CHANGE_SRC)/done
CHANGE_RTL_FILES := $(addprefix $(CHANGE_SRC)/,$(RTL_FILES))

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

$(CHANGE_DIR)/sources.sha: FORCE
	$(call hash_inputs,$(wildcard rtl/*.sv tb/*.sv tests/unit/*.sv) $(CHANGE_PATCHES))

$(CHANGE_SOURCES): $(CHANGE_DIR)/sources.sha
	rm -rf $(CHANGE_SRC)
	mkdir -p $(CHANGE_SRC)/tests
	cp -r rtl tb $(CHANGE_SRC)/
	cp -r tests/unit $(CHANGE_SRC)/tests/
	for patch in $(CHANGE_PATCHES); do \
	    patch -p1 --forward --no-backup-if-mismatch -d $(CHANGE_SRC) < $$patch || exit 1; \
	done
	@touch $@

change-sources: $(CHANGE_SOURCES)

# Unit benches on the patched RTL, with the patched register bench
change-unit: $(CHANGE_SOURCES)
	$(MAKE) unit UNIT_DIR=$(CHANGE_DIR)/unit RTL_FILES='$(CHANGE_RTL_FILES)' UNIT_BENCH_DIR=$(CHANGE_SRC)/tests/unit

# ------------------------------------------------------------------------------
# Patched RTL, synthesized
# ------------------------------------------------------------------------------

# The netlist that the sign-off's equivalence reads for a changed layout, made
# by the same synthesis as the base from the patched RTL. It is never laid out.
CHANGE_BUILD_DIR := $(BUILD_DIR)/$(CHANGE)
CHANGE_NETLIST   := $(CHANGE_BUILD_DIR)/synth/$(DESIGN_TOP).v

$(CHANGE_BUILD_DIR)/views:
	@mkdir -p $(CHANGE_BUILD_DIR)
	ln -sfn ../views $@

$(CHANGE_NETLIST): $(CHANGE_SOURCES) $(VIEWS) FORCE | $(CHANGE_BUILD_DIR)/views
	$(MAKE) synth BUILD_DIR=$(CHANGE_BUILD_DIR) RTL_FILES='$(CHANGE_RTL_FILES)'

change-synth: $(CHANGE_NETLIST)

# ------------------------------------------------------------------------------
# Changed layouts
# ------------------------------------------------------------------------------

# One change list for each naming. The ECO revision keeps every cell and net
# name of its base that the list names, so it takes the base's list unless
# it has one of its own. The lists of the stack are joined in order into the
# one that the metal-only stage reads.
change_list_of = $(firstword $(wildcard eco/$(1)_$(DESIGN)$(2).txt) eco/$(1)_$(DESIGN).txt)
CHANGE_LISTS      := $(foreach change,$(CHANGE_STACK),$(call change_list_of,$(change),))
CHANGE_ECO_LISTS  := $(foreach change,$(CHANGE_STACK),$(call change_list_of,$(change),_eco))
CHANGE_CHANGES     := $(BUILD_DIR)/$(CHANGE)/changes.txt
CHANGE_ECO_CHANGES := $(BUILD_DIR)/eco_$(CHANGE)/changes.txt

$(CHANGE_CHANGES): $(CHANGE_LISTS) FORCE
	@mkdir -p $(@D)
	@cat $(CHANGE_LISTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHANGE_ECO_CHANGES): $(CHANGE_ECO_LISTS) FORCE
	@mkdir -p $(@D)
	@cat $(CHANGE_ECO_LISTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

CHANGE_FINAL_DIR     := $(CHANGE_BUILD_DIR)/final
CHANGE_DEF           := $(CHANGE_FINAL_DIR)/$(DESIGN_TOP).def
CHANGE_GDS           := $(CHANGE_FINAL_DIR)/$(DESIGN_TOP).gds
CHANGE_ECO_DIR       := $(BUILD_DIR)/eco_$(CHANGE)
CHANGE_ECO_FINAL_DIR := $(CHANGE_ECO_DIR)/final
CHANGE_ECO_DEF       := $(CHANGE_ECO_FINAL_DIR)/$(DESIGN_TOP).def
CHANGE_ECO_GDS       := $(CHANGE_ECO_FINAL_DIR)/$(DESIGN_TOP).gds

$(CHANGE_ECO_DIR)/views:
	@mkdir -p $(CHANGE_ECO_DIR)
	ln -sfn ../views $@

$(CHANGE_BUILD_DIR)/layout.sha: $(FINAL_DEF) $(CHANGE_CHANGES) FORCE
	$(call hash_inputs,$(FINAL_DEF) $(FLOW_COMMON) flow/metal_eco.tcl flow/change_list.tcl flow/congestion.tcl \
	    $(CHANGE_CHANGES) $(FUNC_SDC))

$(CHANGE_DEF): $(CHANGE_BUILD_DIR)/layout.sha | $(CHANGE_BUILD_DIR)/views
	@mkdir -p $(CHANGE_FINAL_DIR)
	METAL_START=$(BUILD_DIR)/final/$(DESIGN_TOP).odb METAL_CHANGES=$(CHANGE_CHANGES) METAL_OUT=$(CHANGE_FINAL_DIR) \
	    METAL_ROUTE_OPTIONS='$(metal_route_options)' \
	    $(call layout_cmd,flow/metal_eco.tcl,$(CHANGE_FINAL_DIR)/metal_eco.log)

$(CHANGE_ECO_DIR)/layout.sha: $(ECO_DEF) $(CHANGE_ECO_CHANGES) FORCE
	$(call hash_inputs,$(ECO_DEF) $(FLOW_COMMON) flow/metal_eco.tcl flow/change_list.tcl flow/congestion.tcl \
	    $(CHANGE_ECO_CHANGES) $(ECO_FUNC_SDC))

$(CHANGE_ECO_DEF): $(CHANGE_ECO_DIR)/layout.sha | $(CHANGE_ECO_DIR)/views
	@mkdir -p $(CHANGE_ECO_FINAL_DIR)
	METAL_START=$(ECO_FINAL_DIR)/$(DESIGN_TOP).odb METAL_CHANGES=$(CHANGE_ECO_CHANGES) METAL_OUT=$(CHANGE_ECO_FINAL_DIR) \
	    METAL_ROUTE_OPTIONS='$(metal_route_options)' FUNC_SDC=$(ECO_FUNC_SDC) \
	    $(call layout_cmd,flow/metal_eco.tcl,$(CHANGE_ECO_FINAL_DIR)/metal_eco.log)

$(CHANGE_GDS): $(CHANGE_DEF) flow/stream_gds.py flow/views.tcl
	$(PYTHON_EXE) flow/stream_gds.py $(CHANGE_DEF) $@ > $(CHANGE_FINAL_DIR)/stream_gds.log 2>&1

$(CHANGE_ECO_GDS): $(CHANGE_ECO_DEF) flow/stream_gds.py flow/views.tcl
	$(PYTHON_EXE) flow/stream_gds.py $(CHANGE_ECO_DEF) $@ > $(CHANGE_ECO_FINAL_DIR)/stream_gds.log 2>&1

change:     $(CHANGE_DEF) $(CHANGE_GDS)
change-eco: $(CHANGE_ECO_DEF) $(CHANGE_ECO_GDS)

# ------------------------------------------------------------------------------
# Bases
# ------------------------------------------------------------------------------

# A change in metal means nothing on other base layers, so each base must
# match the DEF of release 1.3 before its change is signed off.
BASE_DIGESTS := eco/base_digests.txt

check-base-digest:
	bash scripts/check_base_digests.sh $(BASE_DIGESTS) $(FINAL_DEF) $(ECO_DEF)

# ------------------------------------------------------------------------------
# Sign-off of the changed layouts
# ------------------------------------------------------------------------------

# The project's checks of the bases run on each changed layout, in check
# folders of its own, with the patched RTL where a check reads the RTL.
CHANGE_CONFIG          := signoff/$(DESIGN)_$(CHANGE).toml
CHANGE_ECO_CONFIG      := signoff/$(DESIGN)_eco_$(CHANGE).toml
CHANGE_SIGNOFF_DIR     := build/signoff/$(DESIGN)_$(CHANGE)
CHANGE_ECO_SIGNOFF_DIR := build/signoff/$(DESIGN)_eco_$(CHANGE)
CHANGE_FAULT_NEEDS     := $(shell python3 scripts/fault_needs.py $(CHANGE_CONFIG) $(CHANGE_ECO_CONFIG))

signoff-change: $(FINAL_DEF) $(ECO_DEF)
	bash scripts/check_base_digests.sh $(BASE_DIGESTS) $(FINAL_DEF) $(ECO_DEF)
	$(MAKE) change-sources change-synth change change-eco $(CHANGE_FAULT_NEEDS)
	python3 scripts/fault_needs.py --check $(CHANGE_CONFIG) $(CHANGE_ECO_CONFIG)
	@failed=0; \
	$(SIGNOFF) run $(CHANGE_CONFIG) --record --out $(CHANGE_SIGNOFF_DIR) || failed=1; \
	$(MAKE) check-insertion BUILD_DIR=$(CHANGE_BUILD_DIR) INSERTION_STAGE=final || failed=1; \
	$(MAKE) scan-sim xcheck CHECK_DIR=$(CHANGE_BUILD_DIR)/checks CHECK_DEF=$(CHANGE_DEF) \
	    SCAN_CHAINS=$(BUILD_DIR)/global_place/chains.txt XCHECK_RTL_FILES='$(CHANGE_RTL_FILES)' || failed=1; \
	$(MAKE) idle-power CHECK_DIR=$(CHANGE_BUILD_DIR)/checks CHECK_DEF=$(CHANGE_DEF) SIGNOFF_OUT=$(CHANGE_SIGNOFF_DIR) || failed=1; \
	$(SIGNOFF) run $(CHANGE_ECO_CONFIG) --record --out $(CHANGE_ECO_SIGNOFF_DIR) || failed=1; \
	tclsh scripts/check_eco_constraints.tcl $(ECO_FUNC_SDC) $(CHANGE_ECO_DEF) || failed=1; \
	python3 scripts/check_eco_cells.py --base $(ECO_START_DEF) --eco $(CHANGE_ECO_DEF) \
	    --synth $(NETLIST) --lef $(BUILD_DIR)/views/sky130_fd_sc_hd.lef \
	    --chains $(BUILD_DIR)/global_place/chains.txt || failed=1; \
	$(MAKE) check-insertion BUILD_DIR=$(CHANGE_ECO_DIR) FUNC_SDC=$(ECO_FUNC_SDC) INSERTION_STAGE=final || failed=1; \
	$(MAKE) scan-sim xcheck CHECK_DIR=$(CHANGE_ECO_DIR)/checks CHECK_DEF=$(CHANGE_ECO_DEF) \
	    SCAN_CHAINS=$(BUILD_DIR)/global_place/chains.txt XCHECK_RTL_FILES='$(CHANGE_RTL_FILES)' || failed=1; \
	$(MAKE) idle-power CHECK_DIR=$(CHANGE_ECO_DIR)/checks CHECK_DEF=$(CHANGE_ECO_DEF) SIGNOFF_OUT=$(CHANGE_ECO_SIGNOFF_DIR) || failed=1; \
	exit $$failed

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# The die plan of each changed layout with the taken spares and the change's
# nets marked, and a close view of them
change-pictures: $(CHANGE_DEF) $(CHANGE_ECO_DEF)
	$(PYTHON_EXE) flow/change_picture.py $(CHANGE_DEF) $(CHANGE_CHANGES) $(CHANGE_FINAL_DIR)/$(DESIGN_TOP)_change.png \
	    $(CHANGE_FINAL_DIR)/$(DESIGN_TOP)_change_zoom.png $(BUILD_DIR)/views/*.lef
	$(PYTHON_EXE) flow/change_picture.py $(CHANGE_ECO_DEF) $(CHANGE_ECO_CHANGES) $(CHANGE_ECO_FINAL_DIR)/$(DESIGN_TOP)_change.png \
	    $(CHANGE_ECO_FINAL_DIR)/$(DESIGN_TOP)_change_zoom.png $(BUILD_DIR)/views/*.lef

# ------------------------------------------------------------------------------
# Changed paths
# ------------------------------------------------------------------------------

# Worst setup and hold at each corner through the driver of every net that
# the change joins, on the base and on the changed layout, and through each
# driver that the change adds, each from the flow's own extraction
CHANGE_PATHS       := eco/$(CHANGE)_paths_$(DESIGN).txt
change_path_pins    = $(shell awk '$$1 == "$(1)" { $$1 = ""; print }' $(CHANGE_PATHS))

change-paths: $(CHANGE_DEF)
	@test -n "$(call change_path_pins,base)" || { echo "no base pins in $(CHANGE_PATHS)"; exit 1; }
	LOAD_ALLOW_NONE=1 LOAD_ODB=$(BUILD_DIR)/final/$(DESIGN_TOP).odb LOAD_PINS='$(call change_path_pins,base)' LOAD_OUT=$(CHANGE_FINAL_DIR)/paths_base.txt \
	    $(call layout_cmd,scripts/load_paths.tcl,$(CHANGE_FINAL_DIR)/paths_base.log) \
	    || { tail -n 3 $(CHANGE_FINAL_DIR)/paths_base.log; exit 1; }
	LOAD_ALLOW_NONE=1 LOAD_ODB=$(CHANGE_FINAL_DIR)/$(DESIGN_TOP).odb LOAD_PINS='$(call change_path_pins,base) $(call change_path_pins,change)' \
	    LOAD_OUT=$(CHANGE_FINAL_DIR)/paths.txt \
	    $(call layout_cmd,scripts/load_paths.tcl,$(CHANGE_FINAL_DIR)/paths.log) \
	    || { tail -n 3 $(CHANGE_FINAL_DIR)/paths.log; exit 1; }
	@awk 'NR == FNR { if (FNR > 1) before[$$1 " " $$2 " " $$3] = $$4; next } \
	    FNR == 1 { printf "%-28s %-6s %-6s %8s %8s  %s\n", "pin", "corner", "check", "base", "change", "endpoint"; next } \
	    { key = $$1 " " $$2 " " $$3; printf "%-28s %-6s %-6s %8s %8s  %s\n", $$1, $$2, $$3, (key in before ? before[key] : "new"), $$4, $$5 }' \
	    $(CHANGE_FINAL_DIR)/paths_base.txt $(CHANGE_FINAL_DIR)/paths.txt | tee $(CHANGE_FINAL_DIR)/paths_compared.txt

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# Views of both changed layouts of the configuration, as make handoff-design
# writes them for the bases, from each one's sign-off extraction
define change_handoff
	@mkdir -p $(1)/handoff
	@for corner in $(HANDOFF_CORNERS); do \
	    test -f $(3)/parasitics/$$corner.spef || { echo "no extraction for $$corner in $(3): run make signoff first"; exit 1; }; \
	    cp $(3)/parasitics/$$corner.spef $(1)/handoff/$(DESIGN_TOP)_$$corner.spef; \
	    BUILD_DIR=$(1) FUNC_SDC=$(2) HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(3)/parasitics/$$corner.spef \
	        HANDOFF_DIR=$(1)/handoff $(call layout_cmd,flow/handoff.tcl,$(1)/handoff/handoff_$$corner.log) || exit 1; \
	done
	cp $(1)/final/$(DESIGN_TOP).gds $(1)/final/$(DESIGN_TOP).v $(1)/handoff/
	cp $(2) $(1)/handoff/func.sdc
	cp $(SHIFT_SDC) $(1)/handoff/shift.sdc
	ls $(1)/handoff
endef

handoff-change: $(CHANGE_DEF) $(CHANGE_GDS) $(CHANGE_ECO_DEF) $(CHANGE_ECO_GDS)
	$(call change_handoff,$(CHANGE_BUILD_DIR),$(FUNC_SDC),$(CHANGE_SIGNOFF_DIR))
	$(call change_handoff,$(CHANGE_ECO_DIR),$(ECO_FUNC_SDC),$(CHANGE_ECO_SIGNOFF_DIR))

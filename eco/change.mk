# ==============================================================================
# flag.mk  release 1.4 change made in metal on all four layouts
# ==============================================================================

.PHONY: flag-sources flag-unit flag-synth flag flag-eco check-base-digest signoff-flag flag-pictures flag-paths handoff-flag

# The RTL and testbenches stay as released, so make still builds the release
# 1.3 bases. The change is a patch that is applied to copies of them, and the
# changed layouts are proven against the patched copies.
FLAG_DIR       := build/flag
FLAG_SRC       := $(FLAG_DIR)/src
FLAG_PATCHES   := eco/flag_rtl.patch eco/flag_tb.patch
FLAG_SOURCES   := $(FLAG_SRC)/done
FLAG_RTL_FILES := $(addprefix $(FLAG_SRC)/,$(RTL_FILES))

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

$(FLAG_DIR)/sources.sha: FORCE
	$(call hash_inputs,$(wildcard rtl/*.sv tb/*.sv tests/unit/*.sv) $(FLAG_PATCHES))

$(FLAG_SOURCES): $(FLAG_DIR)/sources.sha
	rm -rf $(FLAG_SRC)
	mkdir -p $(FLAG_SRC)/tests
	cp -r rtl tb $(FLAG_SRC)/
	cp -r tests/unit $(FLAG_SRC)/tests/
	for patch in $(FLAG_PATCHES); do \
	    patch -p1 --forward --no-backup-if-mismatch -d $(FLAG_SRC) < $$patch || exit 1; \
	done
	@touch $@

flag-sources: $(FLAG_SOURCES)

# Unit benches on the patched RTL, with the patched register bench
flag-unit: $(FLAG_SOURCES)
	$(MAKE) unit UNIT_DIR=$(FLAG_DIR)/unit RTL_FILES='$(FLAG_RTL_FILES)' UNIT_BENCH_DIR=$(FLAG_SRC)/tests/unit

# ------------------------------------------------------------------------------
# Patched RTL, synthesized
# ------------------------------------------------------------------------------

# The netlist that the sign-off's equivalence reads for a changed layout, made
# by the same synthesis as the base from the patched RTL. It is never laid out.
FLAG_BUILD_DIR := $(BUILD_DIR)/flag
FLAG_NETLIST   := $(FLAG_BUILD_DIR)/synth/$(DESIGN_TOP).v

$(FLAG_BUILD_DIR)/views:
	@mkdir -p $(FLAG_BUILD_DIR)
	ln -sfn ../views $@

$(FLAG_NETLIST): $(FLAG_SOURCES) $(VIEWS) FORCE | $(FLAG_BUILD_DIR)/views
	$(MAKE) synth BUILD_DIR=$(FLAG_BUILD_DIR) RTL_FILES='$(FLAG_RTL_FILES)'

flag-synth: $(FLAG_NETLIST)

# ------------------------------------------------------------------------------
# Changed layouts
# ------------------------------------------------------------------------------

# One change list for each naming. The ECO revision keeps every cell and net
# name of its base that the list names, so it takes the base's list unless
# it has one of its own.
FLAG_CHANGES     := eco/flag_$(DESIGN).txt
FLAG_ECO_CHANGES := $(firstword $(wildcard eco/flag_$(DESIGN)_eco.txt) $(FLAG_CHANGES))

FLAG_FINAL_DIR     := $(FLAG_BUILD_DIR)/final
FLAG_DEF           := $(FLAG_FINAL_DIR)/$(DESIGN_TOP).def
FLAG_GDS           := $(FLAG_FINAL_DIR)/$(DESIGN_TOP).gds
FLAG_ECO_DIR       := $(BUILD_DIR)/eco_flag
FLAG_ECO_FINAL_DIR := $(FLAG_ECO_DIR)/final
FLAG_ECO_DEF       := $(FLAG_ECO_FINAL_DIR)/$(DESIGN_TOP).def
FLAG_ECO_GDS       := $(FLAG_ECO_FINAL_DIR)/$(DESIGN_TOP).gds

$(FLAG_ECO_DIR)/views:
	@mkdir -p $(FLAG_ECO_DIR)
	ln -sfn ../views $@

$(FLAG_BUILD_DIR)/layout.sha: $(FINAL_DEF) FORCE
	$(call hash_inputs,$(FINAL_DEF) $(FLOW_COMMON) flow/metal_eco.tcl flow/change_list.tcl flow/congestion.tcl \
	    $(FLAG_CHANGES) $(FUNC_SDC))

$(FLAG_DEF): $(FLAG_BUILD_DIR)/layout.sha | $(FLAG_BUILD_DIR)/views
	@mkdir -p $(FLAG_FINAL_DIR)
	METAL_START=$(BUILD_DIR)/final/$(DESIGN_TOP).odb METAL_CHANGES=$(FLAG_CHANGES) METAL_OUT=$(FLAG_FINAL_DIR) \
	    METAL_ROUTE_OPTIONS='$(metal_route_options)' \
	    $(call layout_cmd,flow/metal_eco.tcl,$(FLAG_FINAL_DIR)/metal_eco.log)

$(FLAG_ECO_DIR)/layout.sha: $(ECO_DEF) FORCE
	$(call hash_inputs,$(ECO_DEF) $(FLOW_COMMON) flow/metal_eco.tcl flow/change_list.tcl flow/congestion.tcl \
	    $(FLAG_ECO_CHANGES) $(ECO_FUNC_SDC))

$(FLAG_ECO_DEF): $(FLAG_ECO_DIR)/layout.sha | $(FLAG_ECO_DIR)/views
	@mkdir -p $(FLAG_ECO_FINAL_DIR)
	METAL_START=$(ECO_FINAL_DIR)/$(DESIGN_TOP).odb METAL_CHANGES=$(FLAG_ECO_CHANGES) METAL_OUT=$(FLAG_ECO_FINAL_DIR) \
	    METAL_ROUTE_OPTIONS='$(metal_route_options)' FUNC_SDC=$(ECO_FUNC_SDC) \
	    $(call layout_cmd,flow/metal_eco.tcl,$(FLAG_ECO_FINAL_DIR)/metal_eco.log)

$(FLAG_GDS): $(FLAG_DEF) flow/stream_gds.py flow/views.tcl
	$(PYTHON_EXE) flow/stream_gds.py $(FLAG_DEF) $@ > $(FLAG_FINAL_DIR)/stream_gds.log 2>&1

$(FLAG_ECO_GDS): $(FLAG_ECO_DEF) flow/stream_gds.py flow/views.tcl
	$(PYTHON_EXE) flow/stream_gds.py $(FLAG_ECO_DEF) $@ > $(FLAG_ECO_FINAL_DIR)/stream_gds.log 2>&1

flag:     $(FLAG_DEF) $(FLAG_GDS)
flag-eco: $(FLAG_ECO_DEF) $(FLAG_ECO_GDS)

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
FLAG_CONFIG          := signoff/$(DESIGN)_flag.toml
FLAG_ECO_CONFIG      := signoff/$(DESIGN)_eco_flag.toml
FLAG_SIGNOFF_DIR     := build/signoff/$(DESIGN)_flag
FLAG_ECO_SIGNOFF_DIR := build/signoff/$(DESIGN)_eco_flag
FLAG_FAULT_NEEDS     := $(shell python3 scripts/fault_needs.py $(FLAG_CONFIG) $(FLAG_ECO_CONFIG))

signoff-flag: $(FINAL_DEF) $(ECO_DEF)
	bash scripts/check_base_digests.sh $(BASE_DIGESTS) $(FINAL_DEF) $(ECO_DEF)
	$(MAKE) flag-sources flag-synth flag flag-eco $(FLAG_FAULT_NEEDS)
	python3 scripts/fault_needs.py --check $(FLAG_CONFIG) $(FLAG_ECO_CONFIG)
	@failed=0; \
	$(SIGNOFF) run $(FLAG_CONFIG) --record --out $(FLAG_SIGNOFF_DIR) || failed=1; \
	$(MAKE) check-insertion BUILD_DIR=$(FLAG_BUILD_DIR) INSERTION_STAGE=final || failed=1; \
	$(MAKE) scan-sim xcheck CHECK_DIR=$(FLAG_BUILD_DIR)/checks CHECK_DEF=$(FLAG_DEF) \
	    SCAN_CHAINS=$(BUILD_DIR)/global_place/chains.txt XCHECK_RTL_FILES='$(FLAG_RTL_FILES)' || failed=1; \
	$(MAKE) idle-power CHECK_DIR=$(FLAG_BUILD_DIR)/checks CHECK_DEF=$(FLAG_DEF) SIGNOFF_OUT=$(FLAG_SIGNOFF_DIR) || failed=1; \
	$(SIGNOFF) run $(FLAG_ECO_CONFIG) --record --out $(FLAG_ECO_SIGNOFF_DIR) || failed=1; \
	tclsh scripts/check_eco_constraints.tcl $(ECO_FUNC_SDC) $(FLAG_ECO_DEF) || failed=1; \
	python3 scripts/check_eco_cells.py --base $(ECO_START_DEF) --eco $(FLAG_ECO_DEF) \
	    --synth $(NETLIST) --lef $(BUILD_DIR)/views/sky130_fd_sc_hd.lef \
	    --chains $(BUILD_DIR)/global_place/chains.txt || failed=1; \
	$(MAKE) check-insertion BUILD_DIR=$(FLAG_ECO_DIR) FUNC_SDC=$(ECO_FUNC_SDC) INSERTION_STAGE=final || failed=1; \
	$(MAKE) scan-sim xcheck CHECK_DIR=$(FLAG_ECO_DIR)/checks CHECK_DEF=$(FLAG_ECO_DEF) \
	    SCAN_CHAINS=$(BUILD_DIR)/global_place/chains.txt XCHECK_RTL_FILES='$(FLAG_RTL_FILES)' || failed=1; \
	$(MAKE) idle-power CHECK_DIR=$(FLAG_ECO_DIR)/checks CHECK_DEF=$(FLAG_ECO_DEF) SIGNOFF_OUT=$(FLAG_ECO_SIGNOFF_DIR) || failed=1; \
	exit $$failed

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# The die plan of each changed layout with the taken spares and the change's
# nets marked, and a close view of them
flag-pictures: $(FLAG_DEF) $(FLAG_ECO_DEF)
	$(PYTHON_EXE) flow/change_picture.py $(FLAG_DEF) $(FLAG_CHANGES) $(FLAG_FINAL_DIR)/$(DESIGN_TOP)_change.png \
	    $(FLAG_FINAL_DIR)/$(DESIGN_TOP)_change_zoom.png $(BUILD_DIR)/views/*.lef
	$(PYTHON_EXE) flow/change_picture.py $(FLAG_ECO_DEF) $(FLAG_ECO_CHANGES) $(FLAG_ECO_FINAL_DIR)/$(DESIGN_TOP)_change.png \
	    $(FLAG_ECO_FINAL_DIR)/$(DESIGN_TOP)_change_zoom.png $(BUILD_DIR)/views/*.lef

# ------------------------------------------------------------------------------
# Changed paths
# ------------------------------------------------------------------------------

# Worst setup and hold at each corner through the driver of every net that
# the change joins, on the base and on the changed layout, and through each
# driver that the change adds, each from the flow's own extraction
FLAG_PATHS       := eco/flag_paths_$(DESIGN).txt
flag_path_pins    = $(shell awk '$$1 == "$(1)" { $$1 = ""; print }' $(FLAG_PATHS))

flag-paths: $(FLAG_DEF)
	@test -n "$(call flag_path_pins,base)" || { echo "no base pins in $(FLAG_PATHS)"; exit 1; }
	LOAD_ALLOW_NONE=1 LOAD_ODB=$(BUILD_DIR)/final/$(DESIGN_TOP).odb LOAD_PINS='$(call flag_path_pins,base)' LOAD_OUT=$(FLAG_FINAL_DIR)/paths_base.txt \
	    $(call layout_cmd,scripts/load_paths.tcl,$(FLAG_FINAL_DIR)/paths_base.log) \
	    || { tail -n 3 $(FLAG_FINAL_DIR)/paths_base.log; exit 1; }
	LOAD_ALLOW_NONE=1 LOAD_ODB=$(FLAG_FINAL_DIR)/$(DESIGN_TOP).odb LOAD_PINS='$(call flag_path_pins,base) $(call flag_path_pins,change)' \
	    LOAD_OUT=$(FLAG_FINAL_DIR)/paths.txt \
	    $(call layout_cmd,scripts/load_paths.tcl,$(FLAG_FINAL_DIR)/paths.log) \
	    || { tail -n 3 $(FLAG_FINAL_DIR)/paths.log; exit 1; }
	@awk 'NR == FNR { if (FNR > 1) before[$$1 " " $$2 " " $$3] = $$4; next } \
	    FNR == 1 { printf "%-28s %-6s %-6s %8s %8s  %s\n", "pin", "corner", "check", "base", "change", "endpoint"; next } \
	    { key = $$1 " " $$2 " " $$3; printf "%-28s %-6s %-6s %8s %8s  %s\n", $$1, $$2, $$3, (key in before ? before[key] : "new"), $$4, $$5 }' \
	    $(FLAG_FINAL_DIR)/paths_base.txt $(FLAG_FINAL_DIR)/paths.txt | tee $(FLAG_FINAL_DIR)/paths_compared.txt

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# Views of both changed layouts of the configuration, as make handoff-design
# writes them for the bases, from each one's sign-off extraction
define flag_handoff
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

handoff-flag: $(FLAG_DEF) $(FLAG_GDS) $(FLAG_ECO_DEF) $(FLAG_ECO_GDS)
	$(call flag_handoff,$(FLAG_BUILD_DIR),$(FUNC_SDC),$(FLAG_SIGNOFF_DIR))
	$(call flag_handoff,$(FLAG_ECO_DIR),$(ECO_FUNC_SDC),$(FLAG_ECO_SIGNOFF_DIR))

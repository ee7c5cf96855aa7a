# ==============================================================================
# flag.mk  release 1.4 change made in metal on all four layouts
# ==============================================================================

.PHONY: flag-sources flag-unit

# The RTL and testbenches stay as released, so make still builds the release
# 1.3 bases. The change is a patch that is applied to copies of them, and the
# changed layouts are proven against the patched copies.
FLAG_DIR       := build/flag
FLAG_SRC       := $(FLAG_DIR)/src
FLAG_PATCHES   := eco/flag_rtl.patch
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

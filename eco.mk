# ============================================================================
# eco.mk      Release 1.2: patched sources and the metal-only ECO
# ============================================================================

ECO_DIR      = build/eco1
ECO_SRC_DIR  = $(ECO_DIR)/src
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_CONFIG   = signoff/chimes_eco1.toml

.PHONY: eco-sources

# ----------------------------------------------------------------------------
# Patched copy of the RTL and bench
# ----------------------------------------------------------------------------

# The frozen sources stay as they are; release 1.2's RTL, model and bench
# are a copy with the patches of eco/ applied in name order
eco-sources:
	@rm -rf $(ECO_SRC_DIR).new
	@mkdir -p $(ECO_SRC_DIR).new
	@cp -r rtl tb $(ECO_SRC_DIR).new/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC_DIR).new < $$patch || exit 1; \
	done
	@if [ -d $(ECO_SRC_DIR) ] && diff -r -q $(ECO_SRC_DIR) $(ECO_SRC_DIR).new > /dev/null; then \
	    rm -rf $(ECO_SRC_DIR).new; \
	else \
	    rm -rf $(ECO_SRC_DIR); mv $(ECO_SRC_DIR).new $(ECO_SRC_DIR); echo "eco sources patched"; \
	fi

# ==============================================================================
# eco.mk  Release 1.1 as an ECO on the routed 1.0 database
# ==============================================================================

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard $(REPO)/eco/rtl.patch $(REPO)/eco/bench.patch)

.PHONY: eco-src

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------

# The RTL and bench of 1.0 stay as they are, so that make still rebuilds
# 1.0. The patches apply to a copy, whose design.json names the copied
# files from the repository root, as the sign-off configuration reads it.
$(ECO_DIR)/src.inputs: FORCE
	@mkdir -p $(ECO_DIR)
	@{ cd $(REPO) && sha256sum design.json rtl/* tb/*.sv tb/macros/* tests/run_bench.sh $(ECO_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "eco-src: inputs changed"; fi

eco-src: $(ECO_DIR)/src.done

$(ECO_DIR)/src.done: $(ECO_DIR)/src.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cd $(REPO) && cp -r design.json rtl tb $(ECO_SRC)/ && cp tests/run_bench.sh $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(REPO)/eco/design_json.py $(ECO_SRC)/design.json build/eco/src > $(ECO_DIR)/design.json
	touch $@

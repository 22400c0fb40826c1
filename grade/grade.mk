# ==============================================================================
# grade.mk  Release 1.2, the 1.6 GHz grade
# ==============================================================================

GRADE_DIR     := $(BUILD)/grade_1600
GRADE_SRC     := $(GRADE_DIR)/src
GRADE_JSON    := $(GRADE_DIR)/design.json
GRADE_LAYOUT  := $(GRADE_DIR)/layout
GRADE_RESULTS := $(GRADE_LAYOUT)/results/asap7/cxl_ingress/base
GRADE_NETLIST := $(GRADE_DIR)/synth/$(TOP).v
GRADE_SDC     := $(REPO)/constraints/grade_1600/func.sdc
GRADE_CONFIG  := $(REPO)/flow/grade_1600/config.mk
GRADE_PATCHES := $(wildcard $(REPO)/grade/rtl.patch)
GRADE_PERIOD  := 0.625

# Every grade target runs this Makefile again on the grade's sources,
# settings and build folder.
GRADE_VARS = DESIGN_JSON=$(GRADE_JSON) SYNTH_DIR=$(GRADE_DIR)/synth SYNTH_NETLIST=$(GRADE_NETLIST) \
             SYNTH_SDC=$(GRADE_SDC) FUNC_SDC=$(GRADE_SDC) LAYOUT=$(GRADE_LAYOUT) \
             LAYOUT_CONFIG=$(GRADE_CONFIG) LAYOUT_SETTINGS="$(FLOW)/config.mk $(GRADE_CONFIG)" \
             FINAL_HOOKS="$(wildcard $(REPO)/flow/grade_1600/*.tcl) $(REPO)/signoff/feed_points.py"
GRADE_MAKE = $(MAKE) --no-print-directory -f $(REPO)/Makefile $(GRADE_VARS)

.PHONY: grade-src grade-synth grade-floorplan grade-place grade-cts grade-grt grade-route \
        grade-final grade-gds grade-check grade-check-bad

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The function of release 1.1, synthesized in: 1.0's RTL with the ECO's
# patches, then the grade's own patch, if any, on top.
$(GRADE_DIR)/src.inputs: $(ECO_DIR)/src.done FORCE
	@mkdir -p $(GRADE_DIR)
	@{ cd $(REPO) && sha256sum $(ECO_DIR)/src.inputs $(GRADE_PATCHES) grade/design_json.py; \
	   echo '$(GRADE_PERIOD)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "grade-src: inputs changed"; fi

grade-src: $(GRADE_DIR)/src.done

$(GRADE_DIR)/src.done: $(GRADE_DIR)/src.inputs
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/. $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(REPO)/eco/design_json.py $(GRADE_SRC)/design.json build/grade_1600/src > $(GRADE_DIR)/design.copy.json
	python3 $(REPO)/grade/design_json.py $(GRADE_DIR)/design.copy.json $(GRADE_PERIOD) \
	  flow/grade_1600/config.mk constraints/grade_1600/func.sdc > $(GRADE_JSON)
	touch $@

# ------------------------------------------------------------------------------
# Synthesis and layout
# ------------------------------------------------------------------------------

grade-synth: grade-src
	$(GRADE_MAKE) synth

grade-floorplan grade-place grade-cts grade-grt grade-route grade-final grade-gds: grade-src
	$(GRADE_MAKE) $(patsubst grade-%,%,$@)

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

grade-check grade-check-bad: grade-src
	$(GRADE_MAKE) $(patsubst grade-%,%,$@)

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
             ROUTE_HOOKS=$(REPO)/flow/grade_1600/post_route.tcl \
             FINAL_HOOKS="$(wildcard $(REPO)/flow/grade_1600/*.tcl) $(REPO)/signoff/feed_points.py"
GRADE_MAKE = $(MAKE) --no-print-directory -f $(REPO)/Makefile $(GRADE_VARS)

.PHONY: grade-src grade-synth grade-floorplan grade-place grade-cts grade-grt grade-route \
        grade-final grade-gds grade-check grade-check-bad

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The sources and patched testbench of the 1.41 GHz block, then the
# grade's own patch, if any, on top.
$(GRADE_DIR)/src.inputs: $(BUILD)/source.done FORCE
	@mkdir -p $(GRADE_DIR)
	@{ cd $(REPO) && sha256sum $(BUILD)/source.inputs $(GRADE_PATCHES) grade/design_json.py; \
	   echo '$(GRADE_PERIOD)'; } > $@.new$(STAMP_TMP)
	@if cmp -s $@.new$(STAMP_TMP) $@; then rm -f $@.new$(STAMP_TMP); else mv $@.new$(STAMP_TMP) $@; echo "grade-src: inputs changed"; fi

grade-src: $(GRADE_DIR)/src.done

$(GRADE_DIR)/src.done: $(GRADE_DIR)/src.inputs
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r $(SOURCE_DIR)/. $(GRADE_SRC)/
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

# ------------------------------------------------------------------------------
# Own checks on the grade's layout
# ------------------------------------------------------------------------------

# The scan shift simulation, the four-state runs on RTL and netlist, the
# SLVT, clock and path reports under the grade's constraints, the floorplan
# check and the equivalence of the routed netlist with the grade's RTL. The
# bad cases of the simulations and reports run on the 1.41 GHz block, whose
# files they edit.
GRADE_REPORTS := $(GRADE_DIR)/reports
GRADE_CHECK_VARS = LAYOUT_DIR=$(GRADE_LAYOUT) REPORT_RESULTS=$(GRADE_RESULTS) REPORTS_DIR=$(GRADE_REPORTS) \
                   DESIGN_JSON=$(GRADE_JSON) SYNTH_DIR=$(GRADE_DIR)/synth SYNTH_NETLIST=$(GRADE_NETLIST) \
                   REPORT_SDC=constraints/grade_1600/func.sdc \
                   SCAN_STITCH_LOG=$(GRADE_LAYOUT)/logs/asap7/$(TOP)/base/3_3_place_gp.log
GRADE_CHECKS  := scan-sim xstate xstate-netlist reports

.PHONY: grade-checks grade-equiv
grade-checks: grade-gds
	@status=0; \
	$(MAKE) --no-print-directory -k $(GRADE_CHECKS) $(GRADE_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory grade-check grade-check-bad || status=1; \
	$(MAKE) --no-print-directory grade-equiv || status=1; \
	exit $$status

# The routed netlist against the grade's RTL, scan held off, with the
# stages of the grade's synthesis as guides
grade-equiv: grade-gds grade-synth
	$(MAKE) --no-print-directory report-views $(GRADE_CHECK_VARS)
	$(MAKE) --no-print-directory equiv $(GRADE_CHECK_VARS) EQUIV_NETLIST=$(GRADE_REPORTS)/6_final.v \
	  EQUIV_NAME=grade EQUIV_HOLD=scan_en EQUIV_REMOVE=scan_out

# ------------------------------------------------------------------------------
# Hand-off views of the grade
# ------------------------------------------------------------------------------

# The views of the 1.41 GHz block and of the grade are written side by
# side, each with its own constraints. The grade's sit in its own build folder.
# The reset arc of rst_lnk_n serves three synchronizers, and the model
# counts from the earliest clock among them. In G2 their clocks arrive
# 8.2 ps apart at FF (174.2 and 182.4 ps), so the model reads up to that
# much less slack than the block, which costs margin only. The grade's
# check allows 10 ps that way; the other way stays at 2 ps.
GRADE_VIEW_VARS = VIEW_RESULTS=$(GRADE_RESULTS) VIEWS=$(GRADE_DIR)/views \
                  VIEW_CONSTRAINTS=$(REPO)/constraints/grade_1600 \
                  REPORT_SDC=$(REPO)/constraints/grade_1600/func.sdc \
                  MODEL_TOLERANCE="--optimism 2 --pessimism 10" \
                  PIN_BAD_DIR=$(GRADE_DIR)/pin_check_bad GRADE_VIEWS_ONLY=1

.PHONY: grade-views grade-views-check grade-views-check-bad
grade-views: grade-gds
	$(MAKE) --no-print-directory views $(GRADE_VIEW_VARS)

grade-views-check: grade-views
	$(MAKE) --no-print-directory views-check $(GRADE_VIEW_VARS)

grade-views-check-bad: grade-views
	$(MAKE) --no-print-directory views-check-bad $(GRADE_VIEW_VARS)

ifeq ($(GRADE_VIEWS_ONLY),)
views: grade-views
views-check: grade-views-check
views-check-bad: grade-views-check-bad
endif

# ------------------------------------------------------------------------------
# Picture of the grade's routed block
# ------------------------------------------------------------------------------

.PHONY: grade-image
grade-image:
	mkdir -p $(REPO)/doc/images
	IMAGE_DEF=$(GRADE_RESULTS)/6_final.def IMAGE_LEFS="$(CHECK_LEFS)" IMAGE_WIRES=1 \
	IMAGE_FILE=$(REPO)/doc/images/cxl_ingress_1600_routed.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui $(FLOW)/image.tcl

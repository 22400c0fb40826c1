# ==============================================================================
# eco2.mk  Release 1.3 as ECOs on the routed 1.1 and 1.2 databases
# ==============================================================================

ECO2_DIR     := $(BUILD)/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_JSON    := $(ECO2_DIR)/design.json
ECO2_PATCHES := $(REPO)/eco/rtl.patch $(REPO)/eco/bench.patch $(REPO)/eco/rtl2.patch \
                $(wildcard $(REPO)/eco/bench2.patch)
GRADE_ECO_DIR := $(BUILD)/grade_1600_eco

.PHONY: eco2-src

# ------------------------------------------------------------------------------
# Sources of release 1.3
# ------------------------------------------------------------------------------

# 1.0's sources with both pairs of patches, in a copy of their own, so that
# 1.0, 1.1 and 1.2 still build as released. The grade's design description
# takes the same copy under the grade's period and constraints.
$(ECO2_DIR)/src.inputs: FORCE
	@mkdir -p $(ECO2_DIR)
	@{ cd $(REPO) && sha256sum design.json rtl/* tb/*.sv tb/macros/* tests/run_bench.sh tests/unit/* \
	   $(ECO2_PATCHES) eco/design_json.py grade/design_json.py; } > $@.new$(STAMP_TMP)
	@if cmp -s $@.new$(STAMP_TMP) $@; then rm -f $@.new$(STAMP_TMP); else mv $@.new$(STAMP_TMP) $@; echo "eco2-src: inputs changed"; fi

eco2-src: $(ECO2_DIR)/src.done

$(ECO2_DIR)/src.done: $(ECO2_DIR)/src.inputs
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/tests
	cd $(REPO) && cp -r design.json rtl tb $(ECO2_SRC)/ && cp -r tests/run_bench.sh tests/unit $(ECO2_SRC)/tests/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(REPO)/eco/design_json.py $(ECO2_SRC)/design.json build/eco2/src > $(ECO2_JSON)
	mkdir -p $(GRADE_ECO_DIR)
	python3 $(REPO)/grade/design_json.py $(ECO2_JSON) $(GRADE_PERIOD) \
	  flow/grade_1600/config.mk constraints/grade_1600/func.sdc > $(GRADE_ECO_DIR)/design.json
	touch $@

# ------------------------------------------------------------------------------
# One ECO stage on a routed database
# ------------------------------------------------------------------------------

# The caller names the build folder (E2_DIR), the start's results
# (E2_START), the reference netlist that sign-off's equivalence check
# starts from (E2_NETLIST_START), the spliced logic (E2_TOP, E2_FILES,
# E2_TAPS, E2_PREFIX), the clock period of its budget (E2_PERIOD) and the
# setup margin of its repair (E2_MARGIN), and may set the insertion target
# above which clock branches are made faster (E2_INSERTION_PS). The layout
# settings are those of the calling Makefile run.
E2_LAYOUT  = $(E2_DIR)/layout
E2_RESULTS = $(E2_LAYOUT)/results/asap7/cxl_ingress/base
E2_LOGIC   = $(E2_DIR)/logic
ORFS_E2    = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
             $(subst WORK_HOME=$(LAYOUT),WORK_HOME=$(E2_LAYOUT),$(ORFS_VARS))
E2_INPUTS  = $(E2_START)/6_final.odb $(E2_START)/6_final.spef $(E2_START)/6_final.sdc \
             $(E2_FILES) $(E2_TAPS) $(E2_NETLIST_START) \
             $(FLOW)/eco2_budget.tcl $(FLOW)/eco2_taps.tcl $(FLOW)/eco2_splice.py $(FLOW)/eco2.tcl \
             $(FLOW)/eco_netlist.tcl \
             $(LAYOUT_SETTINGS) $(TOOLS_DIR)/room_synth.tcl

.PHONY: e2-final e2-netlist e2-gds

# The whole stage reruns when the content of its start or of any input
# changes, never on a date
$(E2_DIR)/layout.inputs: FORCE
	@mkdir -p $(E2_DIR)
	@{ sha256sum $(E2_INPUTS); echo '$(E2_PERIOD) $(E2_MARGIN) $(E2_INSERTION_PS) $(E2_TOP) $(E2_PREFIX) $(ORFS_VARS) $(STAGE_OVERRIDES)'; } > $@.new$(STAMP_TMP)
	@if cmp -s $@.new$(STAMP_TMP) $@; then rm -f $@.new$(STAMP_TMP); else mv $@.new$(STAMP_TMP) $@; echo "eco stage $(E2_DIR): inputs changed"; fi

e2-final: $(E2_DIR)/final.done

$(E2_DIR)/final.done: $(E2_DIR)/layout.inputs
	rm -rf $(E2_RESULTS) $(E2_LOGIC) && mkdir -p $(E2_RESULTS) $(E2_LOGIC)
	cp $(E2_START)/6_final.sdc $(E2_RESULTS)/6_0_start.sdc
	cp $(E2_START)/6_final.spef $(E2_RESULTS)/6_0_start.spef
	cp $(E2_START)/6_final.odb $(E2_RESULTS)/6_0_start.odb
	$(ORFS_E2) run RUN_SCRIPT=$(FLOW)/eco2_budget.tcl RUN_LOG_NAME_STEM=6_0_budget \
	  ECO_TAPS=$(E2_TAPS) ECO_ROOM_SDC=$(E2_LOGIC)/budget.sdc ECO_PERIOD=$(E2_PERIOD) \
	  > $(E2_LOGIC)/budget.log 2>&1 || { tail -n 30 $(E2_LOGIC)/budget.log; exit 1; }
	grep '^eco_budget:' $(E2_LOGIC)/budget.log | tail -n 3
	$(MAKE) --no-print-directory room-synth ROOM_DIR=$(E2_LOGIC) ROOM_TOP=$(E2_TOP) \
	  ROOM_SDC=$(E2_LOGIC)/budget.sdc ROOM_FILES="$(E2_FILES)"
	python3 $(FLOW)/eco2_splice.py --netlist $(E2_LOGIC)/room.v --taps $(E2_TAPS) \
	  --prefix $(E2_PREFIX) --library $(FLOW)/eco2_taps.tcl --tcl $(E2_LOGIC)/splice.tcl
	$(ORFS_E2) run RUN_SCRIPT=$(FLOW)/eco2.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_SPLICE=$(E2_LOGIC)/splice.tcl \
	  ECO_SETUP_MARGIN=$(E2_MARGIN) ECO_INSERTION_PS=$(E2_INSERTION_PS) \
	  > $(E2_DIR)/eco.log 2>&1 || { tail -n 40 $(E2_DIR)/eco.log; exit 1; }
	grep '^eco:' $(E2_DIR)/eco.log
	cp $(E2_RESULTS)/6_1_fill.sdc $(E2_RESULTS)/6_final.sdc
	$(ORFS_E2) do-6_report
	test -s $(E2_RESULTS)/6_final.def
	touch $@

# The reference netlist of the start with the same splice. The cells that
# the layout removes stay in it without a load.
E2_NETLIST = $(E2_DIR)/netlist/$(TOP).v

e2-netlist: $(E2_NETLIST)

$(E2_NETLIST): $(E2_DIR)/final.done
	mkdir -p $(dir $@)
	$(ORFS_E2) run RUN_SCRIPT=$(FLOW)/eco_netlist.tcl RUN_LOG_NAME_STEM=6_0_netlist \
	  ECO_NETLIST_START=$(abspath $(E2_NETLIST_START)) ECO_SPLICE=$(E2_LOGIC)/splice.tcl \
	  ECO_NETLIST=$(abspath $@).new > $(E2_DIR)/netlist.log 2>&1 || { tail -n 30 $(E2_DIR)/netlist.log; exit 1; }
	grep '^eco_netlist:' $(E2_DIR)/netlist.log
	mv $@.new $@

e2-gds: $(E2_DIR)/gds.done $(E2_NETLIST)

$(E2_DIR)/gds.done: $(E2_DIR)/final.done
	$(ORFS_E2) do-gds
	test -s $(E2_RESULTS)/6_final.gds
	touch $@

# ------------------------------------------------------------------------------
# The two ECOs
# ------------------------------------------------------------------------------

# cxl_ingress-eco2 on release 1.1's final database: the new room logic
# takes over the room inputs of 1.1's last OR gates.
ECO2_VARS = E2_DIR=$(ECO2_DIR) E2_START=$(ECO_RESULTS) E2_NETLIST_START=$(ECO_NETLIST) \
            E2_TOP=igr_iobuf_room_eco2 E2_TAPS=$(REPO)/eco/room2_taps.csv E2_PERIOD=709 E2_MARGIN=50 \
            E2_PREFIX=u_iobuf_write/u_room2 \
            E2_FILES="$(ECO2_SRC)/rtl/igr_pkg.sv $(ECO2_SRC)/rtl/igr_iobuf_room.sv $(REPO)/eco/room2_eco.sv"

# cxl_ingress_1600-eco on release 1.2's final database: the rebuilt flag
# logic takes over the flags' D pins. Its new wires slowed clock branches
# in the io region by up to 2.6 ps, past the 380 ps of insertion that the
# grade met by 1 ps, so those branches are made faster. The stage's own
# extraction reads those sinks 2.4 to 3.3 ps earlier than the clock report,
# so its threshold is 376 ps.
GRADE_ECO_VARS = E2_DIR=$(GRADE_ECO_DIR) E2_START=$(GRADE_RESULTS) E2_NETLIST_START=$(GRADE_NETLIST) \
                 E2_TOP=igr_iobuf_flags_eco2 E2_TAPS=$(REPO)/eco/flags2_taps.csv E2_PERIOD=625 E2_MARGIN=50 \
                 E2_PREFIX=u_iobuf_write/u_flags2 E2_INSERTION_PS=376 \
                 E2_FILES="$(ECO2_SRC)/rtl/igr_pkg.sv $(ECO2_SRC)/rtl/igr_iobuf_room.sv \
                           $(REPO)/eco/room2_eco.sv $(REPO)/eco/flags2_eco.sv"

.PHONY: eco2-final eco2-gds grade-eco-final grade-eco-gds
# The splice of the reference netlist starts from release 1.1's ECO
# netlist, which the ECO part of a parallel release may not have written
# yet, so it is a prerequisite here too.
eco2-final eco2-gds: eco2-src eco-final eco-netlist
	$(MAKE) --no-print-directory $(patsubst eco2-%,e2-%,$@) $(ECO2_VARS)

# Both wait for the grade's GDS, which the grade's sign-off needs too, so
# that a parallel make runs the grade's flow once.
grade-eco-final grade-eco-gds: eco2-src grade-gds
	$(GRADE_MAKE) $(patsubst grade-eco-%,e2-%,$@) $(GRADE_ECO_VARS)

# ------------------------------------------------------------------------------
# Synthesis of release 1.3's RTL, whose stages guide the equivalence runs
# ------------------------------------------------------------------------------

.PHONY: eco2-synth grade-eco-synth
eco2-synth: eco2-src
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO2_JSON) SYNTH_DIR=$(ECO2_DIR)/synth \
	  SYNTH_NETLIST=$(ECO2_DIR)/synth/$(TOP).v

grade-eco-synth: eco2-src
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(GRADE_ECO_DIR)/design.json SYNTH_DIR=$(GRADE_ECO_DIR)/synth \
	  SYNTH_NETLIST=$(GRADE_ECO_DIR)/synth/$(TOP).v SYNTH_SDC=$(GRADE_SDC)

# ------------------------------------------------------------------------------
# Own checks on the two layouts
# ------------------------------------------------------------------------------

# The bad cases of these checks run on 1.0, whose files they edit by name.
# The ECOs add no flop, so the chains are those that the start's placement
# stitched.
ECO2_CHECK_VARS = LAYOUT_DIR=$(ECO2_DIR)/layout REPORT_RESULTS=$(ECO2_DIR)/layout/results/asap7/cxl_ingress/base \
                  REPORTS_DIR=$(ECO2_DIR)/reports DESIGN_JSON=$(ECO2_JSON) SYNTH_DIR=$(ECO2_DIR)/synth \
                  SYNTH_NETLIST=$(ECO2_DIR)/synth/$(TOP).v SCAN_STITCH_LOG=$(ECO_STITCH_LOG)
GRADE_ECO_CHECK_VARS = LAYOUT_DIR=$(GRADE_ECO_DIR)/layout \
                       REPORT_RESULTS=$(GRADE_ECO_DIR)/layout/results/asap7/cxl_ingress/base \
                       REPORTS_DIR=$(GRADE_ECO_DIR)/reports DESIGN_JSON=$(GRADE_ECO_DIR)/design.json \
                       SYNTH_DIR=$(GRADE_ECO_DIR)/synth SYNTH_NETLIST=$(GRADE_ECO_DIR)/synth/$(TOP).v \
                       REPORT_SDC=constraints/grade_1600/func.sdc \
                       SCAN_STITCH_LOG=$(GRADE_LAYOUT)/logs/asap7/$(TOP)/base/3_3_place_gp.log

# The floorplan check reads the final DEF, whose placement is the start's
# with the new cells, against the start's floorplan and settings
ECO2_FLOORPLAN = python3 $(FLOW)/check_floorplan.py $(addprefix --lef ,$(CHECK_LEFS))

.PHONY: eco2-checks eco2-equiv eco2-floorplan grade-eco-checks grade-eco-equiv grade-eco-floorplan
eco2-checks: eco2-gds
	@status=0; \
	$(MAKE) --no-print-directory -k scan-sim xstate xstate-netlist reports $(ECO2_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory eco2-floorplan || status=1; \
	$(MAKE) --no-print-directory eco2-equiv || status=1; \
	exit $$status

eco2-floorplan: eco2-gds
	$(ECO2_FLOORPLAN) --placed $(ECO2_DIR)/layout/results/asap7/cxl_ingress/base/6_final.def \
	  --floorplan $(RESULTS)/2_1_floorplan.def --settings $(FLOW)/config.mk

grade-eco-floorplan: grade-eco-gds
	$(ECO2_FLOORPLAN) --placed $(GRADE_ECO_DIR)/layout/results/asap7/cxl_ingress/base/6_final.def \
	  --floorplan $(GRADE_RESULTS)/2_1_floorplan.def --settings $(FLOW)/config.mk --settings $(GRADE_CONFIG)

eco2-equiv: eco2-gds eco2-synth
	$(MAKE) --no-print-directory report-views $(ECO2_CHECK_VARS)
	$(MAKE) --no-print-directory equiv $(ECO2_CHECK_VARS) EQUIV_NETLIST=$(ECO2_DIR)/reports/6_final.v \
	  EQUIV_NAME=eco2 EQUIV_HOLD=scan_en EQUIV_REMOVE=scan_out

grade-eco-checks: grade-eco-gds
	@status=0; \
	$(MAKE) --no-print-directory -k scan-sim xstate xstate-netlist reports $(GRADE_ECO_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory grade-eco-floorplan || status=1; \
	$(MAKE) --no-print-directory grade-eco-equiv || status=1; \
	exit $$status

grade-eco-equiv: grade-eco-gds grade-eco-synth
	$(MAKE) --no-print-directory report-views $(GRADE_ECO_CHECK_VARS)
	$(MAKE) --no-print-directory equiv $(GRADE_ECO_CHECK_VARS) \
	  EQUIV_NETLIST=$(GRADE_ECO_DIR)/reports/6_final.v \
	  EQUIV_NAME=grade_eco EQUIV_HOLD=scan_en EQUIV_REMOVE=scan_out

# ------------------------------------------------------------------------------
# Hand-off views of release 1.3
# ------------------------------------------------------------------------------

# Each layout's views are written in its own build folder, with the
# constraints of its grade. The 1.6 GHz views allow the grade's 10 ps of
# model pessimism on the reset arc (grade/grade.mk).
ECO2_VIEW_VARS = VIEW_RESULTS=$(ECO2_DIR)/layout/results/asap7/cxl_ingress/base VIEWS=$(ECO2_DIR)/views \
                 PIN_BAD_DIR=$(ECO2_DIR)/pin_check_bad GRADE_VIEWS_ONLY=1
GRADE_ECO_VIEW_VARS = VIEW_RESULTS=$(GRADE_ECO_DIR)/layout/results/asap7/cxl_ingress/base \
                      VIEWS=$(GRADE_ECO_DIR)/views VIEW_CONSTRAINTS=$(REPO)/constraints/grade_1600 \
                      REPORT_SDC=$(REPO)/constraints/grade_1600/func.sdc \
                      MODEL_TOLERANCE="--optimism 2 --pessimism 10" \
                      PIN_BAD_DIR=$(GRADE_ECO_DIR)/pin_check_bad GRADE_VIEWS_ONLY=1

.PHONY: eco2-views eco2-views-check eco2-views-check-bad grade-eco-views grade-eco-views-check \
        grade-eco-views-check-bad
eco2-views: eco2-gds
	$(MAKE) --no-print-directory views $(ECO2_VIEW_VARS)

eco2-views-check: eco2-views
	$(MAKE) --no-print-directory views-check $(ECO2_VIEW_VARS)

eco2-views-check-bad: eco2-views
	$(MAKE) --no-print-directory views-check-bad $(ECO2_VIEW_VARS)

grade-eco-views: grade-eco-gds
	$(MAKE) --no-print-directory views $(GRADE_ECO_VIEW_VARS)

grade-eco-views-check: grade-eco-views
	$(MAKE) --no-print-directory views-check $(GRADE_ECO_VIEW_VARS)

grade-eco-views-check-bad: grade-eco-views
	$(MAKE) --no-print-directory views-check-bad $(GRADE_ECO_VIEW_VARS)

ifeq ($(GRADE_VIEWS_ONLY),)
views: eco2-views grade-eco-views
views-check: eco2-views-check grade-eco-views-check
views-check-bad: eco2-views-check-bad grade-eco-views-check-bad
endif

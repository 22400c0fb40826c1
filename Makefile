# ============================================================================
# Makefile  Synthesis and layout stages of cxl_ingress
# ============================================================================

REPO      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD     := $(REPO)/build
LAYOUT    ?= $(BUILD)/layout
FLOW      := $(REPO)/flow

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 7

# Synthesis, and the layout tool where it names one, come from the tools
# include. Its paths count from the repository, so make runs from there.
-include $(REPO)/tools/tools.mk
-include $(REPO)/ci.mk
-include $(REPO)/flow/reports.mk
-include $(REPO)/grade/grade.mk
-include $(REPO)/tests/seeds.mk
OPENROAD_EXE ?= $(shell command -v openroad)
NETLIST   ?= $(if $(SYNTH_NETLIST),$(SYNTH_NETLIST),build/synth/cxl_ingress.v)
FUNC_SDC  ?= $(REPO)/constraints/func.sdc

# The settings file that the flow reads, and every file whose content
# counts for the stamps. The grade's settings include the 1.41 GHz block's.
LAYOUT_CONFIG   ?= $(FLOW)/config.mk
LAYOUT_SETTINGS ?= $(FLOW)/config.mk

ORFS_VARS := DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(LAYOUT) \
             SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(FUNC_SDC)) \
             NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE)
# The flow's steps run one at a time, even under a parallel make, since its
# targets of one call (route, then fill) do not wait for each other.
ORFS      := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_VARS)
RESULTS   := $(LAYOUT)/results/asap7/cxl_ingress/base

.PHONY: all synth floorplan place cts grt route final gds signoff check check-bad image outline clean FORCE
all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the content of its inputs or settings
# changes, so a stage reruns on new content and never on a newer date.
# Settings given on the command line count too, but for those of the checks.
# They are sorted, since a nested make lists them in another order.
STAGE_OVERRIDES = $(sort $(filter-out CHECK_ARGS=% SIGNOFF_ARGS=% SIGNOFF_OUT=% SIGNOFF_GRADE_OUT=% SIGNOFF_CORES=%,$(MAKEOVERRIDES)))
# Each make writes its new stamps under its own process number, since two
# parts of `make -j2 release` may weigh the same inputs at once.
STAMP_TMP := .$(shell echo $$PPID)

# $(1) stage, $(2) input files, $(3) settings as text
define stamp
$(LAYOUT)/$(1).inputs: FORCE
	@mkdir -p $(LAYOUT)
	@{ sha256sum $(2); echo '$(3) $(STAGE_OVERRIDES)'; } > $$@.new$(STAMP_TMP)
	@if cmp -s $$@.new$(STAMP_TMP) $$@; then rm -f $$@.new$(STAMP_TMP); else mv $$@.new$(STAMP_TMP) $$@; echo "$(1): inputs changed"; fi
endef

# $(1) odb stems to write as DEF
define write_defs
	@for stem in $(1); do \
	  ODB_FILE=$(RESULTS)/$$stem.odb DEF_FILE=$(RESULTS)/$$stem.def \
	    $(OPENROAD_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(LAYOUT)/logs_def_$$stem.log 2>&1 \
	    || { echo "DEF of $$stem failed"; exit 1; }; \
	done
endef

# ----------------------------------------------------------------------------
# Sources and testbench
# ----------------------------------------------------------------------------

# The testbench and the first bench patch are locked, so the later bench
# patches apply to a copy with the RTL beside it. Its design.json names the
# copied files from the repository root, as the sign-off configurations
# read it.
SOURCE_DIR    := $(BUILD)/source
SOURCE_JSON   := $(BUILD)/design.json
BENCH_PATCHES := $(wildcard $(REPO)/eco/bench.patch $(REPO)/eco/bench2.patch $(REPO)/eco/bench3.patch $(REPO)/eco/bench4.patch)

.PHONY: source
$(BUILD)/source.inputs: FORCE
	@mkdir -p $(BUILD)
	@{ cd $(REPO) && sha256sum design.json rtl/* tb/*.sv tb/macros/* tests/run_bench.sh tests/unit/* \
	   $(BENCH_PATCHES) eco/design_json.py; } > $@.new$(STAMP_TMP)
	@if cmp -s $@.new$(STAMP_TMP) $@; then rm -f $@.new$(STAMP_TMP); else mv $@.new$(STAMP_TMP) $@; echo "source: inputs changed"; fi

source: $(BUILD)/source.done

$(BUILD)/source.done: $(BUILD)/source.inputs
	rm -rf $(SOURCE_DIR) && mkdir -p $(SOURCE_DIR)/tests
	cd $(REPO) && cp -r design.json rtl tb $(SOURCE_DIR)/ && cp -r tests/run_bench.sh tests/unit $(SOURCE_DIR)/tests/
	for patch in $(BENCH_PATCHES); do patch -d $(SOURCE_DIR) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(REPO)/eco/design_json.py $(SOURCE_DIR)/design.json build/source > $(SOURCE_JSON)
	touch $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

ifeq ($(wildcard $(REPO)/tools/tools.mk),)
$(NETLIST):
	@echo "synthesis: tools/tools.mk is missing, so $(NETLIST) cannot be made here"
	@exit 1
endif

# Outline for the planned utilization, to be frozen in flow/config.mk
outline: $(NETLIST)
	OUTLINE_NETLIST=$(NETLIST) DESIGN_NAME=cxl_ingress PLAN_UTILIZATION=56 \
	CORE_MARGIN_X=1.08 CORE_MARGIN_Y=1.08 \
	OUTLINE_LEFS="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	  fakeregfile_128x64.lef fakeregfile_64x64.lef)" \
	$(OPENROAD_EXE) -exit -no_init $(FLOW)/outline.tcl

# ----------------------------------------------------------------------------
# Floorplan: import, outline, pins, macros, taps, grid, scan swap
# ----------------------------------------------------------------------------

FLOORPLAN_FILES := $(NETLIST) $(FUNC_SDC) $(LAYOUT_SETTINGS) $(FLOW)/geometry.tcl \
                   $(FLOW)/floorplan.tcl $(FLOW)/pins.tcl $(FLOW)/macros.tcl \
                   $(FLOW)/pdn.tcl $(FLOW)/scan_swap.tcl
$(LAYOUT)/floorplan.inputs: $(NETLIST)
$(eval $(call stamp,floorplan,$(FLOORPLAN_FILES),$(ORFS_VARS)))

floorplan: $(LAYOUT)/floorplan.done

$(LAYOUT)/floorplan.done: $(LAYOUT)/floorplan.inputs
	@test -s $(FUNC_SDC) || { echo "floorplan: $(FUNC_SDC) is missing"; exit 1; }
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan
	$(call write_defs,2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan)
	touch $@

# ----------------------------------------------------------------------------
# Placement: global placement, scan stitch, repair, detailed placement
# ----------------------------------------------------------------------------

PLACE_FILES := $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc \
               $(LAYOUT_SETTINGS) $(FLOW)/scan_stitch.tcl $(FLOW)/clock_place.tcl \
               $(FLOW)/post_place.tcl $(FLOW)/port_buffers.tcl $(FLOW)/post_resize.tcl
$(LAYOUT)/place.inputs: $(LAYOUT)/floorplan.done
$(eval $(call stamp,place,$(PLACE_FILES),$(ORFS_VARS)))

place: $(LAYOUT)/place.done

$(LAYOUT)/place.done: $(LAYOUT)/place.inputs
	$(ORFS) do-place
	$(call write_defs,3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_place)
	touch $@

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------

# These read the latest results as they stand and never start a stage.
CHECK_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeregfile_128x64.lef fakeregfile_64x64.lef)

check:
	python3 $(FLOW)/check_floorplan.py --placed $(RESULTS)/3_place.def \
	  --floorplan $(RESULTS)/2_1_floorplan.def $(addprefix --settings ,$(LAYOUT_SETTINGS)) \
	  $(addprefix --lef ,$(CHECK_LEFS)) $(CHECK_ARGS)

# The check must fail on the bad case, which edits the placed DEF and the
# settings, so this target passes only when it does.
BAD_CASE := $(REPO)/tests/cases/floorplan_bad
check-bad:
	mkdir -p $(LAYOUT)/check_bad
	sed -f $(BAD_CASE).sed $(RESULTS)/3_place.def > $(LAYOUT)/check_bad/3_place.def
	! python3 $(FLOW)/check_floorplan.py --placed $(LAYOUT)/check_bad/3_place.def \
	  --floorplan $(RESULTS)/2_1_floorplan.def $(addprefix --settings ,$(LAYOUT_SETTINGS)) \
	  --settings $(BAD_CASE).mk $(addprefix --lef ,$(CHECK_LEFS)) $(CHECK_ARGS)

# The picture of the routed block, with signal wires shown
image:
	mkdir -p $(REPO)/doc/images
	IMAGE_DEF=$(RESULTS)/6_final.def IMAGE_LEFS="$(CHECK_LEFS)" IMAGE_WIRES=1 \
	IMAGE_FILE=$(REPO)/doc/images/cxl_ingress_routed.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui $(FLOW)/image.tcl

# ----------------------------------------------------------------------------
# Clock tree, with repair after the constraints are read again
# ----------------------------------------------------------------------------

CTS_FILES := $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(FUNC_SDC) \
             $(LAYOUT_SETTINGS) $(FLOW)/pre_cts.tcl $(FLOW)/post_cts.tcl
$(LAYOUT)/cts.inputs: $(LAYOUT)/place.done
$(eval $(call stamp,cts,$(CTS_FILES),$(ORFS_VARS)))

cts: $(LAYOUT)/cts.done

$(LAYOUT)/cts.done: $(LAYOUT)/cts.inputs
	$(ORFS) do-cts
	touch $@

# ----------------------------------------------------------------------------
# Global and detailed routing, fill cells
# ----------------------------------------------------------------------------

GRT_FILES := $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(LAYOUT_SETTINGS) $(FLOW)/post_grt.tcl \
             $(FLOW)/timing_summary.tcl
$(LAYOUT)/grt.inputs: $(LAYOUT)/cts.done
$(eval $(call stamp,grt,$(GRT_FILES),$(ORFS_VARS)))

grt: $(LAYOUT)/grt.done

$(LAYOUT)/grt.done: $(LAYOUT)/grt.inputs
	$(ORFS) do-grt
	touch $@

# A grade names its own route hooks too
ROUTE_HOOKS ?=
ROUTE_FILES := $(RESULTS)/5_1_grt.odb $(LAYOUT_SETTINGS) $(FLOW)/post_route.tcl $(ROUTE_HOOKS)
$(LAYOUT)/route.inputs: $(LAYOUT)/grt.done
$(eval $(call stamp,route,$(ROUTE_FILES),$(ORFS_VARS)))

route: $(LAYOUT)/route.done

# The stock do-route starts again from global routing
$(LAYOUT)/route.done: $(LAYOUT)/route.inputs
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# ----------------------------------------------------------------------------
# Final database, DEF, netlist and SPEF, then GDS
# ----------------------------------------------------------------------------

# A grade names its own final hooks, so that they count for its stamp only
FINAL_HOOKS ?=
FINAL_FILES := $(RESULTS)/5_route.odb $(LAYOUT_SETTINGS) $(FLOW)/pre_final.tcl $(FLOW)/timing_summary.tcl \
               $(FINAL_HOOKS)
$(LAYOUT)/final.inputs: $(LAYOUT)/route.done
$(eval $(call stamp,final,$(FINAL_FILES),$(ORFS_VARS)))

final: $(LAYOUT)/final.done

$(LAYOUT)/final.done: $(LAYOUT)/final.inputs
	$(ORFS) do-finish
	test -s $(RESULTS)/6_final.def
	touch $@

gds: $(LAYOUT)/gds.done

$(LAYOUT)/gds.done: $(LAYOUT)/final.done
	$(ORFS) do-gds
	test -s $(RESULTS)/6_final.gds
	touch $@

# ----------------------------------------------------------------------------
# Hand-off views and their checks
# ----------------------------------------------------------------------------

include $(FLOW)/views.mk

# ----------------------------------------------------------------------------
# Sign-off: the command on the routed block, then the project's own scripts
# ----------------------------------------------------------------------------

# Both grades are rebuilt from the sources and signed off, each with its own
# configuration. Each configuration's part is the command's run on its
# layout and then the project's scripts on it. Every part always runs and
# writes its exit status; the target fails when any part fails or left no
# status. The parts share no build folder, so `make -j2 release` builds both
# layouts side by side. The two sign-off runs take a lock in turn, since
# their routing checks at once ran out of memory on a 47 GB machine; each
# part's scripts run beside the other part's sign-off. SIGNOFF_CORES pins
# the command's cores a run. The release adds the command's release bars,
# under which nothing may be open.
SIGNOFF_OUT           ?= build/signoff/cxl_ingress
SIGNOFF_GRADE_OUT     ?= build/signoff/cxl_ingress_1600
SIGNOFF_STATUS        ?= build/signoff/status
SIGNOFF_LOCK           = $(abspath $(SIGNOFF_STATUS))/signoff.lock
SIGNOFF_CORES         ?= 7
SIGNOFF_ARGS          ?=
SIGNOFF_PARTS         := main grade
OWN_CHECKS            := scan-sim scan-sim-bad xstate xstate-bad xstate-netlist reports reports-bad

# $(1) part, $(2) layout target, $(3) configuration, $(4) output folder,
# $(5) the project's scripts on that layout
define signoff_part
.PHONY: signoff-$(1)
signoff-$(1): $(2)
	@mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/$(1); status=0; \
	flock $(SIGNOFF_LOCK) signoff run -j $(SIGNOFF_CORES) $(3) --out $(4) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -j1 --no-print-directory -k $(5) || status=1; \
	echo $$$$status > $(SIGNOFF_STATUS)/$(1)
endef
$(eval $(call signoff_part,main,gds source,signoff/cxl_ingress.toml,$(SIGNOFF_OUT),main-checks))
$(eval $(call signoff_part,grade,grade-gds,signoff/cxl_ingress_1600.toml,$(SIGNOFF_GRADE_OUT),grade-checks))

# The project's scripts on the 1.41 GHz layout, the floorplan check and the
# routed netlist against the RTL, scan held off, with the stages of the
# synthesis as guides
.PHONY: main-checks layout-equiv
main-checks: gds
	@status=0; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check check-bad || status=1; \
	$(MAKE) --no-print-directory layout-equiv || status=1; \
	exit $$status

layout-equiv: gds synth
	$(MAKE) --no-print-directory report-views
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=build/reports/6_final.v EQUIV_NAME=layout \
	  EQUIV_HOLD=scan_en EQUIV_REMOVE=scan_out

signoff: $(addprefix signoff-,$(SIGNOFF_PARTS))
	@status=0; \
	for part in $(SIGNOFF_PARTS); do \
	  s=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null || echo none); \
	  case $$s in 0) echo "part $$part: passed";; none) echo "part $$part: no status"; status=1;; *) echo "part $$part: failed"; status=1;; esac; \
	done; \
	exit $$status

.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release

clean:
	rm -rf $(LAYOUT)

FORCE:

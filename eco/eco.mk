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
	@{ cd $(REPO) && sha256sum design.json rtl/* tb/*.sv tb/macros/* tests/run_bench.sh tests/unit/* $(ECO_PATCHES); } > $@.new$(STAMP_TMP)
	@if cmp -s $@.new$(STAMP_TMP) $@; then rm -f $@.new$(STAMP_TMP); else mv $@.new$(STAMP_TMP) $@; echo "eco-src: inputs changed"; fi

eco-src: $(ECO_DIR)/src.done

$(ECO_DIR)/src.done: $(ECO_DIR)/src.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cd $(REPO) && cp -r design.json rtl tb $(ECO_SRC)/ && cp -r tests/run_bench.sh tests/unit $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(REPO)/eco/design_json.py $(ECO_SRC)/design.json build/eco/src > $(ECO_DIR)/design.json
	touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# Its stages guide the equivalence run of the routed ECO netlist
ECO_SYNTH := $(ECO_DIR)/synth/$(TOP).v

.PHONY: eco-synth
eco-synth: eco-src
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DIR)/design.json SYNTH_DIR=$(ECO_DIR)/synth \
	  SYNTH_NETLIST=$(ECO_SYNTH)

# ------------------------------------------------------------------------------
# The ECO on the 1.0 database
# ------------------------------------------------------------------------------

ECO_LAYOUT  := $(ECO_DIR)/layout
ECO_RESULTS := $(ECO_LAYOUT)/results/asap7/cxl_ingress/base
ECO_ROOM    := $(ECO_DIR)/room
ORFS_ECO     = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
               $(subst WORK_HOME=$(LAYOUT),WORK_HOME=$(ECO_LAYOUT),$(ORFS_VARS))

# The whole ECO reruns when the content of 1.0's final database or of any
# ECO input changes, never on a date. It takes a few minutes.
ECO_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(RESULTS)/6_final.sdc \
             $(ECO_SRC)/rtl/igr_iobuf_room.sv $(REPO)/eco/room_eco.sv $(REPO)/eco/room_taps.csv \
             $(FLOW)/eco_budget.tcl $(FLOW)/eco_splice.py $(FLOW)/eco.tcl $(FLOW)/eco_netlist.tcl \
             $(FLOW)/config.mk $(NETLIST) \
             $(TOOLS_DIR)/room_synth.tcl

.PHONY: eco-start eco-budget eco-room eco-layout eco-final eco-netlist eco-gds

$(ECO_DIR)/layout.inputs: $(LAYOUT)/final.done $(ECO_DIR)/src.done FORCE
	@{ sha256sum $(ECO_INPUTS); echo '$(ORFS_VARS) $(STAGE_OVERRIDES)'; } > $@.new$(STAMP_TMP)
	@if cmp -s $@.new$(STAMP_TMP) $@; then rm -f $@.new$(STAMP_TMP); else mv $@.new$(STAMP_TMP) $@; echo "eco: inputs changed"; fi

# The ECO starts from the final database of 1.0, its constraints and wires.
# The steps below run in turn from the final target, which clears them first.
eco-start: $(ECO_RESULTS)/6_0_start.odb

$(ECO_RESULTS)/6_0_start.odb:
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_start.spef
	cp $(RESULTS)/6_final.odb $@

# Arrival and required times at the taps, as the room logic's constraints
eco-budget: $(ECO_ROOM)/room.sdc

$(ECO_ROOM)/room.sdc: | $(ECO_RESULTS)/6_0_start.odb
	mkdir -p $(ECO_ROOM)
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW)/eco_budget.tcl RUN_LOG_NAME_STEM=6_0_budget \
	  ECO_TAPS=$(REPO)/eco/room_taps.csv ECO_ROOM_SDC=$@.new > $(ECO_ROOM)/budget.log 2>&1 \
	  || { tail -n 30 $(ECO_ROOM)/budget.log; exit 1; }
	grep '^eco_budget:' $(ECO_ROOM)/budget.log
	mv $@.new $@

# The room logic of the patched RTL, alone
eco-room: $(ECO_ROOM)/room.v

$(ECO_ROOM)/room.v: | $(ECO_ROOM)/room.sdc
	$(MAKE) --no-print-directory room-synth ROOM_DIR=$(ECO_ROOM) ROOM_TOP=igr_iobuf_room_eco \
	  ROOM_FILES="$(ECO_SRC)/rtl/igr_iobuf_room.sv $(REPO)/eco/room_eco.sv"

$(ECO_ROOM)/splice.tcl: | $(ECO_ROOM)/room.v
	python3 $(FLOW)/eco_splice.py --netlist $(ECO_ROOM)/room.v --taps $(REPO)/eco/room_taps.csv \
	  --prefix u_iobuf_write/u_room --tcl $@

# Splice, placement, repair of the new logic and routing
eco-layout: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: | $(ECO_ROOM)/splice.tcl
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SPLICE=$(ECO_ROOM)/splice.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -n 40 $(ECO_DIR)/eco.log; exit 1; }
	grep '^eco:' $(ECO_DIR)/eco.log
	test -s $@

# Final database, DEF, netlist and SPEF, then GDS
eco-final: $(ECO_DIR)/final.done

$(ECO_DIR)/final.done: $(ECO_DIR)/layout.inputs
	rm -f $(ECO_RESULTS)/6_0_start.odb $(ECO_ROOM)/room.sdc $(ECO_ROOM)/room.v $(ECO_ROOM)/splice.tcl \
	  $(ECO_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report
	test -s $(ECO_RESULTS)/6_final.def
	touch $@

# The synthesized netlist of 1.0 with the same splice. Sign-off proves the
# routed ECO netlist against it, as it proves 1.0's against 1.0's.
ECO_NETLIST := $(ECO_DIR)/netlist/$(TOP).v

eco-netlist: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_DIR)/final.done
	mkdir -p $(dir $@)
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW)/eco_netlist.tcl RUN_LOG_NAME_STEM=6_0_netlist \
	  ECO_NETLIST_START=$(abspath $(NETLIST)) ECO_SPLICE=$(ECO_ROOM)/splice.tcl ECO_NETLIST=$(abspath $@).new \
	  > $(ECO_DIR)/netlist.log 2>&1 || { tail -n 30 $(ECO_DIR)/netlist.log; exit 1; }
	grep '^eco_netlist:' $(ECO_DIR)/netlist.log
	mv $@.new $@

eco-gds: $(ECO_DIR)/gds.done $(ECO_NETLIST)

$(ECO_DIR)/gds.done: $(ECO_DIR)/final.done
	$(ORFS_ECO) do-gds
	test -s $(ECO_RESULTS)/6_final.gds
	touch $@

# ------------------------------------------------------------------------------
# Own checks on the ECO layout
# ------------------------------------------------------------------------------

# The bad cases of these checks run on 1.0, whose files they edit by name.
# Here the checks read the ECO's netlist, layout and patched RTL.
ECO_REPORTS := $(ECO_DIR)/reports
ECO_VARS     = LAYOUT_DIR=$(ECO_LAYOUT) REPORT_RESULTS=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
               DESIGN_JSON=$(ECO_DIR)/design.json SYNTH_DIR=$(ECO_DIR)/synth SYNTH_NETLIST=$(ECO_SYNTH) \
               SCAN_STITCH_LOG=$(ECO_STITCH_LOG)

# The ECO adds no flop, so the chains are those that 1.0's placement stitched
ECO_STITCH_LOG = $(LAYOUT)/logs/asap7/$(TOP)/base/3_3_place_gp.log
ECO_CHECKS  := scan-sim xstate xstate-netlist reports eco-equiv

.PHONY: eco-checks eco-equiv
eco-checks: eco-gds
	$(MAKE) --no-print-directory -k $(filter-out eco-equiv,$(ECO_CHECKS)) $(ECO_VARS)
	$(MAKE) --no-print-directory eco-equiv

# The routed ECO netlist against the patched RTL, scan held off. The
# stages of the patched RTL's synthesis guide the proof, which stays
# inconclusive without them.
eco-equiv: eco-gds eco-synth
	$(MAKE) --no-print-directory report-views $(ECO_VARS)
	$(MAKE) --no-print-directory equiv $(ECO_VARS) EQUIV_NETLIST=$(ECO_REPORTS)/6_final.v EQUIV_NAME=eco \
	  EQUIV_HOLD=scan_en EQUIV_REMOVE=scan_out

# ==============================================================================
# tools.mk  Synthesis, layout and equivalence targets
# ==============================================================================

TOOLS_DIR    ?= tools
DESIGN_JSON  ?= design.json
THREADS      ?= 7
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME

design_key    = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(DESIGN_JSON) $(1))
TOP          := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES    := $(call design_key,files)
MACROS       := $(call design_key,macros)

KIT_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS    = $(foreach name,$(MACROS),$(KIT_LIB_DIR)/$(name).lib)
SLOW_LIBS     = $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA SIMPLE,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
                  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# ------------------------------------------------------------------------------
# Versions
# ------------------------------------------------------------------------------

.PHONY: tools-check
tools-check:
	gatesyn --version
	laypnr --version
	eqcheck --version

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR     ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC     ?= constraints/func.sdc

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Synthesis reruns when the content of its inputs changes, never on a date
$(SYNTH_DIR)/synth.inputs: FORCE
	@mkdir -p $(SYNTH_DIR)
	@sha256sum $(RTL_FILES) $(SYNTH_SDC) $(TOOLS_DIR)/synth.tcl $(DESIGN_JSON) > $@.new$(STAMP_TMP)
	@if cmp -s $@.new$(STAMP_TMP) $@; then rm -f $@.new$(STAMP_TMP); else mv $@.new$(STAMP_TMP) $@; echo "synthesis: inputs changed"; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	SYNTH_TOP=$(TOP) SYNTH_NETLIST=$@ SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_REPORTS=$(SYNTH_DIR)/reports SYNTH_STAGES=$(SYNTH_DIR)/stages \
	SYNTH_THREADS=$(THREADS) SYNTH_MACROS="$(MACRO_LIBS)" \
	gatesyn --run-record $(SYNTH_DIR)/run.json $(TOOLS_DIR)/synth.tcl $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true
	python3 $(TOOLS_DIR)/cell_mix.py $@ > $(SYNTH_DIR)/reports/cell_mix.txt; \
	  status=$$?; cat $(SYNTH_DIR)/reports/cell_mix.txt; exit $$status

# Logic of an ECO, synthesized alone against a budget of its own. The
# caller names the folder, the top, its files and its constraints.
ROOM_DIR    ?= build/eco/room
ROOM_TOP    ?=
ROOM_FILES  ?=
ROOM_SDC    ?= $(ROOM_DIR)/room.sdc

.PHONY: room-synth
room-synth:
	@mkdir -p $(ROOM_DIR)
	ROOM_TOP=$(ROOM_TOP) ROOM_SDC=$(ROOM_SDC) ROOM_NETLIST=$(ROOM_DIR)/room.v \
	ROOM_REPORTS=$(ROOM_DIR) ROOM_THREADS=$(THREADS) \
	gatesyn $(TOOLS_DIR)/room_synth.tcl $(ROOM_FILES) > $(ROOM_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(ROOM_DIR)/synth.log; exit 1; }
	grep -A 12 'Startpoint' $(ROOM_DIR)/paths.txt | head -n 40

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

FLOW_CONFIG   ?= flow/config.mk
LAYOUT_DIR    ?= build/layout
LAYOUT_RESULTS = $(LAYOUT_DIR)/results/asap7/$(TOP)/base
PLACED_DEF    ?= $(LAYOUT_DIR)/placed.def

LAYOUT_ARGS   ?=

# The layout stages run in laypnr, whose databases OpenROAD itself cannot
# read, so every stage and every export must use the same binary.
OPENROAD_EXE  := $(shell command -v laypnr)

LAYOUT_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(LAYOUT_DIR)) \
  OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) $(LAYOUT_ARGS)

.PHONY: layout layout-place placed-def last-netlist
layout: $(SYNTH_NETLIST)
	$(LAYOUT_MAKE)

layout-place: $(SYNTH_NETLIST)
	$(LAYOUT_MAKE) place

# Sign-off reads DEF, since OpenROAD can't read the router's database
placed-def:
	DB_FILE=$(LAYOUT_RESULTS)/3_place.odb DEF_FILE=$(PLACED_DEF) \
	laypnr -exit -no_init $(TOOLS_DIR)/write_def.tcl > $(LAYOUT_DIR)/placed_def.log 2>&1

# Netlist of the furthest stage that the flow reached, else the synthesized one
LAST_NETLIST ?= $(LAYOUT_DIR)/last.v
last-netlist:
	@mkdir -p $(LAYOUT_DIR)
	@last=$$(ls $(LAYOUT_RESULTS)/[2-6]_*.odb 2>/dev/null | sort | tail -n 1); \
	if [ -n "$$last" ]; then \
	  echo "last layout stage: $$last"; \
	  DB_FILE=$$last NETLIST_FILE=$(LAST_NETLIST) \
	  laypnr -exit -no_init $(TOOLS_DIR)/write_netlist.tcl > $(LAYOUT_DIR)/last_netlist.log 2>&1; \
	else \
	  echo "no layout stage found: $(SYNTH_NETLIST) stands in"; cp $(SYNTH_NETLIST) $(LAST_NETLIST); \
	fi

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its working folder, so
# each job runs in the real build folder with its inputs one level down.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_NAME    ?= synth
EQUIV_DIR      = $(realpath build)/equiv/$(EQUIV_NAME)
EQUIV_CLOCKS  ?= clk_lnk clk_scan
EQUIV_HOLD    ?=
EQUIV_REMOVE  ?=
EQUIV_WALL    ?= 3600

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	@test -n "$(realpath build)" || { echo "build/ is missing"; exit 1; }
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVE)) \
	  --ignore-assertions --findings $(EQUIV_DIR)/in/ref.findings \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 $(TOOLS_DIR)/equiv_job.py --netlist $(EQUIV_NETLIST) --stages $(SYNTH_DIR)/stages \
	  --folder $(EQUIV_DIR) --top $(TOP) --clocks "$(EQUIV_CLOCKS)" --hold "$(EQUIV_HOLD)" \
	  --remove "$(EQUIV_REMOVE)" --wall $(EQUIV_WALL) --threads $(THREADS) $(SLOW_LIBS) $(MACRO_LIBS)
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -n 15 eqcheck.log; exit $$status

# ------------------------------------------------------------------------------
# Layout views for the project reports
# ------------------------------------------------------------------------------

REPORTS_DIR ?= build/reports

$(REPORTS_DIR)/%.def: $(LAYOUT_RESULTS)/%.odb
	@mkdir -p $(@D)
	DB_FILE=$< DEF_FILE=$@ laypnr -exit -no_init $(TOOLS_DIR)/write_def.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; rm -f $@; exit 1; }

$(REPORTS_DIR)/%.v: $(LAYOUT_RESULTS)/%.odb
	@mkdir -p $(@D)
	DB_FILE=$< NETLIST_FILE=$@ laypnr -exit -no_init $(TOOLS_DIR)/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
# Simulations in Poppy
# ------------------------------------------------------------------------------

SCAN_NETLIST    ?= $(REPORT_NETLIST)
SCAN_STITCH_LOG ?= $(LAYOUT_DIR)/logs/asap7/$(TOP)/base/3_3_place_gp.log
SIM_CASES       ?= tests/cases

.PHONY: scan-sim scan-sim-bad xstate xstate-netlist xstate-bad
scan-sim: report-views
	THREADS=4 $(TOOLS_DIR)/scan_shift.sh $(SCAN_NETLIST) $(SCAN_STITCH_LOG) $(REPORTS_DIR)/scan_shift

# The bad netlist ties the scan input of one flop low, which breaks its chain
scan-sim-bad: report-views
	@mkdir -p $(REPORTS_DIR)/scan_shift_bad
	sed -f $(SIM_CASES)/scan_chain_bad.sed $(SCAN_NETLIST) > $(REPORTS_DIR)/scan_shift_bad/netlist.v
	! cmp -s $(SCAN_NETLIST) $(REPORTS_DIR)/scan_shift_bad/netlist.v
	THREADS=4 $(TOOLS_DIR)/scan_shift.sh $(REPORTS_DIR)/scan_shift_bad/netlist.v $(SCAN_STITCH_LOG) \
	  $(REPORTS_DIR)/scan_shift_bad > $(REPORTS_DIR)/scan_shift_bad.out 2>&1; status=$$?; \
	  cat $(REPORTS_DIR)/scan_shift_bad.out; \
	  [ $$status -ne 0 ] && grep -q 'of the pattern wrong' $(REPORTS_DIR)/scan_shift_bad.out

xstate:
	THREADS=4 $(TOOLS_DIR)/xstate.sh $(REPORTS_DIR)/xstate rtl $(RTL_FILES)

xstate-netlist: report-views
	THREADS=4 $(TOOLS_DIR)/xstate.sh $(REPORTS_DIR)/xstate_netlist netlist $(REPORT_NETLIST)

# The bad copy of the RTL leaves the io channel valid out of the reset
XSTATE_BAD_DIR = $(REPORTS_DIR)/xstate_bad
xstate-bad:
	rm -rf $(XSTATE_BAD_DIR) && mkdir -p $(XSTATE_BAD_DIR)/rtl
	cp $(RTL_FILES) $(XSTATE_BAD_DIR)/rtl/
	sed -i -f $(SIM_CASES)/xstate_bad.sed $(XSTATE_BAD_DIR)/rtl/igr_iobuf_read.sv
	! cmp -s rtl/igr_iobuf_read.sv $(XSTATE_BAD_DIR)/rtl/igr_iobuf_read.sv
	THREADS=4 $(TOOLS_DIR)/xstate.sh $(XSTATE_BAD_DIR) rtl $(addprefix $(XSTATE_BAD_DIR)/,$(RTL_FILES)) \
	  > $(XSTATE_BAD_DIR).out 2>&1; status=$$?; cat $(XSTATE_BAD_DIR).out; \
	  [ $$status -ne 0 ] && grep -q 'io_valid_o is' $(XSTATE_BAD_DIR).out

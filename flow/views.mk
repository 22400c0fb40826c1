# ==============================================================================
# views.mk  Hand-off views of the routed block and their checks
# ==============================================================================

# Everything here reads the final results of the layout as they stand
# (make gds first) and writes only below VIEWS.
VIEW_RESULTS   ?= $(RESULTS)
VIEWS          ?= $(BUILD)/views
VIEW_WORK       = $(VIEWS)/work
VIEW_REPORTS    = $(VIEWS)/reports
VIEW_MODES     := func shift
VIEW_CORNERS   := SS FF
VIEW_THREADS   ?= 4
VIEW_TIMER     ?= openroad
MODEL_TIMER    ?= sta
VIEW_CASES     ?= $(REPO)/tests/cases
VIEW_CONSTRAINTS ?= $(REPO)/constraints

FINAL_DEF      := $(VIEW_RESULTS)/6_final.def
FINAL_SPEF     := $(VIEW_RESULTS)/6_final.spef
PIN_TABLE      := $(REPO)/doc/pin_order.csv
SKIPPED_INPUTS := clk_lnk clk_scan scan_mode scan_en
LEF_OBSTRUCTION_LAYERS := M1 M2 M3 M4 M5 M6 M7
LEF_SUPPLY_LAYERS      := M8 M9

VIEW_CASES_ALL := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_LIBS      := $(foreach case,$(VIEW_CASES_ALL),$(VIEWS)/cxl_ingress_$(case).lib)
VIEW_SDCS      := $(foreach case,$(VIEW_CASES_ALL),$(VIEWS)/cxl_ingress_$(case).sdc)
ROUTED_TIMING  := $(FINAL_DEF) $(FINAL_SPEF) $(FLOW)/routed_load.tcl $(FLOW)/corner_libs.tcl

# $(1) case as MODE_CORNER, $(2) part
case_part = $(word $(2),$(subst _, ,$(1)))

.PHONY: views view-reports lef-check lef-check-bad sdc-check sdc-check-bad model-check model-check-bad \
        pin-table pin-check pin-check-bad views-check views-check-bad

views: $(VIEWS)/cxl_ingress.gds $(VIEWS)/cxl_ingress.v $(VIEWS)/cxl_ingress.spef $(VIEWS)/cxl_ingress.lef \
       $(VIEW_LIBS) $(VIEW_SDCS) $(VIEWS)/pin_order.csv lef-check view-reports
	@ls -l $(VIEWS)

views-check: lef-check sdc-check model-check pin-check
views-check-bad: lef-check-bad sdc-check-bad model-check-bad pin-check-bad

# ------------------------------------------------------------------------------
# GDS, netlist and parasitics
# ------------------------------------------------------------------------------

# The kit has no layout for the register files, so they stay empty cells.
$(VIEWS)/cxl_ingress.gds: $(VIEW_RESULTS)/6_final.gds $(FLOW)/gds_cells.py
	@mkdir -p $(VIEW_REPORTS)
	python3 $(FLOW)/gds_cells.py $< --top cxl_ingress --allow-empty 'fakeregfile_*' \
	  --result $(VIEW_REPORTS)/gds_cells.txt
	cp $< $@

$(VIEWS)/cxl_ingress.v: $(VIEW_RESULTS)/6_final.v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/cxl_ingress.spef: $(FINAL_SPEF)
	@mkdir -p $(VIEWS)
	cp $< $@

# ------------------------------------------------------------------------------
# Timing models and abstract
# ------------------------------------------------------------------------------

# Each model comes from a session with one corner loaded, and from the
# mode's constraints without their driving cells, which the model would
# otherwise count into every input arc.
# $(1) mode, $(2) corner, $(3) LEF to write as well, or nothing
define view_rule
$(VIEWS)/cxl_ingress_$(1)_$(2).lib: $(VIEW_RESULTS)/6_final.odb $(FINAL_SPEF) $(VIEW_CONSTRAINTS)/$(1).sdc $(FLOW)/views.tcl
	@mkdir -p $(VIEW_WORK)
	sed '/^set_driving_cell/d' $(VIEW_CONSTRAINTS)/$(1).sdc > $(VIEW_WORK)/model_$(1)_$(2).sdc
	VIEW_ODB=$(VIEW_RESULTS)/6_final.odb VIEW_SPEF=$(FINAL_SPEF) VIEW_SDC=$(VIEW_WORK)/model_$(1)_$(2).sdc \
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIB=$$@ VIEW_LEF=$(3) \
	  $(OPENROAD_EXE) -threads $(VIEW_THREADS) -exit -no_init $(FLOW)/views.tcl > $(VIEW_WORK)/model_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(VIEW_WORK)/model_$(1)_$(2).log; rm -f $$@; exit 1; }
	test -s $$@
endef
$(foreach case,$(VIEW_CASES_ALL),$(eval $(call view_rule,$(call case_part,$(case),1),$(call case_part,$(case),2),$(if $(filter func_SS,$(case)),$(VIEW_WORK)/cxl_ingress_bloated.lef))))

# The abstract blocks every layer that holds a shape. Over M8 and M9 that
# would cover the supply pins, so obstructions are kept on M1 to M7 only.
$(VIEWS)/cxl_ingress.lef: $(VIEWS)/cxl_ingress_func_SS.lib $(FLOW)/lef_obstructions.py
	test -s $(VIEW_WORK)/cxl_ingress_bloated.lef
	python3 $(FLOW)/lef_obstructions.py $(VIEW_WORK)/cxl_ingress_bloated.lef \
	  --keep $(LEF_OBSTRUCTION_LAYERS) -o $@

LEF_CHECK = python3 $(FLOW)/lef_check.py --def $(FINAL_DEF) --obstruction-layers $(LEF_OBSTRUCTION_LAYERS) \
            --supply-layers $(LEF_SUPPLY_LAYERS)

lef-check: $(VIEWS)/cxl_ingress.lef
	@mkdir -p $(VIEW_REPORTS)
	$(LEF_CHECK) --lef $< --result $(VIEW_REPORTS)/lef_check.txt

# The bad abstract has clk_lnk on M6 in place of M4
lef-check-bad: $(VIEWS)/cxl_ingress.lef
	@mkdir -p $(VIEW_WORK)
	sed -f $(VIEW_CASES)/lef_pin_bad.sed $< > $(VIEW_WORK)/lef_bad.lef
	! cmp -s $< $(VIEW_WORK)/lef_bad.lef
	$(LEF_CHECK) --lef $(VIEW_WORK)/lef_bad.lef > $(VIEW_WORK)/lef_bad.out; status=$$?; \
	  cat $(VIEW_WORK)/lef_bad.out; \
	  [ $$status -ne 0 ] && grep -q '^      clk_lnk: LEF' $(VIEW_WORK)/lef_bad.out

# ------------------------------------------------------------------------------
# Stand-alone constraints
# ------------------------------------------------------------------------------

# The source constraints look up the register that each port budget counts
# from, and that register differs by corner, so each mode gets one file a
# corner. The session also records the figures that the read-back must give.
# $(1) mode, $(2) corner
define handoff_rule
$(VIEWS)/cxl_ingress_$(1)_$(2).sdc: $(ROUTED_TIMING) $(VIEW_CONSTRAINTS)/$(1).sdc $(FLOW)/sdc_handoff.tcl $(FLOW)/sdc_figures.tcl
	@mkdir -p $(VIEW_WORK)
	TIMING_CORNER=$(2) TIMING_DEF=$(FINAL_DEF) TIMING_SPEF=$(FINAL_SPEF) HANDOFF_MODE=$(1) HANDOFF_ROLE=source HANDOFF_SKIPPED_INPUTS="$(SKIPPED_INPUTS)" \
	HANDOFF_SOURCES=$(VIEW_CONSTRAINTS)/$(1).sdc HANDOFF_SDC=$$@ HANDOFF_FIGURES=$(VIEW_WORK)/sdc_source_$(1)_$(2).txt \
	  $(VIEW_TIMER) -threads $(VIEW_THREADS) -exit -no_init $(FLOW)/sdc_handoff.tcl > $(VIEW_WORK)/sdc_source_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(VIEW_WORK)/sdc_source_$(1)_$(2).log; rm -f $$@; exit 1; }
	test -s $$@
endef
$(foreach case,$(VIEW_CASES_ALL),$(eval $(call handoff_rule,$(call case_part,$(case),1),$(call case_part,$(case),2))))

# $(1) hand-off SDC, $(2) corner, $(3) figures, $(4) log
define read_back
	TIMING_CORNER=$(2) TIMING_DEF=$(FINAL_DEF) TIMING_SPEF=$(FINAL_SPEF) HANDOFF_ROLE=handoff HANDOFF_SKIPPED_INPUTS="$(SKIPPED_INPUTS)" \
	HANDOFF_SDC=$(1) HANDOFF_FIGURES=$(3) \
	  $(VIEW_TIMER) -threads $(VIEW_THREADS) -exit -no_init $(FLOW)/sdc_handoff.tcl > $(4) 2>&1 \
	  || { tail -n 20 $(4); rm -f $(3); exit 1; }
endef

# Each hand-off SDC alone, in a fresh session
$(VIEW_WORK)/sdc_handoff_%.txt: $(VIEWS)/cxl_ingress_%.sdc $(ROUTED_TIMING) $(FLOW)/sdc_handoff.tcl $(FLOW)/sdc_figures.tcl
	@mkdir -p $(VIEW_WORK)
	$(call read_back,$<,$(call case_part,$*,2),$@,$(VIEW_WORK)/sdc_handoff_$*.log)

sdc-check: $(foreach case,$(VIEW_CASES_ALL),$(VIEW_WORK)/sdc_handoff_$(case).txt)
	@mkdir -p $(VIEW_REPORTS)
	@rm -f $(VIEW_REPORTS)/sdc_check.txt; status=0; \
	for case in $(VIEW_CASES_ALL); do \
	  python3 $(FLOW)/sdc_compare.py --label "$$(echo $$case | tr _ ' ')" $(VIEW_WORK)/sdc_source_$$case.txt \
	    $(VIEW_WORK)/sdc_handoff_$$case.txt > $(VIEW_WORK)/sdc_compare_$$case.out || status=1; \
	  cat $(VIEW_WORK)/sdc_compare_$$case.out | tee -a $(VIEW_REPORTS)/sdc_check.txt; \
	done; exit $$status

# The bad copy drops the reference register from the fabric budgets, so
# those ports count from the clock's source edge.
sdc-check-bad: $(VIEWS)/cxl_ingress_func_SS.sdc
	@mkdir -p $(VIEW_WORK)
	sed -f $(VIEW_CASES)/handoff_sdc_bad.sed $< > $(VIEW_WORK)/handoff_bad.sdc
	! cmp -s $< $(VIEW_WORK)/handoff_bad.sdc
	$(call read_back,$(VIEW_WORK)/handoff_bad.sdc,SS,$(VIEW_WORK)/sdc_handoff_bad.txt,$(VIEW_WORK)/sdc_handoff_bad.log)
	python3 $(FLOW)/sdc_compare.py --label "func SS, bad" $(VIEW_WORK)/sdc_source_func_SS.txt \
	  $(VIEW_WORK)/sdc_handoff_bad.txt > $(VIEW_WORK)/sdc_bad.out; status=$$?; cat $(VIEW_WORK)/sdc_bad.out; \
	  [ $$status -ne 0 ] && grep -q '^FAIL  func SS, bad: [0-9]* figures differ' $(VIEW_WORK)/sdc_bad.out

# ------------------------------------------------------------------------------
# Timing models in context
# ------------------------------------------------------------------------------

MODEL_TOP      := $(VIEW_WORK)/cxl_ingress_context.v
MODEL_CONTEXT  := $(VIEW_CONSTRAINTS)/model_context.sdc
MODEL_SCRIPTS  := $(FLOW)/boundary.tcl $(FLOW)/model_context.tcl $(MODEL_CONTEXT)

$(MODEL_TOP): $(VIEW_RESULTS)/6_final.v $(FLOW)/model_top.py
	@mkdir -p $(VIEW_WORK)
	python3 $(FLOW)/model_top.py $< --module cxl_ingress --top cxl_ingress_context -o $@

# The routed block with the source constraints, and the clock arrivals
# that its port budgets count from
$(VIEW_WORK)/model_block_%.txt: $(ROUTED_TIMING) $(VIEW_CONSTRAINTS)/func.sdc $(FLOW)/model_block.tcl $(FLOW)/boundary.tcl
	@mkdir -p $(VIEW_WORK)
	TIMING_CORNER=$* TIMING_DEF=$(FINAL_DEF) TIMING_SPEF=$(FINAL_SPEF) MODEL_SOURCES=$(VIEW_CONSTRAINTS)/func.sdc \
	MODEL_ROWS=$@.new MODEL_VALUES=$(VIEW_WORK)/model_values_$*.tcl \
	  $(VIEW_TIMER) -threads $(VIEW_THREADS) -exit -no_init $(FLOW)/model_block.tcl > $(VIEW_WORK)/model_block_$*.log 2>&1 \
	  || { tail -n 20 $(VIEW_WORK)/model_block_$*.log; rm -f $@.new; exit 1; }
	mv $@.new $@

# The block's rows and clock arrivals serve the bad case too
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/model_block_$(corner).txt)

# $(1) model, $(2) corner, $(3) rows, $(4) log
define model_context
	MODEL_CORNER=$(2) MODEL_LIB=$(1) MODEL_TOP=$(MODEL_TOP) MODEL_TOP_NAME=cxl_ingress_context \
	MODEL_VALUES=$(VIEW_WORK)/model_values_$(2).tcl MODEL_CONTEXT=$(MODEL_CONTEXT) MODEL_ROWS=$(3) \
	  $(MODEL_TIMER) -threads $(VIEW_THREADS) -no_init -exit $(FLOW)/model_context.tcl > $(4) 2>&1 \
	  || { tail -n 20 $(4); rm -f $(3); exit 1; }
endef

$(VIEW_WORK)/model_context_%.txt: $(VIEWS)/cxl_ingress_func_%.lib $(MODEL_TOP) $(VIEW_WORK)/model_block_%.txt $(MODEL_SCRIPTS)
	$(call model_context,$<,$*,$@,$(VIEW_WORK)/model_context_$*.log)

# A model that reads more slack than the block could hide a miss at the
# chip, so only 2 ps of table rounding is allowed that way. Less slack
# costs margin only, and 8 ps covers the interpolation of the model's
# slew tables and the spread of the reset synchronizers' clocks.
MODEL_TOLERANCE ?= --optimism 2 --pessimism 8

model-check: $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/model_context_$(corner).txt)
	@mkdir -p $(VIEW_REPORTS)
	@status=0; for corner in $(VIEW_CORNERS); do \
	  python3 $(FLOW)/model_compare.py --corner $$corner $(MODEL_TOLERANCE) \
	    --block $(VIEW_WORK)/model_block_$$corner.txt --model $(VIEW_WORK)/model_context_$$corner.txt \
	    --result $(VIEW_REPORTS)/model_check_$$corner.txt || status=1; \
	done; exit $$status

# The bad case times the FF model in the SS context, as if the wrong
# corner's view had been handed over.
model-check-bad: $(VIEWS)/cxl_ingress_func_FF.lib $(MODEL_TOP) $(VIEW_WORK)/model_block_SS.txt $(MODEL_SCRIPTS)
	$(call model_context,$<,SS,$(VIEW_WORK)/model_context_bad.txt,$(VIEW_WORK)/model_context_bad.log)
	python3 $(FLOW)/model_compare.py --corner "SS with the FF model" $(MODEL_TOLERANCE) \
	  --block $(VIEW_WORK)/model_block_SS.txt --model $(VIEW_WORK)/model_context_bad.txt \
	  > $(VIEW_WORK)/model_bad.out; status=$$?; cat $(VIEW_WORK)/model_bad.out; \
	  [ $$status -ne 0 ] && grep -q '^FAIL  model check SS with the FF model' $(VIEW_WORK)/model_bad.out

# ------------------------------------------------------------------------------
# Clock and path reports on the final layout
# ------------------------------------------------------------------------------

view-reports:
	$(MAKE) --no-print-directory clock-report path-report REPORTS_DIR=$(VIEW_REPORTS) \
	  REPORT_RESULTS=$(VIEW_RESULTS) REPORT_DEF=$(FINAL_DEF) REPORT_NETLIST=$(VIEW_RESULTS)/6_final.v \
	  REPORT_SPEF=$(FINAL_SPEF) REPORT_THREADS=$(VIEW_THREADS) REPORT_OPENROAD=$(VIEW_TIMER)

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

# doc/pin_order.csv is committed; pin-table writes it again from a new layout.
pin-table:
	python3 $(FLOW)/pin_table.py $(FINAL_DEF) --write $(PIN_TABLE)

$(VIEWS)/pin_order.csv: $(FINAL_DEF) $(FLOW)/pin_table.py $(FLOW)/pin_shapes.py
	@mkdir -p $(VIEWS)
	python3 $(FLOW)/pin_table.py $(FINAL_DEF) --write $@

pin-check:
	python3 $(FLOW)/pin_table.py $(FINAL_DEF) --check $(PIN_TABLE)

# The bad DEF moves rx_data_i[0] up the west edge
PIN_BAD_DIR = $(BUILD)/pin_check_bad
pin-check-bad:
	@mkdir -p $(PIN_BAD_DIR)
	sed -f $(VIEW_CASES)/pin_moved.sed $(FINAL_DEF) > $(PIN_BAD_DIR)/6_final.def
	! cmp -s $(FINAL_DEF) $(PIN_BAD_DIR)/6_final.def
	python3 $(FLOW)/pin_table.py $(PIN_BAD_DIR)/6_final.def --check $(PIN_TABLE) > $(PIN_BAD_DIR)/check.out; \
	  status=$$?; cat $(PIN_BAD_DIR)/check.out; \
	  [ $$status -ne 0 ] && grep -q '^      rx_data_i\[0\] listed' $(PIN_BAD_DIR)/check.out

# ==============================================================================
# endpoints.mk  Failing endpoints of release 1.1 under the grade
# ==============================================================================

# The routed layouts and sign-off parasitics are read from ENDPOINTS_FROM,
# the build folder of a checkout that holds both releases.
ENDPOINTS_FROM     ?= $(BUILD)
ENDPOINTS_DIR      := $(BUILD)/grade_1600/endpoints
ENDPOINTS_SCRIPT   := $(FLOW)/grade_1600/endpoint_classes.tcl
ENDPOINTS_OPENROAD ?= openroad
ENDPOINTS_THREADS  ?= 2
ENDPOINTS_WALL     ?= 3600
ENDPOINTS_RUNS     := func_SS func_FF shift_SS shift_FF

RELEASE_1_1_DEF    ?= $(ENDPOINTS_FROM)/eco/layout/results/asap7/cxl_ingress/base/6_final.def
RELEASE_1_1_SPEF   ?= $(ENDPOINTS_FROM)/signoff/cxl_ingress-eco/parasitics
RELEASE_1_0_DEF    ?= $(ENDPOINTS_FROM)/layout/results/asap7/cxl_ingress/base/6_final.def
RELEASE_1_0_SPEF   ?= $(ENDPOINTS_FROM)/signoff/cxl_ingress/parasitics

# Setup slack that the 625 ps link period takes from a clk_lnk capture
RELEASE_1_0_MARGIN := 81.5

.PHONY: grade-endpoints grade-endpoints-1.0

# ------------------------------------------------------------------------------
# Layout copies
# ------------------------------------------------------------------------------

# The ECO's room unit reached the DEF with bare dividers in its flat names
# (u_iobuf_write/u_room/_149_), which the SPEF reader never matches, so the
# copy escapes every divider inside a name, as in the rest of the DEF.
$(ENDPOINTS_DIR)/release_1_1/6_final.def: $(RELEASE_1_1_DEF)
	@mkdir -p $(@D)
	sed '/^DIVIDERCHAR/!s#\([^\\ ]\)/#\1\\/#g' $< > $@.new && mv $@.new $@

$(ENDPOINTS_DIR)/release_1_0/6_final.def: $(RELEASE_1_0_DEF)
	@mkdir -p $(@D)
	sed '/^DIVIDERCHAR/!s#\([^\\ ]\)/#\1\\/#g' $< > $@.new && mv $@.new $@

$(ENDPOINTS_DIR)/release_1_1/%.spef: $(RELEASE_1_1_SPEF)/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(ENDPOINTS_DIR)/release_1_0/%.spef: $(RELEASE_1_0_SPEF)/%.spef
	@mkdir -p $(@D)
	cp $< $@

# The clock arc of the kit's ICG cells carries a condition on ENA and SE,
# which the timer reads as off once SE is held at 1 (scan_mode in shift).
# The copies drop that condition and keep the arc's tables.
ENDPOINTS_SEQ := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF,$(ENDPOINTS_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(ENDPOINTS_SEQ): $(ENDPOINTS_DIR)/liberty/%: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%
	@mkdir -p $(@D)
	sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@.new && mv $@.new $@

# ------------------------------------------------------------------------------
# OpenROAD runs, one mode and corner a session
# ------------------------------------------------------------------------------

# $(1) release folder, $(2) mode, $(3) corner, $(4) constraint file, $(5) margin
define endpoint_run
	@mkdir -p $(ENDPOINTS_DIR)/$(1)/$(2)_$(3)
	@log=$(ENDPOINTS_DIR)/$(1)/$(2)_$(3)/endpoints.log; start=$$(date +%s); \
	REPORT_CORNER=$(3) REPORT_MODE=$(2) REPORT_DEF=$(ENDPOINTS_DIR)/$(1)/6_final.def \
	REPORT_SPEF=$(ENDPOINTS_DIR)/$(1)/$(3).spef REPORT_SDC=$(4) REPORT_MARGIN=$(5) \
	REPORT_DIR=$(ENDPOINTS_DIR)/$(1)/$(2)_$(3) REPORT_SEQ_DIR=$(ENDPOINTS_DIR)/liberty \
	  timeout $(ENDPOINTS_WALL) $(ENDPOINTS_OPENROAD) -threads $(ENDPOINTS_THREADS) -exit -no_init \
	  $(ENDPOINTS_SCRIPT) > $$log 2>&1; status=$$?; \
	echo "$(1) $(2) $(3): exit $$status after $$(( $$(date +%s) - start )) s, log $$log"; \
	[ $$status -eq 0 ] && grep -q "^endpoints $(2) $(3): done$$" $$log || { tail -n 20 $$log; exit 1; }
endef

ENDPOINTS_1_1 := $(foreach run,$(ENDPOINTS_RUNS),$(ENDPOINTS_DIR)/release_1_1/$(run)/summary.txt)

$(ENDPOINTS_1_1): $(ENDPOINTS_DIR)/release_1_1/%/summary.txt: $(ENDPOINTS_DIR)/release_1_1/6_final.def \
    $(ENDPOINTS_DIR)/release_1_1/SS.spef $(ENDPOINTS_DIR)/release_1_1/FF.spef $(ENDPOINTS_SCRIPT) \
    $(ENDPOINTS_SEQ) $(REPO)/constraints/grade_1600/func.sdc $(REPO)/constraints/grade_1600/shift.sdc
	$(call endpoint_run,release_1_1,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(REPO)/constraints/grade_1600/$(word 1,$(subst _, ,$*)).sdc,0)

$(ENDPOINTS_DIR)/release_1_0/func_SS/summary.txt: $(ENDPOINTS_DIR)/release_1_0/6_final.def \
    $(ENDPOINTS_DIR)/release_1_0/SS.spef $(ENDPOINTS_SCRIPT) $(ENDPOINTS_SEQ) $(REPO)/constraints/func.sdc
	$(call endpoint_run,release_1_0,func,SS,$(REPO)/constraints/func.sdc,$(RELEASE_1_0_MARGIN))

# Two sessions of two threads each side by side: make -j 2 grade-endpoints
grade-endpoints: $(ENDPOINTS_1_1)
	@for run in $(ENDPOINTS_RUNS); do cat $(ENDPOINTS_DIR)/release_1_1/$$run/summary.txt; echo; done

grade-endpoints-1.0: $(ENDPOINTS_DIR)/release_1_0/func_SS/summary.txt
	@cat $<

# ------------------------------------------------------------------------------
# The grade's own layout
# ------------------------------------------------------------------------------

# Endpoints within GRADE_MARGIN ps of failing on the grade's routed block,
# with sign-off's parasitics of it, show which classes bind after closure.
GRADE_SPEF   ?= $(BUILD)/signoff/cxl_ingress_1600/parasitics
GRADE_MARGIN ?= 20
ENDPOINTS_GRADE := $(foreach run,$(ENDPOINTS_RUNS),$(ENDPOINTS_DIR)/grade/$(run)/summary.txt)

$(ENDPOINTS_DIR)/grade/6_final.def: $(GRADE_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(ENDPOINTS_DIR)/grade/%.spef: $(GRADE_SPEF)/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(ENDPOINTS_GRADE): $(ENDPOINTS_DIR)/grade/%/summary.txt: $(ENDPOINTS_DIR)/grade/6_final.def \
    $(ENDPOINTS_DIR)/grade/SS.spef $(ENDPOINTS_DIR)/grade/FF.spef $(ENDPOINTS_SCRIPT) \
    $(ENDPOINTS_SEQ) $(REPO)/constraints/grade_1600/func.sdc $(REPO)/constraints/grade_1600/shift.sdc
	$(call endpoint_run,grade,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(REPO)/constraints/grade_1600/$(word 1,$(subst _, ,$*)).sdc,$(GRADE_MARGIN))

.PHONY: grade-endpoints-grade
grade-endpoints-grade: $(ENDPOINTS_GRADE)
	@for run in $(ENDPOINTS_RUNS); do cat $(ENDPOINTS_DIR)/grade/$$run/summary.txt; echo; done

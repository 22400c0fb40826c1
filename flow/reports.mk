# ==============================================================================
# reports.mk  Project reports on the latest layout, with bad cases
# ==============================================================================

# These read the furthest layout stage as it stands and never start one. The
# DEF and netlist of that stage are written by the rules of the tools include.
REPORTS_DIR     ?= build/reports
REPORT_RESULTS  ?= build/layout/results/asap7/cxl_ingress/base
REPORT_STAGE    ?= $(firstword $(foreach stage,6_final 5_route 4_cts 3_place,$(if $(wildcard $(REPORT_RESULTS)/$(stage).odb),$(stage))))
REPORT_DEF      ?= $(REPORTS_DIR)/$(REPORT_STAGE).def
REPORT_NETLIST  ?= $(REPORTS_DIR)/$(REPORT_STAGE).v
REPORT_SPEF     ?= $(wildcard $(REPORT_RESULTS)/$(REPORT_STAGE).spef)
REPORT_SDC      ?= constraints/func.sdc
REPORT_CORNERS  ?= SS FF
REPORT_OPENROAD ?= openroad
REPORT_THREADS  ?= 4
REPORT_WALL     ?= 1800
REPORT_MACROS   ?= fakeregfile_128x64 fakeregfile_64x64
CASES           ?= tests/cases

.PHONY: report-views reports reports-bad slvt slvt-bad clock-report clock-report-bad path-report path-report-bad
reports: slvt clock-report path-report
reports-bad: slvt-bad clock-report-bad path-report-bad

report-views: $(REPORT_DEF) $(REPORT_NETLIST)
	@echo "layout stage $(REPORT_STAGE)$(if $(REPORT_SPEF),, without SPEF)"

# ------------------------------------------------------------------------------
# OpenROAD runs, one corner a session
# ------------------------------------------------------------------------------

# $(1) script, $(2) log stem, $(3) corners, $(4) constraint files. A corner
# passes only with exit status 0 and its own pass line.
define openroad_report
	@mkdir -p $(REPORTS_DIR)
	@failed=0; for corner in $(3); do \
	  log=$(REPORTS_DIR)/$(2)_$$corner.log; start=$$(date +%s); \
	  REPORT_CORNER=$$corner REPORT_DEF=$(REPORT_DEF) REPORT_SPEF="$(REPORT_SPEF)" \
	  REPORT_SDC="$(4)" REPORT_DIR=$(REPORTS_DIR) \
	    timeout $(REPORT_WALL) $(REPORT_OPENROAD) -threads $(REPORT_THREADS) -exit -no_init \
	    $(FLOW)/$(1) > $$log 2>&1; status=$$?; \
	  if grep -q '^parasitics:' $$log; then sed -n '/^parasitics:/,$$p' $$log; else tail -n 20 $$log; fi; \
	  echo "$$corner: exit $$status after $$(( $$(date +%s) - start )) s, log $$log"; \
	  [ $$status -eq 0 ] && grep -q ": PASS$$" $$log || failed=1; \
	done; exit $$failed
endef

# ------------------------------------------------------------------------------
# Threshold mix
# ------------------------------------------------------------------------------

slvt: report-views
	python3 $(FLOW)/vt_share.py $(REPORT_NETLIST) $(addprefix --macro ,$(REPORT_MACROS))

slvt-bad: report-views
	@mkdir -p $(REPORTS_DIR)/slvt_bad
	sed -f $(CASES)/slvt_bad.sed $(REPORT_NETLIST) > $(REPORTS_DIR)/slvt_bad/netlist.v
	python3 $(FLOW)/vt_share.py $(REPORTS_DIR)/slvt_bad/netlist.v $(addprefix --macro ,$(REPORT_MACROS)) \
	  > $(REPORTS_DIR)/slvt_bad/vt_share.log; status=$$?; cat $(REPORTS_DIR)/slvt_bad/vt_share.log; \
	  [ $$status -ne 0 ] && grep -q '^FAIL  SLVT share' $(REPORTS_DIR)/slvt_bad/vt_share.log

# ------------------------------------------------------------------------------
# Clock skew and insertion delay
# ------------------------------------------------------------------------------

clock-report: report-views
	$(call openroad_report,clock_report.tcl,clock,$(REPORT_CORNERS),$(REPORT_SDC))

# A late derate on the io clock gate stands for a slow branch of the tree
clock-report-bad: report-views
	! $(MAKE) --no-print-directory clock-report REPORT_CORNERS=SS REPORTS_DIR=$(REPORTS_DIR)/clock_bad \
	  REPORT_DEF=$(REPORT_DEF) REPORT_NETLIST=$(REPORT_NETLIST) \
	  REPORT_SDC="$(REPORT_SDC) $(CASES)/clock_bad.sdc" > $(REPORTS_DIR)/clock_bad.out 2>&1 \
	  || { cat $(REPORTS_DIR)/clock_bad.out; exit 1; }
	cat $(REPORTS_DIR)/clock_bad.out
	grep -q '^clock report SS: FAIL' $(REPORTS_DIR)/clock_bad.out

# ------------------------------------------------------------------------------
# Timed paths per clock pair and multicycle enables
# ------------------------------------------------------------------------------

path-report: report-views
	$(call openroad_report,path_report.tcl,path,$(REPORT_CORNERS),$(REPORT_SDC))

# The bad run leaves lnk_busy_o without output delays and adds a multicycle
# path with no recorded enable; both must be reported.
path-report-bad: report-views
	@mkdir -p $(REPORTS_DIR)/path_bad
	sed -f $(CASES)/unconstrained_bad.sed $(REPORT_SDC) > $(REPORTS_DIR)/path_bad/unconstrained.sdc
	! cmp -s $(REPORT_SDC) $(REPORTS_DIR)/path_bad/unconstrained.sdc
	! $(MAKE) --no-print-directory path-report REPORT_CORNERS=SS REPORTS_DIR=$(REPORTS_DIR)/path_bad \
	  REPORT_DEF=$(REPORT_DEF) REPORT_NETLIST=$(REPORT_NETLIST) \
	  REPORT_SDC="$(REPORTS_DIR)/path_bad/unconstrained.sdc $(CASES)/multicycle_bad.sdc" > $(REPORTS_DIR)/path_bad.out 2>&1 \
	  || { cat $(REPORTS_DIR)/path_bad.out; exit 1; }
	cat $(REPORTS_DIR)/path_bad.out
	grep -q 'FAIL  no recorded enable' $(REPORTS_DIR)/path_bad.out
	grep -q 'FAIL  lnk_busy_o\[0\] has no timing check' $(REPORTS_DIR)/path_bad.out

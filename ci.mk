# ==============================================================================
# ci.mk  Continuous integration sequence
# ==============================================================================

SIGNOFF_CONFIG ?= signoff/cxl_ingress.toml
CI_OUT         ?= build/ci
CI_FRONT       ?= lock,design,bench,mutants,coverage
CI_STEPS       ?= tools front synth layout early final equiv floorplan pins
FLOORPLAN_CHECK = $(firstword $(wildcard flow/check_floorplan.*))

# The grade's steps need nothing of the 1.41 GHz layout's, so they run in
# a second lane beside them, with its output kept in its own log until the
# end. The grade shares its sources and bench with the 1.41 GHz block,
# whose front steps check them once for both.
CI_GRADE_STEPS ?= grade-layout grade-early grade-final grade-equiv grade-floorplan grade-pins
CI_GRADE_LOG    = $(CI_OUT)/grade_lane.log

# Two sign-off runs can meet, one from each lane, so each takes about half
# of the machine's cores. With every core each, two routing checks at once
# ran out of memory.
CI_SIGNOFF_CORES ?= 7

# A run on a final layout (slack at every mode and corner, routing,
# equivalence, rtl) held about 9 GB in the command's own process, and each
# of its 7 timers about 2.4 GB. Two of them at once, one from each lane, ran
# out of memory on a 47 GB machine, so they take this lock in turn; the
# other lane's layout, front and early steps go on meanwhile.
CI_FINAL_LOCK    = $(abspath $(CI_OUT))/final.lock
CI_FINAL_SIGNOFF = mkdir -p $(CI_OUT) && flock $(CI_FINAL_LOCK) signoff run -j $(CI_SIGNOFF_CORES)

# Each step runs even where an earlier one failed, so that one run shows
# every fault; the last line counts them.
# $(1) steps
define ci_lane
	@passed=0; failed=0; \
	for step in $(1); do \
	  echo "=== ci-$$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== ci-$$step FAILED"; fi; \
	  echo "=== ci-$$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci lane: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: ci ci-lane ci-grade-lane $(addprefix ci-,$(CI_STEPS) $(CI_GRADE_STEPS))
ci:
	@mkdir -p $(CI_OUT)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-grade-lane > $(CI_GRADE_LOG) 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory ci-lane; main_status=$$?; \
	wait $$grade; grade_status=$$?; \
	echo "=== grade lane, from $(CI_GRADE_LOG)"; cat $(CI_GRADE_LOG); \
	echo "ci: 1.41 GHz lane exit $$main_status, grade lane exit $$grade_status, $$(( $$(date +%s) - start )) s"; \
	test $$main_status -eq 0 -a $$grade_status -eq 0

ci-lane:
	$(call ci_lane,$(CI_STEPS))

ci-grade-lane:
	$(call ci_lane,$(CI_GRADE_STEPS))

# ------------------------------------------------------------------------------
# Tools, sources and testbench
# ------------------------------------------------------------------------------

ci-tools:
	$(MAKE) --no-print-directory tools-check

ci-front:
	$(MAKE) --no-print-directory source
	signoff run -j $(CI_SIGNOFF_CORES) $(SIGNOFF_CONFIG) --only $(CI_FRONT) --out $(CI_OUT)/front

# ------------------------------------------------------------------------------
# Synthesis and layout
# ------------------------------------------------------------------------------

ci-synth:
	$(MAKE) --no-print-directory synth

# The flow at full size through detailed routing, the final database and GDS
ci-layout:
	$(MAKE) --no-print-directory place cts grt route final gds
	test -s $(LAYOUT_RESULTS)/6_final.def

# ------------------------------------------------------------------------------
# Sign-off on the layout
# ------------------------------------------------------------------------------

ci-early:
	$(MAKE) --no-print-directory placed-def
	signoff run -j $(CI_SIGNOFF_CORES) $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_OUT)/early

# Placement, macros, supply connections, router violations and opens, and
# slack in both modes. A miss passes only as a row of signoff/pending.
ci-final:
	$(CI_FINAL_SIGNOFF) $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,slack --out $(CI_OUT)/final

# ------------------------------------------------------------------------------
# Equivalence, floorplan and pin order
# ------------------------------------------------------------------------------

ci-equiv:
	$(MAKE) --no-print-directory last-netlist
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LAST_NETLIST) EQUIV_NAME=layout \
	  EQUIV_HOLD=scan_en EQUIV_REMOVE=scan_out

# The check must pass on the placed design and reject the bad case.
ci-floorplan:
	$(MAKE) --no-print-directory check check-bad

# The committed pin table must match the pins of the layout, from which the
# views are written, and reject a moved pin.
ci-pins:
	$(MAKE) --no-print-directory pin-check pin-check-bad

# ------------------------------------------------------------------------------
# The 1.6 GHz grade
# ------------------------------------------------------------------------------

CI_GRADE_CONFIG ?= signoff/cxl_ingress_1600.toml

# The grade's synthesis and flow at full size through detailed routing
ci-grade-layout:
	$(MAKE) --no-print-directory grade-synth grade-gds
	test -s $(GRADE_RESULTS)/6_final.def

ci-grade-early:
	$(MAKE) --no-print-directory placed-def $(GRADE_CHECK_VARS) PLACED_DEF=$(GRADE_LAYOUT)/placed.def
	signoff run -j $(CI_SIGNOFF_CORES) $(CI_GRADE_CONFIG) --early $(GRADE_LAYOUT)/placed.def --out $(CI_OUT)/grade_early

# The frozen outline and pins are compared with the 1.41 GHz layout's final
# DEF in the full sign-off. Here the pin table stands in for them, so that
# this lane waits for nothing of the other lane's.
ci-grade-final:
	$(CI_FINAL_SIGNOFF) $(CI_GRADE_CONFIG) --only placement,macros,grid,routing,slack --out $(CI_OUT)/grade_final

ci-grade-equiv:
	$(MAKE) --no-print-directory grade-equiv

ci-grade-floorplan:
	$(MAKE) --no-print-directory grade-check grade-check-bad

ci-grade-pins:
	$(MAKE) --no-print-directory pin-check pin-check-bad $(GRADE_VIEW_VARS)

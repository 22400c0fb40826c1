# ==============================================================================
# ci.mk  Continuous integration sequence
# ==============================================================================

SIGNOFF_CONFIG ?= signoff/cxl_ingress.toml
CI_OUT         ?= build/ci
CI_FRONT       ?= lock,design,bench,mutants,coverage
CI_STEPS       ?= tools front synth layout early final equiv floorplan \
                  eco-front eco-layout eco-final eco-equiv pins \
                  eco2-layout eco2-final eco2-equiv eco2-floorplan
CI_ECO_CONFIG  ?= signoff/cxl_ingress_eco.toml
FLOORPLAN_CHECK = $(firstword $(wildcard flow/check_floorplan.*))

# The grade's steps need nothing of 1.0's or the ECO's, so they run in a
# second lane beside them, with its output kept in its own log until the
# end. The grade shares its sources and bench with the ECO, whose front
# steps check them once for both. Release 1.3's ECOs follow their starts
# in each lane, and the front steps of release 1.3's sources go in the
# grade's lane, which is the shorter.
CI_GRADE_STEPS ?= grade-layout grade-early grade-final grade-equiv grade-floorplan grade-pins \
                  eco2-front grade-eco-layout grade-eco-final grade-eco-equiv grade-eco-floorplan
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
	echo "ci: 1.0 and ECO lane exit $$main_status, grade lane exit $$grade_status, $$(( $$(date +%s) - start )) s"; \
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

# The committed pin table must match the pins of the ECO layout, from which
# the views are written, and reject a moved pin.
ci-pins:
	$(MAKE) --no-print-directory pin-check pin-check-bad

# ------------------------------------------------------------------------------
# Release 1.1: the ECO on the 1.0 database
# ------------------------------------------------------------------------------

# The patched RTL and bench under the ECO's configuration
ci-eco-front:
	$(MAKE) --no-print-directory eco-src
	signoff run -j $(CI_SIGNOFF_CORES) $(CI_ECO_CONFIG) --only $(CI_FRONT) --out $(CI_OUT)/eco_front

ci-eco-layout:
	$(MAKE) --no-print-directory eco-gds
	test -s $(ECO_RESULTS)/6_final.def

# As for 1.0, no cell of 1.0 moved or removed, and the routed netlist
# against its synthesized netlist and the patched RTL
ci-eco-final:
	$(CI_FINAL_SIGNOFF) $(CI_ECO_CONFIG) --only placement,macros,grid,routing,slack,frozen,equiv,rtl --out $(CI_OUT)/eco_final

ci-eco-equiv:
	$(MAKE) --no-print-directory eco-equiv

# ------------------------------------------------------------------------------
# Release 1.2: the 1.6 GHz grade
# ------------------------------------------------------------------------------

CI_GRADE_CONFIG ?= signoff/cxl_ingress_1600.toml

# The grade's synthesis and flow at full size through detailed routing
ci-grade-layout:
	$(MAKE) --no-print-directory grade-synth grade-gds
	test -s $(GRADE_RESULTS)/6_final.def

ci-grade-early:
	$(MAKE) --no-print-directory placed-def $(GRADE_CHECK_VARS) PLACED_DEF=$(GRADE_LAYOUT)/placed.def
	signoff run -j $(CI_SIGNOFF_CORES) $(CI_GRADE_CONFIG) --early $(GRADE_LAYOUT)/placed.def --out $(CI_OUT)/grade_early

# The frozen outline and pins are compared with 1.0's final DEF in the
# full sign-off. Here the pin table stands in for them, so that this lane
# waits for nothing of 1.0's.
ci-grade-final:
	$(CI_FINAL_SIGNOFF) $(CI_GRADE_CONFIG) --only placement,macros,grid,routing,slack --out $(CI_OUT)/grade_final

ci-grade-equiv:
	$(MAKE) --no-print-directory grade-equiv

ci-grade-floorplan:
	$(MAKE) --no-print-directory grade-check grade-check-bad

ci-grade-pins:
	$(MAKE) --no-print-directory pin-check pin-check-bad $(GRADE_VIEW_VARS)

# ------------------------------------------------------------------------------
# Release 1.3: the ECOs on the 1.1 and 1.2 databases
# ------------------------------------------------------------------------------

CI_ECO2_CONFIG      ?= signoff/cxl_ingress_eco2.toml
CI_GRADE_ECO_CONFIG ?= signoff/cxl_ingress_1600_eco.toml

# Release 1.3's RTL and both bench patches
ci-eco2-front:
	$(MAKE) --no-print-directory eco2-src
	signoff run -j $(CI_SIGNOFF_CORES) $(CI_ECO2_CONFIG) --only $(CI_FRONT) --out $(CI_OUT)/eco2_front

ci-eco2-layout:
	$(MAKE) --no-print-directory eco2-gds
	test -s $(ECO2_DIR)/layout/results/asap7/cxl_ingress/base/6_final.def

# No cell of the start moved, the removed cells within their goal, and the
# routed netlist against its reference and release 1.3's RTL
ci-eco2-final:
	$(CI_FINAL_SIGNOFF) $(CI_ECO2_CONFIG) --only placement,macros,grid,routing,slack,frozen,equiv,rtl --out $(CI_OUT)/eco2_final

ci-eco2-equiv:
	$(MAKE) --no-print-directory eco2-equiv

ci-eco2-floorplan:
	$(MAKE) --no-print-directory eco2-floorplan

ci-grade-eco-layout:
	$(MAKE) --no-print-directory grade-eco-gds
	test -s $(GRADE_ECO_DIR)/layout/results/asap7/cxl_ingress/base/6_final.def

ci-grade-eco-final:
	$(CI_FINAL_SIGNOFF) $(CI_GRADE_ECO_CONFIG) --only placement,macros,grid,routing,slack,frozen,equiv,rtl --out $(CI_OUT)/grade_eco_final

ci-grade-eco-equiv:
	$(MAKE) --no-print-directory grade-eco-equiv

ci-grade-eco-floorplan:
	$(MAKE) --no-print-directory grade-eco-floorplan

# ==============================================================================
# ci.mk  Continuous integration sequence
# ==============================================================================

SIGNOFF_CONFIG ?= signoff/cxl_ingress.toml
CI_OUT         ?= build/ci
CI_FRONT       ?= lock,design,bench,mutants,coverage
CI_STEPS       ?= tools front synth layout early final equiv floorplan \
                  eco-front eco-layout eco-final eco-equiv pins
CI_ECO_CONFIG  ?= signoff/cxl_ingress_eco.toml
FLOORPLAN_CHECK = $(firstword $(wildcard flow/check_floorplan.*))

# Each step runs even where an earlier one failed, so that one run shows
# every fault; the last line counts them.
.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== ci-$$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== ci-$$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Tools, sources and testbench
# ------------------------------------------------------------------------------

ci-tools:
	$(MAKE) --no-print-directory tools-check

ci-front:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FRONT) --out $(CI_OUT)/front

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
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_OUT)/early

# Placement, macros, supply connections, router violations and opens, and
# slack in both modes. A miss passes only as a row of signoff/pending.
ci-final:
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,slack --out $(CI_OUT)/final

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
	signoff run $(CI_ECO_CONFIG) --only $(CI_FRONT) --out $(CI_OUT)/eco_front

ci-eco-layout:
	$(MAKE) --no-print-directory eco-gds
	test -s $(ECO_RESULTS)/6_final.def

# As for 1.0, no cell of 1.0 moved or removed, and the routed netlist
# against its synthesized netlist and the patched RTL
ci-eco-final:
	signoff run $(CI_ECO_CONFIG) --only placement,macros,grid,routing,slack,frozen,equiv,rtl --out $(CI_OUT)/eco_final

ci-eco-equiv:
	$(MAKE) --no-print-directory eco-equiv

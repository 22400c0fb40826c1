# ==============================================================================
# seeds.mk  Seed regression of the bench, outside continuous integration
# ==============================================================================

SEEDS_DIR   ?= $(BUILD)/seeds
SEEDS_JOBS  ?= 8
SEEDS_CRC   ?= 1000
SEEDS_OTHER ?= 200
SEEDS_FAULT ?= 116 147 254 479 494 525 679 735 937
SEEDS_TB    ?= $(ECO_SRC)/tb
ECO_SRC     ?= $(BUILD)/eco/src
SEEDS_RUN    = SEEDS_JOBS=$(SEEDS_JOBS) SEEDS_CRC=$(SEEDS_CRC) SEEDS_OTHER=$(SEEDS_OTHER) \
               FLOW_HOME=$(FLOW_HOME) $(REPO)/tests/run_seeds.sh

.PHONY: seeds-1.0 seeds-1.0-bench seeds-eco seeds-netlist

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

# Release 1.0 as it stands
seeds-1.0:
	$(SEEDS_RUN) $(SEEDS_DIR)/1.0 $(REPO)/rtl $(REPO)/tb

# The RTL of 1.0 under the patched bench, which shows what 1.0 fails
seeds-1.0-bench: eco-src
	$(SEEDS_RUN) $(SEEDS_DIR)/1.0_bench $(REPO)/rtl $(ECO_SRC)/tb

# The patched copy of the sources
seeds-eco: eco-src
	$(SEEDS_RUN) $(SEEDS_DIR)/eco $(ECO_SRC)/rtl $(ECO_SRC)/tb

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# The CRC run at the seeds that lost an io entry in 1.0, and the directed
# run, on a gate-level netlist with the kit's cell models. The build takes
# about 20 minutes.
seeds-netlist: eco-src
	@test -s "$(NETLIST)" || { echo "seeds-netlist: NETLIST=$(NETLIST) is missing"; exit 1; }
	NETLIST=$(abspath $(NETLIST)) SEEDS_LIST="$(SEEDS_FAULT)" $(SEEDS_RUN) \
	  $(SEEDS_DIR)/netlist $(ECO_SRC)/rtl $(SEEDS_TB) crc iofull

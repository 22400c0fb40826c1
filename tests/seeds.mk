# ==============================================================================
# seeds.mk  Seed regression of the bench, outside continuous integration
# ==============================================================================

# Every run takes 2,000 seeds from 30001, and the seeds below 30001 at which
# release 1.1 refused a clean io flit are added to each.
SEEDS_DIR   ?= $(BUILD)/seeds
SEEDS_JOBS  ?= 8
SEEDS_BUILD_JOBS ?= 4
SEEDS_FIRST ?= 30001
SEEDS_CRC   ?= 2000
SEEDS_OTHER ?= 2000
SEEDS_EXTRA ?= 20095 20133 20145 20218 20260
SEEDS_REFUSED ?= 20095 20133 20145 20218 20260 30029 30123 30436 30479 30666 30667 30687 30709 30733 \
                 30751 30789 30958 31151 31213 31280 31451 31459
SEEDS_NETLIST_NAME ?= layout
SEEDS_RUN    = SEEDS_JOBS=$(SEEDS_JOBS) SEEDS_BUILD_JOBS=$(SEEDS_BUILD_JOBS) SEEDS_FIRST=$(SEEDS_FIRST) SEEDS_CRC=$(SEEDS_CRC) \
               SEEDS_OTHER=$(SEEDS_OTHER) SEEDS_EXTRA="$(SEEDS_EXTRA)" \
               FLOW_HOME=$(FLOW_HOME) $(REPO)/tests/run_seeds.sh

# Runs of the bench with its four patches. The directed sequences of
# releases 1.4 and 1.5 run inside replay, linkdown, config and resets.
SEEDS_RUNS := workload crc replay linkdown config backpressure pidswap resets resetmin masterup mixed drain \
              iofull ioroom

.PHONY: seeds seeds-netlist

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

seeds: source
	$(SEEDS_RUN) $(SEEDS_DIR)/rtl $(SOURCE_DIR)/rtl $(SOURCE_DIR)/tb $(SEEDS_RUNS)

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# The backpressure run at the seeds that release 1.1 refused, and the
# directed runs, on a routed netlist (NETLIST). The build takes about
# 20 minutes and 12 to 14 GB.
seeds-netlist: source
	@test -s "$(NETLIST)" || { echo "seeds-netlist: NETLIST=$(NETLIST) is missing"; exit 1; }
	NETLIST=$(abspath $(NETLIST)) SEEDS_LIST="$(SEEDS_REFUSED)" $(SEEDS_RUN) \
	  $(SEEDS_DIR)/netlist_$(SEEDS_NETLIST_NAME) $(SOURCE_DIR)/rtl $(SOURCE_DIR)/tb \
	  backpressure iofull ioroom

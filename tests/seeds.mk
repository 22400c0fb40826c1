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
SEEDS_FAULT ?= 116 147 254 479 494 525 679 735 937
SEEDS_REFUSED ?= 20095 20133 20145 20218 20260 30029 30123 30436 30479 30666 30667 30687 30709 30733 \
                 30751 30789 30958 31151 31213 31280 31451 31459
SEEDS_TB    ?= $(ECO_SRC)/tb
SEEDS_NETLIST_NAME ?= eco2
ECO_SRC     ?= $(BUILD)/eco/src
SEEDS_RUN    = SEEDS_JOBS=$(SEEDS_JOBS) SEEDS_BUILD_JOBS=$(SEEDS_BUILD_JOBS) SEEDS_FIRST=$(SEEDS_FIRST) SEEDS_CRC=$(SEEDS_CRC) \
               SEEDS_OTHER=$(SEEDS_OTHER) SEEDS_EXTRA="$(SEEDS_EXTRA)" \
               FLOW_HOME=$(FLOW_HOME) $(REPO)/tests/run_seeds.sh

# Runs of each bench: 1.1's patch adds iofull, 1.3's adds ioroom
SEEDS_RUNS     := workload crc replay linkdown config backpressure pidswap resets resetmin masterup mixed drain
SEEDS_RUNS_1_1 := $(SEEDS_RUNS) iofull
SEEDS_RUNS_1_3 := $(SEEDS_RUNS_1_1) ioroom

.PHONY: seeds-1.0 seeds-1.0-bench seeds-eco seeds-eco-bench2 seeds-eco2 seeds-netlist seeds-netlist-eco2

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

# Release 1.0 as it stands
seeds-1.0:
	$(SEEDS_RUN) $(SEEDS_DIR)/1.0 $(REPO)/rtl $(REPO)/tb $(SEEDS_RUNS)

# The RTL of 1.0 under the patched bench, which shows what 1.0 fails
seeds-1.0-bench: eco-src
	$(SEEDS_RUN) $(SEEDS_DIR)/1.0_bench $(REPO)/rtl $(ECO_SRC)/tb $(SEEDS_RUNS_1_1)

# Release 1.1's sources
seeds-eco: eco-src
	$(SEEDS_RUN) $(SEEDS_DIR)/eco $(ECO_SRC)/rtl $(ECO_SRC)/tb $(SEEDS_RUNS_1_1)

# Release 1.1's RTL under release 1.3's bench, which shows what 1.1 fails
seeds-eco-bench2: eco-src eco2-src
	$(SEEDS_RUN) $(SEEDS_DIR)/eco_bench2 $(ECO_SRC)/rtl $(ECO2_SRC)/tb $(SEEDS_RUNS_1_3)

# Release 1.3's sources
seeds-eco2: eco2-src
	$(SEEDS_RUN) $(SEEDS_DIR)/eco2 $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(SEEDS_RUNS_1_3)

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

# The backpressure run at the seeds that release 1.1 refused, and the
# directed runs, on a routed netlist of release 1.3 (NETLIST)
seeds-netlist-eco2: eco2-src
	@test -s "$(NETLIST)" || { echo "seeds-netlist-eco2: NETLIST=$(NETLIST) is missing"; exit 1; }
	NETLIST=$(abspath $(NETLIST)) SEEDS_LIST="$(SEEDS_REFUSED)" $(SEEDS_RUN) \
	  $(SEEDS_DIR)/netlist_$(SEEDS_NETLIST_NAME) $(ECO2_SRC)/rtl $(ECO2_SRC)/tb \
	  backpressure iofull ioroom

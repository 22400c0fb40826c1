# ============================================================================
# Makefile  Protocol model runs with rumur
# ============================================================================

BUILD   ?= /var/cache/cxl_ingress/build
OUT     := $(BUILD)/model
THREADS ?= 8
MODELS  := link_messages flit_pipeline

.PHONY: model counterexamples clean

# Models as specified
model: $(addprefix $(OUT)/,$(addsuffix .log,$(MODELS)))

$(OUT)/%.log: %.m
	mkdir -p $(OUT)
	rumur --threads $(THREADS) --output $(OUT)/$*.c $<
	cc -O2 -mcx16 -o $(OUT)/$* $(OUT)/$*.c -lpthread
	cd $(OUT) && ./$* > $*.run; status=$$?; tail -4 $*.run; \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $*.run; then mv $*.run $*.log; else exit 1; fi

# Four banks need a smaller allotment and no core reset to stay small
FOUR_BANKS := s/^[[:space:]]*BANKS[[:space:]]*:[[:space:]]*2/BANKS:4/,s/ALLOT[[:space:]]*:[[:space:]]*PLACES[[:space:]]*[/][[:space:]]*ENTRIES/ALLOT:2/,s/CORE_RESETS[[:space:]]*:[[:space:]]*1/CORE_RESETS:0/

# Choices that break a property; every run here must fail
VARIANTS := \
  link_messages:clear_at_drop:s/CLEAR_AT_UP[[:space:]]*:[[:space:]]*true/CLEAR_AT_UP:false/ \
  link_messages:reset_silent:s/RESET_TELLS_LINK[[:space:]]*:[[:space:]]*true/RESET_TELLS_LINK:false/ \
  link_messages:raise_early:s/HOLDS_LOW[[:space:]]*:[[:space:]]*true/HOLDS_LOW:false/ \
  flit_pipeline:commit_to_t:s/COMMIT_TO_T[[:space:]]*:[[:space:]]*false/COMMIT_TO_T:true/ \
  flit_pipeline:four_banks_restart:$(FOUR_BANKS) \
  flit_pipeline:four_banks_skip:$(FOUR_BANKS),s/DRAIN_POLICY[[:space:]]*:[[:space:]]*0/DRAIN_POLICY:1/

counterexamples:
	mkdir -p $(OUT)/variants
	@for v in $(VARIANTS); do \
	  model=$${v%%:*}; rest=$${v#*:}; name=$${rest%%:*}; edit=$$(echo "$${rest#*:}" | tr ',' ';'); \
	  sed -e "$$edit" $$model.m > $(OUT)/variants/$$name.m || exit 1; \
	  rumur --threads $(THREADS) --output $(OUT)/variants/$$name.c $(OUT)/variants/$$name.m > /dev/null || exit 1; \
	  cc -O2 -mcx16 -o $(OUT)/variants/$$name $(OUT)/variants/$$name.c -lpthread || exit 1; \
	  if (cd $(OUT)/variants && ./$$name > $$name.log); then echo "$$name: no counterexample"; exit 1; fi; \
	  echo "$$name: $$(grep -A2 'error trace for' $(OUT)/variants/$$name.log | sed -n 3p | tr -s '\t ' ' ')"; \
	done

clean:
	rm -rf $(OUT)

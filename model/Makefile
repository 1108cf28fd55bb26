BUILD ?= ../build/model
RUMUR ?= rumur
THREADS ?= 4
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16
TIME_LIMIT ?= 300

MODELS := ptw_messages ptw_pipeline

.PHONY: model plan-variants clean

model: $(MODELS:%=$(BUILD)/%)
	@for name in $(MODELS); do \
	  echo "== $$name"; \
	  start=$$(date +%s); \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s); \
	  grep -A2 'State Space Explored' $(BUILD)/$$name.log | tail -1; \
	  echo "   wall $$((end - start)) s, exit $$status"; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$$name.log; then \
	    grep -A2 'error trace for' $(BUILD)/$$name.log | tail -1; \
	    echo "FAIL $$name (log in $(BUILD)/$$name.log)"; \
	    exit 1; \
	  fi; \
	done
	@echo "MODEL PASS"

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# each switch set to false must give one of the listed failures (+ separates
# them), since the verifier's threads may reach either first
VARIANTS := \
  ptw_messages:FIX_FILTER_CLEAR:filter_names_only_cached_lines \
  ptw_messages:FIX_FILTER_CLEAR,CHECK_EXACT_FILTER:stale_copy_live_at_the_ack \
  ptw_messages:FIX_INSTALL_DROP:line_valid_in_one_way_at_most \
  ptw_messages:FIX_INSTALL_DROP,FIX_FOLLOW_AFTER_INSTALL:line_valid_in_one_way_at_most \
  ptw_pipeline:FIX_INSTALL_SNOOP_WINDOW:stale_copy_live_at_the_ack \
  ptw_pipeline:FIX_HIT_REPEAT:deadlock \
  ptw_pipeline:FIX_FILL_BYPASS:returns_another_line+stale_copy_live_at_the_ack \
  ptw_pipeline:FIX_FILTER_WRITE_WINDOW:every_cached_line_is_in_the_filter

plan-variants:
	@mkdir -p $(BUILD)/variants
	@for variant in $(VARIANTS); do \
	  model=$${variant%%:*}; \
	  rest=$${variant#*:}; \
	  switches=$${rest%%:*}; \
	  expected=$$(echo "$${rest#*:}" | tr '_+' ' |'); \
	  name=$$model-$$(echo $$switches | tr ',A-Z' '-a-z'); \
	  cp $$model.m $(BUILD)/variants/$$name.m; \
	  for switch in $$(echo $$switches | tr , ' '); do \
	    sed -i "s/^  $$switch: true;/  $$switch: false;/" $(BUILD)/variants/$$name.m; \
	  done; \
	  $(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/variants/$$name.c $(BUILD)/variants/$$name.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(BUILD)/variants/$$name $(BUILD)/variants/$$name.c -lpthread || exit 1; \
	  timeout $(TIME_LIMIT) $(BUILD)/variants/$$name > $(BUILD)/variants/$$name.log 2>&1; \
	  if grep -A2 'error trace for' $(BUILD)/variants/$$name.log | grep -qE "$$expected"; then \
	    echo "fails as expected: $$name ($$expected)"; \
	  else \
	    echo "FAIL $$name: expected '$$expected'"; \
	    exit 1; \
	  fi; \
	done
	@echo "VARIANTS PASS"

clean:
	rm -rf $(BUILD)

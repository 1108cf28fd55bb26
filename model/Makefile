BUILD ?= ../build/model
RUMUR ?= rumur
THREADS ?= 4
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16
TIME_LIMIT ?= 300

# a run is a model with some of its constants changed (NAME=value, + between
# them, - for none); the pipeline is checked in two configurations, because
# followers and faults together run past the time limit
RUNS := \
  messages:ptw_messages:- \
  pipeline_follow:ptw_pipeline:MISS_BUDGET=3 \
  pipeline_faults:ptw_pipeline:FOLLOWERS=false+BUS_ERRORS=true+NOT_PRESENT_FAULTS=true

# each variant switches fixes off, or a check on, and must give one of the
# listed failures (/ separates them), since the verifier's threads may reach
# either first
VARIANTS := \
  ptw_messages:FIX_FILTER_CLEAR=false:filter_names_only_cached_lines \
  ptw_messages:FIX_FILTER_CLEAR=false+CHECK_EXACT_FILTER=false:stale_copy_live_at_the_ack \
  ptw_messages:FIX_INSTALL_DROP=false:line_valid_in_one_way_at_most \
  ptw_messages:FIX_INSTALL_DROP=false+FIX_FOLLOW_AFTER_INSTALL=false:line_valid_in_one_way_at_most \
  ptw_messages:FIX_ORPHAN_INSTALL=false:follower_released_by_an_install_of_an_earlier_walk \
  ptw_pipeline:FIX_HIT_REPEAT=false:lookup_returns_another_line \
  ptw_pipeline:FIX_ROOM_HELD=false:completion_refused_at_L4 \
  ptw_pipeline:FIX_INSTALL_SNOOP_WINDOW=false:stale_copy_live_at_the_ack \
  ptw_pipeline:FIX_FILTER_WRITE_WINDOW=false:stale_copy_live_at_the_ack/every_cached_line_is_in_the_filter \
  ptw_pipeline:FIX_ORPHAN_INSTALL=false:follower_released_by_an_install_of_an_earlier_walk \
  ptw_pipeline:FIX_INSTALL_WAIT=false:no_read_of_a_line_being_installed \
  ptw_pipeline:CHECK_AR_AGAINST_INSTALL=true:AR_of_a_line_being_installed

.PHONY: model plan-variants clean

# copy of a model with constants changed: $(call configure,model,settings,copy)
configure = cp $(1).m $(3).m; \
  for setting in $$(echo $(2) | tr '+' ' '); do \
    [ "$$setting" = - ] && continue; \
    sed -i "s/^  $${setting%%=*}: [a-z0-9]*;/  $${setting%%=*}: $${setting\#*=};/" $(3).m; \
    grep -q "^  $${setting%%=*}: $${setting\#*=};" $(3).m || { echo "no constant $$setting"; exit 1; }; \
  done; \
  $(RUMUR) --quiet --threads $(THREADS) --output $(3).c $(3).m || exit 1; \
  $(MODEL_CC) $(MODEL_CFLAGS) -o $(3) $(3).c -lpthread || exit 1

model:
	@mkdir -p $(BUILD)/runs
	@for run in $(RUNS); do \
	  name=$${run%%:*}; \
	  rest=$${run#*:}; \
	  model=$${rest%%:*}; \
	  settings=$${rest#*:}; \
	  copy=$(BUILD)/runs/$$name; \
	  $(call configure,$$model,$$settings,$$copy); \
	  echo "== $$name"; \
	  start=$$(date +%s); \
	  timeout $(TIME_LIMIT) $$copy > $$copy.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s); \
	  grep -A2 'State Space Explored' $$copy.log | tail -1; \
	  echo "   wall $$((end - start)) s, exit $$status"; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$copy.log; then \
	    grep -A2 'error trace for' $$copy.log | tail -1; \
	    echo "FAIL $$name (log in $$copy.log)"; \
	    exit 1; \
	  fi; \
	done
	@echo "MODEL PASS"

plan-variants:
	@mkdir -p $(BUILD)/variants
	@for variant in $(VARIANTS); do \
	  model=$${variant%%:*}; \
	  rest=$${variant#*:}; \
	  settings=$${rest%%:*}; \
	  expected=$$(echo "$${rest#*:}" | tr '_/' ' |'); \
	  name=$$model-$$(echo $$settings | sed 's/=[a-z]*//g' | tr '+A-Z' '-a-z'); \
	  copy=$(BUILD)/variants/$$name; \
	  $(call configure,$$model,$$settings,$$copy); \
	  timeout $(TIME_LIMIT) $$copy > $$copy.log 2>&1; \
	  if grep -A2 'error trace for' $$copy.log | grep -qE "$$expected"; then \
	    echo "fails as expected: $$name ($$expected)"; \
	  else \
	    echo "FAIL $$name: expected '$$expected'"; \
	    exit 1; \
	  fi; \
	done
	@echo "VARIANTS PASS"

clean:
	rm -rf $(BUILD)

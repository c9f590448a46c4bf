# Protocol models, checked with rumur outside CI

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16

# name:model:constants:expected (pass, or fail=word of the error)
# bank_c0_tN: C0 with its threshold register at N; the bound per threshold is in doc/model_check.rst
MODEL_RUNS := \
  config_link:config_link::pass \
  config_link_async_sender:config_link:SENDER_SYNC_RESET=false:fail=credits \
  config_link_eager_ready:config_link:READY_WAITS=false:fail=busy \
  bank_b0:bank_pipeline:AGING=true,UPDATE_BOUND=14:pass \
  bank_b0_bound13:bank_pipeline:AGING=true,UPDATE_BOUND=13:fail=latency \
  bank_b0_no_forwarding:bank_pipeline:FORWARD=false:fail=wrong \
  bank_a0:bank_pipeline:AGING=false:pass \
  bank_a0_saturated:bank_pipeline:AGING=false,SATURATE=true:pass \
  bank_b0_saturated:bank_pipeline:AGING=true,SATURATE=true:fail=starves \
  bank_c0_t1:bank_pipeline:AGE_LIMIT=1,UPDATE_BOUND=11,KEEP_LATENCY=false:pass \
  bank_c0_t1_bound10:bank_pipeline:AGE_LIMIT=1,UPDATE_BOUND=10,KEEP_LATENCY=false:fail=latency \
  bank_c0_t1_stale_age:bank_pipeline:AGE_LIMIT=1,UPDATE_BOUND=11,KEEP_LATENCY=false,STALE_AGE=true:fail=lost \
  bank_c0_t2:bank_pipeline:AGE_LIMIT=2,UPDATE_BOUND=12,KEEP_LATENCY=false:pass \
  bank_c0_t2_bound11:bank_pipeline:AGE_LIMIT=2,UPDATE_BOUND=11,KEEP_LATENCY=false:fail=latency \
  bank_c0_t3:bank_pipeline:AGE_LIMIT=3,UPDATE_BOUND=13,KEEP_LATENCY=false:pass \
  bank_c0_t3_bound12:bank_pipeline:AGE_LIMIT=3,UPDATE_BOUND=12,KEEP_LATENCY=false:fail=latency \
  bank_c0_t4:bank_pipeline:AGE_LIMIT=4,UPDATE_BOUND=14,KEEP_LATENCY=false:pass \
  bank_c0_t4_bound13:bank_pipeline:AGE_LIMIT=4,UPDATE_BOUND=13,KEEP_LATENCY=false:fail=latency \
  bank_c0_t5:bank_pipeline:AGE_LIMIT=5,UPDATE_BOUND=16,KEEP_LATENCY=false:pass \
  bank_c0_t5_bound15:bank_pipeline:AGE_LIMIT=5,UPDATE_BOUND=15,KEEP_LATENCY=false:fail=latency \
  bank_c0_t6:bank_pipeline:AGE_LIMIT=6,UPDATE_BOUND=18,KEEP_LATENCY=false:pass \
  bank_c0_t6_bound17:bank_pipeline:AGE_LIMIT=6,UPDATE_BOUND=17,KEEP_LATENCY=false:fail=latency \
  bank_c0_t7:bank_pipeline:AGE_LIMIT=7,UPDATE_BOUND=20,KEEP_LATENCY=false:pass \
  bank_c0_t7_bound19:bank_pipeline:AGE_LIMIT=7,UPDATE_BOUND=19,KEEP_LATENCY=false:fail=latency

.PHONY: model
model: SHELL := /bin/bash
model:
	@which rumur >/dev/null 2>&1 || (apt-get update && apt-get install -y rumur)
	@mkdir -p $(MODEL_DIR)
	@failed=0; \
	for run in $(MODEL_RUNS); do \
	  IFS=: read -r name source constants expected <<< "$$run"; \
	  model=$(MODEL_DIR)/$$name.m; \
	  cp model/$$source.m $$model; \
	  for setting in $${constants//,/ }; do \
	    key=$${setting%%=*}; value=$${setting#*=}; \
	    grep -q "^  $$key: " $$model || { echo "$$name: no constant $$key"; exit 1; }; \
	    sed -i "s/^  $$key: .*;/  $$key: $$value;/" $$model; \
	  done; \
	  rumur --threads $(MODEL_THREADS) --pack-state off $$model -o $(MODEL_DIR)/$$name.c && \
	  gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_DIR)/$$name.log | tail -1); \
	  error=$$(grep -A2 'error trace for' $(MODEL_DIR)/$$name.log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	  if [ $$rc = 124 ]; then verdict="FAIL (time-out after $(MODEL_TIMEOUT) s)"; \
	  elif [ "$$expected" = pass ] && [ $$rc = 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log; then verdict=PASS; \
	  elif [ "$$expected" != pass ] && [ $$rc != 0 ] && echo "$$error" | grep -q "$${expected#fail=}"; then verdict="PASS (expected: $$error)"; \
	  else verdict="FAIL (exit $$rc: $$error)"; fi; \
	  echo "$$name: $$verdict, $$states, $$seconds s"; \
	  case "$$verdict" in FAIL*) failed=1;; esac; \
	done; \
	exit $$failed

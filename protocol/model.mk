# Protocol models

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/protocol
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
RUMUR ?= rumur
MODEL_CC ?= gcc

.PHONY: model model-faults

# Check one model
# Arguments: run name, model file, expected outcome, then constants to set.
# The outcome is "pass", or the error line that the run must report.
# "no-deadlock-check" before the constants turns rumur's deadlock check off.
# A broken variant is the model with its FAULT constant changed, written
# under build/protocol, so every variant stays in step with the model.
define MODEL_CHECK
check() { \
  local name=$$1 source=$$2 expect=$$3; shift 3; \
  local flags=""; \
  if [ "$$1" = no-deadlock-check ]; then flags="--deadlock-detection off"; shift; fi; \
  local work=$(MODEL_BUILD)/$$name; \
  mkdir -p $(MODEL_BUILD); \
  cp $$source $$work.m || return 1; \
  local setting; \
  for setting in "$$@"; do \
    local constant=$${setting%% :*}; \
    grep -q "^  $$constant : " $$work.m || { echo "[model] $$name: FAILED, no constant $$constant in $$source"; return 1; }; \
    sed -i "s/^  $$constant : [^;]*;/  $$setting;/" $$work.m; \
    grep -q "^  $$setting;" $$work.m || { echo "[model] $$name: FAILED, could not set $$setting"; return 1; }; \
  done; \
  echo "[model] $$name: generating the checker ($$source $$*)"; \
  $(RUMUR) --threads $(MODEL_THREADS) $$flags --output $$work.c $$work.m > $$work.rumur.log 2>&1 \
    || { cat $$work.rumur.log; echo "[model] $$name: FAILED, rumur"; return 1; }; \
  echo "[model] $$name: compiling"; \
  $(MODEL_CC) -O2 -mcx16 -o $$work $$work.c -lpthread \
    || { echo "[model] $$name: FAILED, compiler"; return 1; }; \
  echo "[model] $$name: checking on $(MODEL_THREADS) threads, limit $(MODEL_TIME_LIMIT) s, log $$work.log"; \
  local started=$$(date +%s) status=0; \
  timeout $(MODEL_TIME_LIMIT) $$work > $$work.log 2>&1 || status=$$?; \
  local took=$$(( $$(date +%s) - started )); \
  local explored=$$(grep -E "states, [0-9]+ rules fired" $$work.log | tr -s ' \t' ' ' | sed 's/^ //'); \
  if [ $$status -eq 124 ]; then \
    echo "[model] $$name: FAILED, no result within $(MODEL_TIME_LIMIT) s"; return 1; \
  fi; \
  if [ "$$expect" = pass ]; then \
    if [ $$status -eq 0 ] && grep -q "No error found" $$work.log; then \
      echo "[model] $$name: passed in $$took s, $$explored"; \
    else \
      grep -A2 "error trace for the error" $$work.log | head -3; \
      echo "[model] $$name: FAILED (exit $$status) in $$took s, trace in $$work.log"; return 1; \
    fi; \
  else \
    if [ $$status -ne 0 ] && sed 's/^\t//' $$work.log | grep -qxF "$$expect"; then \
      echo "[model] $$name: fails as it must ($$expect) after $$explored"; \
    else \
      echo "[model] $$name: FAILED, the run did not report: $$expect"; return 1; \
    fi; \
  fi; \
}
endef

PIPELINE_MODEL := $(MODEL_SOURCE)/iommu_pipeline.m
MESSAGE_MODEL := $(MODEL_SOURCE)/iommu_messages.m
KEY_RUN := "KEY_FAULTS : true" "INVALIDATIONS : false"
# Two endpoints, so that invalidate all differs from invalidation by endpoint
ENDPOINT_RUN := "ENDPOINTS : 2" "PAGES : 1"
OLD_TRANSLATION := translation from before the invalidation can be used after INV_BUSY cleared

model:
	@command -v $(RUMUR) > /dev/null || { echo "[model] FAILED, $(RUMUR) is not installed"; exit 1; }
	@$(MODEL_CHECK); \
	check pipeline $(PIPELINE_MODEL) pass && \
	check pipeline_keys $(PIPELINE_MODEL) pass $(KEY_RUN) && \
	check messages $(MESSAGE_MODEL) pass && \
	check messages_endpoints $(MESSAGE_MODEL) pass $(ENDPOINT_RUN) && \
	echo "[model] all protocol models passed"

model-faults:
	@command -v $(RUMUR) > /dev/null || { echo "[model] FAILED, $(RUMUR) is not installed"; exit 1; }
	@$(MODEL_CHECK); \
	check pipeline_no_forward_compare $(PIPELINE_MODEL) \
	  'invariant "no tag sits in two valid ways of one set" failed' "FAULT : 1" && \
	check pipeline_busy_before_drain $(PIPELINE_MODEL) \
	  "$(OLD_TRANSLATION)" "FAULT : 2" && \
	check pipeline_stale_fill $(PIPELINE_MODEL) \
	  "stale context fills the translation cache" "FAULT : 3" && \
	check pipeline_stall_in_p1 $(PIPELINE_MODEL) \
	  "accepted request not answered within STALL_LIMIT cycles" "FAULT : 4" $(KEY_RUN) && \
	check pipeline_answer_before_check $(PIPELINE_MODEL) \
	  'invariant "every accepted request is held in exactly one place" failed' "FAULT : 5" && \
	check pipeline_keys_answer_before_check $(PIPELINE_MODEL) \
	  "access fault lost" "FAULT : 5" $(KEY_RUN) && \
	check pipeline_page_match_kept $(PIPELINE_MODEL) \
	  "response carries the translation of another page" "FAULT : 6" && \
	check pipeline_walk_cache_open $(PIPELINE_MODEL) \
	  "$(OLD_TRANSLATION)" "FAULT : 7" && \
	check pipeline_no_closing $(PIPELINE_MODEL) \
	  "answer reads its context after the context was reused" "FAULT : 8" && \
	check messages_busy_before_drain $(MESSAGE_MODEL) \
	  "$(OLD_TRANSLATION)" "FAULT : 1" && \
	check messages_stale_fill $(MESSAGE_MODEL) \
	  "stale context fills the translation cache" "FAULT : 2" && \
	check messages_free_before_fill $(MESSAGE_MODEL) \
	  "fill passed P1 for a context that has no fill in flight" "FAULT : 3" && \
	check messages_walk_cache_open $(MESSAGE_MODEL) \
	  "$(OLD_TRANSLATION)" "FAULT : 4" && \
	check messages_answer_keeps_entry $(MESSAGE_MODEL) \
	  "answer for a request that is not waiting for it" "FAULT : 5" && \
	check messages_wait_in_p1 $(MESSAGE_MODEL) \
	  "deadlock" "FAULT : 6" && \
	check messages_wait_in_p1_liveness $(MESSAGE_MODEL) \
	  'liveness property "every request is answered" violated:' no-deadlock-check "FAULT : 6" && \
	check messages_mark_during_lookup $(MESSAGE_MODEL) \
	  'invariant "no tag sits in two valid ways of one set" failed' "FAULT : 7" && \
	check messages_all_skips_contexts $(MESSAGE_MODEL) \
	  "$(OLD_TRANSLATION)" "FAULT : 8" $(ENDPOINT_RUN) && \
	check messages_all_skips_ways $(MESSAGE_MODEL) \
	  "$(OLD_TRANSLATION)" "FAULT : 9" $(ENDPOINT_RUN) && \
	check messages_all_walk_cache_lookup_open $(MESSAGE_MODEL) \
	  "$(OLD_TRANSLATION)" "FAULT : 10" $(ENDPOINT_RUN) && \
	check messages_all_walk_cache_fill_open $(MESSAGE_MODEL) \
	  "$(OLD_TRANSLATION)" "FAULT : 11" $(ENDPOINT_RUN) && \
	echo "[model] every broken variant failed as it must"

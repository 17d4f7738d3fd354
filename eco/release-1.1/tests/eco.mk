# Bench of the head ECO, on the patched copy and on release 1.0's RTL

ECO_SOURCES := $(BUILD)/eco-bench/src
ECO_BENCH_DIR := $(BUILD)/eco-bench
ECO_CONFIRM_SOURCES := $(BUILD)/eco-confirm/src
ECO_CONFIRM_DIR := $(BUILD)/eco-confirm-bench

# New cases with the message that each gives on release 1.0's RTL
ECO_CONFIRM_CASES := clipped_frame_end clipped_drop_beat clipped_video_reset
ECO_CONFIRM_MESSAGE := head [0-9] (ring [0-9]+ frame [0-9]+ ended with [0-9]+ of its [0-9]+ words|not clean within two frames)

.PHONY: eco-bench eco-confirm

# Every run of the bench on the patched copy
eco-bench:
	@scripts/eco_sources.sh $(ECO_SOURCES)
	@DESIGN=$(dir $(ECO_SOURCES))design.json BENCH_FOLDER=$(ECO_BENCH_DIR) tests/run_bench.sh

# The bench patch alone on release 1.0's RTL, each new case run by itself. Each case must fail with its own
# message, which confirms its finding. The watchdog bit's checks are left out, since release 1.0 has no such bit.
eco-confirm:
	@ECO_PATCHES=eco/02-bench.patch scripts/eco_sources.sh $(ECO_CONFIRM_SOURCES)
	@DESIGN=$(dir $(ECO_CONFIRM_SOURCES))design.json BENCH_FOLDER=$(ECO_CONFIRM_DIR) BUILD_ONLY=1 tests/run_bench.sh
	@status=0; \
	for name in $(ECO_CONFIRM_CASES); do \
	  log=$(ECO_CONFIRM_DIR)/case.$$name.log; \
	  echo "eco-confirm: $$name on release 1.0"; \
	  $(ECO_CONFIRM_DIR)/obj/bench +test=faults +case=$$name +limit_us=400 +period_ns=1.0 > $$log 2>&1 || true; \
	  message=$$(grep -m 1 -E "^ERROR: .* $$name: $(ECO_CONFIRM_MESSAGE)" $$log || true); \
	  if [ -n "$$message" ] && grep -q "^BENCH FAIL" $$log; then \
	    echo "eco-confirm: $$name failed as expected: $$message"; \
	  else \
	    echo "eco-confirm: $$name did not fail with its message, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then echo "eco-confirm: PASS"; else echo "eco-confirm: FAIL"; fi; \
	exit $$status

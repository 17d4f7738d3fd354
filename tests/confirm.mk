# Frame end cases on the design before its fix

BENCH_CONFIRM_DIR := $(BUILD)/bench-confirm

.PHONY: bench-confirm

# Put back the frame end's old wait in a copy of the sources, where each new case must fail with its own message
bench-confirm:
	@tests/confirm/confirm_cases.sh $(BENCH_CONFIRM_DIR)

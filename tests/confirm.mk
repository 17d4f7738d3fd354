# Bench cases on the design with a known fault put in

BENCH_CONFIRM_DIR := $(BUILD)/bench-confirm
BENCH_CONFIRM_FRONT_DIR := $(BUILD)/bench-confirm-front

.PHONY: bench-confirm bench-confirm-front

# Put back the frame end's old wait in a copy of the sources, where each new case must fail with its own message
bench-confirm:
	@tests/confirm/confirm_cases.sh $(BENCH_CONFIRM_DIR)

# Retire commits into the APB side's front selects from the wrong written bits, where the layout run must fail
bench-confirm-front:
	@tests/confirm/confirm_front.sh $(BENCH_CONFIRM_FRONT_DIR)

# Line 0's figure when many rings refill at once, and the line figures in bypass, with the scaler model's two serving
# orders

PROBE_LINE0_DIR := $(BUILD)/probe-line0-order

.PHONY: probe-line0-order

# Prints the figures that the specification's Line figure section quotes; a measurement, not a check
probe-line0-order:
	@tests/probe/line0_order.sh $(PROBE_LINE0_DIR)

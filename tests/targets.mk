# Targets that sign-off does not judge, on the routed levels

TARGETS_BUILD ?= $(BUILD)/targets
TARGETS_SCRIPTS := tests/targets

.PHONY: flat-timing check-targets ir-split targets-bad-inputs

SIGNOFF_BUILD := $(BUILD)/signoff
FLAT_SDC_DIR ?= constraints/mvc_top
FLAT_JOBS ?= 3

# Routed levels that the checks read
CHECK_HEAD_BUILD ?= $(HEAD_BUILD)
CHECK_TOP_BUILD ?= $(TOP_BUILD)

# Time the top with its four heads flat, in every mode, one corner a session
flat-timing:
	@tests/targets/run_flat_timing.sh $(TARGETS_BUILD)/flat $(CHECK_TOP_BUILD) $(CHECK_HEAD_BUILD) $(SIGNOFF_BUILD) $(FLAT_SDC_DIR) $(FLAT_JOBS)

# Utilization, channels between the heads, SLVT share and routing layers
TARGETS_INPUTS := $(TARGETS_BUILD)/inputs
TARGETS_HEAD_DEF ?= $(HEAD_BUILD)/final.def
TARGETS_TOP_DEF ?= $(TOP_BUILD)/final.def
TARGETS_HEAD_NETLIST ?= $(HEAD_BUILD)/final.v
TARGETS_TOP_NETLIST ?= $(TOP_BUILD)/final.v

check-targets:
	@rm -rf $(TARGETS_INPUTS) && mkdir -p $(TARGETS_INPUTS)
	@echo "targets: copying inputs to $(TARGETS_INPUTS)"
	@cp -p $(HEAD_BUILD)/floorplan.def $(TARGETS_INPUTS)/head_floorplan.def && \
	 cp -p $(TARGETS_HEAD_DEF) $(TARGETS_INPUTS)/head_final.def && \
	 cp -p $(TOP_BUILD)/floorplan.def $(TARGETS_INPUTS)/top_floorplan.def && \
	 cp -p $(TARGETS_TOP_DEF) $(TARGETS_INPUTS)/top_final.def && \
	 cp -p $(TARGETS_HEAD_NETLIST) $(TARGETS_INPUTS)/head_final.v && \
	 cp -p $(TARGETS_TOP_NETLIST) $(TARGETS_INPUTS)/top_final.v && \
	 cp -p $(CHECK_HEAD_BUILD)/mvc_head.lef $(TARGETS_INPUTS)/mvc_head.lef \
	 || { echo "targets: an input is missing"; echo "targets: FAIL"; exit 1; }
	@$(PYTHON) $(TARGETS_SCRIPTS)/check_targets.py \
		--head-floorplan $(TARGETS_INPUTS)/head_floorplan.def --head-def $(TARGETS_INPUTS)/head_final.def \
		--top-floorplan $(TARGETS_INPUTS)/top_floorplan.def --top-def $(TARGETS_INPUTS)/top_final.def \
		--head-netlist $(TARGETS_INPUTS)/head_final.v --top-netlist $(TARGETS_INPUTS)/top_final.v \
		--head-lef $(TARGETS_INPUTS)/mvc_head.lef

# Static IR drop of each level against its share of the budget
IR_TOP_REPORT ?= $(SIGNOFF_BUILD)/mvc_top/report.json
IR_HEAD_REPORT ?= $(SIGNOFF_BUILD)/mvc_head/report.json

ir-split:
	@$(PYTHON) $(TARGETS_SCRIPTS)/check_ir_split.py --top $(IR_TOP_REPORT) --head $(IR_HEAD_REPORT)

# Run each check on a spoiled input, where it must fail
BAD_BUILD := $(TARGETS_BUILD)/bad

targets-bad-inputs:
	@tests/targets/run_bad_inputs.sh $(BAD_BUILD) "$(MAKE)"

# snowfall-mvc build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

include tools/tools.mk

BUILD := build
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Sources
COMMON_SOURCES := $(sort $(wildcard rtl/common/*.sv))
HEAD_SOURCES := $(COMMON_SOURCES) $(sort $(wildcard rtl/head/*.sv))
TOP_SOURCES := $(COMMON_SOURCES) $(sort $(wildcard rtl/mem/*.sv rtl/top/*.sv)) rtl/head/mvc_head.sv

HEAD_CONSTRAINTS := $(sort $(wildcard constraints/mvc_head/*.sdc))
TOP_CONSTRAINTS := $(sort $(wildcard constraints/mvc_top/*.sdc))

# SRAM views of the kit
TOP_MACRO_LIBS := $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram7_2048x39.lib \
                  $(KIT_LIB)/fakeram7_256x32.lib $(KIT_LIB)/fakeregfile_128x64.lib

# Span entries of the head, for size trials only; empty keeps the RTL's value
SPAN_ENTRIES ?=
HEAD_WORDS := $(if $(SPAN_ENTRIES),SPAN_ENTRIES=$(SPAN_ENTRIES))
TOP_WORDS := blackbox=mvc_head $(addprefix lib=,$(TOP_MACRO_LIBS))

HEAD_SYNTH = $(call synthesize,mvc_head,$(BUILD)/mvc_head,$(HEAD_WORDS),$(HEAD_SOURCES))
TOP_SYNTH = $(call synthesize,mvc_top,$(BUILD)/mvc_top,$(TOP_WORDS),$(TOP_SOURCES))

.PHONY: help synth-head synth-top synth bench equiv-head check-tools ci signoff FORCE

help:
	@echo "Targets:"
	@echo "  synth-head   synthesize mvc_head alone (build/mvc_head/synth.v, unit_cells.txt, synth.log)"
	@echo "  synth-top    synthesize mvc_top with mvc_head as a hardened block (build/mvc_top/synth.v)"
	@echo "  synth        both levels"
	@echo "  bench        run the testbench"
	@echo "  equiv-head   prove the placed mvc_head netlist equal to the RTL"
	@echo "  ci           the checks of every landing, each step timed (logs in build/ci)"
	@echo "  finish-head, finish-top  a level (the top with its heads) from synthesis to GDS"
	@echo "  signoff      every level to GDS, the sign-off command on each, and the own checks (outside CI)"
	@echo "  bench-confirm  the frame-end cases on the RTL with the fix taken out, where each must fail"
	@echo "  bench-confirm-front  the layout run on the RTL with the APB side's front selects retired from the wrong slots, where it must fail"
	@echo "  probe-line0-order  line figures of four windows a head on 16 rings, and of the sustained workload in bypass, with the ready rings served round-robin or lowest first"
	@echo "  scan-sim, fourstate-sim, mux-sim  the own netlist simulations (NETSIM_HEAD, NETSIM_TOP name the netlists)"
	@echo "  flat-timing, check-targets, ir-split, clock-targets-head, clock-targets-top  the own target checks"
	@echo "  targets-bad-inputs  each target check on a spoiled input, where it must fail"
	@echo "  bump-sources the top's bump feed points for the drop analysis, from the routed top"
	@echo "  layout-pictures  the pictures of the routed top and head under doc/images (layout-picture-head: the head's alone)"
	@echo "  path-records the ten worst setup and hold paths of each routed level and their cells by flow stage (build/records)"
	@echo "  handoff      every hand-off view of both finished levels into build/handoff, with a manifest"
	@echo "  layout-sums, layout-sums-check, layout-sums-check-bad  SHA-256 of both levels' finished layouts and views (runs/layout_sha256.txt); a build folder compared with it; a spoiled list, where it must fail"
	@echo "  handoff-check, handoff-check-bad  both levels' hand-off views read back as an integrator reads them; the same on spoiled views, where it must fail"
	@echo "Variables:"
	@echo "  SPAN_ENTRIES=N  head size trial at another span table size"
	@echo "A stage runs again only when the content of its inputs or its command changes."
	@echo "The tools and their versions are listed in tools/README.rst."

synth: synth-head synth-top

synth-head: $(BUILD)/mvc_head/synth.v

synth-top: $(BUILD)/mvc_top/synth.v

# Stamp each stage with a hash of its inputs and command, rewritten only when that changes
$(BUILD)/mvc_head/synth.stamp: INPUTS = $(HEAD_SOURCES) $(HEAD_CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk
$(BUILD)/mvc_head/synth.stamp: COMMAND = $(HEAD_SYNTH)
$(BUILD)/mvc_top/synth.stamp: INPUTS = $(TOP_SOURCES) $(TOP_CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk
$(BUILD)/mvc_top/synth.stamp: COMMAND = $(TOP_SYNTH)

$(BUILD)/%.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS); echo '$(COMMAND)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $* changed"; fi

# Synthesis
$(BUILD)/mvc_head/synth.v: $(BUILD)/mvc_head/synth.stamp
	@echo "synthesizing mvc_head, log in $(@D)/synth.log"
	@$(HEAD_SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/results.txt
	@tail -1 $(@D)/unit_cells.txt

$(BUILD)/mvc_top/synth.v: $(BUILD)/mvc_top/synth.stamp
	@echo "synthesizing mvc_top, log in $(@D)/synth.log"
	@$(TOP_SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/results.txt
	@tail -1 $(@D)/unit_cells.txt

# Testbench
bench:
	@if [ -x tests/run_bench.sh ]; then tests/run_bench.sh; else echo "no testbench script yet (tests/run_bench.sh)"; exit 1; fi

# Equivalence of the placed head with the RTL, guided by the stages of synthesis.
# The scan outputs come off both sides, since the RTL ties them to zero, and scan_en holds the flops in capture.
HEAD_CLOCKS := core_clk vclk_uhd vclk_hd scan_clk
HEAD_EQUIV_WORDS := $(addprefix clock=,$(HEAD_CLOCKS)) reset=core_rst_n=0 reset=video_rst_n=0 \
                    constant=scan_en=0 remove=scan_out hints=$(BUILD)/mvc_head/stages

equiv-head: $(BUILD)/mvc_head/place.odb
	@$(call check_equivalence,mvc_head,$(BUILD)/mvc_head/place.v,$(BUILD)/ci/mvc_head.equiv,$(HEAD_EQUIV_WORDS),$(HEAD_SOURCES))

# Tools and the kit
check-tools:
	@for command in $(TOOL_COMMANDS) $(SIGNOFF) python3; do \
		if path=$$(command -v $$command); then echo "tools: $$command is $$path"; \
		else echo "tools: $$command is missing, and it comes with the machine image"; exit 1; fi; \
	done
	@if [ -d "$(FLOW_HOME)/platforms/asap7" ]; then echo "tools: ASAP7 platform in $(FLOW_HOME)"; \
	else echo "tools: no ASAP7 platform under FLOW_HOME ($(FLOW_HOME))"; exit 1; fi

# Continuous integration
SIGNOFF := signoff
SIGNOFF_JOBS := 4
# The mutants take most of a landing: 38 minutes on 3 cores
MUTANT_JOBS := 8
CI_DIR := $(BUILD)/ci
CI_STEPS := tools function-top function-head bench-confirm flow-head equiv-head early-head early-top floorplan-head

# Run every step, even after a failure, in two lanes: the RTL's function, and the placed head with what reads it
ci:
	@CI_DIR=$(CI_DIR) MAKE="$(MAKE)" scripts/ci.sh

.PHONY: $(addprefix ci-,$(CI_STEPS))

ci-tools: check-tools

# Function of the RTL with line and branch coverage, mutants at the top
ci-function-top:
	$(SIGNOFF) run signoff/mvc_top.toml --only lock,design,bench,mutants,coverage -j $(MUTANT_JOBS) --out $(CI_DIR)/mvc_top.function

ci-function-head:
	$(SIGNOFF) run signoff/mvc_head.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(CI_DIR)/mvc_head.function

# Bench cases on the RTL with a known fault put in, where each must fail with its message
ci-bench-confirm: bench-confirm bench-confirm-front

# Head through placement, whose stage fails on open constraints, illegal macros and open supplies
ci-flow-head:
	$(MAKE) --no-print-directory synth-head place-head

ci-equiv-head: equiv-head

# Constraints of each level before routing, the top against the timing views of the placed head
ci-early-head:
	$(SIGNOFF) run signoff/mvc_head.toml --early $(BUILD)/mvc_head/place.def -j $(SIGNOFF_JOBS) --out $(CI_DIR)/mvc_head.early

ci-early-top:
	$(MAKE) --no-print-directory synth-top abstract-head ABSTRACT_SOURCE=place
	$(SIGNOFF) run signoff/mvc_top.toml --early $(BUILD)/mvc_top/synth.v -j $(SIGNOFF_JOBS) --out $(CI_DIR)/mvc_top.early

# Floorplan and scan targets of the placed head
ci-floorplan-head:
	python3 scripts/check_floorplan.py mvc_head --floorplan $(BUILD)/mvc_head/floorplan.def --placed $(BUILD)/mvc_head/place.def

# Every level from its sources to GDS, the sign-off command on each, and the project's own checks; outside CI.
# SIGNOFF_ARGS="--release" applies the release bars, and "--record" writes the figures into runs/signoff.csv.
signoff:
	@MAKE="$(MAKE)" SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff_all.sh

FORCE:

# Layout stages
-include $(wildcard flow/*.mk)

# Netlist simulations
-include tests/*.mk

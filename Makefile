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

.PHONY: help synth-head synth-top synth bench FORCE

help:
	@echo "Targets:"
	@echo "  synth-head   synthesize mvc_head alone (build/mvc_head/synth.v, unit_cells.txt, synth.log)"
	@echo "  synth-top    synthesize mvc_top with mvc_head as a hardened block (build/mvc_top/synth.v)"
	@echo "  synth        both levels"
	@echo "  bench        run the testbench"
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

FORCE:

# Layout stages
-include $(wildcard flow/*.mk)

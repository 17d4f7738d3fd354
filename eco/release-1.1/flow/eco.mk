# ECO of release 1.1: the head's patched RTL applied to release 1.0's routed head

ECO_BUILD := $(BUILD)/eco
ECO_SOURCES_DIR := $(ECO_BUILD)/src
ECO_HEAD_BUILD := $(ECO_BUILD)/mvc_head
ECO_TOP_BUILD := $(ECO_BUILD)/mvc_top
ECO_HEAD_SOURCES := $(addprefix $(ECO_SOURCES_DIR)/,$(HEAD_SOURCES))
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_HEAD_SYNTH = $(call synthesize,mvc_head,$(ECO_HEAD_BUILD),$(HEAD_WORDS),$(ECO_HEAD_SOURCES))
ECO_HOLD_PORTS := --hold scan_en=0 --hold test_mode=0

.PHONY: eco-sources eco-synth-head eco-head eco-finish-head eco-views-head eco-top eco

eco-sources:
	@scripts/eco_sources.sh $(ECO_SOURCES_DIR)

eco-synth-head: $(ECO_HEAD_BUILD)/synth.v
eco-head: $(ECO_HEAD_BUILD)/route.odb
eco-finish-head: $(ECO_HEAD_BUILD)/final.odb
eco-views-head: $(ECO_HEAD_BUILD)/mvc_head.lef
eco-top: $(ECO_TOP_BUILD)/final.gds
eco: eco-top

# Synthesize the patched head as release 1.0's head was synthesized
$(ECO_HEAD_BUILD)/synth.stamp: eco-sources
$(ECO_HEAD_BUILD)/synth.stamp: INPUTS = $(ECO_HEAD_SOURCES) $(HEAD_CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk
$(ECO_HEAD_BUILD)/synth.stamp: COMMAND = $(ECO_HEAD_SYNTH)

$(ECO_HEAD_BUILD)/synth.v: $(ECO_HEAD_BUILD)/synth.stamp
	@echo "synthesizing the patched mvc_head, log in $(@D)/synth.log"
	@$(ECO_HEAD_SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/results.txt

# Find the register inputs with new logic and write the database edits that feed them
$(ECO_HEAD_BUILD)/patch.sha: FORCE $(ECO_HEAD_BUILD)/synth.v $(HEAD_BUILD)/final.odb
	$(call content_hash,$(ECO_HEAD_BUILD)/synth.v $(HEAD_BUILD)/final.v scripts/eco_netlist.py)

$(ECO_HEAD_BUILD)/patch.tcl: $(ECO_HEAD_BUILD)/patch.sha
	@echo "eco: comparing the patched netlist with release 1.0's routed head"
	$(PYTHON) scripts/eco_netlist.py --new-synth $(ECO_HEAD_BUILD)/synth.v --routed $(HEAD_BUILD)/final.v \
		--lib-dir $(KIT_LIB) $(ECO_HOLD_PORTS) --patterns 32768 \
		--tcl $@ --report $(ECO_HEAD_BUILD)/patch.txt > $(ECO_HEAD_BUILD)/patch.log 2>&1 || { tail -5 $(ECO_HEAD_BUILD)/patch.log; exit 1; }
	@tail -1 $(ECO_HEAD_BUILD)/patch.log

# Apply the edits to release 1.0's routed head, place the new cells around the held ones, repair and route them
$(ECO_HEAD_BUILD)/route.sha: FORCE $(ECO_HEAD_BUILD)/patch.sha $(HEAD_BUILD)/route.sha
	$(call content_hash,$(ECO_HEAD_BUILD)/patch.sha $(HEAD_BUILD)/route.sha $(HEAD_SETTINGS) $(BACKEND_COMMON) \
		flow/run_eco_head.tcl flow/mvc_head/eco.tcl)

$(ECO_HEAD_BUILD)/route.odb: $(ECO_HEAD_BUILD)/route.sha $(ECO_HEAD_BUILD)/patch.tcl $(HEAD_BUILD)/route.odb
	$(call run_backend,mvc_head,eco_head,$(ECO_HEAD_BUILD),$(HEAD_SDC),$(ROUTE_THREADS),\
		ECO_START=$(HEAD_BUILD)/route.odb ECO_PATCH=$(ECO_HEAD_BUILD)/patch.tcl)
	@grep '^figures: eco' $(ECO_HEAD_BUILD)/eco_head.log

# Fill, extract and stream out the ECO'd head as the release's head was
$(ECO_HEAD_BUILD)/final.sha: FORCE $(ECO_HEAD_BUILD)/route.sha
	$(call content_hash,$(ECO_HEAD_BUILD)/route.sha flow/run_finish.tcl scripts/merge_gds.py)

$(ECO_HEAD_BUILD)/final.odb: $(ECO_HEAD_BUILD)/final.sha $(ECO_HEAD_BUILD)/route.odb
	$(call run_backend,mvc_head,finish,$(ECO_HEAD_BUILD),$(HEAD_SDC),$(CTS_THREADS))
	$(call merge_gds,$(ECO_HEAD_BUILD),,,)

# Timing views and abstract of the ECO'd head
$(ECO_HEAD_BUILD)/abstract.sha: FORCE $(ECO_HEAD_BUILD)/final.sha
	$(call content_hash,$(ECO_HEAD_BUILD)/final.sha $(HEAD_SETTINGS) flow/run_views.tcl flow/common/clock_tuning.tcl $(BACKEND_COMMON))

$(ECO_HEAD_BUILD)/mvc_head.lef: $(ECO_HEAD_BUILD)/abstract.sha $(ECO_HEAD_BUILD)/final.odb
	$(call run_views,mvc_head,$(ECO_HEAD_BUILD),$(HEAD_SDC))

# The top keeps release 1.0's layout and takes the ECO'd head into its GDS
ECO_TOP_FILES := final.odb final.def final.v final.spef final.sdc floorplan.def finish.log

$(ECO_TOP_BUILD)/final.sha: FORCE $(TOP_BUILD)/final.sha $(ECO_HEAD_BUILD)/abstract.sha
	$(call content_hash,$(TOP_BUILD)/final.sha $(ECO_HEAD_BUILD)/abstract.sha scripts/merge_gds.py flow/eco.mk)

$(ECO_TOP_BUILD)/final.gds: $(ECO_TOP_BUILD)/final.sha $(TOP_BUILD)/final.odb $(ECO_HEAD_BUILD)/mvc_head.lef
	@mkdir -p $(@D)
	@for file in $(ECO_TOP_FILES); do cp -p $(TOP_BUILD)/$$file $(@D)/$$file; done
	$(call merge_gds,$(ECO_TOP_BUILD),$(ECO_HEAD_BUILD)/mvc_head.lef $(SRAM_LEFS),$(ECO_HEAD_BUILD)/final.gds,fake(ram|regfile).*)

# Clock tree targets of the ECO'd head, and of the top with it
.PHONY: eco-clock-targets-head eco-clock-targets-top
eco-clock-targets-head:
	$(call check_clock_targets,mvc_head,$(ECO_HEAD_BUILD))

eco-clock-targets-top: HEAD_BUILD := $(ECO_HEAD_BUILD)
eco-clock-targets-top:
	$(call check_clock_targets,mvc_top,$(ECO_TOP_BUILD))

# Equivalence of the ECO'd head's routed netlist with the patched RTL, guided by the patched synthesis
ECO_EQUIV_WORDS := $(filter-out hints=%,$(HEAD_EQUIV_WORDS)) hints=$(ECO_HEAD_BUILD)/stages

.PHONY: eco-equiv-head
eco-equiv-head: $(ECO_HEAD_BUILD)/final.odb
	@$(call check_equivalence,mvc_head,$(ECO_HEAD_BUILD)/final.v,$(ECO_BUILD)/equiv,$(ECO_EQUIV_WORDS),$(ECO_HEAD_SOURCES))

# Hand-off views of release 1.1 into build/handoff-1.1, read back against the sign-off runs of release 1.1
ECO_HANDOFF_WORDS := HEAD_BUILD=$(ECO_HEAD_BUILD) TOP_BUILD=$(ECO_TOP_BUILD) HANDOFF_DIR=$(BUILD)/handoff-1.1 \
	HANDOFF_SIGNOFF=$(BUILD)/signoff-1.1
ECO_HANDOFF_CHECK_WORDS := HANDOFF_CHECK_VIEWS=$(BUILD)/handoff-1.1 HANDOFF_CHECK_SIGNOFF=$(BUILD)/signoff-1.1 \
	HANDOFF_CHECK_WORK=$(BUILD)/handoff_check-1.1 HANDOFF_BAD=$(BUILD)/handoff_check_bad-1.1

.PHONY: eco-handoff eco-handoff-check eco-handoff-check-bad
eco-handoff:
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_WORDS)

eco-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF_CHECK_WORDS)

eco-handoff-check-bad:
	$(MAKE) --no-print-directory handoff-check-bad $(ECO_HANDOFF_CHECK_WORDS)

# Write the head's [frozen] table again from the registers that the ECO stage added and the cells it removed
.PHONY: eco-frozen-table
eco-frozen-table: $(ECO_HEAD_BUILD)/route.odb
	$(PYTHON) scripts/eco_frozen.py $(ECO_HEAD_BUILD)/eco_removed.txt $(ECO_HEAD_BUILD)/patch.txt \
		$(ECO_HEAD_BUILD)/eco_clock_swaps.txt signoff/mvc_head_eco_frozen.toml

# What the ECO changed in the head against release 1.0, and its picture with the added cells highlighted
.PHONY: eco-changes eco-picture
ECO_PICTURE_VIEWER ?= openroad -gui -no_init

eco-changes: $(ECO_HEAD_BUILD)/changes.txt

$(ECO_HEAD_BUILD)/changes.txt: $(ECO_HEAD_BUILD)/final.odb scripts/eco_changes.py
	$(PYTHON) scripts/eco_changes.py $(HEAD_BUILD)/final.def $(ECO_HEAD_BUILD)/final.def --report $@ \
		--added-list $(ECO_HEAD_BUILD)/added.txt

eco-picture: $(PICTURE_DIR)/mvc_head_eco.png

$(PICTURE_DIR)/mvc_head_eco.png: $(ECO_HEAD_BUILD)/changes.txt scripts/eco_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_HEAD_BUILD)/final.def PICTURE_CELLS=$(ECO_HEAD_BUILD)/added.txt \
		PICTURE_PNG=$@ PICTURE_WIDTH=300 $(ECO_PICTURE_VIEWER) scripts/eco_picture.tcl > $(ECO_HEAD_BUILD)/picture.log 2>&1 \
		|| { tail -20 $(ECO_HEAD_BUILD)/picture.log; exit 1; }
	@grep '^picture: ' $(ECO_HEAD_BUILD)/picture.log

# The top's own layout after the ECO is release 1.0's, byte for byte; this stands in for the top's [frozen] table,
# which the sign-off command does not judge when the layout equals its start. ECO_TOP_CHECK_DIR names another folder
# to compare, as eco-top-unchanged-bad does with a spoiled copy, where the check must fail.
.PHONY: eco-top-unchanged eco-top-unchanged-bad
ECO_TOP_CHECK_DIR ?= $(ECO_TOP_BUILD)
ECO_TOP_FROZEN_FILES := final.def final.v final.spef

eco-top-unchanged:
	@status=0; \
	for file in $(ECO_TOP_FROZEN_FILES); do \
		if [ ! -f $(ECO_TOP_CHECK_DIR)/$$file ] || [ ! -f $(TOP_BUILD)/$$file ]; then \
			echo "FAIL $$file: missing"; status=1; \
		elif cmp -s $(ECO_TOP_CHECK_DIR)/$$file $(TOP_BUILD)/$$file; then \
			echo "PASS $$file: $$(sha256sum < $(TOP_BUILD)/$$file | cut -c1-16), equal to release 1.0's"; \
		else \
			echo "FAIL $$file: differs from release 1.0's"; status=1; \
		fi; \
	done; \
	if [ $$status = 0 ]; then echo "eco-top-unchanged: PASS"; else echo "eco-top-unchanged: FAIL"; fi; \
	exit $$status

eco-top-unchanged-bad:
	@rm -rf $(ECO_BUILD)/top_bad && mkdir -p $(ECO_BUILD)/top_bad
	@cp $(ECO_TOP_BUILD)/final.v $(ECO_TOP_BUILD)/final.spef $(ECO_BUILD)/top_bad/
	@sed '0,/PLACED/s/PLACED ( \([0-9]*\) /PLACED ( 1\1 /' $(ECO_TOP_BUILD)/final.def > $(ECO_BUILD)/top_bad/final.def
	@if $(MAKE) --no-print-directory eco-top-unchanged ECO_TOP_CHECK_DIR=$(ECO_BUILD)/top_bad; then \
		echo "eco-top-unchanged-bad: FAIL, a moved cell was not found"; exit 1; \
	else echo "eco-top-unchanged-bad: PASS, the moved cell failed the check"; fi

# Hand-off views of both finished levels

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_HEAD_SDC_DIR ?= constraints/mvc_head
HANDOFF_TOP_SDC_DIR ?= constraints/mvc_top
HANDOFF_MODES := uhd hd shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_THREADS ?= 4

# The finished layouts are named by their full paths, so that the hand-off takes them as they stand and never
# starts a flow stage. A missing one stops make.
HANDOFF_HEAD_DB := $(abspath $(HEAD_BUILD)/final.odb)
HANDOFF_TOP_DB := $(abspath $(TOP_BUILD)/final.odb)
HANDOFF_TOP_GDS := $(abspath $(TOP_BUILD)/final.gds)
HANDOFF_HEAD_VIEWS := $(abspath $(HEAD_BUILD)/mvc_head.lef $(foreach corner,$(HANDOFF_CORNERS),$(HEAD_BUILD)/mvc_head_$(corner).lib))
HANDOFF_SCRIPTS := flow/run_handoff.tcl flow/mvc_head/settings.tcl flow/mvc_top/settings.tcl

HANDOFF_VIEWS := $(HANDOFF_DIR)/mvc_top.gds $(HANDOFF_DIR)/mvc_top.lef $(HANDOFF_DIR)/mvc_head.lef \
	$(foreach level,mvc_head mvc_top,$(HANDOFF_DIR)/$(level).v \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)_$(corner).spef $(HANDOFF_DIR)/$(level)_$(corner).lib) \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)_$(mode).sdc)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mvc_top_shift_$(corner).lib)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST.txt

# Run one step of the hand-off on one level: $(call run_handoff,LEVEL,STEP,LOG,VARIABLES)
define run_handoff
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: $(2) of $(1) $(4)"
	@LEVEL=$(1) HANDOFF_STEP=$(2) BUILD_DIR=$(if $(filter mvc_top,$(1)),$(TOP_BUILD),$(HEAD_BUILD)) \
		HEAD_BUILD_DIR=$(HEAD_BUILD) HANDOFF_DIR=$(HANDOFF_DIR) WORK_DIR=$(HANDOFF_WORK) THREADS=$(HANDOFF_THREADS) \
		CORNERS=ss $(4) $(PNR) flow/run_handoff.tcl > $(HANDOFF_WORK)/$(3).log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/$(3).log; exit 1; }
	@grep '^handoff: ' $(HANDOFF_WORK)/$(3).log
endef

# Copy the layout
$(HANDOFF_DIR)/mvc_top.gds: $(HANDOFF_TOP_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Copy the head's own views, which the top was built and signed off with, where they came from the finished
# head
$(HANDOFF_DIR)/mvc_head.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mvc_head_$(corner).lib) &: $(HANDOFF_HEAD_VIEWS)
	@mkdir -p $(@D)
	@for corner in slow typical fast; do \
		grep -q '^views: wrote mvc_head_.*\.lib from final$$' $(HEAD_BUILD)/views_$$corner.log \
			|| { echo "handoff: the head's $$corner view did not come from final.odb"; exit 1; }; \
	done
	cp $(HANDOFF_HEAD_VIEWS) $(HANDOFF_DIR)/

# Write the netlists, the top's outline, and the parasitics at each corner
$(HANDOFF_DIR)/mvc_head.v: $(HANDOFF_HEAD_DB) $(HANDOFF_SCRIPTS)
	$(call run_handoff,mvc_head,netlist,mvc_head_netlist)

$(HANDOFF_DIR)/mvc_top.v $(HANDOFF_DIR)/mvc_top.lef &: $(HANDOFF_TOP_DB) $(HANDOFF_SCRIPTS)
	$(call run_handoff,mvc_top,netlist,mvc_top_netlist)

$(HANDOFF_DIR)/mvc_head_%.spef: $(HANDOFF_HEAD_DB) $(HANDOFF_SCRIPTS)
	$(call run_handoff,mvc_head,parasitics,mvc_head_parasitics_$*,CORNERS=$*)

$(HANDOFF_DIR)/mvc_top_%.spef: $(HANDOFF_TOP_DB) $(HANDOFF_SCRIPTS)
	$(call run_handoff,mvc_top,parasitics,mvc_top_parasitics_$*,CORNERS=$*)

# Write each mode's constraints from the timer, on the extracted layout
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/mvc_head_$(mode).sdc): $(HANDOFF_DIR)/mvc_head_%.sdc: \
		$(HANDOFF_DIR)/mvc_head_ss.spef $(wildcard $(HANDOFF_HEAD_SDC_DIR)/*.sdc)
	$(call run_handoff,mvc_head,constraints,mvc_head_constraints_$*,MODE=$* SDC_DIR=$(HANDOFF_HEAD_SDC_DIR))

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/mvc_top_$(mode).sdc): $(HANDOFF_DIR)/mvc_top_%.sdc: \
		$(HANDOFF_DIR)/mvc_top_ss.spef $(HANDOFF_HEAD_VIEWS) $(wildcard $(HANDOFF_TOP_SDC_DIR)/*.sdc)
	$(call run_handoff,mvc_top,constraints,mvc_top_constraints_$*,MODE=$* SDC_DIR=$(HANDOFF_TOP_SDC_DIR))

# Write the top's timing models at each corner, from its main mode, which serves hd too, and from shift
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mvc_top_$(corner).lib): $(HANDOFF_DIR)/mvc_top_%.lib: \
		$(HANDOFF_DIR)/mvc_top_%.spef $(HANDOFF_DIR)/mvc_top_uhd.sdc
	$(call run_handoff,mvc_top,model,mvc_top_model_$*,CORNERS=$* MODE=uhd)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mvc_top_shift_$(corner).lib): $(HANDOFF_DIR)/mvc_top_shift_%.lib: \
		$(HANDOFF_DIR)/mvc_top_%.spef $(HANDOFF_DIR)/mvc_top_shift.sdc
	$(call run_handoff,mvc_top,model,mvc_top_model_shift_$*,CORNERS=$* MODE=shift)

# List every view, the commit and the sign-off runs that judged the layouts
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS) scripts/handoff_manifest.py FORCE
	$(PYTHON) scripts/handoff_manifest.py --out $@ --signoff $(HANDOFF_SIGNOFF) \
		--source mvc_head=$(HEAD_BUILD) --source mvc_top=$(TOP_BUILD) \
		--constraints mvc_head=$(HANDOFF_HEAD_SDC_DIR) --constraints mvc_top=$(HANDOFF_TOP_SDC_DIR) $(HANDOFF_VIEWS)

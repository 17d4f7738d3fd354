# Records of the routed levels: worst paths, cells by stage, and the head's picture

RECORDS_DIR ?= $(BUILD)/records
RECORDS_HEAD_SDC_DIR ?= constraints/mvc_head
RECORDS_TOP_SDC_DIR ?= constraints/mvc_top
RECORDS_HOLD_MODES := uhd hd shift

# The head's grid ends on M6, so its picture keeps M6 and hides the layers below
HEAD_PICTURE_HIDDEN := M1 M2 M3 M4 M5 V0 V1 V2 V3 V4 V5

# The routed layouts and the sign-off parasitics are taken as they stand, by their full paths, so that no flow
# stage starts
RECORDS_INPUTS := $(foreach level,mvc_head mvc_top,$(abspath $(BUILD)/$(level)/final.odb $(BUILD)/$(level)/final.def \
	$(BUILD)/$(level)/synth.v $(BUILD)/signoff/$(level)/parasitics/SS.spef $(BUILD)/signoff/$(level)/parasitics/FF.spef))

# Time one level in one mode at one corner: $(call record_paths,LEVEL,CHECK,MODE,CORNER,SDC_DIR)
define record_paths
	@LEVEL=$(1) CHECK=$(2) MODE=$(3) CORNER=$(4) SDC_DIR=$(5) DB=$(BUILD)/$(1)/final.odb HEAD_BUILD_DIR=$(HEAD_BUILD) \
		SPEF=$(BUILD)/signoff/$(1)/parasitics/$(shell echo $(4) | tr a-z A-Z).spef OUT=$(RECORDS_DIR)/$(1)_$(2)_$(3)_$(4).tsv \
		$(PNR) scripts/path_records.tcl > $(RECORDS_DIR)/$(1)_$(2)_$(3)_$(4).log 2>&1 \
		|| { tail -20 $(RECORDS_DIR)/$(1)_$(2)_$(3)_$(4).log; exit 1; }
	@grep '^records: ' $(RECORDS_DIR)/$(1)_$(2)_$(3)_$(4).log

endef

.PHONY: path-records layout-picture-head
path-records: $(RECORDS_INPUTS) scripts/path_records.tcl scripts/path_records.py
	@rm -rf $(RECORDS_DIR) && mkdir -p $(RECORDS_DIR)
	$(call record_paths,mvc_head,setup,uhd,ss,$(RECORDS_HEAD_SDC_DIR))
	$(call record_paths,mvc_top,setup,uhd,ss,$(RECORDS_TOP_SDC_DIR))
	$(foreach mode,$(RECORDS_HOLD_MODES),$(call record_paths,mvc_head,hold,$(mode),ff,$(RECORDS_HEAD_SDC_DIR)))
	$(foreach mode,$(RECORDS_HOLD_MODES),$(call record_paths,mvc_top,hold,$(mode),ff,$(RECORDS_TOP_SDC_DIR)))
	$(PYTHON) scripts/path_records.py --out $(RECORDS_DIR)/records.rst \
		--paths $(RECORDS_DIR)/mvc_head_setup_uhd_ss.tsv $(foreach mode,$(RECORDS_HOLD_MODES),$(RECORDS_DIR)/mvc_head_hold_$(mode)_ff.tsv) \
			$(RECORDS_DIR)/mvc_top_setup_uhd_ss.tsv $(foreach mode,$(RECORDS_HOLD_MODES),$(RECORDS_DIR)/mvc_top_hold_$(mode)_ff.tsv) \
		--cells mvc_head=$(BUILD)/mvc_head/final.def:$(BUILD)/mvc_head/synth.v \
		--cells mvc_top=$(BUILD)/mvc_top/final.def:$(BUILD)/mvc_top/synth.v \
		--signoff mvc_head=$(BUILD)/signoff/mvc_head/report.json --signoff mvc_top=$(BUILD)/signoff/mvc_top/report.json

# Picture of the routed head for the documents, beside the top's
layout-pictures: $(PICTURE_DIR)/mvc_head.png
layout-picture-head: $(PICTURE_DIR)/mvc_head.png

$(PICTURE_DIR)/mvc_head.png: $(abspath $(HEAD_BUILD)/final.def) scripts/layout_picture.tcl
	@mkdir -p $(@D) $(RECORDS_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(HEAD_BUILD)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=300 PICTURE_LEFS= \
		PICTURE_HIDDEN="$(HEAD_PICTURE_HIDDEN)" $(LAYOUT_VIEWER) scripts/layout_picture.tcl > $(RECORDS_DIR)/picture_head.log 2>&1 \
		|| { tail -20 $(RECORDS_DIR)/picture_head.log; exit 1; }
	@tail -1 $(RECORDS_DIR)/picture_head.log

# Floorplan and placement of both levels

# The layout tool and the viewer are set in tools/. These defaults run the open tools.
PNR ?= openroad -no_init -threads 4 -exit
LAYOUT_VIEWER ?= openroad -no_init -exit
PYTHON ?= python3

HEAD_BUILD ?= build/mvc_head
TOP_BUILD ?= build/mvc_top
HEAD_NETLIST ?= $(HEAD_BUILD)/synth.v
TOP_NETLIST ?= $(TOP_BUILD)/synth.v
HEAD_SDC ?= constraints/mvc_head/uhd.sdc
TOP_SDC ?= constraints/mvc_top/uhd.sdc
ABSTRACT_SOURCE ?= final

FLOW_COMMON := flow/common/read_design.tcl flow/common/scan_procs.tcl
HEAD_SETTINGS := flow/mvc_head/settings.tcl $(FLOW_COMMON)
TOP_SETTINGS := flow/mvc_top/settings.tcl $(FLOW_COMMON)
SRAM_LEFS := $(foreach cell,fakeram_256x128 fakeram7_2048x39 fakeram7_256x32 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(cell).lef)

.PHONY: floorplan-head place-head abstract-head floorplan-top place-top layout-pictures check-floorplan FORCE

floorplan-head: $(HEAD_BUILD)/floorplan.odb
place-head: $(HEAD_BUILD)/place.odb
abstract-head: $(HEAD_BUILD)/mvc_head.lef
floorplan-top: $(TOP_BUILD)/floorplan.odb
place-top: $(TOP_BUILD)/place.odb

# Rewrite a stamp only when the hash of its inputs and command changes, so that a stage reruns only for new content
define content_hash
	@mkdir -p $(@D)
	@{ cat $(1); echo '$(PNR)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Run one stage of one level, its log beside its database
define run_stage
	@echo "flow: $(2) of $(1)"
	LEVEL=$(1) BUILD_DIR=$(3) NETLIST=$(4) SDC=$(5) HEAD_BUILD_DIR=$(HEAD_BUILD) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
		$(PNR) flow/run_$(2).tcl > $(3)/$(2).log 2>&1 || (tail -20 $(3)/$(2).log; exit 1)
endef

# Head stages
$(HEAD_BUILD)/floorplan.sha: FORCE $(HEAD_NETLIST)
	$(call content_hash,$(HEAD_NETLIST) $(wildcard $(dir $(HEAD_SDC))*.sdc) $(HEAD_SETTINGS) flow/run_floorplan.tcl \
		flow/mvc_head/floorplan.tcl flow/mvc_head/scan.tcl flow/mvc_head/pins.tcl flow/mvc_head/pdn.tcl)

$(HEAD_BUILD)/floorplan.odb: $(HEAD_BUILD)/floorplan.sha
	$(call run_stage,mvc_head,floorplan,$(HEAD_BUILD),$(HEAD_NETLIST),$(HEAD_SDC))

$(HEAD_BUILD)/place.sha: FORCE $(HEAD_BUILD)/floorplan.sha
	$(call content_hash,$(HEAD_BUILD)/floorplan.sha $(HEAD_SETTINGS) flow/run_place.tcl \
		flow/mvc_head/place.tcl flow/mvc_head/scan.tcl)

$(HEAD_BUILD)/place.odb: $(HEAD_BUILD)/place.sha $(HEAD_BUILD)/floorplan.odb
	$(call run_stage,mvc_head,place,$(HEAD_BUILD),$(HEAD_NETLIST),$(HEAD_SDC))

$(HEAD_BUILD)/abstract.sha: FORCE $(HEAD_BUILD)/$(ABSTRACT_SOURCE).sha
	$(call content_hash,$(HEAD_BUILD)/$(ABSTRACT_SOURCE).sha $(HEAD_SETTINGS) flow/run_views.tcl flow/common/clock_tuning.tcl $(BACKEND_COMMON))

$(HEAD_BUILD)/mvc_head.lef: $(HEAD_BUILD)/abstract.sha $(HEAD_BUILD)/$(ABSTRACT_SOURCE).odb
	$(call run_views,mvc_head,$(HEAD_BUILD),$(HEAD_SDC))

# Top stages
$(TOP_BUILD)/floorplan.sha: FORCE $(TOP_NETLIST) $(HEAD_BUILD)/abstract.sha
	$(call content_hash,$(TOP_NETLIST) $(wildcard $(dir $(TOP_SDC))*.sdc) $(HEAD_BUILD)/abstract.sha $(TOP_SETTINGS) \
		flow/run_floorplan.tcl flow/mvc_top/floorplan.tcl flow/mvc_top/scan.tcl flow/mvc_top/pins.tcl flow/mvc_top/pdn.tcl)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sha $(HEAD_BUILD)/mvc_head.lef
	$(call run_stage,mvc_top,floorplan,$(TOP_BUILD),$(TOP_NETLIST),$(TOP_SDC))

$(TOP_BUILD)/place.sha: FORCE $(TOP_BUILD)/floorplan.sha
	$(call content_hash,$(TOP_BUILD)/floorplan.sha $(TOP_SETTINGS) flow/run_place.tcl \
		flow/mvc_top/place.tcl flow/mvc_top/scan.tcl)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.sha $(TOP_BUILD)/floorplan.odb
	$(call run_stage,mvc_top,place,$(TOP_BUILD),$(TOP_NETLIST),$(TOP_SDC))

# Floorplan and scan check of both levels
check-floorplan: $(HEAD_BUILD)/place.odb $(TOP_BUILD)/place.odb
	$(PYTHON) scripts/check_floorplan.py mvc_head --floorplan $(HEAD_BUILD)/floorplan.def --placed $(HEAD_BUILD)/place.def
	$(PYTHON) scripts/check_floorplan.py mvc_top --floorplan $(TOP_BUILD)/floorplan.def --placed $(TOP_BUILD)/place.def \
		--lef $(HEAD_BUILD)/mvc_head.lef

# Pictures of the placed levels for the documents
PICTURE_DIR ?= doc/images

layout-pictures: $(HEAD_BUILD)/place.png $(PICTURE_DIR)/mvc_top_place.png

$(HEAD_BUILD)/place.png: $(HEAD_BUILD)/place.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(HEAD_BUILD)/place.def PICTURE_PNG=$@ PICTURE_LEFS= PICTURE_WIDTH=400 \
		$(LAYOUT_VIEWER) scripts/layout_picture.tcl > $(HEAD_BUILD)/picture.log 2>&1

$(PICTURE_DIR)/mvc_top_place.png: $(TOP_BUILD)/place.odb scripts/layout_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE_PNG=$@ PICTURE_WIDTH=700 \
		PICTURE_LEFS="$(HEAD_BUILD)/mvc_head.lef $(SRAM_LEFS)" \
		$(LAYOUT_VIEWER) scripts/layout_picture.tcl > $(TOP_BUILD)/picture.log 2>&1

# Clock trees, routing, finishing and timing views of both levels

HEAD_BUILD ?= build/mvc_head
TOP_BUILD ?= build/mvc_top
PNR_OPTIONS ?=
BACKEND_COMMON := flow/common/read_corners.tcl flow/common/report_stage.tcl flow/common/clock_nets.tcl $(PNR_OPTIONS)
CTS_THREADS ?= 4
ROUTE_THREADS ?= 8

.PHONY: cts-head route-head finish-head cts-top route-top finish-top

cts-head: $(HEAD_BUILD)/cts.odb
route-head: $(HEAD_BUILD)/route.odb
finish-head: $(HEAD_BUILD)/final.odb
cts-top: $(TOP_BUILD)/cts.odb
route-top: $(TOP_BUILD)/route.odb
finish-top: $(TOP_BUILD)/final.odb

# Run one stage of one level on the corners it reads: $(call run_backend,LEVEL,STAGE,FOLDER,SDC,THREADS[,VARIABLES])
define run_backend_command
LEVEL=$(1) BUILD_DIR=$(3) SDC=$(4) THREADS=$(5) HEAD_BUILD_DIR=$(HEAD_BUILD) PNR_OPTIONS=$(PNR_OPTIONS) $(6) \
		$(PNR) flow/run_$(2).tcl > $(3)/$(2).log 2>&1 || (tail -20 $(3)/$(2).log; exit 1)
endef
define run_backend
	@echo "flow: $(2) of $(1)"
	$(call run_backend_command,$(1),$(2),$(3),$(4),$(5),$(6))
endef

# Write a block's timing views, each corner in a session of its own: $(call run_views,LEVEL,FOLDER,SDC)
VIEW_CORNERS := slow typical fast
define run_views
	@echo "flow: views of $(1)"
	@for corner in $(VIEW_CORNERS); do \
		LEVEL=$(1) BUILD_DIR=$(2) SDC=$(3) THREADS=$(CTS_THREADS) CORNERS=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
			$(PNR) flow/run_views.tcl > $(2)/views_$$corner.log 2>&1 || { tail -20 $(2)/views_$$corner.log; exit 1; }; \
		tail -1 $(2)/views_$$corner.log; \
	done
endef

# Merge the kit's and the blocks' GDS into the final layout: $(call merge_gds,FOLDER,LEFS,GDS,EMPTY_CELLS)
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define merge_gds
	@echo "flow: GDS of $(1)"
	klayout -zz -r scripts/merge_gds.py -rd def=$(1)/final.def -rd lefs="$(KIT_LEFS) $(2)" -rd gds="$(KIT_GDS) $(3)" \
		-rd out=$(1)/final.gds -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd allow_empty='$(4)' > $(1)/gds.log 2>&1 \
		|| (tail -20 $(1)/gds.log; exit 1)
endef

# Head stages
$(HEAD_BUILD)/cts.sha: FORCE $(HEAD_BUILD)/place.sha
	$(call content_hash,$(HEAD_BUILD)/place.sha $(HEAD_SETTINGS) $(BACKEND_COMMON) flow/run_cts.tcl flow/mvc_head/cts.tcl)

$(HEAD_BUILD)/cts.odb: $(HEAD_BUILD)/cts.sha $(HEAD_BUILD)/place.odb
	$(call run_backend,mvc_head,cts,$(HEAD_BUILD),$(HEAD_SDC),$(CTS_THREADS))

$(HEAD_BUILD)/route.sha: FORCE $(HEAD_BUILD)/cts.sha
	$(call content_hash,$(HEAD_BUILD)/cts.sha flow/run_route.tcl flow/mvc_head/route.tcl)

$(HEAD_BUILD)/route.odb: $(HEAD_BUILD)/route.sha $(HEAD_BUILD)/cts.odb
	$(call run_backend,mvc_head,route,$(HEAD_BUILD),$(HEAD_SDC),$(ROUTE_THREADS))

$(HEAD_BUILD)/final.sha: FORCE $(HEAD_BUILD)/route.sha
	$(call content_hash,$(HEAD_BUILD)/route.sha flow/run_finish.tcl scripts/merge_gds.py)

$(HEAD_BUILD)/final.odb: $(HEAD_BUILD)/final.sha $(HEAD_BUILD)/route.odb
	$(call run_backend,mvc_head,finish,$(HEAD_BUILD),$(HEAD_SDC),$(CTS_THREADS))
	$(call merge_gds,$(HEAD_BUILD),,,)

# Top stages
$(TOP_BUILD)/cts.sha: FORCE $(TOP_BUILD)/place.sha
	$(call content_hash,$(TOP_BUILD)/place.sha $(TOP_SETTINGS) $(BACKEND_COMMON) flow/common/clock_tuning.tcl flow/run_cts.tcl flow/mvc_top/cts.tcl)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.sha $(TOP_BUILD)/place.odb
	$(call run_backend,mvc_top,cts,$(TOP_BUILD),$(TOP_SDC),$(CTS_THREADS))

$(TOP_BUILD)/route.sha: FORCE $(TOP_BUILD)/cts.sha
	$(call content_hash,$(TOP_BUILD)/cts.sha flow/run_route.tcl flow/mvc_top/route.tcl)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.sha $(TOP_BUILD)/cts.odb
	$(call run_backend,mvc_top,route,$(TOP_BUILD),$(TOP_SDC),$(ROUTE_THREADS))

# The top's routed layout is repaired on its extracted parasitics, in two sessions, before it is finished
$(TOP_BUILD)/eco.sha: FORCE $(TOP_BUILD)/route.sha
	$(call content_hash,$(TOP_BUILD)/route.sha flow/run_eco.tcl flow/mvc_top/eco.tcl)

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.sha $(TOP_BUILD)/route.odb
	@echo "flow: extraction for the ECO of mvc_top"
	ECO_PHASE=extract LEVEL=mvc_top BUILD_DIR=$(TOP_BUILD) SDC=$(TOP_SDC) THREADS=$(ROUTE_THREADS) HEAD_BUILD_DIR=$(HEAD_BUILD) \
		PNR_OPTIONS=$(PNR_OPTIONS) $(PNR) flow/run_eco.tcl > $(TOP_BUILD)/eco_extract.log 2>&1 || (tail -20 $(TOP_BUILD)/eco_extract.log; exit 1)
	ECO_PHASE=repair $(call run_backend_command,mvc_top,eco,$(TOP_BUILD),$(TOP_SDC),$(ROUTE_THREADS))

$(TOP_BUILD)/final.sha: FORCE $(TOP_BUILD)/eco.sha $(HEAD_BUILD)/final.sha
	$(call content_hash,$(TOP_BUILD)/eco.sha $(HEAD_BUILD)/final.sha flow/run_finish.tcl scripts/merge_gds.py)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.sha $(TOP_BUILD)/eco.odb $(HEAD_BUILD)/final.odb
	$(call run_backend,mvc_top,finish,$(TOP_BUILD),$(TOP_SDC),$(CTS_THREADS),FINISH_SOURCE=eco)
	$(call merge_gds,$(TOP_BUILD),$(HEAD_BUILD)/mvc_head.lef $(SRAM_LEFS),$(HEAD_BUILD)/final.gds,fake(ram|regfile).*)

# Clock tree targets of the routed levels, in both functional modes at the slow corner
CLOCK_MODES := uhd hd
.PHONY: clock-targets-head clock-targets-top

define check_clock_targets
	@status=0; \
	for mode in $(CLOCK_MODES); do \
		LEVEL=$(1) CORNER=slow DEF=$(2)/final.def SPEF=$(2)/final.spef SDC=constraints/$(1)/$$mode.sdc \
			HEAD_BUILD_DIR=$(HEAD_BUILD) $(PNR) scripts/clock_targets.tcl > $(2)/clock_targets_$$mode.log 2>&1; \
		grep -E '^(PASS|FAIL)|^clock targets' $(2)/clock_targets_$$mode.log || tail -5 $(2)/clock_targets_$$mode.log; \
		grep -q '^clock targets: 0 failed' $(2)/clock_targets_$$mode.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "clock-targets $(1): PASS"; else echo "clock-targets $(1): FAIL"; fi; \
	exit $$status
endef

clock-targets-head: $(HEAD_BUILD)/final.odb
	$(call check_clock_targets,mvc_head,$(HEAD_BUILD))

clock-targets-top: $(TOP_BUILD)/final.odb
	$(call check_clock_targets,mvc_top,$(TOP_BUILD))

# Picture of the routed top for the documents
PICTURE_DIR ?= doc/images
layout-pictures: $(PICTURE_DIR)/mvc_top.png

$(PICTURE_DIR)/mvc_top.png: $(TOP_BUILD)/final.odb scripts/layout_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=500 \
		PICTURE_LEFS="$(HEAD_BUILD)/mvc_head.lef $(SRAM_LEFS)" \
		$(LAYOUT_VIEWER) scripts/layout_picture.tcl > $(TOP_BUILD)/picture_final.log 2>&1

# Feed points of the top's bump array for the sign-off's drop analysis, from the routed top
.PHONY: bump-sources
bump-sources: $(TOP_BUILD)/final.odb scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $(TOP_BUILD)/final.def signoff/mvc_top_bumps.toml

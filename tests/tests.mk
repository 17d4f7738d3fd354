# Netlist simulations of the placed levels

include tools/sim.mk

# Placed netlists of both levels, rebuilt first unless NETSIM_LAYOUTS is set empty
NETSIM_BUILD ?= $(BUILD)/netsim
NETSIM_HEAD ?= $(HEAD_BUILD)/place.v
NETSIM_TOP ?= $(TOP_BUILD)/place.v
NETSIM_LAYOUTS ?= $(HEAD_BUILD)/place.odb $(TOP_BUILD)/place.odb
CELL_MODELS := $(NETSIM_BUILD)/cells.v

# Cell views of every threshold, as the flow reads them
CELL_LIBERTY := $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_LIB)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
                  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
                  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))

.PHONY: scan-sim fourstate-sim mux-sim

# Write cell models from the Liberty functions.
# Yosys leaves out the clock gate, whose model lies in sim/cells, and the tap cell, which has no Liberty view.
$(CELL_MODELS): $(CELL_LIBERTY)
	@mkdir -p $(@D)
	@echo "netsim: cell models from $(words $^) Liberty files"
	@yosys -q -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new' \
		> $(@D)/cells.log 2>&1 || { tail -5 $(@D)/cells.log; exit 1; }
	@printf 'module TAPCELL_ASAP7_75t_R;\nendmodule\n' >> $@.new
	@mv $@.new $@

# Shift every chain of the head alone, then of the top with its four heads
SCAN_HEAD_DIR := $(NETSIM_BUILD)/scan_head
SCAN_TOP_DIR := $(NETSIM_BUILD)/scan_top

scan-sim: $(NETSIM_LAYOUTS) $(CELL_MODELS)
	@status=0; \
	tests/scan/run_scan.sh mvc_head $(SCAN_HEAD_DIR) '$(call simulate_netlist,$(SCAN_HEAD_DIR)/files.f,scan_shift_tb)' \
		$(CELL_MODELS) $(NETSIM_HEAD) || status=1; \
	tests/scan/run_scan.sh mvc_top $(SCAN_TOP_DIR) '$(call simulate_netlist,$(SCAN_TOP_DIR)/files.f,scan_shift_tb,LEVEL_TOP)' \
		$(CELL_MODELS) $(NETSIM_TOP) $(NETSIM_HEAD) || status=1; \
	if [ $$status = 0 ]; then echo "scan-sim: PASS"; else echo "scan-sim: FAIL"; fi; \
	exit $$status

# Reset the top from X and look for unknown control outputs
FOURSTATE_DIR := $(NETSIM_BUILD)/fourstate

fourstate-sim: $(NETSIM_LAYOUTS) $(CELL_MODELS)
	@if tests/fourstate/run_fourstate.sh $(FOURSTATE_DIR) '$(call simulate_netlist,$(FOURSTATE_DIR)/files.f,fourstate_tb)' \
		$(CELL_MODELS) $(NETSIM_TOP) $(NETSIM_HEAD); then echo "fourstate-sim: PASS"; \
	else echo "fourstate-sim: FAIL"; exit 1; fi

# Switch every head's video clock both ways in mid-frame on the top with its four heads.
# MUXSIM_HD_LAG sets the delay in ns of vclk_hd behind the vclk_uhd edge that divides it (4.4 by default).
MUXSIM_DIR := $(NETSIM_BUILD)/muxsim
MUXSIM_HD_LAG ?=
MUXSIM_DEFINES := $(if $(MUXSIM_HD_LAG),MUXSIM_HD_LAG=$(MUXSIM_HD_LAG))

mux-sim: $(NETSIM_LAYOUTS) $(CELL_MODELS)
	@if tests/muxsim/run_muxsim.sh $(MUXSIM_DIR) '$(call simulate_netlist,$(MUXSIM_DIR)/files.f,muxsim_tb,$(MUXSIM_DEFINES))' \
		$(CELL_MODELS) $(NETSIM_TOP) $(NETSIM_HEAD); then echo "mux-sim: PASS"; \
	else echo "mux-sim: FAIL"; exit 1; fi

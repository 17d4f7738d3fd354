# Hand-off views read back as an integrator reads them

HANDOFF_CHECK_VIEWS ?= $(BUILD)/handoff
HANDOFF_CHECK_WORK ?= $(BUILD)/handoff_check
HANDOFF_CHECK_SIGNOFF ?= $(BUILD)/signoff
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: handoff-check handoff-check-bad

handoff-check:
	@$(KLAYOUT_PYTHON) tests/handoff/check_views.py --views $(HANDOFF_CHECK_VIEWS) --signoff $(HANDOFF_CHECK_SIGNOFF) \
		--pnr "$(PNR)" --work $(HANDOFF_CHECK_WORK)

# Spoil a copy of the views and of sign-off's figures, one fault for each item that must then fail: a port
# renamed in the top's uhd constraints and in the head's hd ones, a helper sourced in the top's hd ones, the
# outline of both abstracts and a pin of the top's changed, the top's main model given as its shift model at SS,
# figures moved by 10 ns and one removed
HANDOFF_BAD := $(BUILD)/handoff_check_bad
HANDOFF_BAD_FAILS := objects/mvc_top/uhd/SS sdc/mvc_top/hd setup/mvc_top/shift/SS hold/mvc_top/shift/FF outline/mvc_top \
	pins/mvc_top/netlist pins/mvc_top/gds objects/mvc_head/hd/SS hold/mvc_head/uhd/FF outline/mvc_head \
	model/mvc_top_shift_ss
HANDOFF_BAD_SPOILED := mvc_top_uhd.sdc mvc_top_hd.sdc mvc_top.lef mvc_head_hd.sdc mvc_head.lef mvc_top_shift_ss.lib

handoff-check-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/views $(HANDOFF_BAD)/signoff/mvc_top $(HANDOFF_BAD)/signoff/mvc_head
	@for view in $(abspath $(HANDOFF_CHECK_VIEWS))/*; do ln -s $$view $(HANDOFF_BAD)/views/; done
	@cd $(HANDOFF_BAD)/views && rm $(HANDOFF_BAD_SPOILED)
	@sed 's/{apb_pwrite}/{apb_pwrite_renamed}/' $(HANDOFF_CHECK_VIEWS)/mvc_top_uhd.sdc > $(HANDOFF_BAD)/views/mvc_top_uhd.sdc
	@{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF_CHECK_VIEWS)/mvc_top_hd.sdc; } > $(HANDOFF_BAD)/views/mvc_top_hd.sdc
	@sed -e 's/^  SIZE \([0-9.]*\) BY/  SIZE 1\1 BY/' -e 's/^\(  PIN\|  END\) apb_penable$$/\1 apb_penable_renamed/' \
		$(HANDOFF_CHECK_VIEWS)/mvc_top.lef > $(HANDOFF_BAD)/views/mvc_top.lef
	@cp $(HANDOFF_CHECK_VIEWS)/mvc_top_ss.lib $(HANDOFF_BAD)/views/mvc_top_shift_ss.lib
	@sed 's/{test_mode}/{test_mode_renamed}/' $(HANDOFF_CHECK_VIEWS)/mvc_head_hd.sdc > $(HANDOFF_BAD)/views/mvc_head_hd.sdc
	@sed 's/^  SIZE \([0-9.]*\) BY \([0-9.]*\)/  SIZE \1 BY 1\2/' $(HANDOFF_CHECK_VIEWS)/mvc_head.lef > $(HANDOFF_BAD)/views/mvc_head.lef
	@sed -e 's/"setup_slack_shift_SS_ns": \([0-9.-]*\),/"setup_slack_shift_SS_ns": 1\1,/' \
		-e 's/"hold_slack_shift_FF_ns": \([0-9.-]*\),/"hold_slack_shift_FF_gone": \1,/' \
		$(HANDOFF_CHECK_SIGNOFF)/mvc_top/report.json > $(HANDOFF_BAD)/signoff/mvc_top/report.json
	@sed 's/"hold_slack_uhd_FF_ns": \([0-9.-]*\),/"hold_slack_uhd_FF_ns": 1\1,/' \
		$(HANDOFF_CHECK_SIGNOFF)/mvc_head/report.json > $(HANDOFF_BAD)/signoff/mvc_head/report.json
	@echo "handoff-check-bad: checking the spoiled copy in $(HANDOFF_BAD)"
	@if $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_VIEWS=$(HANDOFF_BAD)/views \
			HANDOFF_CHECK_SIGNOFF=$(HANDOFF_BAD)/signoff HANDOFF_CHECK_WORK=$(HANDOFF_BAD)/work > $(HANDOFF_BAD)/check.log 2>&1; then \
		echo "FAIL handoff-check passed on spoiled views, see $(HANDOFF_BAD)/check.log"; exit 1; \
	fi
	@grep '^FAIL ' $(HANDOFF_BAD)/check.log | cut -c1-200
	@missed=0; for item in $(HANDOFF_BAD_FAILS); do \
		if grep -q "^FAIL $$item:" $(HANDOFF_BAD)/check.log; then echo "PASS $$item failed on its spoiled input"; \
		else echo "FAIL $$item did not fail on its spoiled input"; missed=1; fi; \
	done; exit $$missed

# CTRL.CLEAR AT BOTH GRADES
# The frozen bench's apb run with a monitor bound in, which follows each CLEAR write to the snapshot that
# takes it and the end of its clear. The bench's own verdict is not judged here.
CLEAR_DIR    := $(BUILD)/clear
CLEAR_RTL    ?= $(RTL_FILES)
CLEAR_MODELS := tests/models/kit_cells.sv $(LOCKSTEP_SRAMS)
CLEAR_BENCH  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: check-clear check-clear-bad

# $(1) names the run, $(2) is the period in ns, $(3) the RTL
define clear_run
	@mkdir -p $(CLEAR_DIR)/$(1)
	@printf '%s\n' +define+FUNCTIONAL $(CLEAR_MODELS) $(3) $(CLEAR_BENCH) tests/clear/clear_monitor.sv \
	  > $(CLEAR_DIR)/$(1)/files.f
	@$(SIMULATE) --top dragonera_ec_tb --list $(CLEAR_DIR)/$(1)/files.f +test=apb +period_ns=$(2) \
	  > $(CLEAR_DIR)/$(1)/run.log 2>&1; \
	grep -E "^(clear:|CLEAR CHECK)" $(CLEAR_DIR)/$(1)/run.log | sed 's/^/$(1): /'
endef

check-clear:
	$(call clear_run,standard,8.333,$(CLEAR_RTL))
	$(call clear_run,fast,7.576,$(CLEAR_RTL))
	@status=0; for grade in standard fast; do \
	  grep -q "^CLEAR CHECK PASS" $(CLEAR_DIR)/$$grade/run.log || status=1; done; \
	if [ $$status -eq 0 ]; then echo "PASS check-clear"; else echo "FAIL check-clear"; exit 1; fi

# The snapshot that takes a clear does not start it, so CTRL.CLEAR falls before the clear is done
check-clear-bad:
	@mkdir -p $(CLEAR_DIR)/bad
	sed '/end else if (snap_capture && clear_pending) begin/{n;s/clear_busy <= 1.b1;/clear_busy <= 1'"'"'b0;/}' \
	  $(APB_RTL) > $(CLEAR_DIR)/bad/ec_apb.sv
	! cmp -s $(APB_RTL) $(CLEAR_DIR)/bad/ec_apb.sv
	$(call clear_run,bad,7.576,$(patsubst %/ec_apb.sv,$(CLEAR_DIR)/bad/ec_apb.sv,$(CLEAR_RTL)))
	@grep -q "^CLEAR CHECK FAIL" $(CLEAR_DIR)/bad/run.log || { echo "FAIL check-clear-bad: the monitor passed"; exit 1; }
	@echo "PASS check-clear-bad: the monitor fails on a snapshot that does not start the clear"

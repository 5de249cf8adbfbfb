# CTRL.CLEAR AT BOTH GRADES
# The bench's apb run with a monitor bound in, which follows each CLEAR write to the snapshot that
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
	sed '/end else if (clear_take) begin/{n;s/clear_busy <= 1.b1;/clear_busy <= 1'"'"'b0;/}' \
	  $(APB_RTL) > $(CLEAR_DIR)/bad/ec_apb.sv
	! cmp -s $(APB_RTL) $(CLEAR_DIR)/bad/ec_apb.sv
	$(call clear_run,bad,7.576,$(patsubst %/ec_apb.sv,$(CLEAR_DIR)/bad/ec_apb.sv,$(CLEAR_RTL)))
	@grep -q "^CLEAR CHECK FAIL" $(CLEAR_DIR)/bad/run.log || { echo "FAIL check-clear-bad: the monitor passed"; exit 1; }
	@echo "PASS check-clear-bad: the monitor fails on a snapshot that does not start the clear"

# BAD COPIES FOR THE APB AND CONVERGE RUNS
# The bench's own apb run must fail at both grades on each of four copies of the design with one fault in the
# clear's handshake:
# - no_start: the snapshot that takes the clear does not start it, so CTRL.CLEAR falls at the snapshot
# - second_snapshot: the snapshot bundle carries the running clear instead of the pending one, so the clear is
#   taken by the second snapshot after the write and CTRL.CLEAR falls a block late
# - early_fall: CTRL.CLEAR shows a flag set by the write and ended by the next block's end report, so it falls
#   at the end of the block before the one that clears
# - bin_start: the clear is reported done when its bin pass starts
# Its converge run must fail at both grades on a fifth copy:
# - late_clear: u_bin takes the clear one bin pass after the one that reports it done, so the coefficients are
#   cleared a block late while CTRL.CLEAR falls in time
# A copy that does not build, crashes or times out gives no verdict, and that fails the target as well. The
# design as it stands must pass the same runs, so that a bench failing on every design catches nothing.
APB_BAD_DIR    := $(CLEAR_DIR)/apb_bad
APB_BAD_COPIES := no_start second_snapshot early_fall bin_start
APB_BAD_GRADES := 8.333 7.576
APB_BAD_RUNS   := $(addsuffix :apb,$(APB_BAD_COPIES)) late_clear:converge
APB_GOOD_RUNS  := reference:apb reference:converge
CLEAR_APB_RTL  := $(filter %/ec_apb.sv,$(CLEAR_RTL))
CLEAR_SEQ_RTL  := $(filter %/ec_seq.sv,$(CLEAR_RTL))

apb_bad_rtl = $(patsubst %/$(2),$(APB_BAD_DIR)/$(1)/$(2),$(CLEAR_RTL))

.PHONY: check-apb-bad

check-apb-bad:
	@mkdir -p $(addprefix $(APB_BAD_DIR)/,reference $(APB_BAD_COPIES) late_clear)
	sed '/end else if (clear_take) begin/{n;s/clear_busy <= 1.b1;/clear_busy <= 1'"'"'b0;/}' \
	  $(CLEAR_APB_RTL) > $(APB_BAD_DIR)/no_start/ec_apb.sv
	! cmp -s $(CLEAR_APB_RTL) $(APB_BAD_DIR)/no_start/ec_apb.sv
	sed 's/staged_clear  <= clear_pending;/staged_clear  <= clear_busy;/' \
	  $(CLEAR_APB_RTL) > $(APB_BAD_DIR)/second_snapshot/ec_apb.sv
	! cmp -s $(CLEAR_APB_RTL) $(APB_BAD_DIR)/second_snapshot/ec_apb.sv
	sed -e 's/end else if (clear_take) begin/end else if (ctrl_write \&\& apb_pwdata[2]) begin/' \
	  -e 's/end else if (clear_done_pclk) begin/end else if (busy_valid_pclk) begin/' \
	  -e 's/{29.d0, clear_pending | clear_busy,/{29'"'"'d0, clear_busy,/' \
	  $(CLEAR_APB_RTL) > $(APB_BAD_DIR)/early_fall/ec_apb.sv
	test $$(diff $(CLEAR_APB_RTL) $(APB_BAD_DIR)/early_fall/ec_apb.sv | grep -c '^>') -eq 3
	sed 's/clear_done <= cfg_clear && (pass == S_BIN) && (phase == P_WAIT) && !bin_busy;/clear_done <= cfg_clear \&\& (pass == S_BIN) \&\& (phase == P_ISSUE);/' \
	  $(CLEAR_SEQ_RTL) > $(APB_BAD_DIR)/bin_start/ec_seq.sv
	! cmp -s $(CLEAR_SEQ_RTL) $(APB_BAD_DIR)/bin_start/ec_seq.sv
	sed 's/^  assign bin_cfg_clear       = cfg_clear;/  logic clear_late;\n  always_ff @(posedge clk or negedge rst_n) if (!rst_n) clear_late <= 1'"'"'b0; else if (bin_pass_start) clear_late <= cfg_clear;\n  assign bin_cfg_clear       = clear_late;/' \
	  $(CLEAR_SEQ_RTL) > $(APB_BAD_DIR)/late_clear/ec_seq.sv
	test $$(diff $(CLEAR_SEQ_RTL) $(APB_BAD_DIR)/late_clear/ec_seq.sv | grep -c '^>') -eq 3
	@printf '%s\n' +define+FUNCTIONAL $(CLEAR_MODELS) $(call apb_bad_rtl,no_start,ec_apb.sv) $(CLEAR_BENCH) \
	  > $(APB_BAD_DIR)/no_start/files.f
	@printf '%s\n' +define+FUNCTIONAL $(CLEAR_MODELS) $(call apb_bad_rtl,second_snapshot,ec_apb.sv) $(CLEAR_BENCH) \
	  > $(APB_BAD_DIR)/second_snapshot/files.f
	@printf '%s\n' +define+FUNCTIONAL $(CLEAR_MODELS) $(call apb_bad_rtl,early_fall,ec_apb.sv) $(CLEAR_BENCH) \
	  > $(APB_BAD_DIR)/early_fall/files.f
	@printf '%s\n' +define+FUNCTIONAL $(CLEAR_MODELS) $(call apb_bad_rtl,bin_start,ec_seq.sv) $(CLEAR_BENCH) \
	  > $(APB_BAD_DIR)/bin_start/files.f
	@printf '%s\n' +define+FUNCTIONAL $(CLEAR_MODELS) $(call apb_bad_rtl,late_clear,ec_seq.sv) $(CLEAR_BENCH) \
	  > $(APB_BAD_DIR)/late_clear/files.f
	@printf '%s\n' +define+FUNCTIONAL $(CLEAR_MODELS) $(CLEAR_RTL) $(CLEAR_BENCH) > $(APB_BAD_DIR)/reference/files.f
	@for run in $(APB_GOOD_RUNS) $(APB_BAD_RUNS); do for grade in $(APB_BAD_GRADES); do \
	  echo $${run%%:*} $${run#*:} $$grade; done; done | \
	  xargs -P 4 -L 1 sh -c 'rm -f $(APB_BAD_DIR)/$$0/$$1_$$2.log; timeout 900 $(SIMULATE) --top dragonera_ec_tb \
	    --list $(APB_BAD_DIR)/$$0/files.f +test=$$1 +period_ns=$$2 > $(APB_BAD_DIR)/$$0/$$1_$$2.log 2>&1; true'
	@status=0; for run in $(APB_GOOD_RUNS); do for grade in $(APB_BAD_GRADES); do \
	  copy=$${run%%:*}; name=$${run#*:}; log=$(APB_BAD_DIR)/$$copy/$${name}_$$grade.log; \
	  if grep -qs '^BENCH PASS' $$log; then echo "PASS apb-bad $$copy at $$grade ns: the $$name run passes on the design"; \
	  else echo "FAIL apb-bad $$copy at $$grade ns: the $$name run does not pass on the design (see $$log)"; status=1; fi; \
	done; done; \
	for run in $(APB_BAD_RUNS); do for grade in $(APB_BAD_GRADES); do \
	  copy=$${run%%:*}; name=$${run#*:}; log=$(APB_BAD_DIR)/$$copy/$${name}_$$grade.log; \
	  if grep -qs '^BENCH FAIL' $$log && ! grep -qs '^BENCH PASS' $$log; then \
	    echo "PASS apb-bad $$copy at $$grade ns: the $$name run fails, first $$(grep -s -m 1 '^ERROR' $$log)"; \
	  elif grep -qs '^BENCH PASS' $$log; then \
	    echo "FAIL apb-bad $$copy at $$grade ns: the $$name run passes"; status=1; \
	  else \
	    echo "FAIL apb-bad $$copy at $$grade ns: no verdict from the $$name run (see $$log)"; status=1; \
	  fi; done; done; \
	if [ $$status -eq 0 ]; then echo "PASS check-apb-bad"; else echo "FAIL check-apb-bad"; exit 1; fi

# BAD COPIES OF THE BENCH
# The bench's own checks must fail on two copies of it, run on the design at both grades:
# - late_write: the late CLEAR written at sample 63, next to the snapshot window, fails the window check of
#   the apb run
# - early_origin: the origin set one sample early after a reset, as release 3.0's bench did, makes the
#   collide run find a changed block that straddles the design's boundary
BENCH_BAD_DIR := $(CLEAR_DIR)/bench_bad
BENCH_SOURCE  := $(filter %/dragonera_ec_tb.sv,$(CLEAR_BENCH))

.PHONY: check-bench-bad

check-bench-bad:
	@mkdir -p $(BENCH_BAD_DIR)/late_write $(BENCH_BAD_DIR)/early_origin
	sed 's/^\( *localparam int CLEAR_LATE *= \)56;/\163;/' $(BENCH_SOURCE) > $(BENCH_BAD_DIR)/late_write/dragonera_ec_tb.sv
	test $$(diff $(BENCH_SOURCE) $(BENCH_BAD_DIR)/late_write/dragonera_ec_tb.sv | grep -c '^>') -eq 1
	sed 's/^\( *rx_origin   = adc_sent\);/\1 - 1;/' $(BENCH_SOURCE) > $(BENCH_BAD_DIR)/early_origin/dragonera_ec_tb.sv
	test $$(diff $(BENCH_SOURCE) $(BENCH_BAD_DIR)/early_origin/dragonera_ec_tb.sv | grep -c '^>') -eq 1
	@for copy in late_write early_origin; do \
	  printf '%s\n' +define+FUNCTIONAL $(CLEAR_MODELS) $(CLEAR_RTL) \
	    $(patsubst %/dragonera_ec_tb.sv,$(BENCH_BAD_DIR)/$$copy/dragonera_ec_tb.sv,$(CLEAR_BENCH)) \
	    > $(BENCH_BAD_DIR)/$$copy/files.f; done
	@for grade in $(APB_BAD_GRADES); do echo "late_write $$grade +test=apb"; \
	  echo "early_origin $$grade +test=collide +seed=8"; done | \
	  xargs -P 4 -L 1 sh -c 'copy=$$0; grade=$$1; shift 1; rm -f $(BENCH_BAD_DIR)/$$copy/$$grade.log; \
	    timeout 900 $(SIMULATE) --top dragonera_ec_tb --list $(BENCH_BAD_DIR)/$$copy/files.f "$$@" +period_ns=$$grade \
	    > $(BENCH_BAD_DIR)/$$copy/$$grade.log 2>&1; true'
	@status=0; for grade in $(APB_BAD_GRADES); do \
	  for check in "late_write:within a sample period of the snapshot window" "early_origin:straddles a block boundary"; do \
	    copy=$${check%%:*}; message=$${check#*:}; log=$(BENCH_BAD_DIR)/$$copy/$$grade.log; \
	    if grep -qs '^BENCH FAIL' $$log && grep -qs "^ERROR.*$$message" $$log; then \
	      echo "PASS bench-bad $$copy at $$grade ns: $$(grep -m 1 "^ERROR.*$$message" $$log)"; \
	    else echo "FAIL bench-bad $$copy at $$grade ns: no '$$message' failure (see $$log)"; status=1; fi; \
	  done; done; \
	if [ $$status -eq 0 ]; then echo "PASS check-bench-bad"; else echo "FAIL check-bench-bad"; exit 1; fi

# EVENT CROSSING ASSERTION
# The no_merge assertion of ec_sync_event must fail the apb run on a copy whose held pulse is never
# released, since the overrun pairs then meet a held pulse.
MERGE_BAD_DIR := $(CLEAR_DIR)/merge_bad
EVENT_RTL     := $(filter %/ec_sync_event.sv,$(CLEAR_RTL))

.PHONY: check-event-merge-bad

check-event-merge-bad:
	@mkdir -p $(MERGE_BAD_DIR)
	sed '/^ *since  <= .0;$$/{n;/^ *held   <= 1.b0;$$/d}' $(EVENT_RTL) > $(MERGE_BAD_DIR)/ec_sync_event.sv
	test $$(diff $(EVENT_RTL) $(MERGE_BAD_DIR)/ec_sync_event.sv | grep -c '^<') -eq 1
	@printf '%s\n' +define+FUNCTIONAL $(CLEAR_MODELS) \
	  $(patsubst %/ec_sync_event.sv,$(MERGE_BAD_DIR)/ec_sync_event.sv,$(CLEAR_RTL)) $(CLEAR_BENCH) \
	  > $(MERGE_BAD_DIR)/files.f
	@timeout 900 $(SIMULATE) --top dragonera_ec_tb --list $(MERGE_BAD_DIR)/files.f +test=apb +period_ns=7.576 \
	  > $(MERGE_BAD_DIR)/apb.log 2>&1; \
	if grep -A1 -m 1 'ProcAssertFail' $(MERGE_BAD_DIR)/apb.log | grep -q 'u_overrun_event\.g_spaced\.no_merge'; then \
	  echo "PASS check-event-merge-bad: no_merge fails on a held pulse that is never released"; \
	else echo "FAIL check-event-merge-bad: no no_merge failure (see $(MERGE_BAD_DIR)/apb.log)"; exit 1; fi

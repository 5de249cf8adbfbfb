# RELEASE 1.1 POWER IN THE STEADY-STATE WINDOW
# The baseline of the release 2.0 power goal. Release 1.1's layout is rebuilt from its own commit in a
# folder of its own, and its sign-off configuration is read with the window added, so that the power
# run differs from run 13's only in the window. POWER_FROM_NS and POWER_TO_NS are the window that
# power-duty finds in the bench's workload run.
BASELINE_COMMIT  := 9c2d46d
BASELINE_DIR     := $(dir $(BUILD))release_1_1
BASELINE_OUT     := $(dir $(BUILD))power/baseline_signoff
POWER_FROM_NS    ?= 11306.071
POWER_TO_NS      ?= 278413.300

.PHONY: power-baseline power-baseline-layout

power-baseline-layout:
	@git cat-file -e $(BASELINE_COMMIT)^{commit} || { echo "FAIL power-baseline: commit $(BASELINE_COMMIT) is not in this checkout"; exit 1; }
	@mkdir -p $(BASELINE_DIR)
	@git archive $(BASELINE_COMMIT) | tar -x -C $(BASELINE_DIR)
	$(MAKE) -C $(BASELINE_DIR) --no-print-directory irq-layout THREADS=$(THREADS)

power-baseline: power-baseline-layout
	@printf '%s\n' 'include = ["signoff/dragonera_ec_irq.toml"]' '' '[power]' \
	  'from_ns = $(POWER_FROM_NS)' 'to_ns = $(POWER_TO_NS)' > $(BASELINE_DIR)/signoff/baseline.toml
	@mkdir -p $(dir $(BASELINE_OUT))
	cd $(BASELINE_DIR) && signoff run signoff/baseline.toml --only power -j $(THREADS) --out $(abspath $(BASELINE_OUT)) \
	  > $(abspath $(BASELINE_OUT)).log 2>&1; status=$$?; tail -4 $(abspath $(BASELINE_OUT)).log; exit $$status
	$(MAKE) --no-print-directory power-table POWER_REPORT=$(BASELINE_OUT) POWER_DEF=$(BASELINE_DIR)/build/eco/flow/final.def \
	  POWER_NAME=baseline_1_1

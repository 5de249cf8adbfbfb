# RELEASE 1.1: INTERRUPT OUTPUT
# A functional ECO on the release 1.0 layout. The release's sources stay as they are, so that make still
# builds its database. The patches below are applied to a copy under the build folder, next to unpatched
# copies of the scripts that read the patched files.
IRQ_DIR     := build/eco
IRQ_SRC     := $(IRQ_DIR)/src
IRQ_BUILD   := $(IRQ_DIR)/flow
IRQ_PATCHES := eco/rtl.patch eco/constraints.patch eco/bench.patch
IRQ_COPIED  := rtl tb model constraints scripts flow tools design.json
IRQ_RTL     := $(addprefix $(IRQ_SRC)/,$(call design_key,d["files"]))
IRQ_SDC     := $(foreach mode,$(MODES) scan_enable,$(IRQ_SRC)/constraints/$(mode).sdc)
IRQ_NETLIST := $(IRQ_BUILD)/synth/$(DESIGN).v
IRQ_STAGE   := $(IRQ_BUILD)/7_irq.done
IRQ_MAKE    := $(MAKE) --no-print-directory BUILD=$(IRQ_BUILD) SOURCE_DIR=$(IRQ_SRC) ROUTED_STAGE=7_irq

.PHONY: irq-src irq-synth irq-layout irq-signoff irq-own-checks irq-clocks irq-clocks-bad irq-frozen-bad irq-bad irq-reset-netlist \
  irq-reset-netlist-bad

# The rules below run in the release's build. The ECO's views are made by a second make in the ECO's
# build folder, which needs only the release's rules.
ifneq ($(BUILD),$(IRQ_BUILD))

# PATCHED SOURCES
# The sign-off configuration of release 1.1 reads the design description written here, whose paths
# lead into the patched copy.
irq-src:
	@rm -rf $(IRQ_SRC) && mkdir -p $(IRQ_SRC)
	@cp -r $(IRQ_COPIED) $(IRQ_SRC)/
	@for file in $(IRQ_PATCHES); do \
	  patch -s -d $(IRQ_SRC) -p1 --no-backup-if-mismatch < $$file || exit 1; done
	@$(PYTHON) eco/design_json.py $(IRQ_SRC) $(IRQ_DIR)/design.json
	@echo "irq-src: $(words $(IRQ_PATCHES)) patches applied in $(IRQ_SRC)"

# SYNTHESIS
# The patched RTL with the patched constraints, by the release's synthesis script, run inside the copy
# so that the constraints read their neighbours there. The netlist is the reference of the ECO's
# equivalence proof.
$(IRQ_BUILD)/synth.sig: irq-src FORCE
	$(call signature,$(IRQ_RTL) $(wildcard $(IRQ_SRC)/constraints/*.sdc) $(SYNTH_SDC) flow/settings.tcl $(SYNTH_SCRIPT))

$(IRQ_NETLIST): $(IRQ_BUILD)/synth.sig
	@rm -rf $(IRQ_BUILD)/synth && mkdir -p $(IRQ_BUILD)/synth $(IRQ_BUILD)/logs
	cd $(IRQ_SRC) && SYNTH_DIR=$(abspath $(IRQ_BUILD)/synth) SYNTH_SDC=$(SYNTH_SDC) \
	  RTL_FILES="$(call design_key,d["files"])" $(SYNTHESIS) $(SYNTH_SCRIPT) 2> $(abspath $(IRQ_BUILD)/logs/0_synth.log)

irq-synth: $(IRQ_NETLIST)

# ECO STAGE
# Starts from the release 1.0 database that the stages above build.
$(IRQ_BUILD)/irq.sig: $(FINAL) $(IRQ_NETLIST) FORCE
	$(call signature,$(BUILD)/$(ROUTED_STAGE).odb $(IRQ_NETLIST) $(FLOW_LIB) $(IRQ_SDC) flow/eco_irq.tcl)

$(IRQ_STAGE): $(IRQ_BUILD)/irq.sig
	@mkdir -p $(IRQ_BUILD)/logs $(IRQ_BUILD)/reports
	BUILD=$(IRQ_BUILD) ECO_START=$(BUILD)/$(ROUTED_STAGE).odb ECO_NETLIST=$(IRQ_NETLIST) \
	  FLOW_SDC_FUNC=$(IRQ_SRC)/constraints/func.sdc FLOW_SDC_SHIFT=$(IRQ_SRC)/constraints/shift.sdc \
	  FLOW_SDC_CAPTURE=$(IRQ_SRC)/constraints/capture.sdc \
	  FLOW_SDC_SCAN_ENABLE=$(IRQ_SRC)/constraints/scan_enable.sdc \
	  $(PNR) -log $(IRQ_BUILD)/logs/7_irq.log flow/eco_irq.tcl
	$(LOG_CHECK) $(IRQ_BUILD)/logs/7_irq.log
	touch $@

# Views and GDS of the ECO layout come from the release's own rules, run on the ECO's build folder.
irq-layout: $(IRQ_STAGE) $(GDS)
	$(IRQ_MAKE) final gds

# SIGN-OFF
# The whole sign-off of the ECO layout with its own configuration, then the own checks on it.
IRQ_SIGNOFF_OUT ?= $(IRQ_BUILD)/signoff

signoff: irq-signoff

irq-signoff: irq-layout
	@status=0; signoff run signoff/$(DESIGN)_irq.toml -j $(THREADS) --out $(IRQ_SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	  2>&1 | tee $(IRQ_BUILD)/logs/signoff.log; \
	grep -q "^SIGNOFF PASS" $(IRQ_BUILD)/logs/signoff.log || status=1; \
	$(MAKE) --no-print-directory irq-own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL signoff: see $(IRQ_BUILD)/logs/signoff.log and the own checks above"; fi; \
	exit $$status

# The release's own checks read the ECO layout, the patched RTL and the patched reset bench. Utilization
# is judged on the placed layout of release 1.0, which the ECO does not change.
irq-own-checks: irq-clocks irq-reset-netlist
	$(IRQ_MAKE) own-checks UTILIZATION_DEF=$(BUILD)/3_place.def RESET_BENCH=$(IRQ_SRC)/scripts/reset_x_tb.sv \
	  SHIFT_BENCH=$(IRQ_SRC)/scripts/scan_shift_tb.sv

# The comparison must fail when a sym tree loses a sink.
irq-clocks-bad: irq-clocks
	@mkdir -p $(IRQ_BAD)
	@awk 'NR > 1 && $$3 == "sym" && !done { $$4 -= 1; done = 1 } { print }' $(IRQ_BUILD)/checks/clocks.txt \
	  > $(IRQ_BAD)/clocks.txt
	@! $(PYTHON) eco/compare_clocks.py $(IRQ_DIR)/release_checks/clocks.txt $(IRQ_BAD)/clocks.txt \
	  > $(IRQ_BAD)/clocks.out 2>&1
	@grep -m 1 "FAIL: sinks changed outside the pclk tree" $(IRQ_BAD)/clocks.out
	@echo "PASS irq-clocks-bad: the comparison fails on a sym tree with one sink less"

# FROZEN CHECK ON A BAD START
# The frozen check must fail on a start in which one release cell stands 4.8 um from its place.
IRQ_BAD := $(IRQ_DIR)/bad

irq-frozen-bad: irq-layout
	@mkdir -p $(IRQ_BAD)
	@awk '!moved && /^ *- u_apb\./ && / PLACED \( / { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 4800; break } \
	  print "moved", $$2 > "/dev/stderr"; moved = 1 } { print }' $(BUILD)/final.def > $(IRQ_BAD)/moved_start.def 2> $(IRQ_BAD)/moved.txt
	@cat $(IRQ_BAD)/moved.txt
	@signoff run signoff/$(DESIGN)_irq.toml --only frozen -D release_def=$(IRQ_BAD)/moved_start.def \
	  --out $(IRQ_BAD)/signoff > $(IRQ_BAD)/frozen.log 2>&1; \
	cell=$$(awk '{gsub(/\\/, "", $$2); print $$2}' $(IRQ_BAD)/moved.txt); \
	grep -q "^FAIL  frozen" $(IRQ_BAD)/frozen.log || { echo "FAIL irq-frozen-bad: the frozen check passed a moved start"; exit 1; }; \
	grep -F "$$cell" $(IRQ_BAD)/frozen.log | head -3; \
	grep -qF "$$cell" $(IRQ_BAD)/frozen.log || { echo "FAIL irq-frozen-bad: $$cell not named"; exit 1; }; \
	echo "PASS irq-frozen-bad: the frozen check fails on $$cell moved"

# FOUR-STATE RESET RUN OF THE ECO NETLIST
# The patched reset bench on the ECO layout's netlist as well as on the patched RTL, since the interrupt
# logic of the layout was written by the ECO stage and not by synthesis.
IRQ_RESET_NETLIST := $(IRQ_DIR)/netlist_reset

irq-reset-netlist: irq-layout
	@$(IRQ_MAKE) check-reset CHECKS=$(IRQ_RESET_NETLIST) CHECK_RTL=$(IRQ_BUILD)/final.v \
	  RESET_BENCH="+define+NETLIST $(IRQ_SRC)/scripts/reset_x_tb.sv"

# The same run must fail on apb_irq when IRQ_EN of the netlist loses its reset.
irq-reset-netlist-bad: irq-layout
	@mkdir -p $(IRQ_BAD)
	@awk '/irq_enable\[[0-3]\]\$$_DFF/ { cell = 1 } cell && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); cell = 0 } \
	  { print }' $(IRQ_BUILD)/final.v > $(IRQ_BAD)/final.v
	@! cmp -s $(IRQ_BUILD)/final.v $(IRQ_BAD)/final.v
	@! $(IRQ_MAKE) check-reset CHECKS=$(IRQ_BAD)/netlist CHECK_RTL=$(IRQ_BAD)/final.v \
	  RESET_BENCH="+define+NETLIST $(IRQ_SRC)/scripts/reset_x_tb.sv" > $(IRQ_BAD)/netlist_reset.out 2>&1
	@grep -m 1 "apb_irq is unknown" $(IRQ_BAD)/netlist_reset.out
	@echo "PASS irq-reset-netlist-bad: the netlist reset run failed on apb_irq"

# Every own check of release 1.1 that is new or patched, each on its bad input
irq-bad: irq-frozen-bad irq-clocks-bad irq-reset-bad irq-reset-netlist-bad irq-shift-bad

include eco/bench.mk

# CLOCK TREES BEFORE AND AFTER
# The release's tree check on both layouts. The sym and rx trees must keep their sinks, and the pclk
# tree's figures are printed side by side.
irq-clocks:
	@$(MAKE) --no-print-directory check-clocks CHECKS=$(IRQ_DIR)/release_checks > $(IRQ_DIR)/release_clocks.log 2>&1 || \
	  { cat $(IRQ_DIR)/release_clocks.log; echo "FAIL irq-clocks: release 1.0 layout"; exit 1; }
	@$(IRQ_MAKE) check-clocks > $(IRQ_DIR)/irq_clocks.log 2>&1 || \
	  { cat $(IRQ_DIR)/irq_clocks.log; echo "FAIL irq-clocks: ECO layout"; exit 1; }
	@$(PYTHON) eco/compare_clocks.py $(IRQ_DIR)/release_checks/clocks.txt $(IRQ_BUILD)/checks/clocks.txt \
	  | tee $(IRQ_DIR)/clocks_compared.txt

endif

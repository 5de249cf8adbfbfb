# OWN SIGN-OFF CHECKS
# What the sign-off command does not measure, read from the final layout as the flow left it (make
# final builds it). Each check writes its figures under build/checks and fails on a miss, or when a
# file, a tool or a line of its result is missing.
CHECKS        ?= $(BUILD)/checks
CHECK_DEF     ?= $(BUILD)/final.def
CHECK_SPEF    ?= $(BUILD)/views/$(DESIGN).spef
CHECK_NETLIST ?= $(BUILD)/final.v
CHECK_RTL     ?= $(RTL_FILES)
RESET_BENCH   ?= scripts/reset_x_tb.sv
SHIFT_BENCH   ?= scripts/scan_shift_tb.sv
CHAIN_FILE    := $(CHECKS)/chains.txt
CHECKS_MAKE   := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CHECK_OPENROAD := openroad -exit -no_splash -threads 1
SIMULATE       := tools/simulate.sh --threads 4
CELL_MODELS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS    := $(foreach m,$(MACROS),$(SRAM_VIEWS)/verilog/$(m).v) \
                  $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
OWN_CHECKS     := check-clocks check-chains check-shift check-controllers check-reset check-reset-netlist \
                  check-utilization check-scan-en check-gates check-lockstep-netlist check-spares check-cell-models

export KIT_LEFS KIT_LIB_SLOW KIT_MACRO_LIBS

.PHONY: own-checks own-checks-bad report-gating $(OWN_CHECKS)

own-checks:
	$(CHECKS_MAKE) -k $(OWN_CHECKS)

# CLOCK TREES
# Insertion delay and skew per tree, clock and mode at the slow corner
check-clocks:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/clocks*.txt
	@printf '%-8s %-9s %-5s %6s %7s %7s %7s  %s\n' mode clock tree sinks min_ns max_ns skew_ns result > $(CHECKS)/clocks.txt
	@status=0; for mode in $(MODES); do \
	  MODE=$$mode CHECK_SDC=$(SDC_DIR)/$$mode.sdc CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) \
	    CLOCK_FILE=$(CHECKS)/clocks_$$mode.txt $(CHECK_OPENROAD) scripts/check_clocks.tcl \
	    > $(CHECKS)/clocks_$$mode.log 2>&1; \
	  grep -q "^CHECK PASS" $(CHECKS)/clocks_$$mode.log || status=1; \
	  grep -E "^(clocks|fault|CHECK|Error)" $(CHECKS)/clocks_$$mode.log; \
	  cat $(CHECKS)/clocks_$$mode.txt >> $(CHECKS)/clocks.txt 2> /dev/null || status=1; \
	done; cat $(CHECKS)/clocks.txt; \
	if [ $$status -ne 0 ]; then echo "FAIL check-clocks"; exit 1; fi; echo "PASS check-clocks"

# SCAN CHAINS
# Count, domains, balance and ends, with the lengths kept for the shift simulation
check-chains:
	@mkdir -p $(CHECKS)
	@rm -f $(CHAIN_FILE)
	@CHECK_DEF=$(CHECK_DEF) CHAIN_FILE=$(CHAIN_FILE) $(CHECK_OPENROAD) scripts/check_scan.tcl \
	  > $(CHECKS)/chains.log 2>&1; \
	grep -E "^(PASS|FAIL|chains|CHECK|Error)" $(CHECKS)/chains.log; \
	if grep -q "^CHECK PASS" $(CHECKS)/chains.log; then echo "PASS check-chains"; \
	else rm -f $(CHAIN_FILE); echo "FAIL check-chains"; exit 1; fi

# SCAN SHIFT
# A pattern through all eight chains of the netlist, compared one chain length later
check-shift: check-chains
	@mkdir -p $(CHECKS)/shift
	@printf '%s\n' +define+FUNCTIONAL $(SHIFT_BENCH) $(CHECK_NETLIST) $(SRAM_MODELS) \
	  "-v $(CELL_MODELS)/sg13g2_stdcell.v" "-v $(CELL_MODELS)/sg13g2_udp.v" > $(CHECKS)/shift/files.f
	@lengths=$$(awk '{printf "%s%s", separator, $$2; separator = ","}' $(CHAIN_FILE)); \
	$(SIMULATE) --top scan_shift_tb --netlist --list $(CHECKS)/shift/files.f +chain_lengths=$$lengths \
	  > $(CHECKS)/shift/run.log 2>&1; \
	status=$$?; grep -E "^(chain|SCAN|ERROR)" $(CHECKS)/shift/run.log; \
	if [ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $(CHECKS)/shift/run.log; then \
	  echo "PASS check-shift"; else echo "FAIL check-shift (see $(CHECKS)/shift/run.log)"; exit 1; fi

# CLOCK CONTROLLERS
# Shift, capture and shift again on the netlist, at every trigger phase
check-controllers:
	@tests/unit/occ/run_netlist.sh $(CHECK_NETLIST) && echo "PASS check-controllers" || \
	  { echo "FAIL check-controllers"; exit 1; }

# SCAN ENABLE
# Arrival of scan_en at every pin that it reaches, against the capture and shift budgets, at the slow corner
check-scan-en:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/scan_en.txt
	@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) SCAN_EN_FILE=$(CHECKS)/scan_en.txt \
	  $(CHECK_OPENROAD) scripts/check_scan_en.tcl > $(CHECKS)/scan_en.log 2>&1; \
	grep -E "^(scan_en|fault|CHECK|Error)" $(CHECKS)/scan_en.log; \
	if grep -q "^CHECK PASS" $(CHECKS)/scan_en.log; then echo "PASS check-scan-en"; \
	else echo "FAIL check-scan-en"; exit 1; fi

# CLOCK GATES
# Every gate outside the controllers has its test enable on the scan_en network, one gate level only, and
# at least four registers behind the gates of each enable
check-gates:
	@mkdir -p $(CHECKS)
	@DESIGN=$(DESIGN) CHECK_NETLIST=$(CHECK_NETLIST) $(CHECK_OPENROAD) scripts/check_gates.tcl > $(CHECKS)/gates.log 2>&1; \
	grep -E "^(gates|fault|CHECK|Error)" $(CHECKS)/gates.log; \
	if grep -q "^CHECK PASS" $(CHECKS)/gates.log; then echo "PASS check-gates"; \
	else echo "FAIL check-gates"; exit 1; fi

# CLOCK-GATING SLACK
# Setup and hold at the gates' enables in func and capture at both corners, from sign-off's parasitics.
# Sign-off's own slack check judges them among all endpoints; this prints the gates' share.
GATING_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics

report-gating:
	@mkdir -p $(CHECKS)
	@for mode in func capture; do for corner in slow fast; do \
	  spef=$$(ls $(GATING_SPEF_DIR)/$${corner}_*.spef 2>/dev/null | head -1); \
	  test -n "$$spef" || { echo "report-gating: no $$corner parasitics in $(GATING_SPEF_DIR)"; exit 1; }; \
	  MODE=$$mode CORNER=$$corner CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$$spef CHECK_SDC=$(SDC_DIR)/$$mode.sdc \
	    KIT_LIB_FAST=$(KIT_LIB_FAST) KIT_MACRO_FAST="$(KIT_MACRO_FAST)" \
	    $(CHECK_OPENROAD) scripts/report_gating.tcl > $(CHECKS)/gating_$${mode}_$$corner.log 2>&1 || \
	    { tail -3 $(CHECKS)/gating_$${mode}_$$corner.log; exit 1; }; \
	  grep "^gating:" $(CHECKS)/gating_$${mode}_$$corner.log; \
	done; done

# UNKNOWN OUTPUTS AFTER RESET
# Four-state run of the RTL from power-up, with the filter enabled and the registers read in turn
check-reset:
	@mkdir -p $(CHECKS)/reset
	@printf '%s\n' +define+FUNCTIONAL -nospecify $(RESET_BENCH) $(CHECK_RTL) $(SRAM_MODELS) \
	  "-v $(CELL_MODELS)/sg13g2_stdcell.v" "-v $(CELL_MODELS)/sg13g2_udp.v" > $(CHECKS)/reset/files.f
	@$(SIMULATE) --top reset_x_tb --list $(CHECKS)/reset/files.f > $(CHECKS)/reset/run.log 2>&1; \
	status=$$?; grep -E "(is unknown|samples|RESET X|ERROR)" $(CHECKS)/reset/run.log | tail -n 12; \
	if [ $$status -eq 0 ] && grep -q "^RESET X PASS" $(CHECKS)/reset/run.log; then \
	  echo "PASS check-reset"; else echo "FAIL check-reset (see $(CHECKS)/reset/run.log)"; exit 1; fi

# The same run on the final netlist, whose registers and clock gates come from synthesis and layout
RESET_NETLIST := $(CHECKS)/reset_netlist

check-reset-netlist:
	@mkdir -p $(RESET_NETLIST)
	@$(CHECKS_MAKE) check-reset CHECKS=$(RESET_NETLIST) CHECK_RTL=$(CHECK_NETLIST) \
	  RESET_BENCH="+define+NETLIST $(RESET_BENCH)" > $(RESET_NETLIST)/check.log 2>&1; \
	status=$$?; sed 's/check-reset/check-reset-netlist/' $(RESET_NETLIST)/check.log; exit $$status

# UTILIZATION
# The specification gives utilization at RTL freeze, which the placed layout measures: that figure is
# judged. The final layout's, with the clock tree and repairs, is printed beside it and not judged.
UTILIZATION_DEF ?= $(BUILD)/3_place.def

check-utilization:
	@mkdir -p $(CHECKS)
	@CHECK_DEF=$(UTILIZATION_DEF) $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECKS)/utilization.log 2>&1; \
	CHECK_DEF=$(CHECK_DEF) $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECKS)/utilization_final.log 2>&1; \
	grep -E "^(PASS|FAIL) +utilisation" $(CHECKS)/utilization.log | sed 's/^/placed: /' | tee $(CHECKS)/utilization.txt; \
	grep -E "^(PASS|FAIL) +utilisation" $(CHECKS)/utilization_final.log | sed 's/^[A-Z]* */final, not judged: /'; \
	if grep -q "^placed: PASS" $(CHECKS)/utilization.txt; then echo "PASS check-utilization (placed layout)"; \
	else echo "FAIL check-utilization (placed layout)"; exit 1; fi

# BAD INPUTS
# Every check must fail on its own bad input, with the fault it was built for: the placed layout before
# the clock tree, the floorplan before the chains are stitched, a netlist with one scan data pin tied
# low, a netlist whose sym_clk controller opens its capture window for one cycle only, an rx side that
# presents queue words without the tag check, IRQ_EN without its reset in the RTL and in the netlist, a
# shift bench without the pclk reset that ends test mode, a netlist with one gate's test enable tied low, the placement before scan_en gets its tree, and
# the final layout in place of the placed one. The reset bench never writes IRQ_EN, so without its reset
# apb_irq goes unknown once a flag is set. The interrupt register alone is not used, because it loads
# known flags and enables on the first pclk edge after the reset.
BAD    := $(CHECKS)/bad
RX_RTL := $(filter %/ec_ups_rx.sv,$(CHECK_RTL))
APB_RTL := $(filter %/ec_apb.sv,$(CHECK_RTL))

own-checks-bad:
	@mkdir -p $(BAD)
	sed '0,/\.SCD([^)]*)/s//.SCD(1'"'"'b0)/' $(CHECK_NETLIST) > $(BAD)/broken_chain.v
	sed '/\.Q(/!s/\.\([A-Z][0-9]*\)(\\u_occ_sym\.scan_en_delay\[2\] )/.\1(1'"'"'b0)/' $(CHECK_NETLIST) \
	  > $(BAD)/short_window.v
	sed 's/usable ? queue_word\[13:0\] : 14'"'"'d0/queue_word[13:0]/' $(RX_RTL) > $(BAD)/ec_ups_rx.sv
	! cmp -s $(CHECK_NETLIST) $(BAD)/broken_chain.v
	! cmp -s $(CHECK_NETLIST) $(BAD)/short_window.v
	! cmp -s $(RX_RTL) $(BAD)/ec_ups_rx.sv
	sed '/irq_enable <= .0;/d' $(APB_RTL) > $(BAD)/ec_apb.sv
	! cmp -s $(APB_RTL) $(BAD)/ec_apb.sv
	awk '/irq_enable\[[0-3]\]\$$_DFF/ { cell = 1 } cell && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); cell = 0 } \
	  { print }' $(CHECK_NETLIST) > $(BAD)/irq_enable_unreset.v
	! cmp -s $(CHECK_NETLIST) $(BAD)/irq_enable_unreset.v
	awk '/^ *sg13g2_slgcp_1 / && !/u_occ_sym|u_occ_rx|u_pclk_tm/ && !done { gate = 1 } \
	  gate && /\.SCE\(/ { sub(/\.SCE\([^)]*\)/, ".SCE(1'"'"'b0)"); gate = 0; done = 1 } { print }' \
	  $(CHECK_NETLIST) > $(BAD)/test_enable_tied.v
	! cmp -s $(CHECK_NETLIST) $(BAD)/test_enable_tied.v
	sed '/pclk_rst_n = 1.b0;/d' $(SHIFT_BENCH) > $(BAD)/scan_shift_tb.sv
	! cmp -s $(SHIFT_BENCH) $(BAD)/scan_shift_tb.sv
	! $(CHECKS_MAKE) check-clocks CHECKS=$(BAD) CHECK_DEF=$(BUILD)/3_place.def CHECK_SPEF= > $(BAD)/clocks.out 2>&1
	grep -m 1 "on the sym tree: insertion" $(BAD)/clocks.out
	! $(CHECKS_MAKE) check-chains CHECKS=$(BAD) CHECK_DEF=$(BUILD)/1_floorplan.def > $(BAD)/chains.out 2>&1
	grep -m 1 "^FAIL scan_chains" $(BAD)/chains.out
	! $(CHECKS_MAKE) check-shift CHECKS=$(BAD) CHECK_NETLIST=$(BAD)/broken_chain.v > $(BAD)/shift.out 2>&1
	grep -E -m 1 "^chain .*, [1-9][0-9]* mismatches" $(BAD)/shift.out
	! $(CHECKS_MAKE) check-controllers CHECK_NETLIST=$(BAD)/short_window.v > $(BAD)/controllers.out 2>&1
	grep -m 1 "^sym: 1 capture pulses" $(BAD)/controllers.out
	! $(CHECKS_MAKE) check-reset CHECKS=$(BAD) \
	  CHECK_RTL="$(patsubst %/ec_ups_rx.sv,$(BAD)/ec_ups_rx.sv,$(CHECK_RTL))" > $(BAD)/reset.out 2>&1
	grep -m 1 "us_data is unknown" $(BAD)/reset.out
	! $(CHECKS_MAKE) check-reset CHECKS=$(BAD)/irq CHECK_RTL="$(patsubst %/ec_apb.sv,$(BAD)/ec_apb.sv,$(CHECK_RTL))" \
	  > $(BAD)/reset_irq.out 2>&1
	grep -m 1 "apb_irq is unknown" $(BAD)/reset_irq.out
	! $(CHECKS_MAKE) check-reset-netlist CHECKS=$(BAD)/netlist CHECK_NETLIST=$(BAD)/irq_enable_unreset.v \
	  > $(BAD)/reset_netlist.out 2>&1
	grep -m 1 "apb_irq is unknown" $(BAD)/reset_netlist.out
	! $(CHECKS_MAKE) check-shift CHECKS=$(BAD)/exit SHIFT_BENCH=$(BAD)/scan_shift_tb.sv > $(BAD)/shift_exit.out 2>&1
	grep -m 1 "^apb_irq: 1 after ones were loaded, not low in [1-9]" $(BAD)/exit/shift/run.log
	! $(CHECKS_MAKE) check-gates CHECKS=$(BAD)/gates CHECK_NETLIST=$(BAD)/test_enable_tied.v > $(BAD)/gates.out 2>&1
	grep -m 1 "test enable not on the scan_en network" $(BAD)/gates.out
	! $(CHECKS_MAKE) check-scan-en CHECKS=$(BAD) CHECK_DEF=$(BUILD)/2_gpl.def CHECK_SPEF= > $(BAD)/scan_en.out 2>&1
	grep -m 1 "^scan_en: FAIL shift" $(BAD)/scan_en.out
	! $(CHECKS_MAKE) check-utilization CHECKS=$(BAD) UTILIZATION_DEF=$(BUILD)/final.def > $(BAD)/utilization.out 2>&1
	grep -m 1 "^placed: FAIL utilisation" $(BAD)/utilization.out
	$(CHECKS_MAKE) check-spares-bad
	$(CHECKS_MAKE) check-cell-models-bad
	@echo "PASS own-checks-bad: every check failed on its bad input"

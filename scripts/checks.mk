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

# GRADES
# A grade's periods come from its design file. The standard grade's figures keep their file names, and
# the fast grade's carry _fast.
GRADES       ?= standard fast
grade_design  = $(if $(filter fast,$(1)),designs/$(DESIGN)_fast.json,design.json)
grade_period  = $(shell $(PYTHON) -c 'import json; print(next(c["period_ns"] for c in \
                  json.load(open("$(call grade_design,$(1))"))["clocks"] if c["port"] == "$(2)"))')
GRADE_TAG     = $(if $(filter fast,$(GRADE)),_fast)

CHECK_OPENROAD := openroad -exit -no_splash -threads 1
SIMULATE       := tools/simulate.sh --threads 4
CELL_MODELS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS    := $(foreach m,$(MACROS),$(SRAM_VIEWS)/verilog/$(m).v) \
                  $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
OWN_CHECKS     := check-chains check-shift check-reset check-reset-netlist check-utilization check-gates \
                  check-lockstep-netlist check-spares check-cell-models check-clear check-fill check-fill-routed
GRADED_CHECKS  := check-clocks check-scan-en check-controllers report-resets check-coef-read

export KIT_LEFS KIT_LIB_SLOW KIT_MACRO_LIBS

.PHONY: own-checks own-checks-bad report-gating report-resets report-bands $(OWN_CHECKS) $(GRADED_CHECKS)

# The checks whose figures depend on the period run once for each grade of GRADES, the rest once.
own-checks:
	@status=0; $(CHECKS_MAKE) -k $(OWN_CHECKS) || status=1; \
	for grade in $(GRADES); do $(CHECKS_MAKE) -k $(GRADED_CHECKS) GRADE=$$grade || status=1; done; \
	if [ $$status -ne 0 ]; then echo "FAIL own-checks"; exit 1; fi; echo "PASS own-checks ($(GRADES))"

# CLOCK TREES
# Insertion delay and skew per tree, clock and mode at the slow corner, with the constraints of GRADE
CLOCKS_OUT = $(CHECKS)/clocks$(GRADE_TAG)

check-clocks:
	@mkdir -p $(CHECKS)
	@rm -f $(CLOCKS_OUT).txt $(foreach mode,$(MODES),$(CHECKS)/clocks_$(mode)$(GRADE_TAG).txt)
	@printf '%-8s %-9s %-5s %6s %7s %7s %7s  %s\n' mode clock tree sinks min_ns max_ns skew_ns result > $(CLOCKS_OUT).txt
	@status=0; for mode in $(MODES); do \
	  result=$(CHECKS)/clocks_$${mode}$(GRADE_TAG); \
	  MODE=$$mode CHECK_SDC=$(call grade_sdc,$(GRADE),$$mode) CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) \
	    CLOCK_FILE=$$result.txt $(CHECK_OPENROAD) scripts/check_clocks.tcl > $$result.log 2>&1; \
	  grep -q "^CHECK PASS" $$result.log || status=1; \
	  grep -E "^(clocks|fault|CHECK|Error)" $$result.log; \
	  cat $$result.txt >> $(CLOCKS_OUT).txt 2> /dev/null || status=1; \
	done; cat $(CLOCKS_OUT).txt; \
	if [ $$status -ne 0 ]; then echo "FAIL check-clocks ($(GRADE) grade)"; exit 1; fi; \
	echo "PASS check-clocks ($(GRADE) grade)"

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
# Shift, capture and shift again on the netlist, at every trigger phase, at the periods of GRADE
check-controllers:
	@OCC_BUILD=$(CHECKS)/controllers$(GRADE_TAG) OCC_SYM_PERIOD=$(call grade_period,$(GRADE),sym_clk) \
	  OCC_RX_PERIOD=$(call grade_period,$(GRADE),rx_clk) tests/unit/occ/run_netlist.sh $(CHECK_NETLIST) \
	  && echo "PASS check-controllers ($(GRADE) grade)" || { echo "FAIL check-controllers ($(GRADE) grade)"; exit 1; }

# SCAN ENABLE
# Arrival of scan_en at every pin that it reaches, against the capture and shift budgets at the slow
# corner, and its hold at the pins that scan_clk clocks, at both corners: the fall against the last shift
# edge in shift and the rise against the pclk capture edge in capture. Times count from the last shift edge,
# and the window's earliest fall and rise are those of the test-control note's capture sequence. The capture
# budget is three sym_clk periods of GRADE. Each session reads one corner and one mode, and the two corners
# run side by side.
SCAN_EN_OUT   = $(CHECKS)/scan_en$(GRADE_TAG)
SCAN_EN_FALL ?= 20.0
SCAN_EN_RISE ?= 140.0

check-scan-en:
	@mkdir -p $(CHECKS)
	@for corner in slow fast; do \
	  modes="shift capture"; if [ $$corner = slow ]; then modes="budget $$modes"; fi; \
	  for mode in $$modes; do \
	    out=$(SCAN_EN_OUT)_$${mode}_$$corner; rm -f $$out.txt $$out.log; \
	    MODE=$$mode CORNER=$$corner CHECK_SDC=$(call grade_sdc,$(GRADE),$$mode) \
	      CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) SCAN_EN_FILE=$$out.txt \
	      SYM_PERIOD=$(call grade_period,$(GRADE),sym_clk) SCAN_EN_FALL=$(SCAN_EN_FALL) SCAN_EN_RISE=$(SCAN_EN_RISE) \
	      $(CHECK_OPENROAD) scripts/check_scan_en.tcl > $$out.log 2>&1; \
	  done & \
	done; wait; \
	status=0; for session in budget_slow shift_slow shift_fast capture_slow capture_fast; do \
	  log=$(SCAN_EN_OUT)_$$session.log; \
	  grep -E "^(scan_en|fault|CHECK|Error)" $$log; grep -q "^CHECK PASS" $$log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS check-scan-en ($(GRADE) grade)"; \
	else echo "FAIL check-scan-en ($(GRADE) grade)"; exit 1; fi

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
# Setup and hold at the gates' enables in func and capture at both corners and for each grade of GRADES,
# from sign-off's parasitics, which are the same for both grades. Sign-off's own slack check judges them
# among all endpoints; this prints the gates' share.
GATING_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics

report-gating:
	@mkdir -p $(CHECKS)
	@for grade in $(GRADES); do for mode in func capture; do for corner in slow fast; do \
	  spef=$$(ls $(GATING_SPEF_DIR)/$${corner}_*.spef 2>/dev/null | head -1); \
	  test -n "$$spef" || { echo "report-gating: no $$corner parasitics in $(GATING_SPEF_DIR)"; exit 1; }; \
	  sdc=$(SDC_DIR)/$$mode.sdc; tag=; \
	  if [ $$grade = fast ]; then sdc=$(SDC_DIR)/fast/$$mode.sdc; tag=_fast; fi; \
	  log=$(CHECKS)/gating$${tag}_$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner GRADE=$$grade CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$$spef CHECK_SDC=$$sdc \
	    KIT_LIB_FAST=$(KIT_LIB_FAST) KIT_MACRO_FAST="$(KIT_MACRO_FAST)" \
	    $(CHECK_OPENROAD) scripts/report_gating.tcl > $$log 2>&1 || { tail -3 $$log; exit 1; }; \
	  grep "^gating:" $$log; \
	done; done; done

# RESET RECOVERY
# In shift and capture the reset ports bypass their synchronizers and reach every register of their
# domain. Their latest arrival with recovery, per port and mode, is held to the grade's bound on the
# placed layout with estimated wires.
RESET_DEF    ?= $(BUILD)/3_place.def
RESET_SCRIPT ?= scripts/report_resets.tcl
RESETS_OUT    = $(CHECKS)/resets$(GRADE_TAG)
grade_limits  = signoff/$(DESIGN)$(if $(filter fast,$(1)),_fast).limits.toml
grade_bound   = $(shell $(PYTHON) -c 'import tomllib; \
                  print(tomllib.load(open("$(call grade_limits,$(1))", "rb"))["timing"]["max_delay_ns"])')

report-resets:
	@mkdir -p $(CHECKS)
	@rm -f $(RESETS_OUT).txt
	@status=0; for mode in shift capture; do \
	  MODE=$$mode CHECK_SDC=$(call grade_sdc,$(GRADE),$$mode) CHECK_DEF=$(RESET_DEF) \
	    RESET_BOUND=$(call grade_bound,$(GRADE)) RESET_FILE=$(RESETS_OUT).txt \
	    $(CHECK_OPENROAD) $(RESET_SCRIPT) > $(RESETS_OUT)_$$mode.log 2>&1; \
	  grep -E "^(resets|fault|CHECK|Error)" $(RESETS_OUT)_$$mode.log; \
	  grep -q "^CHECK PASS" $(RESETS_OUT)_$$mode.log || status=1; \
	done; cat $(RESETS_OUT).txt 2> /dev/null || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL report-resets ($(GRADE) grade)"; exit 1; fi; \
	echo "PASS report-resets ($(GRADE) grade)"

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

# BAND FILL
# Placed cell area over row area in each band between the macro rows, which sets the bands' shares. A
# report, not a check.
report-bands:
	@mkdir -p $(CHECKS)
	@CHECK_DEF=$(UTILIZATION_DEF) $(CHECK_OPENROAD) scripts/band_density.tcl > $(CHECKS)/bands.log 2>&1 || \
	  { tail -3 $(CHECKS)/bands.log; echo "FAIL report-bands"; exit 1; }
	@sed -n '/^band /,/^all /p' $(CHECKS)/bands.log | tee $(CHECKS)/bands.txt | grep -q "^all " || \
	  { echo "FAIL report-bands: no total in $(CHECKS)/bands.log"; exit 1; }

# BAD INPUTS
# Every check must fail on its own bad input, with the fault it was built for: the placed layout before
# the clock tree, the floorplan before the chains are stitched, a netlist with one scan data pin tied
# low, a netlist whose sym_clk controller opens its capture window for one cycle only, an rx side that
# presents queue words without the tag check, IRQ_EN without its reset in the RTL and in the netlist, a
# shift bench without the pclk reset that ends test mode, a netlist with one gate's test enable tied low,
# the placement before scan_en gets its tree, scan_en falling with the last shift edge and rising with the
# pclk capture edge, the floorplan before the reset nets are buffered, the
# final layout in place of the placed one, the placed layout against the other outline's utilization target, a buffer on one of u_coef's data outputs, and an APB unit whose
# snapshot does not start the clear. The clock, scan_en, controller and reset checks fail at both grades. The reset
# bench never writes IRQ_EN, so without its reset apb_irq goes unknown once a flag is set. The interrupt
# register alone is not used, because it loads known flags and enables on the first pclk edge after the
# reset.
BAD    := $(CHECKS)/bad
OTHER_OUTLINE := $(firstword $(filter-out $(OUTLINE),$(OUTLINES)))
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
	! $(CHECKS_MAKE) check-clocks CHECKS=$(BAD) GRADE=fast CHECK_DEF=$(BUILD)/3_place.def CHECK_SPEF= \
	  > $(BAD)/clocks_fast.out 2>&1
	grep -m 1 "on the sym tree: insertion" $(BAD)/clocks_fast.out
	! $(CHECKS_MAKE) check-chains CHECKS=$(BAD) CHECK_DEF=$(BUILD)/1_floorplan.def > $(BAD)/chains.out 2>&1
	grep -m 1 "^FAIL scan_chains" $(BAD)/chains.out
	! $(CHECKS_MAKE) check-shift CHECKS=$(BAD) CHECK_NETLIST=$(BAD)/broken_chain.v > $(BAD)/shift.out 2>&1
	grep -E -m 1 "^chain .*, [1-9][0-9]* mismatches" $(BAD)/shift.out
	! $(CHECKS_MAKE) check-controllers CHECKS=$(BAD) CHECK_NETLIST=$(BAD)/short_window.v > $(BAD)/controllers.out 2>&1
	grep -m 1 "^sym: 1 capture pulses" $(BAD)/controllers.out
	! $(CHECKS_MAKE) check-controllers CHECKS=$(BAD) GRADE=fast CHECK_NETLIST=$(BAD)/short_window.v \
	  > $(BAD)/controllers_fast.out 2>&1
	grep -m 1 "^sym: 1 capture pulses" $(BAD)/controllers_fast.out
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
	! $(CHECKS_MAKE) check-scan-en CHECKS=$(BAD) GRADE=fast CHECK_DEF=$(BUILD)/2_gpl.def CHECK_SPEF= \
	  > $(BAD)/scan_en_fast.out 2>&1
	grep -m 1 "^scan_en: FAIL capture" $(BAD)/scan_en_fast.out
	! $(CHECKS_MAKE) check-scan-en CHECKS=$(BAD)/scan_en_fall SCAN_EN_FALL=0.0 > $(BAD)/scan_en_fall.out 2>&1
	grep -m 1 "^scan_en: FAIL fall hold" $(BAD)/scan_en_fall.out
	! $(CHECKS_MAKE) check-scan-en CHECKS=$(BAD)/scan_en_rise GRADE=fast SCAN_EN_RISE=120.0 > $(BAD)/scan_en_rise.out 2>&1
	grep -m 1 "^scan_en: FAIL rise hold" $(BAD)/scan_en_rise.out
	! $(CHECKS_MAKE) report-resets CHECKS=$(BAD) RESET_DEF=$(BUILD)/1_floorplan.def > $(BAD)/resets.out 2>&1
	grep -m 1 "^fault: sym_rst_n in shift mode" $(BAD)/resets.out
	! $(CHECKS_MAKE) report-resets CHECKS=$(BAD) GRADE=fast RESET_DEF=$(BUILD)/1_floorplan.def \
	  > $(BAD)/resets_fast.out 2>&1
	grep -m 1 "^fault: sym_rst_n in shift mode" $(BAD)/resets_fast.out
	! $(CHECKS_MAKE) check-utilization CHECKS=$(BAD) UTILIZATION_DEF=$(BUILD)/final.def > $(BAD)/utilization.out 2>&1
	grep -m 1 "^placed: FAIL utilisation" $(BAD)/utilization.out
	! $(CHECKS_MAKE) check-utilization CHECKS=$(BAD)/outline OUTLINE=$(OTHER_OUTLINE) BUILD=$(BUILD) \
	  UTILIZATION_DEF=$(BUILD)/3_place.def CHECK_DEF=$(CHECK_DEF) > $(BAD)/utilization_outline.out 2>&1
	grep -m 1 "^placed: FAIL utilisation" $(BAD)/utilization_outline.out
	$(CHECKS_MAKE) check-spares-bad
	$(CHECKS_MAKE) check-coef-read-bad
	$(CHECKS_MAKE) check-clear-bad
	$(CHECKS_MAKE) check-cell-models-bad
	$(CHECKS_MAKE) check-fill-bad
	$(CHECKS_MAKE) check-fill-routed-bad
	$(CHECKS_MAKE) check-feed-bad
	@echo "PASS own-checks-bad: every check failed on its bad input"

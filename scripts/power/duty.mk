# REGISTER DUTY AND SRAM ACCESSES
# The RTL is elaborated with each register's load condition as synthesis infers it, probed and run
# under the bench's workload. The first run finds the steady-state window, the second counts
# in it. A register on a clock gate's output is counted on the gate's input clock and loads while the
# gate's enable and its own enable are both true. Include after the Makefile's own settings
# (RTL_FILES, BUILD, PYTHON, MACROS, SRAM_VIEWS). The checkout's tables go to a folder of their own, so
# that no run of the working tree can take the place of release 1.1's.
# The run's clock is the sym_clk period of GRADE, and each grade keeps its own folder.
DUTY_ROOT     := $(dir $(BUILD))power
DUTY_OUT      ?= $(DUTY_ROOT)/duty_checkout$(GRADE_TAG)
DUTY_PERIOD   ?= $(call grade_period,$(GRADE),sym_clk)
DUTY_WORK     := $(DUTY_OUT)/duty
DUTY_BAD      := $(DUTY_OUT)/duty_bad
DUTY_THREADS  ?= 4
DUTY_CELLS    := tests/models/kit_cells.sv
DUTY_NETLIST  := $(PYTHON) scripts/power/duty_netlist.py
DUTY_REPORT   := $(PYTHON) scripts/power/duty_report.py
DUTY_BENCH    := tb/ec_tb_pkg.sv tb/dragonera_ec_tb.sv
DUTY_RUN       = +verilator+seed+1 +test=workload +period_ns=$(DUTY_PERIOD)
DUTY_LIBS     := $(foreach m,$(MACROS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
DUTY_MODELS   := $(foreach m,$(MACROS),$(SRAM_VIEWS)/verilog/$(m).v) \
                 $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
DUTY_TABLES   := $(DUTY_OUT)/duty.csv $(DUTY_OUT)/sram_access.csv $(DUTY_OUT)/duty_summary.txt

.PHONY: power-duty power-duty-bad power-duty-compare

power-duty: $(DUTY_TABLES) $(DUTY_OUT)/window.txt

# ELABORATION
# Unpacked arrays stay registers and the design is flattened after the enables are found, so that
# every register keeps its instance path in its name.
define duty_elaborate
	@mkdir -p $(dir $(2))
	yosys -q -l $(2).log -p "read_liberty -lib $(DUTY_LIBS); \
	  read_slang --keep-hierarchy --ignore-assertions --no-implicit-memories $(DUTY_CELLS) $(1) --top $(DESIGN); \
	  hierarchy -top $(DESIGN); proc -norom; opt_clean; opt_dff; opt_clean; flatten; memory_map; opt_clean; \
	  write_json $(2)"
endef

$(DUTY_WORK)/elab.json: $(RTL_FILES) $(DUTY_CELLS)
	$(call duty_elaborate,$(RTL_FILES),$@)

$(DUTY_WORK)/netlist.v: $(DUTY_WORK)/elab.json scripts/power/duty_netlist.py
	$(DUTY_NETLIST) $< --probed $(DUTY_WORK)/probed.json --map $(DUTY_WORK)/map.json --probe-sv $(DUTY_WORK)/probe.sv
	yosys -q -p "read_json $(DUTY_WORK)/probed.json; write_verilog -noattr $(DUTY_WORK)/netlist_raw.v"
	$(DUTY_NETLIST) --splice $(DUTY_WORK)/netlist_raw.v $(DUTY_WORK)/probe.sv $@

# SIMULATION
# The sign-off command takes the workload's activity from Verilator, so the window is measured in
# the same simulator, with the same options and clock rounding.
$(DUTY_WORK)/obj/bench: $(DUTY_WORK)/netlist.v $(DUTY_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
	  -j $(DUTY_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(DUTY_WORK)/obj \
	  --top-module $(DESIGN)_tb -o bench $(DUTY_BENCH) $< $(DUTY_MODELS) > $(DUTY_WORK)/build.log 2>&1 \
	  || { tail -20 $(DUTY_WORK)/build.log; exit 1; }

define duty_run
	$(DUTY_WORK)/obj/bench $(DUTY_RUN) +duty_log=$(1) $(2) > $(1:.log=.out) 2>&1
	@grep -q "^BENCH PASS" $(1:.log=.out) || { tail -20 $(1:.log=.out); echo "the workload run failed"; exit 1; }
endef

$(DUTY_WORK)/pass1.log: $(DUTY_WORK)/obj/bench
	$(call duty_run,$@)

$(DUTY_OUT)/window.txt: $(DUTY_WORK)/pass1.log scripts/power/duty_report.py
	$(DUTY_REPORT) window $< --out $@

$(DUTY_WORK)/pass2.log: $(DUTY_WORK)/obj/bench $(DUTY_OUT)/window.txt
	$(call duty_run,$@,$(shell awk '/^(from|to)_ns/ {printf "+duty_%s=%s ", $$1, $$2}' $(DUTY_OUT)/window.txt))

$(DUTY_TABLES) &: $(DUTY_WORK)/pass2.log $(DUTY_OUT)/window.txt scripts/power/duty_report.py
	$(DUTY_REPORT) tables $< --map $(DUTY_WORK)/map.json --window $(DUTY_OUT)/window.txt --period-ns $(DUTY_PERIOD) \
	  --liberty $(SRAM_VIEWS)/lib --pass-enum $(filter %/ec_seq.sv,$(RTL_FILES)) \
	  --duty $(DUTY_OUT)/duty.csv --sram $(DUTY_OUT)/sram_access.csv --summary $(DUTY_OUT)/duty_summary.txt

# BAD INPUTS
# A run without initialisation, a run cut short, a count missing from the run, an RTL in which the
# block start register has another name, an RTL with one clock gate's enable left unconnected, and a
# register clock that is neither a unit clock nor a gate output: each must stop with its own message.
power-duty-bad: $(DUTY_WORK)/pass1.log $(DUTY_WORK)/pass2.log
	@rm -rf $(DUTY_BAD) && mkdir -p $(DUTY_BAD)
	grep -v "^E init_done" $(DUTY_WORK)/pass1.log > $(DUTY_BAD)/no_init.log
	! $(DUTY_REPORT) window $(DUTY_BAD)/no_init.log --out $(DUTY_BAD)/window.txt > $(DUTY_BAD)/no_init.out 2>&1
	grep "has no end of memory initialisation" $(DUTY_BAD)/no_init.out
	grep -v "^F " $(DUTY_WORK)/pass2.log > $(DUTY_BAD)/cut.log
	! $(DUTY_REPORT) tables $(DUTY_BAD)/cut.log --map $(DUTY_WORK)/map.json --window $(DUTY_OUT)/window.txt \
	  --liberty $(SRAM_VIEWS)/lib --duty $(DUTY_BAD)/d.csv --sram $(DUTY_BAD)/s.csv --summary $(DUTY_BAD)/s.txt \
	  > $(DUTY_BAD)/cut.out 2>&1
	grep "did not reach its end" $(DUTY_BAD)/cut.out
	grep -v "^G 7 " $(DUTY_WORK)/pass2.log > $(DUTY_BAD)/missing.log
	! $(DUTY_REPORT) tables $(DUTY_BAD)/missing.log --map $(DUTY_WORK)/map.json --window $(DUTY_OUT)/window.txt \
	  --liberty $(SRAM_VIEWS)/lib --duty $(DUTY_BAD)/d.csv --sram $(DUTY_BAD)/s.csv --summary $(DUTY_BAD)/s.txt \
	  > $(DUTY_BAD)/missing.out 2>&1
	grep "has no count in the run" $(DUTY_BAD)/missing.out
	sed 's/\bblock_start\b/block_begin/g' $(filter %/ec_seq_start.sv,$(RTL_FILES)) > $(DUTY_BAD)/ec_seq_start.sv
	sed 's/\.block_start *(block_start)/.block_begin (block_start)/' $(filter %/ec_seq.sv,$(RTL_FILES)) > $(DUTY_BAD)/ec_seq.sv
	$(call duty_elaborate,$(patsubst %/ec_seq.sv,$(DUTY_BAD)/ec_seq.sv,$(patsubst %/ec_seq_start.sv,$(DUTY_BAD)/ec_seq_start.sv,$(RTL_FILES))),$(DUTY_BAD)/elab.json)
	! $(DUTY_NETLIST) $(DUTY_BAD)/elab.json --probed $(DUTY_BAD)/probed.json --map $(DUTY_BAD)/map.json \
	  --probe-sv $(DUTY_BAD)/probe.sv > $(DUTY_BAD)/renamed.out 2>&1
	grep "for the block start is not in the design" $(DUTY_BAD)/renamed.out
	sed '/u_comb_low_gate/,/);/{/\.enable/d}' $(filter %/ec_dec.sv,$(RTL_FILES)) > $(DUTY_BAD)/ec_dec.sv
	$(call duty_elaborate,$(patsubst %/ec_dec.sv,$(DUTY_BAD)/ec_dec.sv,$(RTL_FILES)),$(DUTY_BAD)/open_gate.json)
	! $(DUTY_NETLIST) $(DUTY_BAD)/open_gate.json --probed $(DUTY_BAD)/probed.json --map $(DUTY_BAD)/map.json \
	  --probe-sv $(DUTY_BAD)/probe.sv > $(DUTY_BAD)/open_gate.out 2>&1
	grep "the enable of clock gate u_dec.u_comb_low_gate cannot be traced" $(DUTY_BAD)/open_gate.out
	! $(DUTY_NETLIST) $(DUTY_WORK)/elab.json --probed $(DUTY_BAD)/probed.json --map $(DUTY_BAD)/map.json \
	  --probe-sv $(DUTY_BAD)/probe.sv --unit-clocks sym_clk,sym_clk_tree,rx_clk,rx_clk_tree,pclk > $(DUTY_BAD)/clock.out 2>&1
	grep "is clocked by pclk_tree, which is neither a unit clock nor a clock gate's output" $(DUTY_BAD)/clock.out
	@echo "PASS power-duty-bad: every bad input stopped the measurement"

# RELEASE 1.1 AGAINST THE CHECKOUT
# Release 1.1's tables are power-duty's output on the sources before the first release 2.0 RTL commit,
# made with that commit's own scripts in a folder that only this target writes. They are made again when
# the folder lacks the stamp with that commit's hash, which is written last. Variables that release 2.0
# renamed or moved into generate loops are joined through scripts/power/duty_renames.csv. The saving
# per bit is the clock-pin and leaf-buffer power of a register clocked in every cycle.
DUTY_RELEASE_1_1_COMMIT := e02db12^
DUTY_RELEASE_1_1        ?= $(DUTY_ROOT)/duty_release_1_1
DUTY_RELEASE_1_1_SOURCE := $(DUTY_RELEASE_1_1)/source
DUTY_RELEASE_1_1_STAMP  := $(DUTY_RELEASE_1_1)/commit.txt
DUTY_COMPARE            ?= $(DUTY_ROOT)/duty_compare

ifeq ($(abspath $(DUTY_OUT)),$(abspath $(DUTY_RELEASE_1_1)))
$(error DUTY_OUT is release 1.1's duty folder $(DUTY_RELEASE_1_1), which only power-duty-compare writes)
endif

power-duty-compare:
	@commit=$$(git rev-parse --verify --quiet $(DUTY_RELEASE_1_1_COMMIT)^{commit}) \
	  || { echo "FAIL power-duty-compare: commit $(DUTY_RELEASE_1_1_COMMIT) is not in this checkout"; exit 1; }; \
	if [ -f $(DUTY_RELEASE_1_1)/duty.csv ] && [ "$$(cat $(DUTY_RELEASE_1_1_STAMP) 2>/dev/null)" = "$$commit" ]; then \
	  echo "release 1.1 tables of $$commit in $(DUTY_RELEASE_1_1)"; \
	else \
	  rm -rf $(DUTY_RELEASE_1_1) && mkdir -p $(DUTY_RELEASE_1_1_SOURCE) \
	  && git archive $$commit | tar -x -C $(DUTY_RELEASE_1_1_SOURCE) \
	  && $(MAKE) -C $(DUTY_RELEASE_1_1_SOURCE) --no-print-directory power-duty DUTY_OUT=$(abspath $(DUTY_RELEASE_1_1)) \
	     DUTY_THREADS=$(DUTY_THREADS) \
	  && echo "$$commit" > $(DUTY_RELEASE_1_1_STAMP) || { echo "FAIL power-duty-compare: release 1.1's tables"; exit 1; }; \
	fi
	$(MAKE) --no-print-directory power-duty
	$(PYTHON) scripts/power/duty_compare.py $(DUTY_RELEASE_1_1)/duty.csv $(DUTY_OUT)/duty.csv \
	  --renames scripts/power/duty_renames.csv --csv $(DUTY_COMPARE).csv --text $(DUTY_COMPARE).txt

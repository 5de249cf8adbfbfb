# LOCKSTEP AGAINST RELEASE 1.1
# Release 1.1's RTL is taken from its commit at every run, patched and renamed, and runs beside the
# working tree's RTL (check-lockstep) or a netlist (check-lockstep-netlist) on one stimulus.
LOCKSTEP           := $(BUILD)/lockstep
LOCKSTEP_COMMIT    := 9c2d46d
LOCKSTEP_REFERENCE := $(LOCKSTEP)/release_1.1
LOCKSTEP_MENDS     := tests/lockstep/mends.patch
LOCKSTEP_SEEDS     ?= 1 2 3 4 5 6 7 8
LOCKSTEP_NETLIST_SEEDS ?= 1 2 3
LOCKSTEP_PERIODS   ?= 8.333 7.576
CHECK_NETLIST      ?= $(BUILD)/final.v
LOCKSTEP_SRAMS     := $(foreach m,$(MACROS),$(SRAM_VIEWS)/verilog/$(m).v) \
                      $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                      $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
LOCKSTEP_CELLS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_MODELS         := tests/models/kit_cells.sv
LOCKSTEP_SIMULATE  := tools/simulate.sh --threads 4
LOCKSTEP_JOBS      ?= 2

.PHONY: lockstep-reference check-lockstep check-lockstep-netlist lockstep-bad

lockstep-reference:
	@$(PYTHON) tests/lockstep/reference.py $(LOCKSTEP_COMMIT) $(LOCKSTEP_REFERENCE) r11_ $(LOCKSTEP_MENDS)

# RTL AGAINST RTL
check-lockstep: lockstep-reference
	@LOCKSTEP_SEEDS="$(LOCKSTEP_SEEDS)" LOCKSTEP_PERIODS="$(LOCKSTEP_PERIODS)" tests/lockstep/run_rtl.sh $(LOCKSTEP)/rtl $(LOCKSTEP_REFERENCE)/files.f \
	  $(KIT_MODELS) $(LOCKSTEP_SRAMS) $(RTL_FILES) && echo "PASS check-lockstep" || { echo "FAIL check-lockstep"; exit 1; }

# NETLIST AGAINST RTL
# The netlist starts from unknown values, with the kit's cell models. Its stitched chains leave scan_out
# and the test-mode segment out of the comparison, as the bench describes.
check-lockstep-netlist: lockstep-reference
	@test -s $(CHECK_NETLIST) || { echo "FAIL check-lockstep-netlist: no netlist $(CHECK_NETLIST)"; exit 1; }
	@mkdir -p $(LOCKSTEP)/netlist
	@printf '%s\n' +define+FUNCTIONAL tests/lockstep/lockstep_tb.sv $$(cat $(LOCKSTEP_REFERENCE)/files.f) \
	  $(CHECK_NETLIST) $(LOCKSTEP_SRAMS) "-v $(LOCKSTEP_CELLS)/sg13g2_stdcell.v" "-v $(LOCKSTEP_CELLS)/sg13g2_udp.v" \
	  > $(LOCKSTEP)/netlist/files.f
	@for period in $(LOCKSTEP_PERIODS); do for seed in $(LOCKSTEP_NETLIST_SEEDS); do \
	  echo "timeout 900 $(LOCKSTEP_SIMULATE) --top lockstep_tb --netlist --list $(LOCKSTEP)/netlist/files.f" \
	    "+netlist +seed=$$seed +period_ns=$$period > $(LOCKSTEP)/netlist/seed_$${seed}_$$period.log 2>&1;" \
	    "echo simulator exit \$$? >> $(LOCKSTEP)/netlist/seed_$${seed}_$$period.log"; \
	done; done | xargs -P $(LOCKSTEP_JOBS) -I COMMAND sh -c 'COMMAND'; \
	status=0; for period in $(LOCKSTEP_PERIODS); do for seed in $(LOCKSTEP_NETLIST_SEEDS); do \
	  log=$(LOCKSTEP)/netlist/seed_$${seed}_$$period.log; \
	  if grep -q "^LOCKSTEP PASS" $$log && grep -q "^simulator exit 0$$" $$log && grep -q "^lockstep seed $$seed, sym_clk $$(printf %.3f $$period) ns," $$log; then \
	    echo "PASS lockstep netlist seed $$seed at $$period ns: $$(grep -m 1 '^compared' $$log | cut -d' ' -f2) comparisons"; \
	  else grep -m 10 "^MISMATCH" $$log; grep -m 1 "^LOCKSTEP FAIL" $$log; \
	    echo "FAIL lockstep netlist seed $$seed at $$period ns (see $$log)"; status=1; fi; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "FAIL check-lockstep-netlist ($(CHECK_NETLIST))"; exit 1; fi; \
	echo "PASS check-lockstep-netlist ($(CHECK_NETLIST))"

# BAD INPUTS
# The RTL check must fail on a copy whose us_data output stage loads one rx_clk cycle after its valid,
# through an extra flop, and the netlist check on a netlist whose apb_irq is cut from its driver and
# tied low.
LOCKSTEP_BAD := $(LOCKSTEP)/bad
RX_SOURCE    := $(filter %/ec_ups_rx.sv,$(RTL_FILES))

lockstep-bad: lockstep-reference
	@mkdir -p $(LOCKSTEP_BAD)
	@grep -q '^ *if (read_valid\[1\]) begin$$' $(RX_SOURCE) || \
	  { echo "FAIL lockstep-bad: the us_data load on read_valid[1] is gone from $(RX_SOURCE)"; exit 1; }
	@sed -e 's/^\( *\)if (read_valid\[1\]) begin$$/\1if (read_valid_late) begin/' \
	  -e 's/^\( *\)logic \[1:0\] *read_valid;$$/&\n\1logic        read_valid_late;\n\n\1always_ff @(posedge clk) read_valid_late <= read_valid[1];/' \
	  $(RX_SOURCE) > $(LOCKSTEP_BAD)/ec_ups_rx.sv
	@test $$(grep -c read_valid_late $(LOCKSTEP_BAD)/ec_ups_rx.sv) -eq 3 || \
	  { echo "FAIL lockstep-bad: the delayed enable was not placed in $(LOCKSTEP_BAD)/ec_ups_rx.sv"; exit 1; }
	@LOCKSTEP_SEEDS=1 tests/lockstep/run_rtl.sh $(LOCKSTEP_BAD)/rtl $(LOCKSTEP_REFERENCE)/files.f $(KIT_MODELS) $(LOCKSTEP_SRAMS) \
	  $(patsubst %/ec_ups_rx.sv,$(LOCKSTEP_BAD)/ec_ups_rx.sv,$(RTL_FILES)) > $(LOCKSTEP_BAD)/rtl.out 2>&1; \
	  status=$$?; cat $(LOCKSTEP_BAD)/rtl.out; \
	  if [ $$status -eq 0 ] || ! grep -q "^MISMATCH .*: us_data is" $(LOCKSTEP_BAD)/rtl.out; then \
	    echo "FAIL lockstep-bad: the RTL check passed a us_data stage one cycle late"; exit 1; fi
	@test -s $(CHECK_NETLIST) || { echo "FAIL lockstep-bad: no netlist $(CHECK_NETLIST)"; exit 1; }
	@awk '/^ *output apb_irq;/ { print; print " assign apb_irq = 1'"'"'b0;"; next } \
	  /\.[A-Z]+\(apb_irq\)/ { cut += sub(/\(apb_irq\)/, "(apb_irq_cut)") } { print } \
	  END { if (cut != 1) exit 1 }' $(CHECK_NETLIST) > $(LOCKSTEP_BAD)/final.v || \
	  { echo "FAIL lockstep-bad: no single driver of apb_irq in $(CHECK_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-lockstep-netlist CHECK_NETLIST=$(LOCKSTEP_BAD)/final.v \
	  LOCKSTEP_NETLIST_SEEDS=1 LOCKSTEP_PERIODS=8.333 LOCKSTEP=$(LOCKSTEP_BAD) > $(LOCKSTEP_BAD)/netlist.out 2>&1; \
	  status=$$?; grep -E "^(MISMATCH|PASS|FAIL)" $(LOCKSTEP_BAD)/netlist.out; \
	  if [ $$status -eq 0 ] || ! grep -q "^MISMATCH .*: apb_irq is" $(LOCKSTEP_BAD)/netlist.out; then \
	    echo "FAIL lockstep-bad: the netlist check passed apb_irq tied low"; exit 1; fi
	@echo "PASS lockstep-bad: both checks failed on their bad inputs with a mismatch"

# KIT CELL MODELS
# The RTL runs here and the duty elaboration read one model file, written from the slow Liberty by make
# kit-cells. check-cell-models fails when that file differs from what the Liberty gives, or when a cell
# type of the synthesized or final netlist has neither a kit cell model nor an SRAM model.
KIT_CELLS       := $(PYTHON) scripts/kit_cells.py
CELL_NETLISTS   ?= $(NETLIST) $(BUILD)/final.v
CELL_MODELS_BAD := $(LOCKSTEP)/cell_models_bad

.PHONY: kit-cells check-cell-models check-cell-models-bad

kit-cells:
	$(KIT_CELLS) write $(KIT_LIB_SLOW) $(KIT_MODELS)

check-cell-models:
	@$(KIT_CELLS) check --liberty $(KIT_LIB_SLOW) --models $(KIT_MODELS) --macros "$(LOCKSTEP_SRAMS)" $(CELL_NETLISTS) \
	  && echo "PASS check-cell-models" || { echo "FAIL check-cell-models"; exit 1; }

# The check must fail on the synthesized netlist with one nand2 of a size that the kit lacks, and on a
# model file without the inverter.
check-cell-models-bad:
	@test -s $(NETLIST) || { echo "FAIL check-cell-models-bad: no netlist $(NETLIST)"; exit 1; }
	@rm -rf $(CELL_MODELS_BAD) && mkdir -p $(CELL_MODELS_BAD)
	@sed '0,/^ *sg13g2_nand2_1 /s//  sg13g2_nand2_3 /' $(NETLIST) > $(CELL_MODELS_BAD)/unknown_cell.v
	@awk '/^module sg13g2_inv_1 /,/^endmodule/ { next } { print }' $(KIT_MODELS) > $(CELL_MODELS_BAD)/kit_cells.sv
	@status=0; \
	$(KIT_CELLS) check --liberty $(KIT_LIB_SLOW) --models $(KIT_MODELS) --macros "$(LOCKSTEP_SRAMS)" \
	  $(CELL_MODELS_BAD)/unknown_cell.v > $(CELL_MODELS_BAD)/unknown_cell.out 2>&1; \
	code=$$?; cat $(CELL_MODELS_BAD)/unknown_cell.out; \
	if [ $$code -eq 0 ] || ! grep -q "cell type sg13g2_nand2_3 (1 instances) has no model" $(CELL_MODELS_BAD)/unknown_cell.out; then \
	  echo "not stopped on the unknown cell"; status=1; fi; \
	$(KIT_CELLS) check --liberty $(KIT_LIB_SLOW) --models $(CELL_MODELS_BAD)/kit_cells.sv --macros "$(LOCKSTEP_SRAMS)" \
	  $(NETLIST) > $(CELL_MODELS_BAD)/no_inverter.out 2>&1; \
	code=$$?; cat $(CELL_MODELS_BAD)/no_inverter.out; \
	if [ $$code -eq 0 ] || ! grep -q "cell type sg13g2_inv_1 (.*) has no model" $(CELL_MODELS_BAD)/no_inverter.out; then \
	  echo "not stopped on the missing inverter model"; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "FAIL check-cell-models-bad"; exit 1; fi; \
	echo "PASS check-cell-models-bad: the check failed on both bad inputs"

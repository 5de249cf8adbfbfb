# FILL: CHECK, DENSITY FIGURES AND THE FILL-AWARE VIEW
# The fill stage itself is in the Makefile (make fill). FILL_GDS is the GDS that the check reads.
FILL_GDS     ?= $(FILLED_GDS)
FILL_CHECKS  := $(CHECKS)/fill
KEEPOUT_SIDE  = $(shell tclsh flow/setting.tcl keepout)

.PHONY: check-fill check-fill-bad report-density report-density-routed fill-rc signoff-fill-rc density-scratch

# Where fill may not lie: TopMetal2, the keep-out, the die edge and pins within each layer's keep-back,
# SRAMs on Metal1 to Metal4, and cells on Activ and GatPoly (scripts/check_fill.py).
check-fill:
	@mkdir -p $(FILL_CHECKS)
	@test -f $(FILL_GDS) || { echo "FAIL check-fill: no filled GDS $(FILL_GDS) (make fill)"; exit 1; }
	@klayout -b -r scripts/check_fill.py -rd gds=$(FILL_GDS) -rd rules=flow/fill_rules.py \
	  -rd keepout=$(KEEPOUT_SIDE) > $(FILL_CHECKS)/check.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL) check-fill|^check-fill:" $(FILL_CHECKS)/check.log; \
	if [ $$status -eq 0 ] && ! grep -q "^FAIL" $(FILL_CHECKS)/check.log && grep -q "^check-fill: [1-9]" $(FILL_CHECKS)/check.log; \
	then echo "PASS check-fill"; else echo "FAIL check-fill (see $(FILL_CHECKS)/check.log)"; exit 1; fi

# Bad inputs: the filled GDS with one more fill shape in the keep-out, on TopMetal2, at the die edge,
# beside a pin, over an SRAM on Metal1 and on Activ over a cell (scripts/fill_bad.py); each must fail
# with its own message.
FILL_BAD := $(FILL_CHECKS)/bad
FILL_BAD_CASES := "keepout|fill shapes in the keep-out" "topmetal2|TopMetal2 fill shapes" \
                  "edge|fill shapes nearer the die edge" "pin|fill shapes nearer a pin" \
                  "sram|fill shapes over an SRAM" "cell|fill shapes over a cell"

check-fill-bad:
	@mkdir -p $(FILL_BAD)
	klayout -b -r scripts/fill_bad.py -rd gds=$(FILL_GDS) -rd out=$(FILL_BAD) -rd keepout=$(KEEPOUT_SIDE) \
	  > $(FILL_BAD)/write.log 2>&1 || { tail -3 $(FILL_BAD)/write.log; echo "FAIL check-fill-bad: no bad inputs"; exit 1; }
	@status=0; for pair in $(FILL_BAD_CASES); do case=$${pair%%|*}; message=$${pair#*|}; \
	  if $(CHECKS_MAKE) check-fill FILL_GDS=$(FILL_BAD)/$$case.gds FILL_CHECKS=$(FILL_BAD)/$$case > $(FILL_BAD)/$$case.out 2>&1; then \
	    echo "FAIL check-fill-bad $$case: check-fill passed"; status=1; \
	  elif grep -q "^FAIL check-fill: .*$$message" $(FILL_BAD)/$$case.out; then \
	    echo "PASS check-fill-bad $$case: $$(grep -m 1 "^FAIL check-fill: .*$$message" $(FILL_BAD)/$$case.out)"; \
	  else echo "FAIL check-fill-bad $$case: no '$$message' failure (see $(FILL_BAD)/$$case.out)"; status=1; fi; \
	done; exit $$status

# DENSITY FIGURES
# Each layer's global coverage and its lowest and highest 800 um window (scripts/density_report.py), of
# the filled GDS and of the routed one before fill. Figures for the record; the kit's density rules run
# in sign-off's density configurations.
report-density: $(FILLED_GDS)
	@mkdir -p $(FILL_CHECKS)
	klayout -b -r scripts/density_report.py -rd gds=$(FILLED_GDS) -rd out=$(FILL_CHECKS)/density.csv \
	  > $(FILL_CHECKS)/density.log 2>&1 || { tail -3 $(FILL_CHECKS)/density.log; echo "FAIL report-density"; exit 1; }
	@grep -E "^[A-Za-z0-9]+ +global" $(FILL_CHECKS)/density.log; test $$(grep -c "global" $(FILL_CHECKS)/density.log) -eq 9

report-density-routed: $(GDS)
	@mkdir -p $(FILL_CHECKS)
	klayout -b -r scripts/density_report.py -rd gds=$(GDS) -rd out=$(FILL_CHECKS)/density_routed.csv \
	  > $(FILL_CHECKS)/density_routed.log 2>&1 || { tail -3 $(FILL_CHECKS)/density_routed.log; echo "FAIL report-density-routed"; exit 1; }
	@grep -E "^[A-Za-z0-9]+ +global" $(FILL_CHECKS)/density_routed.log; test $$(grep -c "global" $(FILL_CHECKS)/density_routed.log) -eq 9

# FILL-AWARE VIEW
# Sign-off's extraction leaves the database's fill out (run 31: the same parasitics with and without
# 23,400 fill shapes). The fill-aware view is the filled DEF with every fill shape drawn as a VSS wire,
# which the extraction reads as grounded metal: a bound on the fill's capacitance, since floating fill
# couples less. Sign-off's power, parasitics and slack checks read it with -D filled_def=...
FILL_RC_DEF := $(BUILD)/7_fill_rc.def
FILL_RC_OUT := $(BUILD)/signoff_fill_rc

fill-rc: $(FILL_RC_DEF)
$(FILL_RC_DEF): $(FILLED)
	$(PNR) -log $(BUILD)/logs/7_fill_rc.log flow/fill_rc.tcl

signoff-fill-rc: $(FILL_RC_DEF)
	@mkdir -p $(BUILD)/logs
	@signoff run $(call signoff_config,standard) -D filled_def=$(FILL_RC_DEF) --only parasitics,power,slack,goals \
	  -j $(SIGNOFF_THREADS) --out $(FILL_RC_OUT) > $(BUILD)/logs/signoff_fill_rc.log 2>&1 & standard=$$!; \
	signoff run $(call signoff_config,fast) -D filled_def=$(FILL_RC_DEF) --only parasitics,power,slack,goals \
	  -j $(SIGNOFF_THREADS) --out $(FILL_RC_OUT)_fast > $(BUILD)/logs/signoff_fill_rc_fast.log 2>&1 & fast=$$!; \
	wait $$standard; wait $$fast; \
	for log in $(BUILD)/logs/signoff_fill_rc.log $(BUILD)/logs/signoff_fill_rc_fast.log; do echo "$$log: $$(tail -n 1 $$log)"; done

# DENSITY BEFORE THE BLOCK'S FILL RULES
# The kit's density rules and each layer's figures on the routed GDS and on a scratch fill from the
# platform's fill rules (flow/fill_scratch.tcl), the measurement that came before the fill rules.
DENSITY_DIR := $(BUILD)/density
KIT_DRC     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

density-scratch: $(GDS)
	@mkdir -p $(DENSITY_DIR)
	$(PNR) -log $(BUILD)/logs/density_scratch.log flow/fill_scratch.tcl
	GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/density_scratch.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(DENSITY_DIR)/scratch.gds \
	  -rd tech_file=$(BUILD)/views/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(DENSITY_DIR)/scratch_gds.log 2>&1
	for gds in $(GDS) $(DENSITY_DIR)/scratch.gds; do name=$$(basename $$gds .gds); \
	  klayout -b -r scripts/density_report.py -rd gds=$$gds -rd out=$(DENSITY_DIR)/$$name.csv > $(DENSITY_DIR)/$$name.log 2>&1 || exit 1; \
	  rm -rf $(DENSITY_DIR)/$$name.deck; \
	  $(PYTHON) $(KIT_DRC) --path=$$gds --topcell=$(DESIGN) --density_only --density_thr=2 \
	    --run_dir=$(DENSITY_DIR)/$$name.deck > $(DENSITY_DIR)/$$name.deck.log 2>&1; \
	  ls $(DENSITY_DIR)/$$name.deck/*.lyrdb > /dev/null || exit 1; done
	@for name in final scratch; do echo "$$name:"; grep -E "global" $(DENSITY_DIR)/$$name.log; \
	  $(PYTHON) scripts/lyrdb_rules.py $(DENSITY_DIR)/$$name.deck/*.lyrdb; done

# DOES SIGN-OFF'S EXTRACTION READ THE FILL?
# Sign-off's parasitics check on the routed DEF before fill and on the filled one; the slow corner's
# parasitics of one net (EXTRACT_NET) and of the whole design are compared, the header aside.
EXTRACT_DIR := $(BUILD)/fill_extraction
EXTRACT_NET ?= u_apb.coef_done

fill-extraction: $(FILLED)
	@mkdir -p $(EXTRACT_DIR)
	signoff run $(call signoff_config,standard) -D filled_def=$(BUILD)/final.def --only parasitics -j 4 \
	  --out $(EXTRACT_DIR)/before > $(EXTRACT_DIR)/before.log 2>&1 & before=$$!; \
	signoff run $(call signoff_config,standard) --only parasitics -j 4 \
	  --out $(EXTRACT_DIR)/filled > $(EXTRACT_DIR)/filled.log 2>&1 & filled=$$!; wait $$before; wait $$filled
	@for run in before filled; do tail -n 1 $(EXTRACT_DIR)/$$run.log; \
	  test -s $(EXTRACT_DIR)/$$run/parasitics/slow_1p08V_125C.spef || { echo "FAIL fill-extraction: no parasitics from $$run"; exit 1; }; done
	@$(PYTHON) scripts/spef_compare.py $(EXTRACT_DIR)/before/parasitics/slow_1p08V_125C.spef \
	  $(EXTRACT_DIR)/filled/parasitics/slow_1p08V_125C.spef '$(EXTRACT_NET)' | tee $(EXTRACT_DIR)/compare.txt

# FILL CAPACITANCE BY LAYER
# One extraction without fill, one with all of it and one with each layer's alone, the fill drawn as
# grounded metal (flow/fill_cap.tcl), four at a time; scripts/fill_cap.py gives what each adds to the clock
# nets and to the others.
FILL_CAP_DIR   := $(BUILD)/fill_cap
FILL_CAP_CASES := none:none all:Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1 Metal1:Metal1 Metal2:Metal2 \
                  Metal3:Metal3 Metal4:Metal4 Metal5:Metal5 TopMetal1:TopMetal1

.PHONY: fill-cap
fill-cap: $(FILLED)
	@mkdir -p $(FILL_CAP_DIR)
	@for case in $(FILL_CAP_CASES); do echo $$case; done | xargs -P 4 -I CASE sh -c 'case=CASE; tag=$${case%%:*}; \
	  FILL_CAP_LAYERS=$${case#*:} FILL_CAP_OUT=$(FILL_CAP_DIR)/$$tag laypnr -exit -no_splash -threads 1 \
	    -log $(FILL_CAP_DIR)/$$tag.log flow/fill_cap.tcl > /dev/null 2>&1 || echo "FAIL fill-cap: $$tag (see $(FILL_CAP_DIR)/$$tag.log)"'
	$(PYTHON) scripts/fill_cap.py $(FILL_CAP_DIR)/none.clocks $(FILL_CAP_DIR)/none.spef \
	  $(foreach case,$(FILL_CAP_CASES),$(if $(filter none:%,$(case)),,$(FILL_CAP_DIR)/$(firstword $(subst :, ,$(case))).spef)) \
	  | tee $(FILL_CAP_DIR)/summary.txt

# THE FILL CHANGES NOTHING ELSE
# The filled DEF holds every line of the routed DEF (final.def) in order, the fill and its obstructions
# aside: no cell, place, net, wire or pin changed (scripts/def_fill_diff.py). Its bad input moves one cell
# of the filled DEF by one site.
.PHONY: check-fill-routed check-fill-routed-bad
check-fill-routed:
	@test -f $(FILLED_DEF) || { echo "FAIL check-fill-routed: no filled DEF (make fill)"; exit 1; }
	@$(PYTHON) scripts/def_fill_diff.py $(BUILD)/final.def $(FILLED_DEF)

check-fill-routed-bad:
	@mkdir -p $(FILL_BAD)
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  new = re.sub(r"(\+ PLACED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 480), text, count=1); \
	  assert new != text; open(sys.argv[2], "w").write(new)' $(FILLED_DEF) $(FILL_BAD)/moved_cell.def
	@if $(PYTHON) scripts/def_fill_diff.py $(BUILD)/final.def $(FILL_BAD)/moved_cell.def > $(FILL_BAD)/moved_cell.out; then \
	  echo "FAIL check-fill-routed-bad: a moved cell passed"; exit 1; fi
	@echo "PASS check-fill-routed-bad: $$(head -n 1 $(FILL_BAD)/moved_cell.out)"

# POWER BY UNIT AND CLASS
# Sums sign-off's per-instance power of one run by unit and cell class. POWER_REPORT is that run's
# sign-off output folder and POWER_DEF the layout it measured.
POWER_REPORT ?= $(BUILD)/signoff
POWER_DEF    ?= $(BUILD)/final.def
POWER_NAME   ?= current
POWER_OUT    ?= $(dir $(BUILD))power
POWER_NETS   := $(POWER_OUT)/nets_$(POWER_NAME).tsv
POWER_TABLE  := $(PYTHON) scripts/power/power_table.py

.PHONY: power-table power-table-bad

$(POWER_NETS): $(POWER_DEF) scripts/power/power_table_nets.tcl
	@mkdir -p $(POWER_OUT)
	@rm -f $@
	@KIT_LEFS="$(KIT_LEFS)" POWER_DEF=$(POWER_DEF) POWER_NETS=$@.new \
	  openroad -exit -no_splash -threads 4 scripts/power/power_table_nets.tcl > $(POWER_OUT)/nets_$(POWER_NAME).log 2>&1; \
	grep -E "^(nets|NETS|Error)" $(POWER_OUT)/nets_$(POWER_NAME).log; \
	if grep -q "^NETS DONE" $(POWER_OUT)/nets_$(POWER_NAME).log; then mv $@.new $@; \
	else echo "FAIL power-table: no connectivity from $(POWER_DEF)"; exit 1; fi

power-table: $(POWER_NETS)
	$(POWER_TABLE) --report $(POWER_REPORT) --nets $(POWER_NETS) --name $(POWER_NAME) \
	  --csv $(POWER_OUT)/table_$(POWER_NAME).csv --text $(POWER_OUT)/table_$(POWER_NAME).txt

# BAD INPUTS
# The same run with one instance that the layout lacks, then with one row cut short. Each must stop
# the script with its own error.
POWER_BAD := $(POWER_OUT)/bad_$(POWER_NAME)

power-table-bad: $(POWER_NETS)
	@rm -rf $(POWER_BAD)
	@mkdir -p $(POWER_BAD)/extra/power $(POWER_BAD)/short/power
	@cp $(POWER_REPORT)/report.json $(POWER_BAD)/extra/report.json
	@cp $(POWER_REPORT)/report.json $(POWER_BAD)/short/report.json
	@cp $(POWER_REPORT)/power/instances.tsv $(POWER_BAD)/extra/power/instances.tsv
	@printf 'u_bin.no_such_register\tsg13g2_sdfrbpq_1\t1e-06\t0.0\t0.0\t1e-06\n' >> $(POWER_BAD)/extra/power/instances.tsv
	@awk -F'\t' -v OFS='\t' 'NR == 1000 { NF = 5 } { print }' $(POWER_REPORT)/power/instances.tsv \
	  > $(POWER_BAD)/short/power/instances.tsv
	@status=0; for case in extra:"not in the layout" short:"5 fields, expected 6"; do \
	  folder=$${case%%:*}; expected=$${case#*:}; \
	  $(POWER_TABLE) --report $(POWER_BAD)/$$folder --nets $(POWER_NETS) --name bad_$$folder \
	    --csv $(POWER_BAD)/$$folder.csv --text $(POWER_BAD)/$$folder.txt > $(POWER_BAD)/$$folder.log 2>&1; \
	  code=$$?; grep "error" $(POWER_BAD)/$$folder.log; \
	  if [ $$code -ne 0 ] && grep -q "$$expected" $(POWER_BAD)/$$folder.log; then echo "stopped on $$folder"; \
	  else echo "not stopped on $$folder (exit $$code)"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL power-table-bad"; exit 1; fi; echo "PASS power-table-bad"

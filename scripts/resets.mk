# RESET CROSSINGS
# Sign-off judges clock crossings only. This check finds every register path, through gates alone, from a
# register that one reset clears into a register that this reset does not clear, with test_mode and
# scan_en held low, and holds each to an entry of scripts/reset_crossings.toml with its scheme and reason.
RESET_CHECK  := $(PYTHON) scripts/check_reset_crossings.py
RESET_LIST   := scripts/reset_crossings.toml
RESET_DIR    := $(BUILD)/reset_crossings
RESET_PORTS  := $(call design_key,[d["reset"]["port"]] + [reset["port"] for reset in d["more_resets"]])
RESET_HOLD   := test_mode scan_en

# $(1) is the RTL, $(2) the list, $(3) the work folder
reset_check = $(RESET_CHECK) --list $(2) --top $(DESIGN) --cells tests/models/kit_cells.sv --libs $(KIT_MACRO_LIBS) \
                --resets $(RESET_PORTS) --hold $(RESET_HOLD) --work $(3) --report $(3)/report.txt $(1)

.PHONY: check-reset-crossings check-reset-crossings-bad

check-reset-crossings:
	@$(call reset_check,$(RTL_FILES),$(RESET_LIST),$(RESET_DIR))

# BAD INPUTS
# The check must fail, with the crossing named, on each of:
# - old_apb: the APB unit and its event crossing as they were at RESET_OLD, before the mend, whose snapshot
#   bundle loads from registers that the APB reset clears
# - short_list: the list without its first entry, the staged snapshot copy
# - stale_entry: the list with an entry for a register that does not exist
# - no_reason: the list with the first entry's reason removed
# - wrong_scheme: the list that gives the staged snapshot copy the single-bit scheme
RESET_BAD := $(RESET_DIR)/bad
RESET_OLD := 87ae54f
RESET_BAD_CASES := old_apb short_list stale_entry no_reason wrong_scheme
RESET_LISTS     := $(filter-out old_apb,$(RESET_BAD_CASES))

check-reset-crossings-bad:
	@rm -rf $(RESET_BAD) && mkdir -p $(addprefix $(RESET_BAD)/,$(RESET_BAD_CASES))
	@git show $(RESET_OLD):rtl/ec_apb.sv > $(RESET_BAD)/old_apb/ec_apb.sv
	@git show $(RESET_OLD):rtl/ec_sync_event.sv > $(RESET_BAD)/old_apb/ec_sync_event.sv
	@awk '/^\[\[crossing\]\]/ { entry++ } entry != 1 { print }' $(RESET_LIST) > $(RESET_BAD)/short_list/list.toml
	@{ cat $(RESET_LIST); printf '\n[[crossing]]\nto = "u_apb.no_such_register"\nfrom = ["u_apb.step"]\n'; \
	  printf 'from_reset = "pclk_rst_n"\nto_reset = "sym_rst_n"\nscheme = "staged"\nreason = "names nothing in the design"\n'; } \
	  > $(RESET_BAD)/stale_entry/list.toml
	@awk '/^reason = / && !done { done = 1; next } { print }' $(RESET_LIST) > $(RESET_BAD)/no_reason/list.toml
	@sed '0,/^scheme = "staged"$$/s//scheme = "single"/' $(RESET_LIST) > $(RESET_BAD)/wrong_scheme/list.toml
	@for file in $(RESET_LISTS); do \
	  ! cmp -s $(RESET_LIST) $(RESET_BAD)/$$file/list.toml || { echo "FAIL check-reset-crossings-bad: $$file changed nothing"; exit 1; }; done
	@$(call reset_check,$(patsubst %/ec_sync_event.sv,$(RESET_BAD)/old_apb/ec_sync_event.sv,$(patsubst \
	  %/ec_apb.sv,$(RESET_BAD)/old_apb/ec_apb.sv,$(RTL_FILES))),$(RESET_LIST),$(RESET_BAD)/old_apb) \
	  > $(RESET_BAD)/old_apb/out.txt 2>&1; echo "exit $$?" >> $(RESET_BAD)/old_apb/out.txt
	@for file in $(RESET_LISTS); do \
	  $(call reset_check,$(RTL_FILES),$(RESET_BAD)/$$file/list.toml,$(RESET_BAD)/$$file) \
	    > $(RESET_BAD)/$$file/out.txt 2>&1; echo "exit $$?" >> $(RESET_BAD)/$$file/out.txt; done
	@status=0; \
	for case in "old_apb:^UNLISTED  u_apb.cfg_step <- u_apb.step \[pclk_rst_n -> sym_rst_n\]" \
	            "short_list:^UNLISTED  u_apb.staged_step <- u_apb.step \[pclk_rst_n -> sym_rst_n\]" \
	            "stale_entry:^fault: entry [0-9]* (u_apb.no_such_register from pclk_rst_n) matches no crossing" \
	            "no_reason:^fault: entry 1 (u_apb.staged_\*) has no written reason" \
	            "wrong_scheme:^WRONG     u_apb.staged_step <- u_apb.step .* a single-bit scheme on 16 bits"; do \
	  name=$${case%%:*}; expect=$${case#*:}; out=$(RESET_BAD)/$$name/out.txt; \
	  if grep -q "^exit 1$$" $$out && grep -q "^FAIL check-reset-crossings: [0-9]* faults in" $$out \
	     && grep -q "$$expect" $$out; then \
	    echo "PASS reset-crossings-bad $$name: $$(grep -m 1 "$$expect" $$out)"; \
	  else echo "FAIL reset-crossings-bad $$name: no '$$expect' failure (see $$out)"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS check-reset-crossings-bad"; else echo "FAIL check-reset-crossings-bad"; exit 1; fi

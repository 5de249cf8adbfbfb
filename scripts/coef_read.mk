# COEFFICIENT READ
# u_coef's data outputs reach u_bin's capture registers with no cell between, the macro's clock arrives
# no later than theirs and within the skew limit, and setup holds, at the slow corner in functional mode
.PHONY: check-coef-read check-coef-read-bad

check-coef-read:
	@mkdir -p $(CHECKS)
	@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(call grade_sdc,$(GRADE),func) \
	  $(CHECK_OPENROAD) scripts/check_coef_read.tcl > $(CHECKS)/coef_read_$(GRADE).log 2>&1; \
	grep -E "^(coef_read|fault|CHECK|Error)" $(CHECKS)/coef_read_$(GRADE).log; \
	if grep -q "^CHECK PASS" $(CHECKS)/coef_read_$(GRADE).log; then echo "PASS check-coef-read ($(GRADE))"; \
	else echo "FAIL check-coef-read ($(GRADE))"; exit 1; fi

# BAD INPUT
# The routed layout with one buffer added on A_DOUT[0]
COEF_BAD := $(CHECKS)/bad/coef_read

check-coef-read-bad:
	@mkdir -p $(COEF_BAD)
	COEF_BAD_DEF=$(COEF_BAD)/buffered.def $(PNR) -log $(COEF_BAD)/buffered.log scripts/coef_read_bad.tcl > /dev/null
	@! $(CHECKS_MAKE) check-coef-read CHECKS=$(COEF_BAD) CHECK_DEF=$(COEF_BAD)/buffered.def CHECK_SPEF= GRADE=fast \
	  > $(COEF_BAD)/check.out 2>&1
	@grep -m 1 "A_DOUT\[0\] reaches coef_read_bad[0-9]*/A" $(COEF_BAD)/check.out
	@echo "PASS check-coef-read-bad: the check fails on a buffer on A_DOUT[0]"

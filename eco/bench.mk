# BAD INPUTS OF THE PATCHED CHECKS
# The four-state reset check and the scan shift check of release 1.1 must each fail on apb_irq when given
# a fault. Each target passes only when its check fails for that reason.
IRQ_BAD ?= $(IRQ_DIR)/bad

.PHONY: irq-reset-bad irq-shift-bad

# UNKNOWN OUTPUTS AFTER RESET
# IRQ_EN loses its reset in a copy of the patched RTL. The reset bench never writes IRQ_EN, so the enables
# stay unknown and apb_irq goes unknown once a flag is set. A missing reset of the interrupt register alone
# is not used here, because the register is loaded from known flags and enables on the first pclk edge
# after the reset, before the bench judges the outputs.
irq-reset-bad: irq-src
	@mkdir -p $(IRQ_BAD)
	sed '/irq_enable <= .0;/d' $(IRQ_SRC)/rtl/ec_apb.sv > $(IRQ_BAD)/ec_apb.sv
	! cmp -s $(IRQ_SRC)/rtl/ec_apb.sv $(IRQ_BAD)/ec_apb.sv
	! $(MAKE) --no-print-directory check-reset CHECKS=$(IRQ_BAD) RESET_BENCH=$(IRQ_SRC)/scripts/reset_x_tb.sv \
	  CHECK_RTL="$(patsubst %/ec_apb.sv,$(IRQ_BAD)/ec_apb.sv,$(IRQ_RTL))" > $(IRQ_BAD)/reset.out 2>&1
	grep -m 1 "apb_irq is unknown" $(IRQ_BAD)/reset.out
	@echo "PASS irq-reset-bad: the reset check failed on apb_irq"

# SCAN SHIFT
# The shift bench without the pclk reset that ends the test exit, on the ECO layout's netlist. The ones
# loaded into the chains then keep apb_irq high after test mode.
irq-shift-bad: irq-src
	@mkdir -p $(IRQ_BAD)
	sed '/pclk_rst_n = 1.b0;/d' $(IRQ_SRC)/scripts/scan_shift_tb.sv > $(IRQ_BAD)/scan_shift_tb.sv
	! cmp -s $(IRQ_SRC)/scripts/scan_shift_tb.sv $(IRQ_BAD)/scan_shift_tb.sv
	! $(IRQ_MAKE) check-shift CHECKS=$(IRQ_BAD) SHIFT_BENCH=$(IRQ_BAD)/scan_shift_tb.sv \
	  > $(IRQ_BAD)/shift.out 2>&1
	grep -m 1 "^apb_irq: 1 after ones were loaded, not low in [1-9]" $(IRQ_BAD)/shift/run.log
	@echo "PASS irq-shift-bad: the scan shift check failed on apb_irq"

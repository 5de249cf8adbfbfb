# SPARE GROUP TABLE
# Each outline has its own table, committed, which this target writes again. The released outline's
# places come from release 2.0's placed layout, rebuilt from its own commit in a folder of its own. The
# compact outline's come from a placement of that outline with the groups left to the placer
# (FLOW_SPARES=placer), and the table has as many groups of each domain as the netlist.
SPARE_BASE_COMMIT := 83b3221
SPARE_SITES       := $(dir $(BUILD))spares/$(OUTLINE)/sites
SPARE_TABLE       := $(call setting,spare_table)
SPARE_AIM         := $(call setting,spare_aim)
SPARE_REACH       := $(call setting,spare_reach)
SPARE_MARGIN      := $(shell echo '$(call setting,spare_margin)' | awk '{for (i = 1; i < NF; i += 2) printf "%s=%s ", $$i, $$(i + 1)}')
PCLK_BOX          := $(shell echo '$(call setting,pclk_region)' | \
                       awk '{half = $$3 / 2; printf "%.2f,%.2f,%.2f,%.2f", $$1 - half, $$2 - half, $$1 + half, $$2 + half}')
ifeq ($(OUTLINE),released)
SPARE_BASE_DIR    := $(dir $(BUILD))release_2_0
SPARE_LAYOUT      := $(SPARE_BASE_DIR)/build/flow/3_place.odb
SPARE_SOURCE      := release 2.0's placed layout (commit $(SPARE_BASE_COMMIT))
else
SPARE_BASE_DIR    := $(dir $(BUILD))spares/$(OUTLINE)/layout
SPARE_LAYOUT      := $(SPARE_BASE_DIR)/3_place.odb
SPARE_SOURCE      := the $(OUTLINE) outline's placed layout with the groups left to the placer
endif

.PHONY: spare-table spare-table-layout

spare-table-layout:
ifeq ($(OUTLINE),released)
	@git cat-file -e $(SPARE_BASE_COMMIT)^{commit} || { echo "FAIL spare-table: commit $(SPARE_BASE_COMMIT) is not in this checkout"; exit 1; }
	@mkdir -p $(SPARE_BASE_DIR)
	@git archive $(SPARE_BASE_COMMIT) | tar -x -C $(SPARE_BASE_DIR)
	$(MAKE) -C $(SPARE_BASE_DIR) --no-print-directory place THREADS=$(THREADS)
else
	$(MAKE) --no-print-directory place OUTLINE=$(OUTLINE) BUILD=$(SPARE_BASE_DIR) FLOW_SPARES=placer THREADS=$(THREADS)
endif

spare-table: spare-table-layout
	@mkdir -p $(SPARE_SITES)
	SPARE_LAYOUT=$(SPARE_LAYOUT) SPARE_SITES=$(SPARE_SITES) \
	  $(PNR) -log $(SPARE_SITES)/sites.log scripts/spare_sites.tcl > /dev/null
	$(PYTHON) scripts/spare_table.py $(SPARE_SITES) --reach $(SPARE_AIM) --limit $(SPARE_REACH) \
	  --everywhere sym --margin $(SPARE_MARGIN) --box pclk=$(PCLK_BOX) --region pclk=u_pclk_tm_region --near-unit u_apb:pclk:3 \
	  --source "$(SPARE_SOURCE)" --output $(SPARE_TABLE)

# SPARE CELL CHECKS
# Groups at their table places with all 32 cells fixed, tie loads, spare flops on their domain's clock,
# scan_en and a chain, and a group on each register's clock within reach. The netlist check counts the
# cells by name and type and their ties, before the layout has places.
SPARE_CHECK_DEF     ?= $(CHECK_DEF)
SPARE_CHECK_NETLIST ?= $(NETLIST)
SPARE_CHECK_TABLE   ?= $(SPARE_TABLE)

.PHONY: check-spares check-spares-placed check-spares-netlist check-spares-bad

# Runs the check on the design that $(2) names and writes $(CHECKS)/$(1).txt
define spare_check
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/$(1).txt
	@$(2) SPARE_TABLE=$(SPARE_CHECK_TABLE) SPARE_REPORT=$(CHECKS)/$(1).txt CHECK_SDC=$(SDC_DIR)/func.sdc \
	  $(CHECK_OPENROAD) scripts/check_spares.tcl > $(CHECKS)/$(1).log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|spares|CHECK|Error)" $(CHECKS)/$(1).log; \
	if [ $$status -eq 0 ] && grep -q "^CHECK PASS" $(CHECKS)/$(1).log; then echo "PASS $@"; \
	else echo "FAIL $@ (see $(CHECKS)/$(1).log and $(CHECKS)/$(1).txt)"; exit 1; fi
endef

check-spares:
	$(call spare_check,spares,CHECK_DEF=$(SPARE_CHECK_DEF))

check-spares-placed:
	$(call spare_check,spares_placed,CHECK_DEF=$(BUILD)/3_place.def)

check-spares-netlist:
	$(call spare_check,spares_netlist,DESIGN=$(DESIGN) CHECK_NETLIST=$(SPARE_CHECK_NETLIST))

# BAD INPUTS
# The layout against a table without one of its groups, and a netlist synthesized from a copy of the
# RTL with keep on the group instances instead of their cells.
SPARE_BAD         := $(CHECKS)/bad/spares
SPARE_BAD_GROUP   ?= u_spare_rx_00
SPARE_BAD_RTL     := $(SPARE_BAD)/rtl
SPARE_BAD_NETLIST := $(SPARE_BAD)/synth/$(DESIGN).v

$(SPARE_BAD_NETLIST): $(RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_SDC) flow/settings.tcl
	@rm -rf $(SPARE_BAD_RTL) $(SPARE_BAD)/synth
	@mkdir -p $(SPARE_BAD_RTL) $(SPARE_BAD)/synth
	cp $(RTL_FILES) $(SPARE_BAD_RTL)/
	sed -i 's/^\( *\)(\* keep \*) /\1/' $(SPARE_BAD_RTL)/ec_spare_group.sv
	sed -i 's/^\( *\)\(ec_spare_group u_spare_\)/\1(* keep *) \2/' $(SPARE_BAD_RTL)/$(DESIGN).sv
	! grep -q '(\* keep \*)' $(SPARE_BAD_RTL)/ec_spare_group.sv
	grep -q '(\* keep \*) ec_spare_group' $(SPARE_BAD_RTL)/$(DESIGN).sv
	SYNTH_DIR=$(SPARE_BAD)/synth SYNTH_SDC=$(SYNTH_SDC) RTL_FILES="$(addprefix $(SPARE_BAD_RTL)/,$(notdir $(RTL_FILES)))" \
	  $(SYNTHESIS) $(SYNTH_SCRIPT) 2> $(SPARE_BAD)/synth.log

check-spares-bad: $(SPARE_BAD_NETLIST)
	@mkdir -p $(SPARE_BAD)
	grep -v '^$(SPARE_BAD_GROUP),' $(SPARE_CHECK_TABLE) > $(SPARE_BAD)/table.csv
	! cmp -s $(SPARE_CHECK_TABLE) $(SPARE_BAD)/table.csv
	! $(CHECKS_MAKE) check-spares CHECKS=$(SPARE_BAD)/table SPARE_CHECK_TABLE=$(SPARE_BAD)/table.csv \
	  > $(SPARE_BAD)/table.out 2>&1
	grep -E "^FAIL |^spares: out of reach" $(SPARE_BAD)/table.out
	grep -E -q "^FAIL +groups .*$(SPARE_BAD_GROUP) not in the table" $(SPARE_BAD)/table.out
	! $(CHECKS_MAKE) check-spares-netlist CHECKS=$(SPARE_BAD)/netlist SPARE_CHECK_NETLIST=$(SPARE_BAD_NETLIST) \
	  > $(SPARE_BAD)/netlist.out 2>&1
	grep -E "^FAIL +cells " $(SPARE_BAD)/netlist.out
	@echo "PASS check-spares-bad: the layout check failed on a table without $(SPARE_BAD_GROUP), the netlist count on keep at the group instances"

# METAL-ONLY ECO: TRIAL CHANGE
# The trial change, the TRIAL register at 0x044, made on the spare cells of an outline's routed database
# without a new cell. The release's sources stay as they are. The patches below are applied to a copy
# under the build folder, which synthesis reads for the equivalence reference.

# OUTLINES
# The change list and the RTL patch name spare groups, and a group's name stands at another place in each
# outline's table, so each outline has its own of both (eco/trial for the released outline,
# eco/trial/OUTLINE for the others) and a trial folder of its own. The bench patch is shared.
TRIAL_SUFFIX  := $(if $(filter released,$(OUTLINE)),,_$(OUTLINE))
TRIAL_FILES   := eco/trial$(if $(filter released,$(OUTLINE)),,/$(OUTLINE))
TRIAL_DIR     := build/eco_trial$(TRIAL_SUFFIX)
TRIAL_SRC     := $(TRIAL_DIR)/src
TRIAL_START   := $(TRIAL_DIR)/start
TRIAL_BUILD   := $(TRIAL_DIR)/flow
TRIAL_STAGE   := 7_trial
TRIAL_FROM    := 7_fill
TRIAL_PATCHES := $(TRIAL_FILES)/rtl.patch eco/trial/bench.patch
TRIAL_COPIED  := rtl tb constraints flow tools design.json designs
TRIAL_CHANGE  ?= $(TRIAL_FILES)/change.csv
TRIAL_BENCH   := eco/trial/trial_tb.sv
TRIAL_BASE    ?= $(BUILD)
TRIAL_NETLIST := $(TRIAL_BUILD)/synth/$(DESIGN).v
TRIAL_RTL      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TRIAL_DIR)/design.json"))["files"]))')
TRIAL_MAKE    := $(MAKE) --no-print-directory BUILD=$(TRIAL_BUILD) ROUTED_STAGE=$(TRIAL_STAGE)
TRIAL_BAD     := $(TRIAL_DIR)/bad

.PHONY: trial-start trial-src trial-synth trial-eco trial-layout trial-front-fill trial-bench trial-bench-release trial-refusals \
  trial-frozen-added trial-own-checks trial-signoff trial-paths

# The rules below run in the release's build. The trial's views are made by a second make in the trial's
# build folder, which needs only the release's rules.
ifneq ($(BUILD),$(TRIAL_BUILD))

# START LAYOUT
# The trial starts from copies of the outline's filled database, its DEF and its GDS-only front-end fill,
# so that a rebuild of the layout leaves the trial's start and its frozen checks as they were.
trial-start:
	@test -f $(TRIAL_BASE)/$(TRIAL_FROM).odb -a -f $(TRIAL_BASE)/$(TRIAL_FROM).def -a -f $(TRIAL_BASE)/fill/front.gds || \
	  { echo "FAIL trial-start: no filled database, DEF and front-end fill in $(TRIAL_BASE) (make fill)"; exit 1; }
	@grep -q u_spare_ $(TRIAL_BASE)/$(TRIAL_FROM).def || { echo "FAIL trial-start: $(TRIAL_BASE) has no spare cells"; exit 1; }
	@mkdir -p $(TRIAL_START)
	cp $(TRIAL_BASE)/$(TRIAL_FROM).odb $(TRIAL_BASE)/$(TRIAL_FROM).def $(TRIAL_BASE)/fill/front.gds $(TRIAL_START)/

# PATCHED SOURCES
# The trial's sign-off configurations read the design descriptions written here, one for each grade, whose
# sources, bench and constraints lead into the patched copy.
trial-src:
	@rm -rf $(TRIAL_SRC) && mkdir -p $(TRIAL_SRC)
	@cp -r $(TRIAL_COPIED) $(TRIAL_SRC)/
	@for file in $(TRIAL_PATCHES); do \
	  patch -s -d $(TRIAL_SRC) -p1 --no-backup-if-mismatch < $$file || exit 1; done
	@$(PYTHON) eco/design_json.py $(TRIAL_SRC) $(TRIAL_DIR)/design.json
	@$(PYTHON) eco/design_json.py $(TRIAL_SRC) $(TRIAL_DIR)/design_fast.json designs/$(DESIGN)_fast.json
	@echo "trial-src: $(words $(TRIAL_PATCHES)) patches applied in $(TRIAL_SRC)"

# SYNTHESIS
# The patched RTL by the release's synthesis script, run inside the copy so that the constraints read
# their neighbours there. Every register of the change is a spare flop under its own name.
$(TRIAL_BUILD)/synth.sig: trial-src FORCE
	$(call signature,$(TRIAL_RTL) $(wildcard $(TRIAL_SRC)/constraints/*.sdc) $(SYNTH_SDC) flow/settings.tcl $(SYNTH_SCRIPT))

$(TRIAL_NETLIST): $(TRIAL_BUILD)/synth.sig
	@rm -rf $(TRIAL_BUILD)/synth && mkdir -p $(TRIAL_BUILD)/synth $(TRIAL_BUILD)/logs
	cd $(TRIAL_SRC) && SYNTH_DIR=$(abspath $(TRIAL_BUILD)/synth) SYNTH_SDC=$(SYNTH_SDC) \
	  RTL_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')" \
	  $(SYNTHESIS) $(SYNTH_SCRIPT) 2> $(abspath $(TRIAL_BUILD)/logs/0_synth.log)

trial-synth: $(TRIAL_NETLIST)

# ECO STAGE
# The change list on the copy of the release's routed database
$(TRIAL_BUILD)/eco.sig: FORCE
	@test -f $(TRIAL_START)/$(TRIAL_FROM).odb || { echo "FAIL trial-eco: run make trial-start first"; exit 1; }
	$(call signature,$(TRIAL_START)/$(TRIAL_FROM).odb $(TRIAL_CHANGE) $(FLOW_LIB) $(SDC_FILES) flow/eco_metal.tcl)

$(TRIAL_BUILD)/$(TRIAL_STAGE).done: $(TRIAL_BUILD)/eco.sig
	@mkdir -p $(TRIAL_BUILD)/logs $(TRIAL_BUILD)/reports
	BUILD=$(TRIAL_BUILD) ECO_START=$(TRIAL_START)/$(TRIAL_FROM).odb ECO_CHANGE=$(TRIAL_CHANGE) \
	  ECO_STAGE=$(TRIAL_STAGE) $(PNR) -log $(TRIAL_BUILD)/logs/$(TRIAL_STAGE).log flow/eco_metal.tcl
	$(LOG_CHECK) $(TRIAL_BUILD)/logs/$(TRIAL_STAGE).log
	touch $@

trial-eco: $(TRIAL_BUILD)/$(TRIAL_STAGE).done

# Views, GDS and fill of the trial's layout come from the release's own rules, run on the trial's build
# folder: the fill stage draws the fill again on the layers that the change routed on.
trial-layout: $(TRIAL_BUILD)/$(TRIAL_STAGE).done
	$(TRIAL_MAKE) final gds fill

# FRONT-END FILL
# The trial's Activ and GatPoly fill, which lies in the GDS alone, must equal the start's; the comparison
# must fail when one shape of the trial's is left out.
trial-front-fill:
	@test -f $(TRIAL_BUILD)/fill/front.gds || { echo "FAIL trial-front-fill: no trial fill, run make trial-layout first"; exit 1; }
	klayout -b -r scripts/compare_front_fill.py -rd start=$(TRIAL_START)/front.gds -rd trial=$(TRIAL_BUILD)/fill/front.gds
	@! klayout -b -r scripts/compare_front_fill.py -rd start=$(TRIAL_START)/front.gds -rd trial=$(TRIAL_BUILD)/fill/front.gds \
	  -rd drop_one=1 > $(TRIAL_DIR)/front_fill_bad.log 2>&1 || { echo "FAIL trial-front-fill: the comparison passed a missing shape"; exit 1; }
	@grep -m 1 "^FAIL front-end fill" $(TRIAL_DIR)/front_fill_bad.log
	@echo "PASS trial-front-fill: the trial's front-end fill equals the start's, and a missing shape fails"

# BENCH
# The trial's own bench on the patched RTL and on the trial layout's netlist, and on the release's RTL,
# where 0x044 is unmapped and the bench must fail. $(1) names the run, $(2) holds the design's files and
# $(3) the simulator's options.
define trial_bench_run
	@mkdir -p $(TRIAL_DIR)/bench/$(1)
	@printf '%s\n' +define+FUNCTIONAL $(TRIAL_BENCH) $(2) $(SRAM_MODELS) \
	  "-v $(CELL_MODELS)/sg13g2_stdcell.v" "-v $(CELL_MODELS)/sg13g2_udp.v" > $(TRIAL_DIR)/bench/$(1)/files.f
	@$(SIMULATE) --top trial_tb $(3) --list $(TRIAL_DIR)/bench/$(1)/files.f > $(TRIAL_DIR)/bench/$(1)/run.log 2>&1; \
	echo $$? > $(TRIAL_DIR)/bench/$(1)/status; grep -E "^(ERROR|BENCH)" $(TRIAL_DIR)/bench/$(1)/run.log || true
endef

trial_bench_passed = test "$$(cat $(TRIAL_DIR)/bench/$(1)/status)" = 0 && \
  test "$$(tail -n 1 $(TRIAL_DIR)/bench/$(1)/run.log)" = "BENCH PASS"

trial-bench: trial-src
	$(call trial_bench_run,rtl,$(TRIAL_RTL),-nospecify)
	@$(call trial_bench_passed,rtl) || { echo "FAIL trial-bench: patched RTL"; exit 1; }
	@test -f $(TRIAL_BUILD)/final.v || { echo "FAIL trial-bench: no netlist, run make trial-layout first"; exit 1; }
	$(call trial_bench_run,netlist,$(TRIAL_BUILD)/final.v,--netlist)
	@$(call trial_bench_passed,netlist) || { echo "FAIL trial-bench: trial layout's netlist"; exit 1; }
	@echo "PASS trial-bench: patched RTL and the trial layout's netlist"

trial-bench-release:
	$(call trial_bench_run,release,$(RTL_FILES),-nospecify)
	@if $(call trial_bench_passed,release); then echo "FAIL trial-bench-release: the bench passed"; exit 1; fi
	@grep -m 1 "TRIAL after reset" $(TRIAL_DIR)/bench/release/run.log
	@echo "PASS trial-bench-release: the bench fails on the release's own RTL"

# REFUSED CHANGE LISTS
# The stage must refuse a change list that reconnects the input of a cell that is not a spare other than as
# a moved load, one that ties a ninth pin to a tie cell, and one that leaves a spare input open. Each
# passes only when the stage stops with its reason.
# The ninth tie load goes to the first pclk group of the outline's table that the change list leaves
# untouched, whose tie-high already drives 8 pins. The open input is left in whichever group decodes the
# word, so both lists follow the outline's change list.
trial_used_groups = $(sort $(shell grep -v '^\#' $(TRIAL_CHANGE) | grep -o 'u_spare_[a-z]*_[0-9]*'))
trial_free_group  = $(firstword $(filter-out $(trial_used_groups),$(shell awk -F, '$$2 == "pclk" { print $$1 }' \
                      $(call setting,spare_table))))

TRIAL_MOVED_AS_CONNECT  = sed 's|^move,u_apb.prdata_q\[0\]/D,|connect,u_apb.prdata_q[0]/D,|'
TRIAL_NINTH_TIE_LOAD    = sed '$$a connect,$(trial_free_group).u_nor2_0/A,pin:$(trial_free_group).u_tie_high/L_HI'
TRIAL_OPEN_SPARE_INPUT  = sed 's|^connect,\(u_spare_[a-z]*_[0-9]*\)\.u_and4/A,new:trial_upper_zero|connect,\1.u_and4/A,pin:\1.u_nor4/Y|'

define trial_refused
	@mkdir -p $(TRIAL_BAD)/$(1)/reports
	$(2) $(TRIAL_CHANGE) > $(TRIAL_BAD)/$(1)/change.csv
	@! cmp -s $(TRIAL_CHANGE) $(TRIAL_BAD)/$(1)/change.csv
	@! BUILD=$(TRIAL_BAD)/$(1) ECO_START=$(TRIAL_START)/$(TRIAL_FROM).odb ECO_CHANGE=$(TRIAL_BAD)/$(1)/change.csv \
	  ECO_STAGE=$(TRIAL_STAGE) $(PNR) -log $(TRIAL_BAD)/$(1)/stage.log flow/eco_metal.tcl > /dev/null 2>&1
	@grep -m 1 "eco_metal: refused: .*$(3)" $(TRIAL_BAD)/$(1)/stage.log || \
	  { echo "FAIL trial-refusals: $(1) was not refused for its reason"; exit 1; }
	@echo "PASS trial-refusals: $(1) refused"
endef

trial-refusals:
	$(call trial_refused,moved_as_connect,$(TRIAL_MOVED_AS_CONNECT),the input of any other cell changes only as a moved load)
	$(call trial_refused,ninth_tie_load,$(TRIAL_NINTH_TIE_LOAD),more than 8)
	$(call trial_refused,open_spare_input,$(TRIAL_OPEN_SPARE_INPUT),spare inputs left open)

# FROZEN CHECK ON A CHANGE WITH A NEW CELL
# The same trial with one new AND2 cell in place of the spare that decodes the read: sign-off's frozen
# check must fail on it.
trial-frozen-added: $(TRIAL_BUILD)/$(TRIAL_STAGE).done
	@mkdir -p $(TRIAL_BAD)/added/reports
	BUILD=$(TRIAL_BAD)/added ECO_START=$(TRIAL_BUILD)/$(TRIAL_STAGE).odb \
	  $(PNR) -log $(TRIAL_BAD)/added/added.log eco/trial/added_cell.tcl
	@signoff run $(call trial_config,standard) --only frozen -D trial_def=$(TRIAL_BAD)/added/added.def \
	  --out $(TRIAL_BAD)/added/signoff > $(TRIAL_BAD)/added/frozen.log 2>&1; \
	grep -E "^(FAIL|PASS) +frozen|base_layers" $(TRIAL_BAD)/added/frozen.log | head -5; \
	grep -q "^FAIL  *frozen" $(TRIAL_BAD)/added/frozen.log || \
	  { echo "FAIL trial-frozen-added: the frozen check passed a new cell"; exit 1; }
	@echo "PASS trial-frozen-added: the frozen check fails on the change with a new cell"

# OWN CHECKS
# The checks that do not read the register map, on the trial layout: chains, scan shift, the four-state
# reset of the netlist, and the controllers' pulses at both grades. They run in the trial's build folder.
TRIAL_CHECKS := $(TRIAL_MAKE) -k CHECKS=$(TRIAL_DIR)/checks CHECK_DEF=$(TRIAL_BUILD)/final.def \
  CHECK_NETLIST=$(TRIAL_BUILD)/final.v

trial-own-checks:
	@test -f $(TRIAL_BUILD)/final.def -a -f $(TRIAL_BUILD)/final.v || \
	  { echo "FAIL trial-own-checks: no trial layout, run make trial-layout first"; exit 1; }
	@status=0; $(TRIAL_CHECKS) check-chains check-shift check-reset-netlist || status=1; \
	for grade in standard fast; do $(TRIAL_CHECKS) check-controllers GRADE=$$grade || status=1; done; \
	if [ $$status -ne 0 ]; then echo "FAIL trial-own-checks"; exit 1; fi; \
	echo "PASS trial-own-checks: chains, shift, reset on the netlist, controllers at both grades"

# SIGN-OFF
# The trial configuration holds the change to the standard grade, and the fast trial configuration holds it
# to 132 MHz. Both run side by side, each into a folder and log of its own, because a run empties its
# folder when it starts. Each outline has its pair: dragonera_ec(_compact)_trial(_fast).
TRIAL_SIGNOFF_OUT      ?= $(TRIAL_DIR)/signoff
TRIAL_SIGNOFF_OUT_FAST ?= $(TRIAL_DIR)/signoff_fast
TRIAL_SIGNOFF_THREADS  ?= 7

trial_config = signoff/$(DESIGN)$(TRIAL_SUFFIX)_trial$(if $(filter fast,$(1)),_fast).toml
trial_out    = $(if $(filter fast,$(1)),$(TRIAL_SIGNOFF_OUT_FAST),$(TRIAL_SIGNOFF_OUT))
trial_log    = $(TRIAL_DIR)/signoff$(if $(filter fast,$(1)),_fast).log
trial_run    = signoff run $(call trial_config,$(1)) -j $(TRIAL_SIGNOFF_THREADS) --out $(call trial_out,$(1)) \
                 $(SIGNOFF_ARGS) > $(call trial_log,$(1)) 2>&1

trial-signoff: trial-synth trial-layout
	@$(call trial_run,standard) & standard=$$!; \
	$(call trial_run,fast) & fast=$$!; \
	wait $$standard; wait $$fast; \
	status=0; for log in $(call trial_log,standard) $(call trial_log,fast); do \
	  echo "$$log: $$(tail -n 1 $$log)"; tail -n 1 $$log | grep -q "^SIGNOFF PASS" || status=1; \
	done; exit $$status

# Setup, recovery, hold and removal slack of every register pin that the change list reconnects, in func at
# the slow and fast corners of both grades, from sign-off's timing tables
trial-paths:
	@pins=$$(awk -F, '$$1 == "move" || $$1 == "connect" && $$2 ~ /\.u_flop[01]\/(D|RESET_B)$$/ { print $$2 }' $(TRIAL_CHANGE) | sort -u); \
	for grade in standard fast; do \
	  out=$$(test $$grade = fast && echo $(TRIAL_SIGNOFF_OUT_FAST) || echo $(TRIAL_SIGNOFF_OUT)); \
	  test -d $$out/timing/func || { echo "FAIL trial-paths: no sign-off timing in $$out"; exit 1; }; \
	  for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    table=$$out/timing/func/$$corner/sta.tsv; \
	    test -f $$table || { echo "FAIL trial-paths: no $$table"; exit 1; }; \
	    for pin in $$pins; do \
	      instance=$${pin%/*}; name=$${pin##*/}; \
	      awk -F'\t' -v instance="$$instance" -v name="$$name" -v grade=$$grade -v corner=$$corner '$$1 == "slack" && \
	        ($$6 == instance "/" name || index($$6, instance "$$_") == 1 && substr($$6, length($$6) - length(name)) == "/" name) \
	        { printf "%-8s %-16s %-40s %-9s %8.3f ns from %s\n", grade, corner, instance "/" name, $$3, $$5, $$7; found = 1 } \
	        END { if (!found) { print "FAIL trial-paths: " instance "/" name " not in " grade " " corner; exit 1 } }' $$table || exit 1; \
	    done; \
	  done; \
	done

endif

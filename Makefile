DESIGN   := dragonera_ec
THREADS  ?= 8
PYTHON   ?= python3

# OUTLINES
# OUTLINE chooses the block's outline: released (release 1.0's, which keeps building release 3.1's
# layout) or compact (release 4.0's derivative). Each builds into a folder of its own, and its figures
# come from flow/outlines/OUTLINE.tcl, which every stage and check reads.
OUTLINES      := released compact
OUTLINE       ?= released
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE is '$(OUTLINE)', not one of $(OUTLINES))
endif
outline_build  = build/$(if $(filter released,$(1)),flow,$(1))
ifneq ($(origin BUILD),command line)
BUILD         := $(call outline_build,$(OUTLINE))
endif
OUTLINE_FILE  := flow/outlines/$(OUTLINE).tcl
setting        = $(shell OUTLINE=$(OUTLINE) tclsh flow/setting.tcl $(1))
export OUTLINE FLOW_SPARES

design_key = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
# SOURCE_DIR can point at an exported commit, to build it while the checkout moves on.
SOURCE_DIR ?= .
RTL_FILES  := $(addprefix $(SOURCE_DIR)/,$(call design_key,d["files"]))
MODES      := func shift capture

# Constraints come from constraints/ once they are written; until then a local copy under the build
# folder stands in, and nothing of it is committed.
SDC_DIR    := $(if $(wildcard $(SOURCE_DIR)/constraints/func.sdc),$(SOURCE_DIR)/constraints,$(BUILD)/interim)
SDC_FILES  := $(foreach mode,$(MODES),$(SDC_DIR)/$(mode).sdc $(SDC_DIR)/fast/$(mode).sdc) $(SDC_DIR)/clocks.sdc \
              $(SDC_DIR)/crossings.sdc $(SDC_DIR)/resets.sdc $(SDC_DIR)/test_io.sdc $(SDC_DIR)/datapath_io.sdc

# GRADES
# The layout closes against the fast grade (132 MHz), which also holds at the standard grade (120 MHz).
# GRADE picks the constraints of the own checks and reports: standard, or fast.
GRADE      ?= standard
grade_sdc   = $(SDC_DIR)/$(if $(filter fast,$(1)),fast/)$(2).sdc

# The sign-off command takes the cells' views from the flow platform of the IHP kit, and each SRAM's
# from there where it has one, else from the kit itself. The flow reads the same files.
PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS     := $(call design_key,d["macros"])
macro_view  = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2)) $(SRAM_VIEWS)/$(1)/$(2))
KIT_LIB_SLOW   := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_LIB_FAST   := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
KIT_MACRO_LIBS := $(foreach m,$(MACROS),$(call macro_view,lib,$(m)_slow_1p08V_125C.lib))
KIT_MACRO_FAST := $(foreach m,$(MACROS),$(call macro_view,lib,$(m)_fast_1p32V_m55C.lib))
KIT_TECH_LEF   := $(PLATFORM)/lef/sg13g2_tech.lef
KIT_LEFS       := $(KIT_TECH_LEF) $(PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(foreach m,$(MACROS),$(call macro_view,lef,$(m).lef))

export DESIGN BUILD THREADS RTL_FILES SDC_FILES KIT_LIB_SLOW KIT_LIB_FAST KIT_MACRO_LIBS KIT_MACRO_FAST KIT_LEFS
export ROUTED_STAGE ?= 6_eco
export FLOW_SDC_FUNC := $(call grade_sdc,fast,func)
export FLOW_SDC_SHIFT := $(call grade_sdc,fast,shift)
export FLOW_SDC_CAPTURE := $(call grade_sdc,fast,capture)
export FLOW_SDC_SCAN_ENABLE := $(SDC_DIR)/scan_enable.sdc

FLOW_LIB := flow/settings.tcl $(OUTLINE_FILE) flow/setup.tcl flow/timing.tcl flow/checks.tcl

# STAGES
# Each stage depends on a signature of its inputs' content, which is rewritten only when that content
# changes, so a touched but unchanged file redoes nothing.
# A stage's target is its stamp, written once the stage and its log check pass, so a failed stage
# keeps its database for a look without passing it on.
NETLIST   := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN := $(BUILD)/1_floorplan.done
GPL       := $(BUILD)/2_gpl.done
PLACED    := $(BUILD)/3_place.done
CTS       := $(BUILD)/4_cts.done
ROUTED    := $(BUILD)/5_route.done
ECO       := $(BUILD)/6_eco.done
FINAL     := $(BUILD)/6_final.done
FILLED    := $(BUILD)/7_fill.done

# The outline's pin and spare tables, where it has them; a layout that chooses the spare places has none.
PIN_TABLE        := $(call setting,pin_table)
FLOW_SPARE_TABLE := $(if $(filter placer,$(FLOW_SPARES)),,$(call setting,spare_table))

define signature
	@mkdir -p $(dir $@)
	@sha1sum $(sort $(1)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.DELETE_ON_ERROR:
.PHONY: tools-present eco gds fill all synth floorplan gpl place cts route final ci check timing paths image groute equivalence early signoff clean FORCE
all: final

# Synthesis reads the functional constraints through a view of its own, with a clock on each tree root.
SYNTH_SDC := flow/synth.sdc

$(BUILD)/synth.sig: FORCE
	$(call signature,design.json $(RTL_FILES) $(SYNTH_SDC) $(wildcard constraints/*.sdc) flow/settings.tcl $(SYNTH_SCRIPT))
$(BUILD)/floorplan.sig: $(NETLIST) FORCE
	$(call signature,$(NETLIST) $(FLOW_LIB) flow/floorplan.tcl flow/pins.tcl $(PIN_TABLE) flow/pdn.tcl flow/scan.tcl \
	  flow/spares.tcl $(FLOW_SPARE_TABLE))
$(BUILD)/gpl.sig: $(FLOORPLAN) FORCE
	$(call signature,$(BUILD)/1_floorplan.odb $(FLOW_LIB) $(SDC_FILES) flow/gpl.tcl flow/scan.tcl flow/spares.tcl)
$(BUILD)/place.sig: $(GPL) FORCE
	$(call signature,$(BUILD)/2_gpl.odb $(FLOW_LIB) $(SDC_FILES) flow/place.tcl flow/scan.tcl flow/spares.tcl)
$(BUILD)/cts.sig: $(PLACED) FORCE
	$(call signature,$(BUILD)/3_place.odb $(FLOW_LIB) $(SDC_FILES) flow/cts.tcl flow/spares.tcl)
$(BUILD)/route.sig: $(CTS) FORCE
	$(call signature,$(BUILD)/4_cts.odb $(FLOW_LIB) $(SDC_FILES) flow/route.tcl)
$(BUILD)/eco.sig: $(ROUTED) FORCE
	$(call signature,$(BUILD)/5_route.odb $(FLOW_LIB) $(SDC_FILES) flow/eco.tcl)
$(BUILD)/final.sig: $(BUILD)/$(ROUTED_STAGE).done FORCE
	$(call signature,$(BUILD)/$(ROUTED_STAGE).odb $(FLOW_LIB) $(SDC_FILES) flow/views.tcl flow/view_corner.tcl)
$(BUILD)/fill.sig: $(BUILD)/final.gds FORCE
	$(call signature,$(BUILD)/$(ROUTED_STAGE).odb $(BUILD)/final.def $(FLOW_LIB) flow/fill.tcl flow/fill_rules.py \
	  scripts/fill.py)

include tools/flow.mk
include scripts/checks.mk
include scripts/fill.mk
include scripts/feed.mk
include scripts/coef_read.mk
include scripts/handoff.mk
include scripts/spares.mk
include scripts/resets.mk
include scripts/power/duty.mk
include scripts/power/power_table.mk
include scripts/power/baseline.mk
include tests/lockstep/lockstep.mk
include tests/clear/clear.mk
include tests/probe/probe.mk
include tests/mutants/mutants.mk
include eco/metal.mk

$(FLOORPLAN): $(BUILD)/floorplan.sig
	$(call run_stage,1_floorplan,flow/floorplan.tcl)
$(GPL): $(BUILD)/gpl.sig
	$(call run_stage,2_gpl,flow/gpl.tcl)
$(PLACED): $(BUILD)/place.sig
	$(call run_stage,3_place,flow/place.tcl)
$(CTS): $(BUILD)/cts.sig
	$(call run_stage,4_cts,flow/cts.tcl)
$(ROUTED): $(BUILD)/route.sig
	$(call run_stage,5_route,flow/route.tcl)
# The ECO round runs on the routed database as a stage of its own, and the views come from its result.
$(ECO): $(BUILD)/eco.sig
	$(call run_stage,6_eco,flow/eco.tcl)

# Each corner's timing views are written in a session of their own, from copies of the constraints
# without the ports' driving cell.
$(FINAL): $(BUILD)/final.sig
	@mkdir -p $(BUILD)/views/sdc
	for file in $(SDC_DIR)/*.sdc; do sed '/set_driving_cell/d' $$file > $(BUILD)/views/sdc/$$(basename $$file); done
	$(call run_stage,6_final,flow/views.tcl)
	$(call run_stage,6_final_slow,flow/view_corner.tcl,VIEW_CORNER=slow)
	$(call run_stage,6_final_fast,flow/view_corner.tcl,VIEW_CORNER=fast)

# GDS
# KLayout merges the cells' and SRAMs' layouts into the routed DEF, with the platform's layer map.
# The SRAMs' LEF names bit-cell views that have no layout of their own, and those may stay empty.
GDS      := $(BUILD)/final.gds
KIT_GDS  := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(call macro_view,gds,$(m).gds))

gds: $(GDS)
$(GDS): $(FINAL)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sg13g2.lyt \
	  --output $(BUILD)/views/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(BUILD) \
	  --map-files $(PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/final.def -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(BUILD)/views/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/6_gds.log 2>&1

# FILL
# The fill stage draws the fill from the routed GDS and writes the routed database with its metal fill
# and fill obstructions as 7_fill (final.def stays the routed layout before fill). The filled GDS is
# streamed from that DEF, and the Activ and GatPoly fill, which the database does not hold, is added to
# its top cell.
FILLED_DEF := $(BUILD)/7_fill.def
FILLED_GDS := $(BUILD)/final_fill.gds

$(FILLED): $(BUILD)/fill.sig
	$(call run_stage,7_fill,flow/fill.tcl)

fill: $(FILLED_GDS)
$(FILLED_GDS): $(FILLED)
	GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FILLED_DEF) -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(BUILD)/fill/streamed.gds -rd tech_file=$(BUILD)/views/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/7_fill_gds.log 2>&1
	klayout -b -r scripts/fill_merge.py -rd gds=$(BUILD)/fill/streamed.gds -rd front=$(BUILD)/fill/front.gds \
	  -rd out=$@ >> $(BUILD)/logs/7_fill_gds.log 2>&1
	rm -f $(BUILD)/fill/streamed.gds

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
gpl: $(GPL)
place: $(PLACED)
cts: $(CTS)
route: $(ROUTED)
eco: $(ECO)
final: $(FINAL)

# CHECKS
# The placed layout, with its repair buffers, is what the utilization target of 53% was sized for.
check: $(PLACED)
	CHECK_DEF=$(BUILD)/3_place.def $(PNR) scripts/check_floorplan.tcl

# Times a stage's database again in all scenes; STAGE names it (3_place by default).
STAGE ?= 3_place
timing:
	STAGE=$(STAGE) $(PNR) -log $(BUILD)/logs/$(STAGE)_timing.log flow/report.tcl

# Setup endpoints within SLACK_WINDOW ns of the limit in one scene, grouped by their units
SCENE ?= func_slow
paths:
	STAGE=$(STAGE) SCENE=$(SCENE) $(PNR) -log $(BUILD)/logs/$(STAGE)_paths.log scripts/paths_by_unit.tcl

image: $(BUILD)/layout.png

# The tree's database through global routing alone, to judge a floorplan before detailed routing: the
# congestion report and each scene's timing on the global routes (logs/4_groute.log).
groute: $(CTS)
	$(PNR) -log $(BUILD)/logs/4_groute.log flow/groute.tcl
	@grep -E "GRT-9010|GRT-0096|^timing:" $(BUILD)/logs/4_groute.log || true

early: $(GPL)
	signoff run signoff/$(DESIGN)$(OUTLINE_TAG).toml --early $(BUILD)/2_gpl.def --out $(BUILD)/signoff_early

# SIGN-OFF
# Both grades sign off the same final layout side by side, each into a folder and log of its own, because
# a run empties its folder when it starts. The own checks then run at both grades, and all must pass.
# The reports stay in folders of the flow's own, so that a partial run elsewhere cannot empty them.
# SIGNOFF_ARGS (--record, --release) applies to both configurations.
SIGNOFF_OUT      ?= $(BUILD)/signoff
SIGNOFF_OUT_FAST ?= $(BUILD)/signoff_fast
SIGNOFF_THREADS  ?= 7
SIGNOFF_ARGS     ?=

# Configuration, output folder and log name of one grade
# Each outline has a configuration of each grade: dragonera_ec(_fast) and dragonera_ec_compact(_fast).
OUTLINE_TAG     = $(if $(filter released,$(OUTLINE)),,_$(OUTLINE))
signoff_config = signoff/$(DESIGN)$(OUTLINE_TAG)$(if $(filter fast,$(1)),_fast).toml
signoff_out    = $(if $(filter fast,$(1)),$(SIGNOFF_OUT_FAST),$(SIGNOFF_OUT))
signoff_log    = $(BUILD)/logs/signoff$(if $(filter fast,$(1)),_fast).log
signoff_run    = signoff run $(call signoff_config,$(1)) -j $(SIGNOFF_THREADS) --out $(call signoff_out,$(1)) \
                   $(SIGNOFF_ARGS) > $(call signoff_log,$(1)) 2>&1

# The verdict is the last line of each log.
define signoff_verdicts
	status=0; for log in $(foreach grade,$(1),$(call signoff_log,$(grade))); do \
	  echo "$$log: $$(tail -n 1 $$log)"; tail -n 1 $$log | grep -q "^SIGNOFF PASS" || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks GRADES="$(1)" || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL signoff: see the logs and the own checks above"; fi; \
	exit $$status
endef

.PHONY: signoff-standard signoff-fast

signoff: $(FINAL) $(GDS) $(FILLED_GDS)
	@mkdir -p $(BUILD)/logs
	@$(call signoff_run,standard) & standard=$$!; \
	$(call signoff_run,fast) & fast=$$!; \
	wait $$standard; wait $$fast; \
	$(call signoff_verdicts,standard fast)

# One grade alone, with the own checks at that grade
signoff-standard signoff-fast: signoff-%: $(FINAL) $(GDS) $(FILLED_GDS)
	@mkdir -p $(BUILD)/logs
	@$(call signoff_run,$*); \
	$(call signoff_verdicts,$*)

ci: tools-present
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage
	signoff run signoff/$(DESIGN)_fast.toml --only lock,design,bench
	$(MAKE) check-clear
	$(MAKE) check-apb-bad
	$(MAKE) check-event-merge-bad
	$(MAKE) check-bench-bad
	$(MAKE) check-lockstep
	$(MAKE) check-reset-crossings
	$(MAKE) check-reset-crossings-bad
	$(MAKE) gpl
	$(MAKE) check-spares-netlist
	$(MAKE) check-cell-models CELL_NETLISTS=$(NETLIST)
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check
	signoff run signoff/$(DESIGN)_compact.toml --only lock,design
	signoff run signoff/$(DESIGN)_compact_fast.toml --only lock,design
	$(MAKE) check OUTLINE=compact

clean:
	rm -rf $(BUILD)

# Synthesis runs on gatesyn, layout on laypnr (OpenROAD's commands), equivalence on eqcheck.
# Pictures come from OpenROAD, which cannot read laypnr's database, so layouts pass between them as DEF.

SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIS    := gatesyn
PNR          := laypnr -exit -no_splash -threads $(THREADS)
OPENROAD     := openroad -exit -no_splash -threads $(THREADS)
LOG_CHECK    := tools/check_log.sh

# Run one layout stage and keep its log; the log check fails the stage on messages that the tool
# reports only as warnings (constraints that match nothing, unplaced or overlapping macros). A third
# argument sets variables for the stage's script.
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(3) $(PNR) -log $(BUILD)/logs/$(1).log $(2)
	$(LOG_CHECK) $(BUILD)/logs/$(1).log
	touch $(BUILD)/$(1).done
endef

$(NETLIST): $(BUILD)/synth.sig
	@rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth $(BUILD)/logs
	SYNTH_DIR=$(BUILD)/synth SYNTH_SDC=$(SYNTH_SDC) \
	  $(SYNTHESIS) $(SYNTH_SCRIPT) 2> $(BUILD)/logs/0_synth.log
	grep -A12 'FLOW-040' $(BUILD)/logs/0_synth.log | head -20 || true

# EQUIVALENCE
# The netlist after global placement carries the scan chains, so scan_en is held at 0 and the scan
# outputs leave both sides. The checker refuses paths through a link and inputs in its own folder.
EQ_DIR := $(BUILD)/eqcheck

equivalence: $(GPL)
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(DESIGN) --lib $(KIT_LIB_SLOW) $(foreach l,$(KIT_MACRO_LIBS),--lib $(l)) \
	  --ignore-assertions --unit-per-file --all-boxes --remove-port scan_out \
	  --findings $(EQ_DIR)/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) 2> $(BUILD)/logs/eqcheck_ref.log
	$(PYTHON) tools/eqcheck_job.py $(EQ_DIR) $(BUILD)/2_gpl.v
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status

# PICTURE
# Both outlines are drawn at the scale that makes the released one 1,200 pixels wide with its margins.
PICTURE_SCALE ?= 0.4951

$(BUILD)/layout.png: $(FINAL)
	PICTURE_DEF=$(BUILD)/final.def PICTURE=$@ PICTURE_SCALE=$(PICTURE_SCALE) $(OPENROAD) -python scripts/picture.py

# The tools that CI needs, all installed on the machine
tools-present:
	@for tool in gatesyn laypnr eqcheck signoff openroad sha1sum $(PYTHON); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

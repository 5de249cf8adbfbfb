# BLOCK PHASE PROBE
# Every bench run that places its waits or resets by the block phase, at both grades, with a monitor bound in
# that reports where the design's blocks start in the bench's sample stream. BENCH names the folder of the
# bench sources (release 3.0's copies, for one). The bench's verdicts are listed and not judged here.
BENCH        ?= tb
PROBE_DIR    ?= build/probe
PROBE_JOBS   ?= 3
PROBE_OUT     = $(PROBE_DIR)/$(notdir $(abspath $(BENCH)))
PROBE_MODELS  = tests/models/kit_cells.sv $(LOCKSTEP_SRAMS)
PROBE_RTL    ?= $(RTL_FILES)

.PHONY: probe-phase

probe-phase:
	@PROBE_SIMULATE="$(SIMULATE)" tests/probe/probe.sh $(PROBE_OUT) $(BENCH) $(PROBE_JOBS) $(PROBE_MODELS) $(PROBE_RTL)

# Release 3.0's bench, taken from its commit, for the phases before the correction
PROBE_BEFORE_COMMIT := b77e257
PROBE_BEFORE_BENCH  := $(PROBE_DIR)/bench_$(PROBE_BEFORE_COMMIT)

.PHONY: probe-phase-before

probe-phase-before:
	@mkdir -p $(PROBE_BEFORE_BENCH)
	@for file in $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'); do \
	  git show $(PROBE_BEFORE_COMMIT):$$file > $(PROBE_BEFORE_BENCH)/$$(basename $$file) || exit 1; done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) probe-phase BENCH=$(PROBE_BEFORE_BENCH)

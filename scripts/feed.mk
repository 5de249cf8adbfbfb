# SUPPLY FEED
# Sign-off feeds each net where the chip's TopMetal2 stripes cross the block's TopMetal1 straps (NAME.feed.toml,
# included by the outline's two release configurations), and the bound feeds each strap at one end only
# (NAME.edge.toml, for the bound's own configuration). Both files of an outline come from its final DEF.
FEED_DEF    = $(BUILD)/final.def
FEED_NAME   = signoff/$(DESIGN)$(OUTLINE_TAG)
FEED_EDGE  ?= north
FEED_SCRIPT = $(PYTHON) scripts/feed_sources.py $(FEED_DEF) --source "the $(OUTLINE) outline's final DEF" \
                --command "make feed-sources OUTLINE=$(OUTLINE)"

.PHONY: feed-sources check-feed-bad

feed-sources:
	@test -f $(FEED_DEF) || { echo "FAIL feed-sources: no final DEF in $(BUILD) (make final OUTLINE=$(OUTLINE))"; exit 1; }
	$(FEED_SCRIPT) --output $(FEED_NAME).feed.toml
	$(FEED_SCRIPT) --edge $(FEED_EDGE) --output $(FEED_NAME).edge.toml

# BAD INPUTS
# Stripes narrower than TM2.a, stripes too close for TM2.bR and a DEF without the keep-out must each stop
# the script with the rule or the missing object named.
FEED_BAD = $(BUILD)/feed_bad

check-feed-bad:
	@test -f $(FEED_DEF) || { echo "FAIL check-feed-bad: no final DEF in $(BUILD)"; exit 1; }
	@mkdir -p $(FEED_BAD)
	@sed '/LAYER TopMetal2 RECT/d; s/^BLOCKAGES [0-9]*/BLOCKAGES 16/' $(FEED_DEF) > $(FEED_BAD)/no_keepout.def
	@status=0; \
	for case in "TM2.a|--width 1.5" "TM2.bR|--width 12 --pitch 54" "keep-out|--def $(FEED_BAD)/no_keepout.def"; do \
	  expect=$${case%%|*}; options=$${case#*|}; def=$(FEED_DEF); \
	  case "$$options" in --def*) def=$${options#--def }; options=;; esac; \
	  if $(PYTHON) scripts/feed_sources.py $$def $$options --source bad --command bad \
	       --output $(FEED_BAD)/feed.toml > $(FEED_BAD)/feed.log 2>&1; then \
	    echo "FAIL check-feed-bad: $$expect case passed"; status=1; \
	  elif grep -q "^FAIL feed: .*$$expect" $(FEED_BAD)/feed.log; then \
	    echo "PASS check-feed-bad: $$expect case: $$(cat $(FEED_BAD)/feed.log)"; \
	  else \
	    echo "FAIL check-feed-bad: $$expect case failed for another reason: $$(cat $(FEED_BAD)/feed.log)"; status=1; \
	  fi; \
	done; exit $$status

# THE BOUND'S RUNS
# The fast grade with each strap fed at one end, sign-off's power and ir checks only, in a folder of its own.
EDGE_CONFIG = signoff/$(DESIGN)$(OUTLINE_TAG)_fast_edge.toml
EDGE_OUT   ?= $(BUILD)/signoff_edge

.PHONY: signoff-edge
signoff-edge: $(FILLED_GDS)
	@mkdir -p $(BUILD)/logs
	@signoff run $(EDGE_CONFIG) --only power,ir -j $(SIGNOFF_THREADS) --out $(EDGE_OUT) > $(BUILD)/logs/signoff_edge.log 2>&1; \
	echo "$(BUILD)/logs/signoff_edge.log: $$(tail -n 1 $(BUILD)/logs/signoff_edge.log)"; \
	grep -E "ir_drop|^ *(PASS|FAIL) +ir" $(BUILD)/logs/signoff_edge.log | head -6; \
	tail -n 1 $(BUILD)/logs/signoff_edge.log | grep -q "^SIGNOFF PARTIAL" && ! grep -q "^ *FAIL" $(BUILD)/logs/signoff_edge.log

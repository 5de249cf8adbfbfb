# MUTANT PROOFS
# Proofs that two of sign-off's surviving mutants change no output of their unit, whatever the unit's inputs
# after a reset. Each task of mutants.sby is one proof. A proof passes only when the engine returns PASS, so a
# time-out, a crash or an undecided proof fails the target.
# - bin_pass_end: mutant 101, the datapath's busy term without stages 0 to 2, ends every bin pass on the same
#   cycle as the design (u_bin with free inputs)
# - seq_load_start: u_seq never starts a load while the load unit is busy (u_seq with free inputs)
# - seq_load_half: mutant 107, the half register of the load's word assembly loaded in more cycles, gives the
#   same word wherever a word takes the half (the load unit, with the load starts that seq_load_start proves)
MUTANT_DIR        := $(BUILD)/mutants
MUTANT_PROOFS     := bin_pass_end seq_load_start seq_load_half
MUTANT_PROOF_WALL ?= 3600

# $(1) is the folder, $(2) the tasks, $(3) the verdict that each task must end with (PASS or FAIL)
define mutant_proofs
	@mkdir -p $(1)
	@for task in $(2); do echo $$task; done | \
	  xargs -P 3 -I {} sh -c 'timeout $(MUTANT_PROOF_WALL) sby -f -d $(1)/{} tests/mutants/mutants.sby {} \
	    > $(1)/{}.log 2>&1; true'
	@status=0; for task in $(2); do \
	  log=$(1)/$$task.log; \
	  if grep -qs 'DONE ($(3),' $$log; then \
	    seconds=$$(grep -s -o 'Elapsed clock time.*' $$log | head -1 | sed 's/.*(\([0-9]*\))/\1/'); \
	    echo "PASS $$task: $(3) after $$seconds s$$(grep -s -o 'step [0-9]*$$' $$log | head -1 | sed 's/^/, counterexample at /')"; \
	  else echo "FAIL $$task: $$(grep -s -o 'DONE (.*' $$log || echo 'no verdict') (see $$log)"; status=1; fi; \
	done; exit $$status
endef

.PHONY: check-mutant-proofs check-mutant-proofs-bad

check-mutant-proofs:
	$(call mutant_proofs,$(MUTANT_DIR),$(MUTANT_PROOFS),PASS)
	@echo "PASS check-mutant-proofs"

# Each proof must fail on a bad input:
# - bin_pass_end_bad: the busy term dropped whole, so a pass ends with results still in the datapath
# - seq_load_start_bad: the load unit alone, whose load start is a free input
# - seq_load_half_bad: the copy of the half register takes the other port's sample, which a word would use
MUTANT_PROOFS_BAD := bin_pass_end_bad seq_load_start_bad seq_load_half_bad

check-mutant-proofs-bad:
	$(call mutant_proofs,$(MUTANT_DIR)/bad,$(MUTANT_PROOFS_BAD),FAIL)
	@echo "PASS check-mutant-proofs-bad"

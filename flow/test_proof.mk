# gate-level proofs of the scan patterns and of the fault classes on the
# final netlists. The full runs take hours and stay outside CI. A fault run
# that stops resumes where it stopped, because each fault's result is kept.
# The simulator command and EXPECT_FAILURE come from the checks' make file.


PROOF := $(BUILD)/test_proof
PROOF_NETLISTS ?= $(BUILD)/sbr_top/final.v $(BUILD)/sbr_layer/final.v
PROOF_MODELS := sim/fakeram_256x128.sv sim/fakeram_256x64.sv
PROOF_ATPG ?= $(BUILD)/atpg/stated
PROOF_PATTERNS ?= $(PROOF_ATPG)/patterns.txt
PROOF_FAULTS ?= $(PROOF_ATPG)/faults.tsv
PROOF_SEED ?= 1
# four simulations of two threads each, about 1.5 GB apiece
PROOF_PROCESSES ?= 4
PROOF_SIM := python3 scripts/pattern_sim.py
PROOF_INPUTS = --netlist $(PROOF_NETLISTS) --model $(PROOF_MODELS) --seed $(PROOF_SEED)

.PHONY: test-proof test-proof-good test-proof-faults test-proof-fails test-proof-flipped test-proof-injected \
  test-proof-harness test-proof-ci test-proof-faults-reduced test-proof-reduction

test-proof: test-proof-good test-proof-faults

# the chain test, the first 64 patterns, 64 drawn at random and every
# pattern with more than one capture through the chains, and every pattern
# in the capture-only form
test-proof-good:
	$(PROOF_SIM) good --patterns $(PROOF_PATTERNS) $(PROOF_INPUTS) --first 64 --drawn 64 --processes $(PROOF_PROCESSES) \
	  --out $(PROOF)/stated

# 1,000 sampled faults that test coverage counts and 200 of the others
test-proof-faults:
	$(PROOF_SIM) faults --patterns $(PROOF_PATTERNS) --faults $(PROOF_FAULTS) $(PROOF_INPUTS) --sample 1000 \
	  --extra 200 --processes $(PROOF_PROCESSES) --out $(PROOF)/stated

# the same sample, each fault run only in the patterns that can activate it
test-proof-faults-reduced:
	$(PROOF_SIM) faults --patterns $(PROOF_PATTERNS) --faults $(PROOF_FAULTS) $(PROOF_INPUTS) --sample 1000 \
	  --extra 200 --reduce --processes $(PROOF_PROCESSES) --out $(PROOF)/stated

# the reduced run against the full bench on a window at the end of the set,
# where most capture credits lie; then a detected fault said never activated
PROOF_WINDOW ?= 216
PROOF_WINDOW_RUN = $(PROOF_SIM) faults --patterns $(PROOF_PATTERNS) --faults $(PROOF_FAULTS) $(PROOF_INPUTS) \
  --last-patterns $(PROOF_WINDOW) --sample 30 --extra 10 --processes $(PROOF_PROCESSES)
test-proof-reduction:
	@mkdir -p $(PROOF)
	-$(PROOF_WINDOW_RUN) --out $(PROOF)/window > $(PROOF)/window.full.log
	-$(PROOF_WINDOW_RUN) --reduce --out $(PROOF)/window > $(PROOF)/window.reduced.log
	$(PROOF_SIM) compare --reference $(PROOF)/window/faults/fault_results.tsv \
	  --reduced $(PROOF)/window/faults_reduced/fault_results.tsv
	-$(PROOF_WINDOW_RUN) --reduce --activation $(PROOF)/window/faults_reduced/activation/activation.txt \
	  --claim-inactive auto --fault-ids auto --out $(PROOF)/window_bad > $(PROOF)/window_bad.log
	$(EXPECT_FAILURE) test-proof-reduction-bad $(PROOF)/window_bad/check.log '^pattern_sim compare: FAIL' \
	  $(PROOF_SIM) compare --reference $(PROOF)/window/faults/fault_results.tsv \
	  --reduced $(PROOF)/window_bad/faults_reduced/fault_results.tsv --subset

test-proof-fails: test-proof-flipped test-proof-injected

# one expected bit of an unload flipped
test-proof-flipped:
	$(PROOF_SIM) flip --patterns $(PROOF_PATTERNS) --output $(PROOF)/flipped/patterns.txt
	$(EXPECT_FAILURE) test-proof-flipped $(PROOF)/flipped/check.log \
	  '^FAIL capture-only: the first known value that differs is in pattern [0-9]+ at cell' \
	  $(PROOF_SIM) good --patterns $(PROOF)/flipped/patterns.txt $(PROOF_INPUTS) --first 64 --drawn 64 \
	  --processes $(PROOF_PROCESSES) --out $(PROOF)/flipped

# a copy of the netlists with one detected fault tied in: the capture-only
# form must fail first at the pattern that detects it
test-proof-injected:
	$(EXPECT_FAILURE) test-proof-injected $(PROOF)/injected/check.log \
	  '^FAIL capture-only: the injected fault fails first at pattern [0-9]+, its credited pattern' \
	  $(PROOF_SIM) good --patterns $(PROOF_PATTERNS) --faults $(PROOF_FAULTS) --inject-fault auto $(PROOF_INPUTS) \
	  --first 0 --drawn 0 --processes $(PROOF_PROCESSES) --out $(PROOF)/injected

# a test of the benches themselves on patterns and faults recorded from the
# simulator; it proves nothing about the netlist
HARNESS := $(PROOF)/harness
test-proof-harness:
	$(PROOF_SIM) harness $(PROOF_INPUTS) --harness-patterns $(or $(HARNESS_PATTERNS),24) \
	  --harness-faults $(or $(HARNESS_FAULTS),40) --processes $(PROOF_PROCESSES) --out $(HARNESS)
	$(PROOF_SIM) good --patterns $(HARNESS)/harness/patterns.txt $(PROOF_INPUTS) --processes $(PROOF_PROCESSES) --out $(HARNESS)
	$(PROOF_SIM) faults --patterns $(HARNESS)/harness/patterns.txt --faults $(HARNESS)/harness/faults.tsv \
	  $(PROOF_INPUTS) --sample 1000 --extra 200 --processes $(PROOF_PROCESSES) --out $(HARNESS)
	$(PROOF_SIM) flip --patterns $(HARNESS)/harness/patterns.txt --output $(HARNESS)/flipped/patterns.txt
	$(EXPECT_FAILURE) test-proof-harness-flipped $(HARNESS)/flipped/check.log \
	  '^FAIL capture-only: the first known value that differs is in pattern [0-9]+ at cell' \
	  $(PROOF_SIM) good --patterns $(HARNESS)/flipped/patterns.txt $(PROOF_INPUTS) --processes $(PROOF_PROCESSES) \
	  --out $(HARNESS)/flipped
	$(EXPECT_FAILURE) test-proof-harness-injected $(HARNESS)/injected/check.log \
	  '^FAIL capture-only: the injected fault fails first at pattern [0-9]+, its credited pattern' \
	  $(PROOF_SIM) good --patterns $(HARNESS)/harness/patterns.txt --faults $(HARNESS)/harness/faults.tsv \
	  --inject-fault auto $(PROOF_INPUTS) --first 0 --drawn 0 --processes $(PROOF_PROCESSES) --out $(HARNESS)/injected

# CI: a few patterns and a few sampled faults of the generator's own set
test-proof-ci:
	$(PROOF_SIM) good --patterns $(PROOF_PATTERNS) $(PROOF_INPUTS) --first 4 --drawn 2 --limit-patterns 8 \
	  --processes 1 --out $(PROOF)/ci
	$(PROOF_SIM) faults --patterns $(PROOF_PATTERNS) --faults $(PROOF_FAULTS) $(PROOF_INPUTS) --sample 8 --extra 4 \
	  --limit-patterns 8 --processes 1 --out $(PROOF)/ci

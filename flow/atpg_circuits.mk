# small scan circuits on which every fault class of the pattern generator is
# checked against exhaustive fault simulation

ATPG_CASES := tests/cases/atpg
ATPG_CIRCUITS := $(basename $(notdir $(wildcard $(ATPG_CASES)/*.toml)))
ATPG_CIRCUITS_OUT := $(BUILD)/atpg_circuits
ATPG_ENGINE := $(BUILD)/atpg/bin/sbr_atpg
ATPG_CIRCUITS_LIBS := $(call cell_libs,TT) $(wildcard $(ATPG_CASES)/*.lib)
ATPG_SIMPLE_LIB := $(filter %_SIMPLE_RVT_TT_nldm_211120.lib.gz,$(ATPG_CIRCUITS_LIBS))
ATPG_CIRCUITS_SEED := 1
ATPG_CIRCUITS_THREADS := 2
EXHAUSTIVE_FAULTS := python3 scripts/exhaustive_faults.py --cases $(ATPG_CASES) --liberty $(ATPG_CIRCUITS_LIBS)

.PHONY: atpg-circuits atpg-circuits-fails

# patterns of each circuit, fixed seed and threads
$(ATPG_CIRCUITS_OUT)/generated/%/done: $(ATPG_CASES)/%.v $(ATPG_ENGINE)
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call run_logged,$(@D)/run.log,$(ATPG_ENGINE) --top $* --netlist $< $(addprefix --liberty ,$(ATPG_CIRCUITS_LIBS)) \
	  --protocol stated --seed $(ATPG_CIRCUITS_SEED) --threads $(ATPG_CIRCUITS_THREADS) --out $(@D))
	@test -s $(@D)/patterns.txt && test -s $(@D)/faults.tsv || { echo "$*: no patterns.txt or faults.tsv in $(@D)"; exit 1; }
	@touch $@

ATPG_CIRCUITS_DONE := $(foreach circuit,$(ATPG_CIRCUITS),$(ATPG_CIRCUITS_OUT)/generated/$(circuit)/done)

# the same patterns also run fault by fault in the simulator with the kit's
# cell models, which must never contradict the exhaustive simulation; the
# engine comes first, so that a missing one is named as such
atpg-circuits: $(ATPG_ENGINE) $(ATPG_CIRCUITS_DONE)
	$(EXHAUSTIVE_FAULTS) --generated $(ATPG_CIRCUITS_OUT)/generated --report $(ATPG_CIRCUITS_OUT)/report \
	  --models $(ATPG_CIRCUITS_OUT)/models --flow-home $(FLOW_HOME) | tee $(ATPG_CIRCUITS_OUT)/summary.txt

# copies of the generator's files for gated, each with one defect: a fault
# that a pattern detects (next_0/Y stuck-at-0) relabelled redundant, and one
# expected bit of a capture pattern flipped; and a copy of the Liberty of the
# simple cells in which NAND2 has become AND2, so that the exhaustive
# simulation contradicts the kit's models
ATPG_BAD := $(ATPG_CIRCUITS_OUT)/bad
atpg-circuits-fails: $(ATPG_ENGINE) $(ATPG_CIRCUITS_OUT)/generated/gated/done atpg-circuits-memory-fails
	@rm -rf $(ATPG_BAD) && mkdir -p $(ATPG_BAD)/relabelled/gated $(ATPG_BAD)/flipped/gated
	@cp $(ATPG_CIRCUITS_OUT)/generated/gated/patterns.txt $(ATPG_BAD)/relabelled/gated/
	@awk -F'\t' 'BEGIN { OFS = "\t" } $$2 == "next_0/Y" && $$3 == "0" { $$4 = "RE"; $$6 = "-" } { print }' \
	  $(ATPG_CIRCUITS_OUT)/generated/gated/faults.tsv > $(ATPG_BAD)/relabelled/gated/faults.tsv
	@cp $(ATPG_CIRCUITS_OUT)/generated/gated/faults.tsv $(ATPG_BAD)/flipped/gated/
	@awk '$$1 == "pattern" { kind = $$3 } \
	  $$1 == "unload" && kind == "capture" && !done && match($$3, /[01]/) { \
	    bit = substr($$3, RSTART, 1) == "0" ? "1" : "0"; \
	    $$3 = substr($$3, 1, RSTART - 1) bit substr($$3, RSTART + 1); done = 1 } { print }' \
	  $(ATPG_CIRCUITS_OUT)/generated/gated/patterns.txt > $(ATPG_BAD)/flipped/gated/patterns.txt
	@! cmp -s $(ATPG_BAD)/relabelled/gated/faults.tsv $(ATPG_CIRCUITS_OUT)/generated/gated/faults.tsv
	@! cmp -s $(ATPG_BAD)/flipped/gated/patterns.txt $(ATPG_CIRCUITS_OUT)/generated/gated/patterns.txt
	$(EXPECT_FAILURE) atpg-circuits-relabelled $(ATPG_BAD)/relabelled.log 'classed RE, but detected by' \
	  $(EXHAUSTIVE_FAULTS) --only gated --generated $(ATPG_BAD)/relabelled --report $(ATPG_BAD)/relabelled_report
	$(EXPECT_FAILURE) atpg-circuits-flipped $(ATPG_BAD)/flipped.log 'expects [01], simulation gives [01X]' \
	  $(EXHAUSTIVE_FAULTS) --only gated --generated $(ATPG_BAD)/flipped --report $(ATPG_BAD)/flipped_report
	@zcat $(ATPG_SIMPLE_LIB) | sed 's/function : "(!A) + (!B)";/function : "(A * B)";/' > $(ATPG_BAD)/simple_nand_as_and.lib
	@! zcmp -s $(ATPG_SIMPLE_LIB) $(ATPG_BAD)/simple_nand_as_and.lib
	$(EXPECT_FAILURE) atpg-circuits-models $(ATPG_BAD)/models.log 'kit models: [0-9]+ machines, [0-9]+ strobes, [1-9][0-9]* contradictions' \
	  python3 scripts/exhaustive_faults.py --cases $(ATPG_CASES) --only gated \
	  --liberty $(ATPG_BAD)/simple_nand_as_and.lib $(filter-out $(ATPG_SIMPLE_LIB),$(ATPG_CIRCUITS_LIBS)) \
	  --generated $(ATPG_CIRCUITS_OUT)/generated --report $(ATPG_BAD)/models_report \
	  --models $(ATPG_BAD)/models --flow-home $(FLOW_HOME)

# copies of the generator's files for memory, each with one defect: a fault
# that only a pattern of three captures detects (q_reg/D stuck-at-0)
# relabelled redundant; a fault on the RAM's address, which no pattern can
# detect since the words are unknown after each load, credited to a pattern
# of three captures; and one expected bit of such a pattern's unload
# flipped. Then a copy of the circuit whose RAM model returns the inverted
# word, so that the exhaustive simulation contradicts the simulator's.
ATPG_MEMORY_PATTERN = $$(awk '$$1 == "pattern" && $$4 == 3 { print $$2; exit }' $(ATPG_CIRCUITS_OUT)/generated/memory/patterns.txt)
.PHONY: atpg-circuits-memory-fails
atpg-circuits-memory-fails: $(ATPG_ENGINE) $(ATPG_CIRCUITS_OUT)/generated/memory/done
	@rm -rf $(ATPG_BAD)/memory && mkdir -p $(ATPG_BAD)/memory/relabelled/memory $(ATPG_BAD)/memory/credited/memory \
	  $(ATPG_BAD)/memory/flipped/memory $(ATPG_BAD)/memory/inverted
	@cp $(ATPG_CIRCUITS_OUT)/generated/memory/patterns.txt $(ATPG_BAD)/memory/relabelled/memory/
	@awk -F'\t' 'BEGIN { OFS = "\t" } $$2 == "q_reg/D" && $$3 == "0" { $$4 = "RE"; $$6 = "-" } { print }' \
	  $(ATPG_CIRCUITS_OUT)/generated/memory/faults.tsv > $(ATPG_BAD)/memory/relabelled/memory/faults.tsv
	@cp $(ATPG_CIRCUITS_OUT)/generated/memory/patterns.txt $(ATPG_BAD)/memory/credited/memory/
	@awk -F'\t' -v pattern=$(ATPG_MEMORY_PATTERN) 'BEGIN { OFS = "\t" } $$2 == "ram/addr_in[0]" && $$3 == "0" { $$4 = "DT"; $$6 = pattern } { print }' \
	  $(ATPG_CIRCUITS_OUT)/generated/memory/faults.tsv > $(ATPG_BAD)/memory/credited/memory/faults.tsv
	@cp $(ATPG_CIRCUITS_OUT)/generated/memory/faults.tsv $(ATPG_BAD)/memory/flipped/memory/
	@awk '$$1 == "pattern" { captures = $$4 } \
	  $$1 == "unload" && captures == 3 && !done && match($$3, /[01]/) { \
	    bit = substr($$3, RSTART, 1) == "0" ? "1" : "0"; \
	    $$3 = substr($$3, 1, RSTART - 1) bit substr($$3, RSTART + 1); done = 1 } { print }' \
	  $(ATPG_CIRCUITS_OUT)/generated/memory/patterns.txt > $(ATPG_BAD)/memory/flipped/memory/patterns.txt
	@! cmp -s $(ATPG_BAD)/memory/relabelled/memory/faults.tsv $(ATPG_CIRCUITS_OUT)/generated/memory/faults.tsv
	@! cmp -s $(ATPG_BAD)/memory/credited/memory/faults.tsv $(ATPG_CIRCUITS_OUT)/generated/memory/faults.tsv
	@! cmp -s $(ATPG_BAD)/memory/flipped/memory/patterns.txt $(ATPG_CIRCUITS_OUT)/generated/memory/patterns.txt
	$(EXPECT_FAILURE) atpg-circuits-memory-relabelled $(ATPG_BAD)/memory/relabelled.log \
	  'q_reg/D stuck-at-0: classed RE, but detected by 3 captures' \
	  $(EXHAUSTIVE_FAULTS) --only memory --generated $(ATPG_BAD)/memory/relabelled --report $(ATPG_BAD)/memory/relabelled_report
	$(EXPECT_FAILURE) atpg-circuits-memory-credited $(ATPG_BAD)/memory/credited.log \
	  'ram/addr_in\[0\] stuck-at-0: DT by pattern [0-9]+, which does not detect it in simulation' \
	  $(EXHAUSTIVE_FAULTS) --only memory --generated $(ATPG_BAD)/memory/credited --report $(ATPG_BAD)/memory/credited_report
	$(EXPECT_FAILURE) atpg-circuits-memory-flipped $(ATPG_BAD)/memory/flipped.log 'expects [01], simulation gives [01X]' \
	  $(EXHAUSTIVE_FAULTS) --only memory --generated $(ATPG_BAD)/memory/flipped --report $(ATPG_BAD)/memory/flipped_report
	@cp $(ATPG_CASES)/memory.v $(ATPG_CASES)/memory.toml $(ATPG_BAD)/memory/inverted/
	@sed 's/rd_out <= mem\[addr_in\];/rd_out <= ~mem[addr_in];/' $(ATPG_CASES)/ram_4x2.sv > $(ATPG_BAD)/memory/inverted/ram_4x2.sv
	@! cmp -s $(ATPG_BAD)/memory/inverted/ram_4x2.sv $(ATPG_CASES)/ram_4x2.sv
	$(EXPECT_FAILURE) atpg-circuits-memory-models $(ATPG_BAD)/memory/models.log \
	  'kit models: [0-9]+ machines, [0-9]+ strobes, [1-9][0-9]* contradictions' \
	  python3 scripts/exhaustive_faults.py --cases $(ATPG_BAD)/memory/inverted --only memory --liberty $(ATPG_CIRCUITS_LIBS) \
	  --generated $(ATPG_CIRCUITS_OUT)/generated --report $(ATPG_BAD)/memory/models_report \
	  --models $(ATPG_BAD)/memory/models --flow-home $(FLOW_HOME)

# stuck-at patterns and fault simulation of the whole block, flat, on the
# final netlists; the engine is built here from atpg/ and never installed

ATPG := $(BUILD)/atpg
ATPG_BIN := $(ATPG)/bin/sbr_atpg
ATPG_SOURCES := $(sort $(wildcard atpg/*.cpp))
ATPG_HEADERS := $(sort $(wildcard atpg/*.hpp))
ATPG_CXX ?= g++
ATPG_CXXFLAGS := -O2 -std=c++17 -Wall -Werror
# results repeat exactly at a fixed thread count and seed
ATPG_THREADS ?= 6
ATPG_SEED ?= 1
ATPG_TOP_NETLIST ?= $(BUILD)/sbr_top/final.v
ATPG_LAYER_NETLIST ?= $(BUILD)/sbr_layer/final.v
ATPG_OUT ?= $(ATPG)
ATPG_OPTIONS ?= --shift-windows 8 --shift-patterns 4
# cell functions are the same at every corner, so the typical views serve
ATPG_LIBS := $(call cell_libs,TT) $(call macro_libs,fakeram_256x128 fakeram_256x64)
ATPG_RUN = $(ATPG_BIN) --top sbr_top --netlist $(ATPG_TOP_NETLIST) --netlist $(ATPG_LAYER_NETLIST) \
  $(foreach lib,$(ATPG_LIBS),--liberty $(lib)) --seed $(ATPG_SEED) --threads $(ATPG_THREADS) $(ATPG_OPTIONS)
ATPG_CHECK = python3 scripts/test_patterns.py

.PHONY: atpg atpg-build atpg-stated atpg-isolated atpg-check atpg-fails

atpg-build: $(ATPG_BIN)

$(ATPG_BIN): $(ATPG_SOURCES) $(ATPG_HEADERS)
	@mkdir -p $(@D)
	$(ATPG_CXX) $(ATPG_CXXFLAGS) -o $@ $(ATPG_SOURCES) -lz -lpthread -lcadical

atpg: atpg-stated atpg-isolated
	python3 scripts/atpg_compare.py --stated $(ATPG_OUT)/stated --isolated $(ATPG_OUT)/isolated \
	  --out $(ATPG_OUT)/comparison.txt

atpg-stated atpg-isolated: atpg-%: $(ATPG_BIN)
	$(ATPG_RUN) --protocol $* --out $(ATPG_OUT)/$*
	$(ATPG_CHECK) $(ATPG_OUT)/$*/patterns.txt $(ATPG_OUT)/$*/faults.tsv --coverage $(ATPG_OUT)/$*/coverage.txt

# the hand-off's pattern set and fault list, made again when the engine, its
# settings or the final netlists change
$(eval $(call stamp,$(ATPG_OUT)/stated.stamp,$(ATPG_BIN) $(ATPG_TOP_NETLIST) $(ATPG_LAYER_NETLIST),$(ATPG_RUN)))
$(ATPG_OUT)/stated/patterns.txt $(ATPG_OUT)/stated/faults.tsv $(ATPG_OUT)/stated/coverage.txt &: $(ATPG_OUT)/stated.stamp
	@rm -rf $(ATPG_OUT)/stated
	$(ATPG_RUN) --protocol stated --out $(ATPG_OUT)/stated
	$(ATPG_CHECK) $(ATPG_OUT)/stated/patterns.txt $(ATPG_OUT)/stated/faults.tsv --coverage $(ATPG_OUT)/stated/coverage.txt

# the reader of an existing run, without running the engine again
atpg-check:
	$(ATPG_CHECK) $(ATPG_OUT)/stated/patterns.txt $(ATPG_OUT)/stated/faults.tsv --coverage $(ATPG_OUT)/stated/coverage.txt
	$(ATPG_CHECK) $(ATPG_OUT)/isolated/patterns.txt $(ATPG_OUT)/isolated/faults.tsv --coverage $(ATPG_OUT)/isolated/coverage.txt

# bad inputs: a partition netlist with a cell that no library describes, a
# netlist cut off in the middle of an instance, a coverage report without its
# pattern section and a pattern set with a line that does not parse
ATPG_BAD_INPUTS := $(ATPG)/bad
atpg-fails: $(ATPG_BIN)
	@mkdir -p $(ATPG_BAD_INPUTS)
	sed '0,/ INVx1_ASAP7_75t_R /s// INVx1_ASAP7_75t_Q /' $(ATPG_LAYER_NETLIST) > $(ATPG_BAD_INPUTS)/unknown_cell.v
	$(EXPECT_FAILURE) atpg-unknown-cell $(ATPG_BAD_INPUTS)/unknown_cell.log 'no liberty view of INVx1_ASAP7_75t_Q' \
	  $(ATPG_BIN) --top sbr_layer --netlist $(ATPG_BAD_INPUTS)/unknown_cell.v $(foreach lib,$(ATPG_LIBS),--liberty $(lib)) \
	  --threads 1 --out $(ATPG_BAD_INPUTS)/unknown_cell
	head -c 200000 $(ATPG_LAYER_NETLIST) > $(ATPG_BAD_INPUTS)/cut.v
	$(EXPECT_FAILURE) atpg-cut-netlist $(ATPG_BAD_INPUTS)/cut.log 'verilog: .*(missing endmodule|unexpected end of file)' \
	  $(ATPG_BIN) --top sbr_layer --netlist $(ATPG_BAD_INPUTS)/cut.v $(foreach lib,$(ATPG_LIBS),--liberty $(lib)) \
	  --threads 1 --out $(ATPG_BAD_INPUTS)/cut
	sed '/^\[patterns\]/,$$d' $(ATPG_OUT)/stated/coverage.txt > $(ATPG_BAD_INPUTS)/coverage.txt
	$(EXPECT_FAILURE) atpg-coverage-section $(ATPG_BAD_INPUTS)/coverage.log 'missing section \[patterns\]' \
	  $(ATPG_CHECK) $(ATPG_OUT)/stated/patterns.txt $(ATPG_OUT)/stated/faults.tsv --coverage $(ATPG_BAD_INPUTS)/coverage.txt
	sed '0,/^measure 1 /s//measure 1 Q/' $(ATPG_OUT)/stated/patterns.txt > $(ATPG_BAD_INPUTS)/patterns.txt
	$(EXPECT_FAILURE) atpg-pattern-line $(ATPG_BAD_INPUTS)/patterns.log 'expected [0-9]+ characters' \
	  $(ATPG_CHECK) $(ATPG_BAD_INPUTS)/patterns.txt $(ATPG_OUT)/stated/faults.tsv

# the small circuits again with the random patterns off and the path search
# at no backtracks, so that the satisfiability search decides every target;
# with that search also off, the check must find detectable faults left aborted
ATPG_SAT_OUT := $(BUILD)/atpg_circuits/sat
ATPG_SAT_RUN = $(ATPG_BIN) --top $(1) --netlist $(ATPG_CASES)/$(1).v $(addprefix --liberty ,$(ATPG_CIRCUITS_LIBS)) \
  --protocol stated --seed 1 --threads 2 --random-batches 0 --backtracks 0 --evaluations 1 $(3) --out $(2)/generated/$(1)

.PHONY: atpg-circuits-sat atpg-circuits-sat-fails atpg-threads

atpg-circuits-sat: $(ATPG_BIN)
	@rm -rf $(ATPG_SAT_OUT)/search && mkdir -p $(ATPG_SAT_OUT)/search
	@$(foreach circuit,$(ATPG_CIRCUITS),$(call run_logged,$(ATPG_SAT_OUT)/search/$(circuit).log,$(call ATPG_SAT_RUN,$(circuit),$(ATPG_SAT_OUT)/search,)) &&) true
	$(EXHAUSTIVE_FAULTS) --generated $(ATPG_SAT_OUT)/search/generated --report $(ATPG_SAT_OUT)/search/report \
	  | tee $(ATPG_SAT_OUT)/search/summary.txt

atpg-circuits-sat-fails: $(ATPG_BIN)
	@rm -rf $(ATPG_SAT_OUT)/off && mkdir -p $(ATPG_SAT_OUT)/off
	@$(call run_logged,$(ATPG_SAT_OUT)/off/gated.log,$(call ATPG_SAT_RUN,gated,$(ATPG_SAT_OUT)/off,--sat-conflicts 0))
	$(EXPECT_FAILURE) atpg-circuits-sat-off $(ATPG_SAT_OUT)/off/check.log 'classed AB, but detected by' \
	  $(EXHAUSTIVE_FAULTS) --only gated --generated $(ATPG_SAT_OUT)/off/generated --report $(ATPG_SAT_OUT)/off/report

# the same run at one and at two threads must write the same files, but for
# the comment lines that name the thread count
ATPG_THREADS_OUT := $(BUILD)/atpg_circuits/threads
atpg-threads: $(ATPG_BIN)
	@rm -rf $(ATPG_THREADS_OUT) && mkdir -p $(ATPG_THREADS_OUT)
	@$(foreach count,1 2,$(call run_logged,$(ATPG_THREADS_OUT)/$(count).log,$(ATPG_BIN) --top gated --netlist $(ATPG_CASES)/gated.v \
	  $(addprefix --liberty ,$(ATPG_CIRCUITS_LIBS)) --seed 1 --threads $(count) --out $(ATPG_THREADS_OUT)/$(count)) &&) true
	@for file in patterns.txt faults.tsv coverage.txt; do \
	  cmp -s <(grep -v '^#' $(ATPG_THREADS_OUT)/1/$$file) <(grep -v '^#' $(ATPG_THREADS_OUT)/2/$$file) \
	    || { echo "atpg-threads: $$file differs between one and two threads"; exit 1; }; done
	@echo "atpg-threads: the same patterns, faults and coverage at one and two threads"

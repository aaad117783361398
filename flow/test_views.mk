# the scan test protocol held to the scan modes' constraints, the timing of
# scan_en, and the test views of the hand-off: the pattern set in STIL and
# the scan chain order, written from the pattern generator's files

SCAN_PROTOCOL := constraints/scan_protocol.txt
PROTOCOL_OUT := $(CHECKS)/protocol
# the generator's pattern set and fault list on the stated protocol
TEST_PATTERNS ?= $(ATPG_OUT)/stated/patterns.txt
TEST_FAULTS ?= $(ATPG_OUT)/stated/faults.tsv
TEST_COVERAGE ?= $(ATPG_OUT)/stated/coverage.txt
TEST_VIEWS := $(BUILD)/test_views

.PHONY: protocol protocol-fails scan-enable scan-enable-fails clock-limits clock-limits-fails \
  test-views test-views-fails

# the protocol against both levels' scan modes, as the timer reads them
CHECK_PROTOCOL = python3 scripts/check_protocol.py --level sbr_top $(TOP_SDC) $(NETLISTS) \
  --level sbr_layer $(LAYER_SDC) $(LAYER_NETLIST) --libs $(call check_libs,SS)

protocol:
	$(CHECK_PROTOCOL) --protocol $(SCAN_PROTOCOL) --out $(PROTOCOL_OUT)/stated \
	  $(if $(wildcard $(TEST_PATTERNS)),--patterns $(TEST_PATTERNS))

# scan_en held low while shifting, and tck pulsed although both scan modes stop it
protocol-fails:
	mkdir -p $(PROTOCOL_OUT)/bad
	sed 's/^shift scan_en 1$$/shift scan_en 0/' $(SCAN_PROTOCOL) > $(PROTOCOL_OUT)/bad/scan_en_low.txt
	$(EXPECT_FAILURE) protocol-fails $(PROTOCOL_OUT)/scan_en_low.txt '^FAIL sbr_top scan_shift: scan_en held at 0, case analysis 1' \
	  $(CHECK_PROTOCOL) --protocol $(PROTOCOL_OUT)/bad/scan_en_low.txt --out $(PROTOCOL_OUT)/bad/scan_en_low
	sed 's/^hold tck 0$$/clock tck 0 5000/' $(SCAN_PROTOCOL) > $(PROTOCOL_OUT)/bad/tck_pulsed.txt
	$(EXPECT_FAILURE) protocol-fails $(PROTOCOL_OUT)/tck_pulsed.txt '^FAIL sbr_top scan_capture: clock tck pulsed by the protocol, stopped' \
	  $(CHECK_PROTOCOL) --protocol $(PROTOCOL_OUT)/bad/tck_pulsed.txt --out $(PROTOCOL_OUT)/bad/tck_pulsed

# scan_en alone, flat, at SS and FF; make flat-timing runs it with the modes
FLAT_FINAL = --netlist $(TOP)/final.v $(LAYER)/final.v --top-spef $(TOP)/final.spef --partition-spef $(LAYER)/final.spef

scan-enable:
	$(FLAT_TIMING) --modes scan_enable --protocol $(SCAN_PROTOCOL) $(FLAT_FINAL) --out $(CHECKS)/flat_timing/final

# scan_en changing 9.99 ns after the last shift edge, past the setup of the
# capture edge
scan-enable-fails:
	mkdir -p $(CHECKS)/flat_timing/late_scan_enable
	sed 's/^change scan_en .*/change scan_en 9990/' $(SCAN_PROTOCOL) > $(CHECKS)/flat_timing/late_scan_enable/protocol.txt
	$(EXPECT_FAILURE) scan-enable-fails $(CHECKS)/flat_timing/late_scan_enable.txt '^FAIL scan_enable SS: setup margin -' \
	  python3 scripts/flat_timing.py --top sbr_top --partition sbr_layer --sdc $(TOP_SDC) --libs SS $(call check_libs,SS) \
	  --modes scan_enable --protocol $(CHECKS)/flat_timing/late_scan_enable/protocol.txt $(FLAT_FINAL) \
	  --out $(CHECKS)/flat_timing/late_scan_enable

# the clock limits on the last flat timing of the final layouts
clock-limits:
	python3 scripts/flat_timing.py --top sbr_top --partition sbr_layer --clocks-from $(CHECKS)/flat_timing/final

# The final reports with u_layer2 put 30 ps after the top's clk mean must
# fail. With every partition and ctl_clk put 21 ps after it, on the other
# side of the top from the layouts' misses, they must pass.
CLOCKS_BAD := $(CHECKS)/flat_timing/clocks_bad
CLOCKS_LATE := $(CHECKS)/flat_timing/clocks_late
clock-limits-fails:
	mkdir -p $(CLOCKS_BAD) $(CLOCKS_LATE)
	for corner in SS FF; do \
	  awk '{ if ($$2 == "clk" && $$4 == "sbr_top") top = $$8; lines[NR] = $$0 } \
	    END { for (n = 1; n <= NR; n++) { split(lines[n], word, " "); \
	      if (word[4] == "u_layer2") sub(/mean_ps [^ ]+/, sprintf("mean_ps %.1f", top + 30), lines[n]); print lines[n] } }' \
	    $(CHECKS)/flat_timing/final/clock_arrival_func_$$corner.rpt > $(CLOCKS_BAD)/clock_arrival_func_$$corner.rpt; \
	  awk '{ if ($$2 == "clk" && $$4 == "sbr_top") top = $$8; lines[NR] = $$0 } \
	    END { for (n = 1; n <= NR; n++) { split(lines[n], word, " "); \
	      if (word[4] != "sbr_top" || word[2] != "clk") sub(/mean_ps [^ ]+/, sprintf("mean_ps %.1f", top + 21), lines[n]); \
	      print lines[n] } }' \
	    $(CHECKS)/flat_timing/final/clock_arrival_func_$$corner.rpt > $(CLOCKS_LATE)/clock_arrival_func_$$corner.rpt; \
	done
	$(EXPECT_FAILURE) clock-limits-fails $(CLOCKS_BAD).txt '^FAIL clocks SS: u_layer2 clk 30.0 ps' \
	  python3 scripts/flat_timing.py --top sbr_top --partition sbr_layer --clocks-from $(CLOCKS_BAD)
	python3 scripts/flat_timing.py --top sbr_top --partition sbr_layer --clocks-from $(CLOCKS_LATE)

# test views: the pattern set in STIL and the chain order, each read back
WRITE_STIL = python3 scripts/write_stil.py
TEST_VIEW_FILES := $(TEST_VIEWS)/sbr_top.stil $(TEST_VIEWS)/sbr_top_scan_chains.tsv

# The netlists are read, never named as prerequisites, so that these rules
# never start the layout flow.
$(TEST_VIEWS)/sbr_top.stil $(TEST_VIEWS)/sbr_top_scan_chains.tsv &: $(TEST_PATTERNS) $(SCAN_PROTOCOL) \
  scripts/write_stil.py scripts/check_protocol.py scripts/scan_chains.py
	mkdir -p $(TEST_VIEWS)
	$(WRITE_STIL) write --patterns $(TEST_PATTERNS) --protocol $(SCAN_PROTOCOL) \
	  --stil $(TEST_VIEWS)/sbr_top.stil.new --chains $(TEST_VIEWS)/sbr_top_scan_chains.tsv.new
	$(WRITE_STIL) verify --patterns $(TEST_PATTERNS) --protocol $(SCAN_PROTOCOL) \
	  --stil $(TEST_VIEWS)/sbr_top.stil.new --chains $(TEST_VIEWS)/sbr_top_scan_chains.tsv.new \
	  --netlist $(NETLISTS) --model $(CHECK_MODELS)
	mv $(TEST_VIEWS)/sbr_top_scan_chains.tsv.new $(TEST_VIEWS)/sbr_top_scan_chains.tsv
	mv $(TEST_VIEWS)/sbr_top.stil.new $(TEST_VIEWS)/sbr_top.stil

test-views: $(TEST_VIEW_FILES)

# the STIL with chain 5's scan length one short
test-views-fails: $(TEST_VIEW_FILES)
	mkdir -p $(TEST_VIEWS)/bad
	awk '/^ *ScanChain "chain5"/ { chain = 1 } chain && /ScanLength/ { sub(/[0-9]+;/, ($$2 - 1) ";"); chain = 0 } { print }' \
	  $(TEST_VIEWS)/sbr_top.stil > $(TEST_VIEWS)/bad/sbr_top.stil
	$(EXPECT_FAILURE) test-views-fails $(TEST_VIEWS)/bad/verify.txt '^FAIL chain5: ScanLength' \
	  $(WRITE_STIL) verify --patterns $(TEST_PATTERNS) --protocol $(SCAN_PROTOCOL) --stil $(TEST_VIEWS)/bad/sbr_top.stil \
	  --chains $(TEST_VIEWS)/sbr_top_scan_chains.tsv

# the hand-off takes the test views and the fault list beside the layouts' views
handoff: $(TEST_VIEW_FILES) $(TEST_FAULTS) $(TEST_COVERAGE)
TEST_HANDOFF_VIEWS = --view sbr_top stil - $(TEST_VIEWS)/sbr_top.stil \
  --view sbr_top chains - $(TEST_VIEWS)/sbr_top_scan_chains.tsv --view sbr_top faults - $(TEST_FAULTS) \
  --view sbr_top coverage - $(TEST_COVERAGE)

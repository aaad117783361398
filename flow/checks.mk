# the project's own checks beside sign-off: scan shift, unknowns after reset,
# MBIST on the netlists, the targets that sign-off does not measure, flat
# timing across the hierarchy and the proofs of the bench's surviving mutants.
# They read what the flow has built and never start it, so a missing netlist
# or layout fails the check that needs it.

include tools/sim.mk

CHECKS := $(BUILD)/checks
# the stage whose netlists and layouts are checked; CHECK_STAGE=place checks
# the placed ones
CHECK_STAGE ?= final
CHECK_FLAVORS := RVT LVT SLVT
CHECK_MODELS := sim/fakeram_256x128.sv sim/fakeram_256x64.sv
CHECK_RTL := rtl/sbr_pkg.sv $(filter-out rtl/sbr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
check_netlist = $(BUILD)/$(1)/$(CHECK_STAGE).v
check_def = $(BUILD)/$(1)/$(CHECK_STAGE).def
check_libs = $(foreach flavor,$(CHECK_FLAVORS),$(foreach group,$(CELL_GROUPS),$(filter-out %_250407.lib.gz,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_$(1)_nldm_*)))) \
  $(call macro_libs,fakeram_256x128 fakeram_256x64)
CHECK_LEFS := $(CELL_LEFS) $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(call macro_lefs,fakeram_256x128 fakeram_256x64) \
  $(LAYER)/views/sbr_layer.lef
LAYER_NETLIST := $(call check_netlist,sbr_layer)
NETLISTS := $(call check_netlist,sbr_top) $(LAYER_NETLIST)

EXPECT_FAILURE := scripts/expect_failure.sh

.PHONY: checks checks-fail scan-shift scan-shift-sbr_layer scan-shift-sbr_top scan-shift-fails \
  xcheck xcheck-sbr_top-rtl xcheck-sbr_layer-netlist xcheck-sbr_top-netlist xcheck-fails \
  mbist-netlist mbist-netlist-fails targets targets-fails flat-timing flat-timing-placed flat-timing-fails

# targets reads the reports of mbist-netlist and flat-timing, so it runs
# after them
checks:
	$(MAKE) --no-print-directory scan-shift xcheck mbist-netlist flat-timing formal protocol
	$(MAKE) --no-print-directory targets
checks-fail: scan-shift-fails xcheck-fails mbist-netlist-fails targets-fails flat-timing-fails doc-maps-fails \
  handoff-fails doc-cells-fails formal-fails doc-paths-fails doc-hold-fails protocol-fails scan-enable-fails \
  clock-limits-fails test-views-fails

# scan shift through every chain, each level with its own chain count; the
# flow's stitching line is in the log of global placement
scan-shift: scan-shift-sbr_layer scan-shift-sbr_top

scan-shift-sbr_layer:
	python3 scripts/scan_shift.py --top sbr_layer --chains 8 --netlist $(LAYER_NETLIST) --model sim/fakeram_256x128.sv \
	  --flow-log $(LAYER)/logs/place_global.log --out $(CHECKS)/scan_shift/sbr_layer_$(CHECK_STAGE)

scan-shift-sbr_top:
	python3 scripts/scan_shift.py --top sbr_top --chains 32 --netlist $(NETLISTS) --model $(CHECK_MODELS) \
	  --flow-log $(TOP)/logs/place_global.log --out $(CHECKS)/scan_shift/sbr_top_$(CHECK_STAGE)

# one chain of the partition cut in the middle
scan-shift-fails:
	$(EXPECT_FAILURE) scan-shift-fails $(CHECKS)/scan_shift/sbr_layer_cut.txt '^simulation: chain 3: .*FAIL' \
	  python3 scripts/scan_shift.py --top sbr_layer --chains 8 --netlist $(LAYER_NETLIST) --model sim/fakeram_256x128.sv \
	  --flow-log $(LAYER)/logs/place_global.log --cut 3 --out $(CHECKS)/scan_shift/sbr_layer_cut

# control outputs after reset, four-state from an unknown start
xcheck: xcheck-sbr_top-rtl xcheck-sbr_layer-netlist xcheck-sbr_top-netlist

xcheck-sbr_top-rtl:
	python3 scripts/xcheck.py --top sbr_top --rtl $(CHECK_RTL) --model $(CHECK_MODELS) --out $(CHECKS)/xcheck/sbr_top_rtl

xcheck-sbr_layer-netlist:
	python3 scripts/xcheck.py --top sbr_layer --netlist $(LAYER_NETLIST) --model sim/fakeram_256x128.sv \
	  --out $(CHECKS)/xcheck/sbr_layer_$(CHECK_STAGE)

xcheck-sbr_top-netlist:
	python3 scripts/xcheck.py --top sbr_top --netlist $(NETLISTS) --model $(CHECK_MODELS) --out $(CHECKS)/xcheck/sbr_top_$(CHECK_STAGE)

# the partition's ifft_valid flop without its reset
xcheck-fails:
	$(EXPECT_FAILURE) xcheck-fails $(CHECKS)/xcheck/sbr_layer_lost_reset.txt '^FAIL ifft_valid unknown' \
	  python3 scripts/xcheck.py --top sbr_layer --netlist $(LAYER_NETLIST) --model sim/fakeram_256x128.sv \
	  --lose-reset ifft_valid --out $(CHECKS)/xcheck/sbr_layer_lost_reset

# MBIST through the TAP on both netlists, all 35 macros
MBIST_RESULT := $(CHECKS)/mbist_netlist/$(CHECK_STAGE)/result.txt

mbist-netlist:
	python3 scripts/mbist_netlist.py --netlist $(NETLISTS) --model $(CHECK_MODELS) --macros 35 \
	  --out $(CHECKS)/mbist_netlist/$(CHECK_STAGE)

# a cell stuck at 0 in bank 3 of layer 2, in a row that only BIST reaches
mbist-netlist-fails:
	$(EXPECT_FAILURE) mbist-netlist-fails $(CHECKS)/mbist_netlist/defect.txt '^FAIL run 1: fail flags 000080000' \
	  python3 scripts/mbist_netlist.py --netlist $(NETLISTS) --model $(CHECK_MODELS) --macros 35 \
	  --defect u_layer2.u_bank3.:250:5 --out $(CHECKS)/mbist_netlist/defect

# targets that sign-off does not measure; the MBIST figure comes from the
# last mbist-netlist run and the clock figures from flat-timing
TARGETS_INPUTS = --partition-netlist $(call check_netlist,sbr_layer) --top-netlist $(call check_netlist,sbr_top) \
  --top-def $(call check_def,sbr_top) --lef $(CHECK_LEFS) --model $(CHECK_MODELS) --mbist-result $(MBIST_RESULT) \
  --latency-sources $(CHECK_RTL) $(CHECK_MODELS) tb/sbr_tb_pkg.sv tests/latency_tb.sv \
  --clock-reports $(CHECKS)/flat_timing/final --corners SS FF

targets:
	python3 scripts/targets.py $(TARGETS_INPUTS) --partition-def $(call check_def,sbr_layer) --out $(CHECKS)/targets

# the partition with every cell swapped to its SLVT twin
targets-fails:
	mkdir -p $(CHECKS)/targets_slvt
	sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(call check_def,sbr_layer) > $(CHECKS)/targets_slvt/sbr_layer.def
	$(EXPECT_FAILURE) targets-fails $(CHECKS)/targets_slvt.txt '^FAIL  sbr_layer: SLVT share' \
	  python3 scripts/targets.py $(TARGETS_INPUTS) --partition-def $(CHECKS)/targets_slvt/sbr_layer.def \
	  --out $(CHECKS)/targets_slvt

# flat timing of both levels with every partition instance's parasitics, at
# SS and FF in every mode of the top, and scan_en at the protocol's time;
# four timer sessions run side by side
FLAT_JOBS ?= 4
FLAT_TIMING = python3 scripts/flat_timing.py --top sbr_top --partition sbr_layer --sdc $(TOP_SDC) --jobs $(FLAT_JOBS) \
  --libs SS $(call check_libs,SS) --libs FF $(call check_libs,FF)

flat-timing:
	$(FLAT_TIMING) --modes $(TOP_MODES) scan_enable --protocol $(SCAN_PROTOCOL) --netlist $(TOP)/final.v $(LAYER)/final.v \
	  --top-spef $(TOP)/final.spef --partition-spef $(LAYER)/final.spef --out $(CHECKS)/flat_timing/final

# the same on the placed netlists, without parasitics and with ideal clocks:
# a trial of the script, not a sign-off result
flat-timing-placed:
	$(FLAT_TIMING) --modes $(TOP_MODES) --netlist $(TOP)/place.v $(LAYER)/place.v --no-parasitics --out $(CHECKS)/flat_timing/place

# 700 ps of setup uncertainty on clk, which no path of the core can meet
flat-timing-fails:
	mkdir -p $(CHECKS)/flat_timing/tight
	echo 'set_clock_uncertainty -setup 700 [get_clocks clk]' > $(CHECKS)/flat_timing/tight/tight.sdc
	$(EXPECT_FAILURE) flat-timing-fails $(CHECKS)/flat_timing/tight.txt '^FAIL func SS: setup slack -' \
	  python3 scripts/flat_timing.py --top sbr_top --partition sbr_layer --sdc $(TOP_SDC) $(CHECKS)/flat_timing/tight/tight.sdc \
	  --libs SS $(call check_libs,SS) --modes func --netlist $(TOP)/place.v $(LAYER)/place.v --no-parasitics --out $(CHECKS)/flat_timing/tight

# the scan chain and BIST map, generated from the final netlists and DEFs and
# committed (doc/scan_bist_map.rst, doc/scan_map.tsv); the map fails where a
# chain cannot be traced or an element has no place, as with the partition's
# DEF given for the top's
SCAN_BIST_MAP = python3 scripts/scan_bist_map.py --model $(CHECK_MODELS) \
  --top-netlist $(call check_netlist,sbr_top) --partition-netlist $(LAYER_NETLIST) \
  --partition-def $(call check_def,sbr_layer)

# worst setup and hold path of every mode and corner of the last sign-off
# run of each level, committed as runs/worst-paths.txt; PATHS_RUN names the
# runs and commit
PATHS_RUN ?= the last sign-off runs in build/signoff
WORST_PATHS = python3 scripts/worst_paths.py --title "$(PATHS_RUN)"

.PHONY: doc-paths doc-paths-fails
doc-paths:
	$(WORST_PATHS) --run sbr_layer $(BUILD)/signoff/sbr_layer --run sbr_top $(BUILD)/signoff/sbr_top --output runs/worst-paths.txt

# a timing report with no path in it
doc-paths-fails:
	rm -rf $(CHECKS)/worst_paths_bad && mkdir -p $(CHECKS)/worst_paths_bad/timing/func/SS
	echo 'no paths' > $(CHECKS)/worst_paths_bad/timing/func/SS/setup.rpt
	$(EXPECT_FAILURE) doc-paths-fails $(CHECKS)/worst_paths_bad.txt '^worst_paths: FAIL' \
	  $(WORST_PATHS) --run bad $(CHECKS)/worst_paths_bad --output $(CHECKS)/worst_paths_bad/paths.txt

.PHONY: doc-maps doc-maps-fails
doc-maps:
	$(SCAN_BIST_MAP) --top-def $(call check_def,sbr_top) --rst doc/scan_bist_map.rst --tsv doc/scan_map.tsv

doc-maps-fails:
	mkdir -p $(CHECKS)/scan_bist_map_bad
	$(EXPECT_FAILURE) doc-maps-fails $(CHECKS)/scan_bist_map_bad.txt '^scan_bist_map: FAIL' \
	  $(SCAN_BIST_MAP) --top-def $(call check_def,sbr_layer) --rst $(CHECKS)/scan_bist_map_bad/map.rst \
	  --tsv $(CHECKS)/scan_bist_map_bad/map.tsv

# cells that each stage of the top added and removed, by what added them,
# from its netlist and stage DEFs; the table fails on a missing stage file or
# a DEF section that it does not read, as with a SLOTS section put into the
# partition's floorplan
cell_breakdown = python3 scripts/cell_breakdown.py $(1) --lef $(CHECK_LEFS)
CELLS_BAD := $(CHECKS)/cell_breakdown_bad

.PHONY: doc-cells doc-cells-fails
doc-cells:
	$(call cell_breakdown,$(TOP)) --output $(TOP)/reports/cell_breakdown.rst

doc-cells-fails:
	rm -rf $(CELLS_BAD) && mkdir -p $(CELLS_BAD)
	for file in synth.v pdn.def place_global.def place.def cts.def global_route.def route.def final.def; do \
	  ln -s $(abspath $(LAYER))/$$file $(CELLS_BAD)/$$file; done
	sed '/^END DESIGN/i SLOTS 1 ;\n- LAYER M1 RECT ( 0 0 ) ( 100 100 ) ;\nEND SLOTS' $(LAYER)/floorplan.def > $(CELLS_BAD)/floorplan.def
	$(EXPECT_FAILURE) doc-cells-fails $(CHECKS)/cell_breakdown_bad.txt '^cell_breakdown: FAIL .*DEF section not understood' \
	  $(call cell_breakdown,$(CELLS_BAD))

# proofs on the RTL of the mutants that the bench leaves alive
# (runs/mutants.rst): PDR must close each one, and give a counterexample for
# each bad input. ABC stalls where TMPDIR is long.
FORMAL := $(BUILD)/formal
FORMAL_RUN := env TMPDIR=/tmp sby -f
FORMAL_MUTANTS := $(FORMAL)/mutants/written224.sv $(FORMAL)/mutants/repeated233.sv

.PHONY: formal formal-queue-room formal-written224 formal-repeated233 formal-bist-select formal-fails
formal: formal-queue-room formal-written224 formal-repeated233 formal-bist-select

$(FORMAL)/mutants/written224.sv: rtl/sbr_layer_bitmap.sv tests/formal/mutant105.patch
	mkdir -p $(@D)
	patch -s -o - rtl/sbr_layer_bitmap.sv tests/formal/mutant105.patch > $@

$(FORMAL)/mutants/repeated233.sv: rtl/sbr_layer_bitmap.sv tests/formal/top_mutant23.patch
	mkdir -p $(@D)
	patch -s -o - rtl/sbr_layer_bitmap.sv tests/formal/top_mutant23.patch > $@

# every write queue has room in every cycle (partition mutant 32)
formal-queue-room:
	$(FORMAL_RUN) tests/formal/queue_room.sby prove -d $(FORMAL)/queue_room_prove

# the bitmap's set held off by the reset for one bit (partition mutant 105,
# top mutant 23)
formal-written224 formal-repeated233: formal-%: $(FORMAL_MUTANTS)
	$(FORMAL_RUN) tests/formal/bitmap_reset.sby $* -d $(FORMAL)/bitmap_$*

# the registered BIST select without the core reset's hold (partition
# mutant 6), and a trace in which the two selects differ
formal-bist-select:
	$(FORMAL_RUN) tests/formal/bist_select_reset.sby prove -d $(FORMAL)/bist_select_prove
	$(FORMAL_RUN) tests/formal/bist_select_reset.sby reach -d $(FORMAL)/bist_select_reach

# queues that are never full, which they are; mutant 105 with a reset of a
# single cycle, shorter than the specification allows, and with beats sent
# after BIST select before the core reset, which the specification forbids;
# mutant 6 with bist_mode at 1 as the partition's reset ends
formal-fails: $(FORMAL_MUTANTS)
	$(EXPECT_FAILURE) formal-fails $(FORMAL)/queue_never_full.txt '^SBY .* failed assertion .*queue_room.sv' \
	  $(FORMAL_RUN) tests/formal/queue_room.sby never_full -d $(FORMAL)/queue_room_never_full
	$(EXPECT_FAILURE) formal-fails $(FORMAL)/one_cycle_reset.txt '^SBY .* failed assertion .*bitmap_reset.sv' \
	  $(FORMAL_RUN) tests/formal/bitmap_reset.sby one_cycle_reset -d $(FORMAL)/bitmap_one_cycle_reset
	$(EXPECT_FAILURE) formal-fails $(FORMAL)/traffic_after_bist.txt '^SBY .* failed assertion .*bitmap_reset.sv' \
	  $(FORMAL_RUN) tests/formal/bitmap_reset.sby traffic_after_bist -d $(FORMAL)/bitmap_traffic_after_bist
	$(EXPECT_FAILURE) formal-fails $(FORMAL)/no_release_rule.txt '^SBY .* failed assertion .*bist_select_reset.sv' \
	  $(FORMAL_RUN) tests/formal/bist_select_reset.sby no_release_rule -d $(FORMAL)/bist_select_no_release_rule

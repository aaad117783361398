# top sbr_top, with the partition hardened from its placed views

LEVELS += sbr_top

TOP := $(BUILD)/sbr_top
TOP_RTL := rtl/sbr_pkg.sv $(filter-out rtl/sbr_pkg.sv $(wildcard rtl/sbr_layer*.sv),$(sort $(wildcard rtl/*.sv)))
TOP_MACROS := fakeram_256x128 fakeram_256x64
TOP_SDC := constraints/sbr_top.sdc
TOP_CONFIG := flow/sbr_top/config.tcl
TOP_MODES := func scan_shift scan_capture mbist tap

# the partition's abstract and one timing view a corner, written together by its views step
PARTITION_VIEWS := $(LAYER)/views
PARTITION_LEF := $(PARTITION_VIEWS)/sbr_layer.lef
partition_lib = $(PARTITION_VIEWS)/sbr_layer_$(1).lib
$(foreach corner,$(CORNERS),$(call partition_lib,$(corner))): $(PARTITION_LEF) ;

# its netlist, in which the scan step traces the segments of its chains
PARTITION_NETLIST := $(PARTITION_VIEWS)/sbr_layer.v
$(PARTITION_NETLIST): $(PARTITION_LEF) ;

# a placement density other than the settings' own, for a second layout
# (make TOP_PLACE_DENSITY=0.60 BUILD=...); it counts into every stamp of the level
TOP_PLACE_DENSITY ?=

# $(call top_env,CORNER,MODE): the level's settings, with the partition's views added to the files
top_env = $(call layout_env,sbr_top,$(1),$(TOP_MACROS),$(TOP_SDC),$(2)) RESULTS=$(TOP) \
  LEF_FILES="$(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(PARTITION_LEF)" \
  LIB_FILES="$(call cell_libs,$(1)) $(call macro_libs,$(TOP_MACROS)) $(call partition_lib,$(1))" \
  PARTITION_NETLIST=$(PARTITION_NETLIST) TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY)

# the slow and fast corners together, for the steps from the clock tree on
top_corners_env = $(call top_env,SS,flow) \
  SLOW_LIB_FILES="$(call cell_libs,SS) $(call macro_libs,$(TOP_MACROS)) $(call partition_lib,SS)" \
  FAST_LIB_FILES="$(call cell_libs,FF) $(call macro_libs,$(TOP_MACROS)) $(call partition_lib,FF)"

TOP_SETTINGS = $(TOOL_VERSIONS) $(FLAVORS) $(DONT_USE) $(TOP_PLACE_DENSITY)
TOP_LAYOUT_INPUTS := $(TOP_CONFIG) $(FLOW_COMMON) $(TOP_SDC) $(PARTITION_LEF) $(call partition_lib,SS)

.PHONY: lint-sbr_top
lint-sbr_top:
	$(call SYNTHESIS_LINT,sbr_top,rtl/sbr_pkg.sv $(filter-out rtl/sbr_pkg.sv,$(sort $(TOP_RTL) $(LAYER_RTL))),$(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/verilog/$(macro).v))

# synthesis, with the partition as a cell of its slow view
$(eval $(call stamp,$(TOP)/synth.stamp,$(TOP_RTL) tools/synth.tcl $(TOP_SDC) $(SIGNOFF_SDC_HELPER) $(call cell_libs,SS) $(call macro_libs,$(TOP_MACROS)) $(call partition_lib,SS),$(TOOL_VERSIONS) $(SYNTH_DONT_USE) $(CLOCK_GATE) $(THREADS)))
$(TOP)/synth.v: $(TOP)/synth.stamp
	rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth
	$(call run_logged,$(TOP)/logs/synth.log,SYNTH_DIR=$(TOP)/synth THREADS=$(THREADS) SYNTH_TOP=sbr_top \
	  SYNTH_SOURCES="$(TOP_RTL)" SYNTH_LIBS="$(call cell_libs,SS)" \
	  SYNTH_MACRO_LIBS="$(call macro_libs,$(TOP_MACROS)) $(call partition_lib,SS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE) \
	  SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(dir $(SIGNOFF_SDC_HELPER)) SIGNOFF_MODE=flow $(SYNTHESIS))
	cp $(TOP)/synth/synth.v $@
	@grep -h "^cells\|^registers\|^area\|^worst\|^total" $(TOP)/synth/synth_results.txt

# floorplan: partitions, tables, pins and the pass-through fences, with the scan flops swapped in
$(eval $(call stamp,$(TOP)/floorplan.stamp,$(TOP)/synth.v flow/sbr_top/floorplan.tcl $(TOP_LAYOUT_INPUTS),$(TOP_SETTINGS)))
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call run_logged,$(TOP)/logs/floorplan.log,$(call top_env,SS,flow) NETLIST=$(TOP)/synth.v $(LAYOUT) flow/sbr_top/floorplan.tcl)
	@grep -h "^floorplan:\|^scan:" $(TOP)/logs/floorplan.log

# power grid up to the bump straps on M8 and M9
$(eval $(call stamp,$(TOP)/pdn.stamp,$(TOP)/floorplan.odb flow/sbr_top/pdn.tcl $(TOP_LAYOUT_INPUTS),$(TOP_SETTINGS)))
$(TOP)/pdn.odb: $(TOP)/pdn.stamp
	$(call run_logged,$(TOP)/logs/pdn.log,$(call top_env,SS,flow) $(LAYOUT) flow/sbr_top/pdn.tcl)
	@grep -h "^pdn:" $(TOP)/logs/pdn.log
$(TOP)/reports/bumps.tsv $(TOP)/reports/power_sources.toml: $(TOP)/pdn.odb ;

# global placement, with the scan chains stitched and the scan enable tree built
$(eval $(call stamp,$(TOP)/place_global.stamp,$(TOP)/pdn.odb flow/sbr_top/place_global.tcl flow/common/top_scan.tcl $(PARTITION_NETLIST) $(TOP_LAYOUT_INPUTS),$(TOP_SETTINGS)))
$(TOP)/place_global.odb: $(TOP)/place_global.stamp
	$(call run_logged,$(TOP)/logs/place_global.log,$(call top_env,SS,flow) $(LAYOUT) flow/sbr_top/place_global.tcl)
	@grep -h "^scan\|^worst\|^tns" $(TOP)/logs/place_global.log
$(TOP)/reports/scan_chains.tsv: $(TOP)/place_global.odb ;

# port buffers, repair and detailed placement
$(eval $(call stamp,$(TOP)/place.stamp,$(TOP)/place_global.odb flow/sbr_top/place.tcl $(LAYOUT_HOOKS) $(TOP_LAYOUT_INPUTS),$(TOP_SETTINGS)))
$(TOP)/place.odb: $(TOP)/place.stamp
	$(call run_logged,$(TOP)/logs/place.log,$(call top_env,SS,flow) $(LAYOUT) flow/sbr_top/place.tcl)
	@grep -h "^worst\|^tns\|^Design area" $(TOP)/logs/place.log

# timing and area at SS in every mode, and routing demand
$(eval $(call stamp,$(TOP)/reports.stamp,$(TOP)/place.odb flow/common/report.tcl $(TOP_LAYOUT_INPUTS),$(TOP_SETTINGS)))
$(TOP)/reports/place.done: $(TOP)/reports.stamp
	$(foreach mode,$(TOP_MODES),$(call run_logged,$(TOP)/logs/report_$(mode).log,$(call top_env,SS,$(mode)) REPORT_STAGE=place REPORT_MACROS="$(TOP_MACROS)" $(LAYOUT) flow/common/report.tcl) && ) true
	@for mode in $(TOP_MODES); do grep -h "^summary" $(TOP)/reports/place_$$mode.rpt; done
	@grep -h "$(ROUTE_OVERFLOW_LINES)" $(TOP)/logs/report_func.log | tail -2 || echo "global route: no overflow"
	touch $@

TOP_CORNER_INPUTS := $(TOP_LAYOUT_INPUTS) flow/common/corners.tcl $(call partition_lib,FF) $(SIGNOFF_SDC_HELPER) flow/common/clock_leaves.tcl

# clock trees, then setup and hold repair at the slow and fast corners
$(eval $(call stamp,$(TOP)/cts.stamp,$(TOP)/place.odb flow/sbr_top/cts.tcl $(LAYOUT_HOOKS) $(TOP_CORNER_INPUTS),$(TOP_SETTINGS)))
$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call run_logged,$(TOP)/logs/cts.log,$(call top_corners_env) $(LAYOUT) flow/sbr_top/cts.tcl)
	@grep -h "^clock tree: [0-9]\|^timing" $(TOP)/logs/cts.log

# global route and repair on its parasitics; it stops on any overflow
$(eval $(call stamp,$(TOP)/global_route.stamp,$(TOP)/cts.odb flow/sbr_top/global_route.tcl $(LAYOUT_HOOKS) $(TOP_CORNER_INPUTS),$(TOP_SETTINGS)))
$(TOP)/global_route.odb: $(TOP)/global_route.stamp
	$(call run_logged,$(TOP)/logs/global_route.log,$(call top_corners_env) $(LAYOUT) flow/sbr_top/global_route.tcl)
	@grep -h "^global route\|$(ROUTE_OVERFLOW_LINES)" $(TOP)/logs/global_route.log

# fill, detailed route and antenna check, then sign-off's extraction
$(eval $(call stamp,$(TOP)/route.stamp,$(TOP)/global_route.odb flow/sbr_top/route.tcl flow/common/extract.tcl $(TOP_CORNER_INPUTS),$(TOP_SETTINGS)))
$(TOP)/route.odb: $(TOP)/route.stamp
	$(call run_logged,$(TOP)/logs/route.log,$(call top_corners_env) $(LAYOUT) flow/sbr_top/route.tcl)
	@grep -h "^route\|^antennas" $(TOP)/logs/route.log
	$(call run_logged,$(TOP)/logs/route_extract.log,$(call top_env,SS,flow) EXTRACT_DEF=$(TOP)/route.def \
	  EXTRACT_SPEF=$(TOP)/route.spef $(OPENROAD) -no_init -exit flow/common/extract.tcl)

# on the routed database with sign-off's parasitics: the ctl_clk balance,
# delay cells for the early port registers and hold repair, then routing
# again
$(eval $(call stamp,$(TOP)/eco.stamp,$(TOP)/route.odb flow/sbr_top/eco.tcl flow/common/clock_balance.tcl $(LAYOUT_HOOKS) $(TOP_CORNER_INPUTS),$(TOP_SETTINGS)))
$(TOP)/eco.odb: $(TOP)/eco.stamp
	$(call run_logged,$(TOP)/logs/eco.log,$(call top_corners_env) $(LAYOUT) flow/sbr_top/eco.tcl)
	@grep -h "^eco\|^clock balance\|^antennas" $(TOP)/logs/eco.log

# final database, DEF and netlist
$(eval $(call stamp,$(TOP)/final.stamp,$(TOP)/eco.odb flow/sbr_top/final.tcl $(TOP_CORNER_INPUTS),$(TOP_SETTINGS)))
$(TOP)/final.odb: $(TOP)/final.stamp
	$(call run_logged,$(TOP)/logs/final.log,$(call top_corners_env) $(LAYOUT) flow/sbr_top/final.tcl)

# sign-off's extraction and the final timing, which fails on a clock
# balance over its limit or on a pin over its transition or load limit,
# and so holds back the GDS
$(eval $(call stamp,$(TOP)/final_report.stamp,$(TOP)/final.odb flow/sbr_top/final_report.tcl flow/common/extract.tcl flow/common/clock_balance.tcl $(TOP_CORNER_INPUTS),$(TOP_SETTINGS)))
$(TOP)/final.spef: $(TOP)/final_report.stamp
	$(call run_logged,$(TOP)/logs/final_extract.log,$(call top_env,SS,flow) EXTRACT_DEF=$(TOP)/final.def \
	  EXTRACT_SPEF=$(TOP)/final.spef $(OPENROAD) -no_init -exit flow/common/extract.tcl)
	$(call run_logged,$(TOP)/logs/final_report.log,$(call top_corners_env) $(LAYOUT) flow/sbr_top/final_report.tcl)
	@grep -h "^final" $(TOP)/logs/final_report.log
$(TOP)/final.def $(TOP)/final.v: $(TOP)/final.odb ;

# the final report on a bad layout: three delay cells ahead of u_layer0's
# clock pin put its registers far behind the top's
.PHONY: sbr_top-balance-fails
sbr_top-balance-fails: $(TOP)/final.spef
	$(EXPECT_FAILURE) sbr_top-balance-fails $(TOP)/logs/balance_bad.log '^Error.*clock balance over [0-9.]+ ps: .*u_layer0 at slow' \
	  env $(call top_corners_env) BALANCE_BAD_PARTITION=u_layer0 $(LAYOUT) flow/sbr_top/final_report.tcl

# the final report with a 40 ps transition limit, which the routed top breaks
.PHONY: sbr_top-electrical-fails
sbr_top-electrical-fails: $(TOP)/final.spef
	$(EXPECT_FAILURE) sbr_top-electrical-fails $(TOP)/logs/electrical_bad.log '^Error.*electrical limits broken: [1-9]' \
	  env $(call top_corners_env) ELECTRICAL_BAD_SLEW=40 $(LAYOUT) flow/sbr_top/final_report.tcl

# GDS: the kit's cell layouts merged into the routed DEF, then the
# partition's own GDS in place of its abstract; the tables stay black boxes,
# since the kit draws no layout for them
KLAYOUT ?= klayout
TOP_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
TOP_CELL_GDS := $(foreach flavor,$(FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call flavor_tag,$(flavor))_220121a.gds)
$(eval $(call stamp,$(TOP)/gds.stamp,$(TOP)/final.def $(TOP)/final.spef $(LAYER)/final.gds flow/common/stream_gds.py flow/sbr_top/merge_blocks.py $(TOP_LYT) $(TOP_CELL_GDS) $(PARTITION_LEF),$(FLAVORS) $(TOP_MACROS)))
$(TOP)/final.gds: $(TOP)/gds.stamp
	$(call run_logged,$(TOP)/logs/gds.log,$(KLAYOUT) -zz -r flow/common/stream_gds.py -rd def=$(TOP)/final.def -rd lyt=$(TOP_LYT) \
	  -rd lefs="$(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(PARTITION_LEF)" -rd gds="$(TOP_CELL_GDS)" \
	  -rd empty="$(TOP_MACROS) sbr_layer" -rd out=$(TOP)/final_cells.gds && \
	  $(KLAYOUT) -zz -r flow/sbr_top/merge_blocks.py -rd top=$(TOP)/final_cells.gds -rd blocks="sbr_layer=$(LAYER)/final.gds" -rd out=$@)
	@grep -h "^stream_gds\|^merge_blocks" $(TOP)/logs/gds.log

# abstract, timing views, netlist and parasitics for the chip, from the final
# database, one session a corner, then the constraints of each mode
$(eval $(call stamp,$(TOP)/views.stamp,$(TOP)/final.odb $(TOP)/final.def $(VIEW_SCRIPTS) flow/common/extract.tcl $(TOP_CORNER_INPUTS) $(call partition_lib,TT),$(TOP_SETTINGS) $(CORNERS) $(TOP_MODES)))
$(TOP)/views/sbr_top.lef: $(TOP)/views.stamp
	rm -rf $(TOP)/views && mkdir -p $(TOP)/views
	@$(foreach corner,$(CORNERS),$(call run_logged,$(TOP)/logs/views_$(corner).log,$(call top_env,$(corner),func) \
	  VIEW_CORNER=$(corner) VIEW_TOP=sbr_top $(LAYOUT) flow/common/handoff.tcl) && ) true
	@$(foreach mode,$(TOP_MODES),$(call run_logged,$(TOP)/logs/views_$(mode).log,$(call top_env,SS,$(mode)) \
	  VIEW_TOP=sbr_top $(LAYOUT) flow/common/handoff_mode.tcl) && ) true
	@grep -h "^views:" $(foreach corner,$(CORNERS),$(TOP)/logs/views_$(corner).log)
	@ls $(TOP)/views

.PHONY: sbr_top-cts sbr_top-global-route sbr_top-route sbr_top-final sbr_top-gds sbr_top-views
sbr_top-cts: $(TOP)/cts.odb
sbr_top-global-route: $(TOP)/global_route.odb
sbr_top-route: $(TOP)/route.odb
sbr_top-final: $(TOP)/final.odb
sbr_top-gds: $(TOP)/final.gds
sbr_top-views: $(TOP)/views/sbr_top.lef

# layout picture
$(TOP)/place.png: $(TOP)/place.odb flow/sbr_top/picture.tcl
	$(call run_logged,$(TOP)/logs/picture.log,QT_QPA_PLATFORM=offscreen \
	  LEF_FILES="$(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(PARTITION_LEF)" \
	  PICTURE_DEF=$(TOP)/place.def PICTURE=$@ $(OPENROAD) -no_init -exit flow/sbr_top/picture.tcl)

.PHONY: clean-sbr_top
clean-sbr_top:
	rm -rf $(TOP)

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

# $(call top_env,CORNER,MODE): the level's settings, with the partition's views added to the files
top_env = $(call layout_env,sbr_top,$(1),$(TOP_MACROS),$(TOP_SDC),$(2)) RESULTS=$(TOP) \
  LEF_FILES="$(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(PARTITION_LEF)" \
  LIB_FILES="$(call cell_libs,$(1)) $(call macro_libs,$(TOP_MACROS)) $(call partition_lib,$(1))"

TOP_LAYOUT_INPUTS := $(TOP_CONFIG) $(FLOW_COMMON) $(TOP_SDC) $(PARTITION_LEF) $(call partition_lib,SS)

.PHONY: lint-sbr_top
lint-sbr_top:
	$(call SYNTHESIS_LINT,sbr_top,rtl/sbr_pkg.sv $(filter-out rtl/sbr_pkg.sv,$(sort $(TOP_RTL) $(LAYER_RTL))),$(foreach macro,$(TOP_MACROS),sim/$(macro).sv))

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
$(eval $(call stamp,$(TOP)/floorplan.stamp,$(TOP)/synth.v flow/sbr_top/floorplan.tcl $(TOP_LAYOUT_INPUTS),$(TOOL_VERSIONS) $(FLAVORS) $(DONT_USE)))
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call run_logged,$(TOP)/logs/floorplan.log,$(call top_env,SS,flow) NETLIST=$(TOP)/synth.v $(LAYOUT) flow/sbr_top/floorplan.tcl)
	@grep -h "^floorplan:\|^scan:" $(TOP)/logs/floorplan.log

# power grid up to the bump straps on M8 and M9
$(eval $(call stamp,$(TOP)/pdn.stamp,$(TOP)/floorplan.odb flow/sbr_top/pdn.tcl $(TOP_LAYOUT_INPUTS),$(TOOL_VERSIONS) $(FLAVORS) $(DONT_USE)))
$(TOP)/pdn.odb: $(TOP)/pdn.stamp
	$(call run_logged,$(TOP)/logs/pdn.log,$(call top_env,SS,flow) $(LAYOUT) flow/sbr_top/pdn.tcl)
	@grep -h "^pdn:" $(TOP)/logs/pdn.log

# global placement
$(eval $(call stamp,$(TOP)/place_global.stamp,$(TOP)/pdn.odb flow/sbr_top/place_global.tcl $(TOP_LAYOUT_INPUTS),$(TOOL_VERSIONS) $(FLAVORS) $(DONT_USE)))
$(TOP)/place_global.odb: $(TOP)/place_global.stamp
	$(call run_logged,$(TOP)/logs/place_global.log,$(call top_env,SS,flow) $(LAYOUT) flow/sbr_top/place_global.tcl)
	@grep -h "^worst\|^tns" $(TOP)/logs/place_global.log

# port buffers, repair and detailed placement
$(eval $(call stamp,$(TOP)/place.stamp,$(TOP)/place_global.odb flow/sbr_top/place.tcl $(TOP_LAYOUT_INPUTS),$(TOOL_VERSIONS) $(FLAVORS) $(DONT_USE)))
$(TOP)/place.odb: $(TOP)/place.stamp
	$(call run_logged,$(TOP)/logs/place.log,$(call top_env,SS,flow) $(LAYOUT) flow/sbr_top/place.tcl)
	@grep -h "^worst\|^tns\|^Design area" $(TOP)/logs/place.log

# timing and area at SS in every mode, and routing demand
$(eval $(call stamp,$(TOP)/reports.stamp,$(TOP)/place.odb flow/common/report.tcl $(TOP_LAYOUT_INPUTS),$(TOOL_VERSIONS) $(FLAVORS) $(DONT_USE)))
$(TOP)/reports/place.done: $(TOP)/reports.stamp
	$(foreach mode,$(TOP_MODES),$(call run_logged,$(TOP)/logs/report_$(mode).log,$(call top_env,SS,$(mode)) REPORT_STAGE=place REPORT_MACROS="$(TOP_MACROS)" $(LAYOUT) flow/common/report.tcl) && ) true
	@for mode in $(TOP_MODES); do grep -h "^summary" $(TOP)/reports/place_$$mode.rpt; done
	@grep -h "GRT-9038\] Overflow:\|GRT-9011" $(TOP)/logs/report_func.log | tail -2 || echo "global route: no overflow"
	touch $@

# layout picture
$(TOP)/place.png: $(TOP)/place.odb flow/sbr_top/picture.tcl
	$(call run_logged,$(TOP)/logs/picture.log,QT_QPA_PLATFORM=offscreen \
	  LEF_FILES="$(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(PARTITION_LEF)" \
	  PICTURE_DEF=$(TOP)/place.def PICTURE=$@ $(OPENROAD) -no_init -exit flow/sbr_top/picture.tcl)

.PHONY: clean-sbr_top
clean-sbr_top:
	rm -rf $(TOP)

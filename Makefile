# a step of a level writes into build/LEVEL/ and runs again only when the
# content of its inputs changes: its stamp file holds the hashes of its inputs
# and settings, and is rewritten only when one of them differs

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
LEVEL ?= sbr_layer
LEVELS := sbr_layer

include tools/tools.mk

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
CORNERS := SS TT FF
FLAVORS := RVT LVT SLVT
CELL_GROUPS := AO INVBUF OA SIMPLE SEQ
flavor_tag = $(patsubst %VT,%,$(1))
cell_libs = $(foreach flavor,$(FLAVORS),$(foreach group,$(CELL_GROUPS),$(filter-out %_250407.lib.gz,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_$(1)_nldm_*))))
macro_libs = $(foreach macro,$(1),$(LIB_DIR)/$(macro).lib)
macro_lefs = $(foreach macro,$(1),$(LEF_DIR)/$(macro).lef)
CELL_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach flavor,$(FLAVORS),$(LEF_DIR)/asap7sc7p5t_28_$(call flavor_tag,$(flavor))_1x_220121a.lef)
OPENROAD ?= openroad

# cells barred everywhere: the kit's narrowest cells, which crowd the pins,
# the flops that have no scan twin, and the ICG*DC clock gates, whose
# enable setup at the slow corner is about 50 ps longer than the others'
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC_ASAP7*
# the super-low-threshold cells too: only the clock trees' buffers use them
DONT_USE += *_ASAP7_75t_SL
# synthesis also leaves out the scan flops, which the floorplan swaps in, and
# every clock gate but one
SYNTH_DONT_USE := $(DONT_USE) SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
CLOCK_GATE := ICGx1_ASAP7_75t_R
SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl

# $(call stamp,FILE,INPUTS,SETTINGS)
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(strip $(3))'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "inputs changed: $$@"; fi
endef

# $(call layout_env,LEVEL,CORNER,MACROS,SDC,MODE)
layout_env = LEVEL=$(1) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(BUILD)/$(1) \
  LEF_FILES="$(CELL_LEFS) $(call macro_lefs,$(3))" \
  LIB_FILES="$(call cell_libs,$(2)) $(call macro_libs,$(3))" \
  DONT_USE="$(DONT_USE)" SDC=$(4) SIGNOFF_MODE=$(5)

# $(call run_logged,LOG,COMMAND)
run_logged = mkdir -p $(dir $(1)) && { $(2) > $(1) 2>&1 || { tail -n 40 $(1); echo "failed, log in $(1)"; exit 1; }; }

FLOW_COMMON := flow/common/setup.tcl flow/common/scan.tcl flow/common/pins.tcl

# partition sbr_layer

LAYER := $(BUILD)/sbr_layer
LAYER_RTL := rtl/sbr_pkg.sv $(sort $(wildcard rtl/sbr_layer*.sv)) rtl/sbr_sram_256x128.sv \
  rtl/sbr_reset_sync.sv rtl/sbr_sync.sv rtl/sbr_skid.sv rtl/sbr_mbist_engine.sv
LAYER_MACROS := fakeram_256x128
# the lint takes each macro's ports from the kit's model; the project's own
# models add fault injection for the bench, which is no logic to build
LAYER_MODELS := $(foreach macro,$(LAYER_MACROS),$(PLATFORM_DIR)/verilog/$(macro).v)
LAYER_SDC := constraints/sbr_layer.sdc
LAYER_CONFIG := flow/sbr_layer/config.tcl
LAYER_MODES := func scan_shift scan_capture mbist
LAYER_SETTINGS := $(TOOL_VERSIONS) $(FLAVORS) $(DONT_USE)
layer_env = $(call layout_env,sbr_layer,$(1),$(LAYER_MACROS),$(LAYER_SDC),$(2))
layer_step = $(call run_logged,$(LAYER)/logs/$(1).log,$(2))

.PHONY: lint-sbr_layer
lint-sbr_layer:
	@$(call run_logged,$(LAYER)/logs/lint.log,$(call SYNTHESIS_LINT,sbr_layer,$(LAYER_RTL),$(LAYER_MODELS)))
	@echo "lint sbr_layer: clean"

# synthesis, after a lint of the RTL
$(eval $(call stamp,$(LAYER)/synth.stamp,$(LAYER_RTL) $(LAYER_MODELS) tools/synth.tcl $(LAYER_SDC) $(SIGNOFF_SDC_HELPER) $(call cell_libs,SS) $(call macro_libs,$(LAYER_MACROS)),$(TOOL_VERSIONS) $(SYNTH_DONT_USE) $(CLOCK_GATE) $(THREADS)))
$(LAYER)/synth.v: $(LAYER)/synth.stamp
	@echo "synthesis of sbr_layer"
	@$(call layer_step,lint,$(call SYNTHESIS_LINT,sbr_layer,$(LAYER_RTL),$(LAYER_MODELS)))
	@rm -rf $(LAYER)/synth && mkdir -p $(LAYER)/synth
	@$(call layer_step,synth,SYNTH_DIR=$(LAYER)/synth THREADS=$(THREADS) SYNTH_TOP=sbr_layer \
	  SYNTH_SOURCES="$(LAYER_RTL)" SYNTH_LIBS="$(call cell_libs,SS)" SYNTH_MACRO_LIBS="$(call macro_libs,$(LAYER_MACROS))" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE) \
	  SYNTH_SDC=$(LAYER_SDC) SYNTH_SDC_DIR=$(dir $(SIGNOFF_SDC_HELPER)) SIGNOFF_MODE=flow $(SYNTHESIS))
	@cp $(LAYER)/synth/synth.v $@
	@grep -h "^cells\|^registers\|^area" $(LAYER)/synth/synth_results.txt | paste -sd' ' | sed 's/^/synthesis: /'

# floorplan, with the scan flops swapped in
$(eval $(call stamp,$(LAYER)/floorplan.stamp,$(LAYER)/synth.v flow/sbr_layer/floorplan.tcl $(LAYER_CONFIG) $(FLOW_COMMON) $(LAYER_SDC),$(LAYER_SETTINGS)))
$(LAYER)/floorplan.odb: $(LAYER)/floorplan.stamp
	@echo "floorplan of sbr_layer"
	@$(call layer_step,floorplan,$(call layer_env,SS,flow) NETLIST=$(LAYER)/synth.v $(LAYOUT) flow/sbr_layer/floorplan.tcl)
	@grep -h "^floorplan:\|^scan:" $(LAYER)/logs/floorplan.log

# power grid
$(eval $(call stamp,$(LAYER)/pdn.stamp,$(LAYER)/floorplan.odb flow/sbr_layer/pdn.tcl $(LAYER_CONFIG) $(FLOW_COMMON) $(LAYER_SDC),$(LAYER_SETTINGS)))
$(LAYER)/pdn.odb: $(LAYER)/pdn.stamp
	@echo "power grid of sbr_layer"
	@$(call layer_step,pdn,$(call layer_env,SS,flow) $(LAYOUT) flow/sbr_layer/pdn.tcl)

# global placement, with the scan chains stitched
$(eval $(call stamp,$(LAYER)/place_global.stamp,$(LAYER)/pdn.odb flow/sbr_layer/place_global.tcl $(LAYER_CONFIG) $(FLOW_COMMON) $(LAYER_SDC),$(LAYER_SETTINGS)))
$(LAYER)/place_global.odb: $(LAYER)/place_global.stamp
	@echo "global placement of sbr_layer"
	@$(call layer_step,place_global,$(call layer_env,SS,flow) $(LAYOUT) flow/sbr_layer/place_global.tcl)
	@grep -h "^scan:" $(LAYER)/logs/place_global.log

# repair and detailed placement
$(eval $(call stamp,$(LAYER)/place.stamp,$(LAYER)/place_global.odb flow/sbr_layer/place.tcl $(LAYER_CONFIG) $(FLOW_COMMON) $(LAYER_SDC),$(LAYER_SETTINGS)))
$(LAYER)/place.odb: $(LAYER)/place.stamp
	@echo "detailed placement of sbr_layer"
	@$(call layer_step,place,$(call layer_env,SS,flow) $(LAYOUT) flow/sbr_layer/place.tcl)

# every layout step writes its DEF beside its database
$(LAYER)/place.def: $(LAYER)/place.odb ;

# timing, design rules and area at SS in every mode, and routing demand
$(eval $(call stamp,$(LAYER)/reports.stamp,$(LAYER)/place.odb flow/common/report.tcl $(LAYER_CONFIG) $(FLOW_COMMON) $(LAYER_SDC),$(LAYER_SETTINGS)))
$(LAYER)/reports/place.done: $(LAYER)/reports.stamp
	@$(foreach mode,$(LAYER_MODES),$(call layer_step,report_$(mode),$(call layer_env,SS,$(mode)) \
	  REPORT_STAGE=place REPORT_MACROS="$(LAYER_MACROS)" $(LAYOUT) flow/common/report.tcl) && ) true
	@for mode in $(LAYER_MODES); do grep -h "^summary" $(LAYER)/reports/place_$$mode.rpt; done
	@grep -h "$(ROUTE_OVERFLOW_LINES)" $(LAYER)/logs/report_func.log | tail -2
	@touch $@

# layout picture
$(eval $(call stamp,$(LAYER)/picture.stamp,$(LAYER)/place.def flow/common/picture.tcl,$(FLAVORS)))
$(LAYER)/place.png: $(LAYER)/picture.stamp
	@$(call layer_step,picture,QT_QPA_PLATFORM=offscreen LEF_FILES="$(CELL_LEFS) $(call macro_lefs,$(LAYER_MACROS))" \
	  PICTURE_DEF=$(LAYER)/place.def PICTURE=$@ $(OPENROAD) -no_init -exit flow/common/picture.tcl)
	@echo "picture: $@"

# floorplan and scan targets of the placed design
$(eval $(call stamp,$(LAYER)/check_floorplan.stamp,$(LAYER)/place.def scripts/check_floorplan.py $(LAYER_CONFIG),$(FLAVORS)))
$(LAYER)/check_floorplan.pass: $(LAYER)/check_floorplan.stamp
	@python3 scripts/check_floorplan.py --def $(LAYER)/place.def --config $(LAYER_CONFIG) \
	  --lef $(CELL_LEFS) $(call macro_lefs,$(LAYER_MACROS)) --report $(LAYER)/reports/check_floorplan.txt
	@touch $@

# ci: constraints, macros and supplies of the globally placed partition
$(eval $(call stamp,$(LAYER)/ci_checks.stamp,$(LAYER)/place_global.odb flow/common/ci_checks.tcl $(LAYER_CONFIG) $(FLOW_COMMON) $(LAYER_SDC),$(LAYER_SETTINGS)))
$(LAYER)/ci_checks.pass: $(LAYER)/ci_checks.stamp
	@$(foreach mode,flow $(LAYER_MODES),$(call layer_step,ci_checks_$(mode),$(call layer_env,SS,$(mode)) \
	  CHECK_STAGE=place_global $(LAYOUT) flow/common/ci_checks.tcl) && ) true
	@for mode in flow $(LAYER_MODES); do grep -h "^check" $(LAYER)/logs/ci_checks_$$mode.log; done
	@touch $@

# ci: the globally placed netlist against the RTL
$(eval $(call stamp,$(LAYER)/equivalence.stamp,$(LAYER)/place_global.odb $(LAYER)/synth.v $(LAYER_RTL) $(EQUIVALENCE_JOB) tools/equivalence/prepare.py,$(TOOL_VERSIONS)))
$(LAYER)/equivalence.pass: $(LAYER)/equivalence.stamp
	@echo "equivalence of the globally placed sbr_layer and its RTL"
	@$(call EQUIVALENCE_CHECK,$(LAYER)/equivalence,sbr_layer,$(LAYER)/place_global.v,$(LAYER)/synth/hints,$(LAYER_RTL),$(call cell_libs,SS),$(call macro_libs,$(LAYER_MACROS)),scan_out,scan_en)
	@touch $@

# clock tree, then setup and hold repair at the slow and fast corners
LAYER_CORNER_LIBS = SLOW_LIB_FILES="$(call cell_libs,SS) $(call macro_libs,$(LAYER_MACROS))" \
  FAST_LIB_FILES="$(call cell_libs,FF) $(call macro_libs,$(LAYER_MACROS))"
LAYER_BACKEND_INPUTS := flow/common/corners.tcl flow/common/clock_leaves.tcl $(LAYER_CONFIG) $(FLOW_COMMON) $(LAYER_SDC) $(SIGNOFF_SDC_HELPER)
$(eval $(call stamp,$(LAYER)/cts.stamp,$(LAYER)/place.odb flow/sbr_layer/cts.tcl $(LAYOUT_HOOKS) $(LAYER_BACKEND_INPUTS),$(LAYER_SETTINGS)))
$(LAYER)/cts.odb: $(LAYER)/cts.stamp
	@echo "clock tree of sbr_layer"
	@$(call layer_step,cts,$(call layer_env,SS,flow) $(LAYER_CORNER_LIBS) $(LAYOUT) flow/sbr_layer/cts.tcl)
	@grep -h "$(CLOCK_TREE_LINES)\|^summary" $(LAYER)/logs/cts.log

# global route, with a repair on its parasitics; it stops on any overflow
$(eval $(call stamp,$(LAYER)/global_route.stamp,$(LAYER)/cts.odb flow/sbr_layer/global_route.tcl $(LAYER_BACKEND_INPUTS),$(LAYER_SETTINGS)))
$(LAYER)/global_route.odb: $(LAYER)/global_route.stamp
	@echo "global route of sbr_layer"
	@$(call layer_step,global_route,$(call layer_env,SS,flow) $(LAYER_CORNER_LIBS) $(LAYOUT) flow/sbr_layer/global_route.tcl)
	@grep -h "GRT-0096\|^Total  \|^summary" $(LAYER)/logs/global_route.log

# fill, detailed route and antenna check
$(eval $(call stamp,$(LAYER)/route.stamp,$(LAYER)/global_route.odb flow/sbr_layer/route.tcl $(LAYER_BACKEND_INPUTS),$(LAYER_SETTINGS)))
$(LAYER)/route.odb: $(LAYER)/route.stamp
	@echo "detailed route of sbr_layer"
	@$(call layer_step,route,$(call layer_env,SS,flow) $(LAYER_CORNER_LIBS) $(LAYOUT) flow/sbr_layer/route.tcl)
	@grep -h "Number of violations\|ANT-0002" $(LAYER)/logs/route.log | tail -2

# final database, DEF, netlist and SDC, then extraction and timing
$(eval $(call stamp,$(LAYER)/final.stamp,$(LAYER)/route.odb flow/sbr_layer/final.tcl flow/common/extract.tcl $(LAYER_BACKEND_INPUTS),$(LAYER_SETTINGS)))
$(LAYER)/final.odb: $(LAYER)/final.stamp
	@echo "final database of sbr_layer"
	@$(call layer_step,final,$(call layer_env,SS,flow) $(LAYER_CORNER_LIBS) $(LAYOUT) flow/sbr_layer/final.tcl)
	@grep -h "^summary" $(LAYER)/logs/final.log
$(LAYER)/final.def $(LAYER)/final.v: $(LAYER)/final.odb ;

# GDS: the kit's cell layouts merged into the routed DEF; the banks stay
# black boxes, since the kit draws no layout for them
KLAYOUT ?= klayout
PLATFORM_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach flavor,$(FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call flavor_tag,$(flavor))_220121a.gds)
$(eval $(call stamp,$(LAYER)/gds.stamp,$(LAYER)/final.def flow/common/stream_gds.py $(PLATFORM_LYT) $(CELL_GDS),$(FLAVORS) $(LAYER_MACROS)))
$(LAYER)/final.gds: $(LAYER)/gds.stamp
	@echo "GDS of sbr_layer"
	@$(call layer_step,gds,$(KLAYOUT) -zz -r flow/common/stream_gds.py -rd def=$(LAYER)/final.def -rd lyt=$(PLATFORM_LYT) \
	  -rd lefs="$(CELL_LEFS) $(call macro_lefs,$(LAYER_MACROS))" -rd gds="$(CELL_GDS)" -rd empty="$(LAYER_MACROS)" -rd out=$@)
	@grep -h "^stream_gds" $(LAYER)/logs/gds.log

# abstract, timing views, netlist and parasitics for the top, from the final
# database, one session a corner, then the constraints of each mode
VIEW_SCRIPTS := flow/common/handoff.tcl flow/common/handoff_mode.tcl flow/common/extract.tcl
$(eval $(call stamp,$(LAYER)/views.stamp,$(LAYER)/final.odb $(VIEW_SCRIPTS) $(LAYER_CONFIG) $(FLOW_COMMON) $(LAYER_SDC) $(SIGNOFF_SDC_HELPER),$(LAYER_SETTINGS) $(CORNERS) $(LAYER_MODES)))
$(LAYER)/views/sbr_layer.lef: $(LAYER)/views.stamp
	@rm -rf $(LAYER)/views && mkdir -p $(LAYER)/views
	@$(foreach corner,$(CORNERS),$(call layer_step,views_$(corner),$(call layer_env,$(corner),func) \
	  VIEW_CORNER=$(corner) VIEW_TOP=sbr_layer $(LAYOUT) flow/common/handoff.tcl) && ) true
	@$(foreach mode,$(LAYER_MODES),$(call layer_step,views_$(mode),$(call layer_env,SS,$(mode)) \
	  VIEW_TOP=sbr_layer $(LAYOUT) flow/common/handoff_mode.tcl) && ) true
	@grep -h "^views:" $(foreach corner,$(CORNERS),$(LAYER)/logs/views_$(corner).log)
	@ls $(LAYER)/views

.PHONY: sbr_layer-cts sbr_layer-global-route sbr_layer-route sbr_layer-final sbr_layer-gds sbr_layer-views
sbr_layer-cts: $(LAYER)/cts.odb
sbr_layer-global-route: $(LAYER)/global_route.odb
sbr_layer-route: $(LAYER)/route.odb
sbr_layer-final: $(LAYER)/final.odb
sbr_layer-gds: $(LAYER)/final.gds
sbr_layer-views: $(LAYER)/views/sbr_layer.lef

# the top's rules: flow/sbr_top/top.mk adds sbr_top to LEVELS and makes its
# stage files, build/sbr_top/synth.v, floorplan.odb and so on
-include flow/sbr_top/top.mk

# the project's own checks beside sign-off
include flow/checks.mk

# run records from a built release and its sign-off runs
include flow/records.mk

# the clock trees as built, their table and pictures
include flow/trees.mk

# the views of both levels, read back and collected for the chip
include flow/handoff.mk

# production test: the pattern generator and fault simulator, and the small
# circuits that check it against exhaustive simulation
include flow/atpg.mk
include flow/atpg_circuits.mk

# the gate-level proofs of the patterns and the fault classes
include flow/test_proof.mk

# the test protocol held to the scan modes' constraints, and the test views
include flow/test_views.mk

# stages by level, as LEVEL-STAGE or as STAGE for the level that LEVEL names
stage_output = $(BUILD)/$(1)/$(if $(filter synth,$(2)),synth.v,$(subst -,_,$(2)).odb)
STAGES := synth floorplan pdn place-global place
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval .PHONY: $(level)-$(stage))$(eval $(level)-$(stage): $(call stage_output,$(level),$(stage)))))

.PHONY: lint synth floorplan pdn place-global place reports picture views check-floorplan
lint: lint-$(LEVEL)
synth floorplan pdn place-global place: %: $(LEVEL)-%
reports: $(BUILD)/$(LEVEL)/reports/place.done
picture: $(BUILD)/$(LEVEL)/place.png
views: $(BUILD)/$(LEVEL)/views/$(LEVEL).lef
check-floorplan: $(BUILD)/$(LEVEL)/check_floorplan.pass

# the floorplan check must reject a floorplan that breaks the plan
.PHONY: check-floorplan-fails
check-floorplan-fails:
	@if python3 scripts/check_floorplan.py --def tests/cases/check_floorplan/bad_floorplan.def \
	    --config $(LAYER_CONFIG) --lef $(CELL_LEFS) $(call macro_lefs,$(LAYER_MACROS)) \
	    --report $(LAYER)/reports/check_floorplan_bad.txt; then \
	  echo "check_floorplan.py passed a floorplan that breaks the plan"; exit 1; \
	fi
	@echo "check_floorplan.py rejected the bad floorplan, as it must"

# ci
.PHONY: ci-flow equivalence-ci
ci-flow: $(LAYER)/ci_checks.pass
equivalence-ci: $(LAYER)/equivalence.pass

# protocol model and testbench
.PHONY: model bench
model:
	scripts/run_murphi.sh
bench:
	scripts/run_bench.sh

# the partition's BIST select bench sets WQ_DEPTH, which sign-off's benches may not
.PHONY: bench-partition
bench-partition:
	scripts/run_bench.sh --verilator-only "partition BIST select"

.PHONY: clean-sbr_layer FORCE
clean-sbr_layer:
	rm -rf $(LAYER)
FORCE:

# continuous integration, the README's test command: the lock, the design and
# the bench with its coverage and mutants at both levels, the top's planted
# faults, the partition's own bench of BIST select, the partition's flow through
# global placement with its checks and equivalence, the floorplan and scan
# targets, the early sign-off run on each level, and the small circuits
# that check the pattern generator against exhaustive fault simulation
SIGNOFF_RUN := signoff run
CI_OUT := $(BUILD)/ci

.PHONY: ci ci-lock ci-function ci-early
ci: ci-lock ci-function bench-partition ci-flow equivalence-ci check-floorplan check-floorplan-fails ci-early atpg-circuits atpg-circuits-fails
	@echo "ci: every step passed"

ci-lock:
	signoff lock

CI_CORES ?= 12

ci-function:
	$(SIGNOFF_RUN) signoff/sbr_layer.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/sbr_layer_function
	$(SIGNOFF_RUN) signoff/sbr_top.toml --only lock,design,bench,coverage,mutants,faults -j $(CI_CORES) --out $(CI_OUT)/sbr_top_function

ci-early: $(LAYER)/place_global.odb $(TOP)/synth.v
	$(SIGNOFF_RUN) signoff/sbr_layer.toml --early $(LAYER)/place_global.def --out $(CI_OUT)/sbr_layer_early
	$(SIGNOFF_RUN) signoff/sbr_top.toml --early $(TOP)/synth.v --out $(CI_OUT)/sbr_top_early

# the small pictures of the routed levels that the README shows, generated
# from the final DEF and committed; the top's is kept in runs/images as well
# under the release that PICTURE_RELEASE names
PICTURE_RELEASE ?= 1.1
.PHONY: doc-pictures
doc-pictures: $(LAYER)/final.def $(TOP)/final.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(CELL_LEFS) $(call macro_lefs,$(LAYER_MACROS))" \
	  PICTURE_DEF=$(LAYER)/final.def PICTURE=doc/images/sbr_layer.png PICTURE_WIDTH=360 \
	  $(OPENROAD) -no_init -exit flow/common/picture.tcl > $(LAYER)/logs/doc_picture.log 2>&1
	@echo "picture: doc/images/sbr_layer.png"
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(PARTITION_LEF)" \
	  PICTURE_DEF=$(TOP)/final.def PICTURE=doc/images/sbr_top.png PICTURE_WIDTH=900 \
	  $(OPENROAD) -no_init -exit flow/common/picture.tcl > $(TOP)/logs/doc_picture.log 2>&1
	@echo "picture: doc/images/sbr_top.png"
	@mkdir -p runs/images && cp doc/images/sbr_top.png runs/images/sbr_top_$(PICTURE_RELEASE).png
	@echo "picture: runs/images/sbr_top_$(PICTURE_RELEASE).png"

# the drop map of the top from the static IR results of its last sign-off
# run, committed as doc/images/ir_drop_top.png; IR_RUN names that run
IR_RESULTS ?= $(BUILD)/signoff/sbr_top/ir
IR_RUN ?= T9

.PHONY: doc-ir-map
doc-ir-map: $(TOP)/final.def $(PARTITION_LEF)
	python3 scripts/ir_map.py --ir $(IR_RESULTS) --def $(TOP)/final.def \
	  --lef $(PARTITION_LEF) $(call macro_lefs,$(TOP_MACROS)) --bumps $(TOP)/reports/bumps.tsv \
	  --run $(IR_RUN) --out doc/images/ir_drop_top.png

# sign-off: every level from the committed files to GDS (make reruns what is
# missing or changed; from a clean checkout that is everything), then the
# sign-off command on each level, partition first, and the project's own
# checks. One whole sign-off run at a time.
SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-sbr_layer signoff-sbr_top
signoff: signoff-sbr_top signoff-checks
	@echo "signoff: both levels run, own checks passed"

# The own checks never start the flow, so under make -j they wait here for
# both levels' layouts and run beside the sign-off runs.
.PHONY: signoff-checks
signoff-checks: $(TOP)/final.gds $(LAYER)/final.gds
	$(MAKE) --no-print-directory checks

signoff-sbr_layer: $(LAYER)/final.gds $(LAYER)/views/sbr_layer.lef
	$(SIGNOFF_RUN) signoff/sbr_layer.toml -j $(SIGNOFF_CORES)

signoff-sbr_top: signoff-sbr_layer $(TOP)/final.gds
	$(SIGNOFF_RUN) signoff/sbr_top.toml -j $(SIGNOFF_CORES)

# run records generated from a built release and its sign-off runs

# hold buffers by the class of path they fix: every mode at SS and FF on the
# final database with sign-off's parasitics, and the flow's own session on
# the global routes. HOLD_BUILD holds both levels' databases, HOLD_RUN names
# each level's sign-off run folder and HOLD_TITLE the release and commit.
# Run the partition first: the record covers both levels.
HOLD_BUILD ?= $(BUILD)
HOLD_RUN ?= $(BUILD)/signoff
hold_run = $(if $(HOLD_RUN_$(1)),$(HOLD_RUN_$(1)),$(HOLD_RUN)/$(1))
HOLD_OUT ?= $(BUILD)/records/hold
HOLD_RECORD ?= runs/hold-breakdown.rst
HOLD_TITLE ?= the databases in $(HOLD_BUILD) and the sign-off runs in $(HOLD_RUN)
HOLD_LEVELS := sbr_layer sbr_top
HOLD_CORNERS := SS FF
HOLD_THREADS ?= 1
hold_modes = $(if $(filter sbr_top,$(1)),$(TOP_MODES),$(LAYER_MODES))
hold_macros = $(if $(filter sbr_top,$(1)),$(TOP_MACROS),$(LAYER_MACROS))
hold_partition = $(if $(filter sbr_top,$(1)),$(HOLD_BUILD)/sbr_layer/views/sbr_layer_$(2).lib)

# sign-off's own copy of a kit Liberty file, where it keeps one, stands in
# for the kit's, so that the cells time as in sign-off
hold_lib = $(if $(wildcard $(call hold_run,$(1))/liberty$(2)),$(call hold_run,$(1))/liberty$(2),$(2))
hold_libs = $(foreach lib,$(call cell_libs,$(2)) $(call macro_libs,$(call hold_macros,$(1))),$(call hold_lib,$(1),$(lib))) \
  $(call hold_partition,$(1),$(2))

hold_session = HOLD_MODE=$(2) HOLD_CORNER=$(3) HOLD_LIBS="$(call hold_libs,$(1),$(3))" \
  HOLD_DB=$(HOLD_BUILD)/$(1)/final.odb HOLD_SPEF=$(call hold_run,$(1))/parasitics/$(3).spef \
  HOLD_SDC=constraints/$(1).sdc HOLD_OUT=$(HOLD_OUT)/$(1)/$(2)_$(3) $(LAYOUT) scripts/hold_breakdown.tcl

# the flow's session of its global route step, both corners at once
hold_flow_libs = $(call cell_libs,$(2)) $(call macro_libs,$(call hold_macros,$(1))) $(call hold_partition,$(1),$(2))
hold_flow_session = $(call layout_env,$(1),SS,$(call hold_macros,$(1)),constraints/$(1).sdc,flow) RESULTS=$(HOLD_OUT)/$(1)/flow_results THREADS=$(HOLD_THREADS) \
  $(if $(filter sbr_top,$(1)),LEF_FILES="$(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(HOLD_BUILD)/sbr_layer/views/sbr_layer.lef") \
  SLOW_LIB_FILES="$(call hold_flow_libs,$(1),SS)" FAST_LIB_FILES="$(call hold_flow_libs,$(1),FF)" \
  HOLD_MODE=flow HOLD_CORNER=both HOLD_SPEF= HOLD_DB=$(HOLD_BUILD)/$(1)/global_route.odb \
  HOLD_OUT=$(HOLD_OUT)/$(1)/flow $(LAYOUT) scripts/hold_breakdown.tcl

HOLD_SESSIONS := $(foreach mode,$(call hold_modes,$(LEVEL)),$(foreach corner,$(HOLD_CORNERS),$(HOLD_OUT)/$(LEVEL)/$(mode)_$(corner).paths))

$(HOLD_OUT)/$(LEVEL)/%.paths:
	@mkdir -p $(@D)
	@$(call run_logged,$(HOLD_OUT)/$(LEVEL)/$*.log,$(call hold_session,$(LEVEL),$(patsubst %_SS,%,$(patsubst %_FF,%,$*)),$(lastword $(subst _, ,$*))))
	@echo "hold breakdown: $(LEVEL) $*"

$(HOLD_OUT)/$(LEVEL)/flow.paths:
	@mkdir -p $(@D)
	@$(call run_logged,$(HOLD_OUT)/$(LEVEL)/flow.log,$(call hold_flow_session,$(LEVEL)))
	@echo "hold breakdown: $(LEVEL) flow"

HOLD_REPORT = python3 scripts/hold_breakdown.py --title "$(HOLD_TITLE)" \
  $(foreach level,$(HOLD_LEVELS),--level $(level) $(HOLD_OUT)/$(level) $(call hold_run,$(level)))

.PHONY: doc-hold doc-hold-fails
doc-hold: $(HOLD_SESSIONS) $(HOLD_OUT)/$(LEVEL)/flow.paths
	$(HOLD_REPORT) --output $(HOLD_RECORD)

# a database from before hold repair, and a path table cut short
HOLD_BAD := $(CHECKS)/hold_breakdown_bad
doc-hold-fails:
	rm -rf $(HOLD_BAD) && mkdir -p $(HOLD_BAD)
	$(EXPECT_FAILURE) doc-hold-fails $(HOLD_BAD)/placed.txt 'no hold buffer' \
	  env HOLD_MODE=func HOLD_CORNER=SS HOLD_LIBS="$(call hold_libs,sbr_layer,SS)" HOLD_DB=$(HOLD_BUILD)/sbr_layer/place.odb \
	  HOLD_SPEF=$(call hold_run,sbr_layer)/parasitics/SS.spef HOLD_SDC=constraints/sbr_layer.sdc \
	  HOLD_OUT=$(HOLD_BAD)/placed $(LAYOUT) scripts/hold_breakdown.tcl
	cp -r $(HOLD_OUT)/sbr_layer $(HOLD_BAD)/sbr_layer
	sed -i '3s/\t[^\t]*$$//' $(HOLD_BAD)/sbr_layer/func_FF.paths
	$(EXPECT_FAILURE) doc-hold-fails $(HOLD_BAD)/cut.txt '^hold_breakdown: FAIL .*func_FF.paths line 3' \
	  python3 scripts/hold_breakdown.py --title bad --level sbr_layer $(HOLD_BAD)/sbr_layer $(call hold_run,sbr_layer) \
	  --output $(HOLD_BAD)/record.rst

# hand-off: each level's views read back against its layout, then both
# levels' views collected in build/handoff with their manifest

HANDOFF := $(BUILD)/handoff
VIEW_CHECKS := $(CHECKS)/views
VIEW_CHECK_SCRIPTS := scripts/check_views.py scripts/check_views.tcl

# $(call level_views,LEVEL,MODES): every view that the views step writes beside the abstract
level_views = $(BUILD)/$(1)/views/$(1).v $(BUILD)/$(1)/views/$(1).sdc \
  $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib $(BUILD)/$(1)/views/$(1)_$(corner).spef) \
  $(foreach mode,$(2),$(BUILD)/$(1)/views/$(1)_$(mode).sdc)
LAYER_VIEWS := $(call level_views,sbr_layer,$(LAYER_MODES))
TOP_VIEWS := $(call level_views,sbr_top,$(TOP_MODES))
$(filter-out $(PARTITION_NETLIST) $(foreach corner,$(CORNERS),$(call partition_lib,$(corner))),$(LAYER_VIEWS)): $(PARTITION_LEF) ;
$(TOP_VIEWS): $(TOP)/views/sbr_top.lef ;

# $(call view_check_args,LEVEL,MODES,LIBS_OF_CORNER)
view_check_args = --level $(1) --def $(BUILD)/$(1)/final.def --gds $(BUILD)/$(1)/final.gds \
  --lef $(BUILD)/$(1)/views/$(1).lef --netlist $(BUILD)/$(1)/views/$(1).v --view-sdc $(BUILD)/$(1)/views/$(1).sdc \
  $(foreach corner,$(CORNERS),--model $(corner) $(BUILD)/$(1)/views/$(1)_$(corner).lib \
    --spef $(corner) $(BUILD)/$(1)/views/$(1)_$(corner).spef --libs $(corner) $(call $(3),$(corner))) \
  $(foreach mode,$(2),--sdc $(mode) $(BUILD)/$(1)/views/$(1)_$(mode).sdc) --threads $(THREADS)

layer_view_libs = $(call cell_libs,$(1)) $(call macro_libs,$(LAYER_MACROS))
top_view_libs = $(call cell_libs,$(1)) $(call macro_libs,$(TOP_MACROS)) $(call partition_lib,$(1))

LAYER_VIEW_CHECK = python3 scripts/check_views.py $(call view_check_args,sbr_layer,$(LAYER_MODES),layer_view_libs) \
  --clock clk 941
TOP_VIEW_CHECK = python3 scripts/check_views.py $(call view_check_args,sbr_top,$(TOP_MODES),top_view_libs) \
  --clock clk 941 --clock ctl_clk 1882 --clock tck 20000 --block sbr_layer 4 \
  --bumps $(TOP)/reports/bumps.tsv

$(eval $(call stamp,$(VIEW_CHECKS)/sbr_layer.stamp,$(PARTITION_LEF) $(LAYER_VIEWS) $(LAYER)/final.def $(LAYER)/final.gds $(VIEW_CHECK_SCRIPTS),$(CORNERS) $(LAYER_MODES)))
$(VIEW_CHECKS)/sbr_layer.pass: $(VIEW_CHECKS)/sbr_layer.stamp
	$(LAYER_VIEW_CHECK) --out $(VIEW_CHECKS)/sbr_layer
	touch $@

$(eval $(call stamp,$(VIEW_CHECKS)/sbr_top.stamp,$(TOP)/views/sbr_top.lef $(TOP_VIEWS) $(TOP)/final.def $(TOP)/final.gds $(TOP)/reports/bumps.tsv $(VIEW_CHECK_SCRIPTS),$(CORNERS) $(TOP_MODES)))
$(VIEW_CHECKS)/sbr_top.pass: $(VIEW_CHECKS)/sbr_top.stamp
	$(TOP_VIEW_CHECK) --out $(VIEW_CHECKS)/sbr_top
	touch $@

# $(call handoff_views,LEVEL,MODES): --view LEVEL VIEW CORNER_OR_MODE FILE for each view of a level
handoff_views = --view $(1) gds - $(BUILD)/$(1)/final.gds --view $(1) lef - $(BUILD)/$(1)/views/$(1).lef \
  --view $(1) netlist - $(BUILD)/$(1)/views/$(1).v \
  $(foreach corner,$(CORNERS),--view $(1) lib $(corner) $(BUILD)/$(1)/views/$(1)_$(corner).lib \
    --view $(1) spef $(corner) $(BUILD)/$(1)/views/$(1)_$(corner).spef) \
  $(foreach mode,$(2),--view $(1) sdc $(mode) $(BUILD)/$(1)/views/$(1)_$(mode).sdc)
HANDOFF_VIEWS = $(call handoff_views,sbr_layer,$(LAYER_MODES)) $(call handoff_views,sbr_top,$(TOP_MODES)) \
  --view sbr_top bumps - $(TOP)/reports/bumps.tsv $(TEST_HANDOFF_VIEWS)

.PHONY: handoff handoff-fails
handoff: $(VIEW_CHECKS)/sbr_layer.pass $(VIEW_CHECKS)/sbr_top.pass
	python3 scripts/handoff_manifest.py --out $(HANDOFF) $(HANDOFF_VIEWS)

# the top's typical timing view missing, and the top's abstract without its clk pin
handoff-fails: $(TOP)/views/sbr_top.lef
	$(EXPECT_FAILURE) handoff-fails $(CHECKS)/handoff_missing.txt '^handoff_manifest: FAIL: missing .*sbr_top_TT\.lib' \
	  python3 scripts/handoff_manifest.py --out $(CHECKS)/handoff_missing \
	  $(subst $(TOP)/views/sbr_top_TT.lib,$(CHECKS)/handoff_missing/absent/sbr_top_TT.lib,$(HANDOFF_VIEWS))
	mkdir -p $(CHECKS)/views_bad
	sed '/^  PIN clk$$/,/^  END clk$$/d' $(TOP)/views/sbr_top.lef > $(CHECKS)/views_bad/sbr_top.lef
	$(EXPECT_FAILURE) handoff-fails $(CHECKS)/views_bad.txt '^FAIL  sbr_top: .*missing from the abstract: clk' \
	  python3 scripts/check_views.py --level sbr_top --def $(TOP)/final.def --lef $(CHECKS)/views_bad/sbr_top.lef \
	  --out $(CHECKS)/views_bad

# the clock trees of both levels as built: insertion at SS and FF with the
# sign-off runs' parasitics, levels, cells, wire and the clock network's
# share of the burst power, generated as runs/clock-trees-$(TREE_RELEASE).rst,
# and a picture of each tree. TREE_BUILD holds the databases, TREE_RUNS the
# sign-off runs, e.g. for release 1.0:
#   make doc-clock-trees doc-clock-pictures TREE_BUILD=/var/cache/biobio-sbr/c2 \
#     TREE_TOP_RUN=/var/cache/biobio-sbr/c2/release_sbr_top TREE_LAYER_RUN=/var/cache/biobio-sbr/c2/release_sbr_layer

TREE_BUILD ?= $(BUILD)
TREE_RUNS ?= $(BUILD)/signoff
TREE_TOP_RUN ?= $(TREE_RUNS)/sbr_top
TREE_LAYER_RUN ?= $(TREE_RUNS)/sbr_layer
TREE_RELEASE ?= 1.0
TREE_COMMIT ?= $(shell git rev-parse --short HEAD)
TREE_OUT ?= $(BUILD)/clock_trees
TREE_THREADS := $(if $(filter-out 1 2 3 4,$(THREADS)),4,$(THREADS))
TREE_TOP_MODES := func mbist
TREE_CORNERS := SS FF
# sign-off drives every input with it
TREE_DRIVER := BUFx4_ASAP7_75t_L

# $(call tree_env,LEVEL,CORNER,MODE,LIBS,SDC,RUN)
tree_env = TREE_LEVEL=$(1) TREE_CORNER=$(2) SIGNOFF_MODE=$(3) THREADS=$(TREE_THREADS) TREE_DRIVER=$(TREE_DRIVER) LIB_FILES="$(4)" SDC=$(5) \
  TREE_ODB=$(TREE_BUILD)/$(1)/final.odb TREE_SPEF=$(6)/parasitics/$(2).spef TREE_OUT=$(TREE_OUT)/$(1)_$(3)_$(2).txt
tree_layer_libs = $(call cell_libs,$(1)) $(call macro_libs,$(LAYER_MACROS))
tree_top_libs = $(call cell_libs,$(1)) $(call macro_libs,$(TOP_MACROS)) $(TREE_BUILD)/sbr_layer/views/sbr_layer_$(1).lib

# one timing session at a time; tck runs in the mbist mode only, so the
# top is read in func and in mbist. A last session a level reads the views
# step's own extraction, on which the integration notes rest.
define tree_sessions
mkdir -p $(TREE_OUT)
$(foreach corner,$(TREE_CORNERS),$(call run_logged,$(TREE_OUT)/sbr_layer_func_$(corner).log,$(call tree_env,sbr_layer,$(corner),func,$(call tree_layer_libs,$(corner)),$(LAYER_SDC),$(TREE_LAYER_RUN)) $(LAYOUT) scripts/clock_tree_report.tcl)
)
$(foreach mode,$(TREE_TOP_MODES),$(foreach corner,$(TREE_CORNERS),$(call run_logged,$(TREE_OUT)/sbr_top_$(mode)_$(corner).log,$(call tree_env,sbr_top,$(corner),$(mode),$(call tree_top_libs,$(corner)),$(TOP_SDC),$(TREE_TOP_RUN)) $(LAYOUT) scripts/clock_tree_report.tcl)
))
$(foreach level,sbr_layer sbr_top,$(call run_logged,$(TREE_OUT)/$(level)_views_SS.log,$(call tree_env,$(level),SS,func,$(call tree_$(if $(filter sbr_top,$(level)),top,layer)_libs,SS),$(if $(filter sbr_top,$(level)),$(TOP_SDC),$(LAYER_SDC)),) \
  TREE_SPEF=$(TREE_BUILD)/$(level)/views/$(level)_SS.spef TREE_OUT=$(TREE_OUT)/$(level)_views_SS.txt $(LAYOUT) scripts/clock_tree_report.tcl)
)
endef

TREE_TABLE = python3 scripts/clock_tree_report.py --records $(TREE_OUT) --release $(TREE_RELEASE) --commit $(TREE_COMMIT) \
  --build $(TREE_BUILD) --top-run $(TREE_TOP_RUN) --layer-run $(TREE_LAYER_RUN)

.PHONY: doc-clock-trees doc-clock-trees-fails doc-clock-pictures
doc-clock-trees:
	$(tree_sessions)
	$(TREE_TABLE) --output runs/clock-trees-$(TREE_RELEASE).rst

doc-clock-pictures:
	mkdir -p runs/images
	python3 scripts/clock_tree_picture.py --records $(TREE_OUT)/sbr_top_func_SS.txt --output runs/images/clock_tree_sbr_top_$(TREE_RELEASE).png
	python3 scripts/clock_tree_picture.py --records $(TREE_OUT)/sbr_layer_func_SS.txt --output runs/images/clock_tree_sbr_layer_$(TREE_RELEASE).png

# the partition's placed database, which has no clock tree yet, read with
# the views' parasitics; and the routed one with a missing SPEF
TREE_BAD := $(TREE_OUT)/bad
doc-clock-trees-fails:
	rm -rf $(TREE_BAD) && mkdir -p $(TREE_BAD)
	$(call run_logged,$(TREE_BAD)/sbr_layer_func_SS.log,$(call tree_env,sbr_layer,SS,func,$(call tree_layer_libs,SS),$(LAYER_SDC),$(TREE_LAYER_RUN)) \
	  TREE_ODB=$(TREE_BUILD)/sbr_layer/place.odb TREE_OUT=$(TREE_BAD)/sbr_layer_func_SS.txt $(LAYOUT) scripts/clock_tree_report.tcl)
	cp $(TREE_OUT)/sbr_layer_func_FF.txt $(TREE_OUT)/sbr_layer_views_SS.txt $(TREE_OUT)/sbr_top_*.txt $(TREE_BAD)/
	$(EXPECT_FAILURE) doc-clock-trees-fails $(TREE_BAD)/untreed.txt '^clock_tree_report: FAIL: sbr_layer clk: no clock tree' \
	  $(TREE_TABLE:$(TREE_OUT)=$(TREE_BAD)) --output $(TREE_BAD)/untreed.rst
	$(EXPECT_FAILURE) doc-clock-trees-fails $(TREE_BAD)/no_spef.txt 'cannot read .*/parasitics/SS.spef' \
	  env $(call tree_env,sbr_layer,SS,func,$(call tree_layer_libs,SS),$(LAYER_SDC),$(TREE_BAD)/no_run) \
	  TREE_OUT=$(TREE_BAD)/no_spef.txt $(LAYOUT) scripts/clock_tree_report.tcl

# the views' parasitics against sign-off's extraction of the same layout:
# the mean clock arrival from the pin at each corner, within 1 ps.
# PARASITICS_RUN names the sign-off run, whose parasitics/CORNER.spef are read.
PARASITICS_RUN ?= $(BUILD)/signoff/$(LEVEL)
PARASITICS_LIMIT := 1.0
PARASITICS_OUT := $(BUILD)/checks/views_parasitics
views_parasitics_env = $(if $(filter sbr_top,$(1)),$(call top_env,$(2),func),$(call layer_env,$(2),func)) \
  VIEW_CORNER=$(2) VIEW_SPEF=$(BUILD)/$(1)/views/$(1)_$(2).spef SIGNOFF_SPEF=$(PARASITICS_RUN)/parasitics/$(2).spef \
  PARASITICS_LIMIT=$(PARASITICS_LIMIT) PARASITICS_CLOCKS="$(if $(filter sbr_top,$(1)),clk ctl_clk,clk)"

.PHONY: views-parasitics views-parasitics-fails
views-parasitics:
	@$(foreach corner,$(CORNERS),$(call run_logged,$(PARASITICS_OUT)/$(LEVEL)_$(corner).log,$(call views_parasitics_env,$(LEVEL),$(corner)) \
	  $(LAYOUT) flow/common/views_parasitics.tcl) && grep -h "^views parasitics:" $(PARASITICS_OUT)/$(LEVEL)_$(corner).log && ) true

# the router's own extraction, without the cuts' resistance, at SS
views-parasitics-fails:
	$(EXPECT_FAILURE) views-parasitics-fails $(PARASITICS_OUT)/$(LEVEL)_router.log '^views parasitics: .*: FAIL$$' \
	  env $(call views_parasitics_env,$(LEVEL),SS) PARASITICS_ROUTER=1 PARASITICS_ROUTER_SPEF=$(PARASITICS_OUT)/$(LEVEL)_router.spef \
	  $(LAYOUT) flow/common/views_parasitics.tcl

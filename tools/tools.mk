# nothing outside tools/ names the tools or uses their options

THREADS ?= 6

# synthesis
SYNTHESIS = gatesyn tools/synth.tcl

# layout; the scripts that need laypnr's own commands or options source
# tools/layout.tcl, named by LAYOUT_HOOKS in their environment
LAYOUT_HOOKS := tools/layout.tcl
LAYOUT = LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -exit

# equivalence check
EQUIVALENCE_JOB = tools/equivalence/job.yaml

# simulation
SIMULATOR = poppy

# versions, which count into the stamps of the steps they run
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null; laypnr --version 2>/dev/null; eqcheck --version 2>/dev/null)

# $(call SYNTHESIS_LINT,TOP,SOURCES,MACRO_MODELS)
SYNTHESIS_LINT = gatesyn lint --rules chip --top $(1) $(2) $(foreach model,$(3),--ours $(model))

# $(call EQUIVALENCE_CHECK,FOLDER,TOP,NETLIST,HINTS,SOURCES,CELL_LIBS,MACRO_LIBS,REMOVED_OUTPUTS,ZERO_INPUTS)
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs in in/.
define EQUIVALENCE_CHECK
rm -rf $(1) && mkdir -p $(1)/in
gatesyn ref --top $(2) $(foreach lib,$(6) $(7),--lib $(lib)) $(foreach port,$(8),--remove-port $(port)) \
  --findings $(1)/ref.findings -o $(1)/in/ref.v $(5) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
python3 tools/equivalence/prepare.py --netlist $(3) --out $(1)/in/net.v --remove-port $(8) \
  --job $(EQUIVALENCE_JOB) --job-out $(1)/job.yaml --top $(2) --libs $(6) $(7) --zero $(9) --threads $(THREADS)
cp -r $(4) $(1)/in/hints
cd "$$(realpath $(1))" && { eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -40 eqcheck.log; exit 1; }; }
@tail -5 $(1)/eqcheck.log
endef

# the testbench and model scripts take the simulator from the environment
export SIMULATOR

# the router's and tree builder's own summary lines, which the Makefile prints from the logs
ROUTE_OVERFLOW_LINES := GRT-9038\] Overflow:\|GRT-9011
CLOCK_TREE_LINES := CTS-0901

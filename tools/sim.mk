# the project's own simulation checks take their command from here: {top} is
# the testbench and {files} a file list; plusargs follow
SIM_THREADS := 2
SIM_RTL_RUN = $(SIMULATOR) sim --threads $(SIM_THREADS) --top {top} -f {files}
SIM_NETLIST_RUN = $(SIMULATOR) sim --threads $(SIM_THREADS) -nospecify --top {top} -f {files}
export SIM_RTL_RUN SIM_NETLIST_RUN

# Netlist simulation

# Run the simulation on one thread.
# Without --repeat the simulator keeps its parent process busy beside two threads of the run.
NETLIST_SIM_OPTIONS = sim -nospecify --repeat --threads 1 --build-threads 1 --timescale 1ns/1ps

# Simulate a netlist at zero delay from X: $(call simulate_netlist,FILELIST,TOP,DEFINES)
# The run exits non-zero on a testbench error.
simulate_netlist = $(SIM) $(NETLIST_SIM_OPTIONS) $(addprefix +define+,$(3)) -f $(1) --top $(2)
